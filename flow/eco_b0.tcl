# ----------------------------------------------------------------------------
# eco_b0.tcl : metal-only B0 changes from spare cells
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
set step  $::env(ECO_STEP)
set start $::env(ECO_START)
set patch $build/eco_patch.tcl
set lefs  [list $platform/lef/asap7_tech_1x_201209.lef \
                $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $::env(MACROS) {
  lappend lefs $platform/lef/$macro.lef
}
set physical_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Database names escape the brackets of bus bits, and the netlists do not.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco_b0: no [string tolower $kind] $name in the database"
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Slack in ps of the worst path through a net or into a pin, at one corner.
proc point_slack {point delay corner} {
  lassign $point kind name
  if {$kind eq "net"} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -through [get_nets $name]]
  } else {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -through [get_pins $name]]
  }
  if {[llength $paths] == 0} {
    return "-"
  }
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format %.1f $worst]
}

proc report_points {label points} {
  set handle [open $::build/eco_timing_$label.rpt w]
  puts $handle [format "# %-8s %-8s %-6s %-52s %8s %8s %8s %8s" timing change run point "setup SS" "hold SS" "setup FF" "hold FF"]
  foreach {change point} $points {
    set figures {}
    foreach {delay corner} {max ss min ss max ff min ff} {
      lappend figures [point_slack $point $delay $corner]
    }
    puts $handle [format "timing    %-8s %-6s %-52s %8s %8s %8s %8s" $change $label [lindex $point 1] {*}$figures]
  }
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    puts $handle [format "design    %-8s %-6s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $corner $label \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $handle
}

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}

proc open_design {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_sdc $::flow/ifu.sdc
  set_propagated_clock [all_clocks]
}

# ================================================================ A0 netlist
# The mapper compares the B0 netlist with the one of the start database.
if {$step eq "netlist"} {
  read_db $start
  write_verilog -remove_cells $physical_cells $build/a0.v
  exit
}

# ================================================================ timing points
# Register inputs, spare flop inputs and redriven nets of every change, as
# the edit step lists them.
proc timing_points {} {
  set handle [open $::build/eco_edit.rpt]
  set points {}
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "sink"} {
      lappend points [lindex $words 1] [list [lindex $words 3] [lindex $words 4]]
    }
  }
  close $handle
  return $points
}

proc existing_points {points} {
  set found {}
  foreach {change point} $points {
    lassign $point kind name
    if {$kind eq "net" && [llength [get_nets -quiet $name]] == 0} {
      continue
    }
    if {$kind eq "pin" && [llength [get_pins -quiet $name]] == 0} {
      continue
    }
    lappend found $change $point
  }
  return $found
}

if {$step eq "before"} {
  read_db $start
  open_design
  extract_corners $build/a0.spef
  report_corners a0
  report_points before [existing_points [timing_points]]
  exit
}

# ================================================================ edit
if {$step eq "edit"} {
  read_db $start
  set block [ord::get_db_block]
  source $patch

  # The touched nets have no wiring until the route, so the edit is timed on
  # the placement's wire estimate, before and after.
  source $flow/rc.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M5
  read_sdc $flow/ifu.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_points estimate_a0 {}
  set touched {}
  set report {}

  proc touch {net} {
    if {$net ne "NULL"} {
      dict set ::touched [$net getName] 1
    }
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc net_place {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      return [center [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      return [list [$box xMin] [$box yMin]]
    }
    error "eco_b0: net [$net getName] has no driver"
  }

  # A redriven net is placed where its loads are, since its old driver
  # lets go of it.
  proc loads_place {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      return [net_place $net]
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
  }

  proc input_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }

  # A sink reached through buffers that serve it alone, such as hold
  # buffers, is spliced ahead of them, so they keep their delay.
  proc splice_point {iterm} {
    while {1} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 2} {
        return $iterm
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        return $iterm
      }
      set iterm [input_of [$driver getInst]]
    }
  }

  proc redrive_point {net} {
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        return $net
      }
      set input [[input_of [$driver getInst]] getNet]
      if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0} {
        return $net
      }
      set net $input
    }
  }

  # ---------------------------------------------------------------- copies
  # A tapped A0 value may be read from any net that buffers and inverters
  # copy with its polarity, and each gate reads the copy nearest to it, so
  # that no far net is stretched and a loaded root net is spared.
  set copies {}
  proc copies_of {name} {
    if {[dict exists $::copies $name]} {
      return [dict get $::copies $name]
    }
    set start [find_object Net $name]
    set found [dict create [$start getName] 0]
    set stack [list [list $start 0]]
    while {[llength $stack]} {
      lassign [lindex $stack end] net polarity
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master] || [string match spare_* [$inst getName]] || [dict exists $::altered [$inst getName]]} {
          continue
        }
        set flip [string match INV* $master]
        foreach other [$inst getITerms] {
          if {$other eq $iterm || !([$other isInputSignal] || [$other isOutputSignal])} {
            continue
          }
          set next [$other getNet]
          if {$next eq "NULL" || [llength [$next getBTerms]] || [dict exists $found [$next getName]] || [dict exists $::altered [$next getName]]} {
            continue
          }
          dict set found [$next getName] [expr {$polarity ^ $flip}]
          lappend stack [list $next [expr {$polarity ^ $flip}]]
        }
      }
    }
    set same {}
    dict for {copy polarity} $found {
      if {$polarity == 0} {
        lappend same $copy
      }
    }
    dict set ::copies $name $same
    return $same
  }

  # Cells whose inputs a change cuts, with the buffers that a splice takes
  # along, and redriven nets carry new values, so no copy passes them.
  set altered {}
  foreach change $changes {
    foreach sink [dict get $change_sinks $change] {
      set target [lindex $sink 1]
      if {[lindex $target 0] eq "net"} {
        dict set altered [[find_object Net [lindex $target 1]] getName] 1
        continue
      }
      if {[lindex $target 0] ne "pin"} {
        continue
      }
      set iterm [[find_object Inst [lindex $target 1]] findITerm [lindex $target 2]]
      dict set altered [[$iterm getInst] getName] 1
      while {$iterm ne [splice_point $iterm]} {
        set driver [driver_of [$iterm getNet]]
        dict set altered [[$driver getInst] getName] 1
        set iterm [input_of [$driver getInst]]
      }
    }
  }

  proc nearest_copy {name inst} {
    lassign [center $inst] x y
    set best {}
    set best_distance 1e30
    foreach copy [copies_of $name] {
      foreach iterm [[find_object Net $copy] getITerms] {
        lassign [center [$iterm getInst]] px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $copy
        }
      }
    }
    return [find_object Net $best]
  }

  # ---------------------------------------------------------------- spares
  # Unused spares: gates with a free output, flops with D on a tie net.
  set free_gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *_tie $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set tie_of [regsub {_tie$} $name {}] [$iterm getNet]
        }
      }
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$master eq "SDFHx1_ASAP7_75t_L"} {
        if {$pin eq "D" && ![string match spare_*_low [[$iterm getNet] getName]]} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      dict lappend free_gates $master $inst
    }
  }

  proc nearest_spare {master point taken} {
    lassign $point x y
    set best NULL
    set best_distance 1e18
    foreach inst [dict get $::free_gates $master] {
      if {[dict exists $taken [$inst getName]]} {
        continue
      }
      lassign [center $inst] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $inst
      }
    }
    if {$best eq "NULL"} {
      error "eco_b0: no free spare $master left"
    }
    return $best
  }

  set repeat_nets 0
  foreach change $changes {
    set gates [dict get $change_gates $change]
    set flops [dict get $change_flops $change]
    set sinks [dict get $change_sinks $change]

    # ---------------------------------------------------------------- anchors
    # Places of the nets and pins that the change reads and drives.
    set anchors {}
    set fixed_places {}
    proc reference_place {reference} {
      switch [lindex $reference 0] {
        net  { return [net_place [find_object Net [lindex $reference 1]]] }
        port { return [net_place [[find_object BTerm [lindex $reference 1]] getNet]] }
        pin  { return [center [find_object Inst [lindex $reference 1]]] }
      }
      return {}
    }
    foreach gate $gates {
      foreach connection [lindex $gate 2] {
        set place [reference_place [lindex $connection 1]]
        if {$place ne {}} {
          lappend anchors $place
        }
      }
    }
    foreach sink $sinks {
      set target [lindex $sink 1]
      if {[lindex $target 0] eq "net"} {
        set place [loads_place [find_object Net [lindex $target 1]]]
      } else {
        set place [reference_place $target]
      }
      if {$place ne {}} {
        lappend anchors $place
        dict lappend fixed_places [lindex $sink 2] $place
      }
    }
    if {[llength $anchors] == 0} {
      error "eco_b0: change $change has no anchor in the database"
    }
    set sum_x 0
    set sum_y 0
    foreach place $anchors {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set insertion [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
    puts [format "eco_b0: %s inserted near (%s, %s) um" $change [um [lindex $insertion 0]] [um [lindex $insertion 1]]]

    # ---------------------------------------------------------------- assignment
    # Every cell is pulled by the A0 pins and nets that it reads or drives,
    # and by the cells it shares a new net with. A port pulls four times as
    # hard and an A0 place twice as hard as a cell, so that a gate reading a
    # port stays by its pin. An A0 net pulls from the pin of its copies
    # nearest the cell, because a tapped net is routed again whole and grows
    # by the distance to its new load. A flop follows only the gates on its
    # D side, and the gates that read a flop are pulled by the flop and not
    # by each other, so that the long net, if any, is the one that the flop
    # drives. Places are settled without spares first, because a gate moved
    # to a far spare in an early round drags its neighbours after it; then
    # each cell takes the free spare of its kind nearest its place, the most
    # pulled first.
    proc reference_points {reference} {
      if {[lindex $reference 0] ne "net"} {
        return [list [reference_place $reference]]
      }
      set points {}
      foreach copy [copies_of [lindex $reference 1]] {
        foreach iterm [[find_object Net $copy] getITerms] {
          lappend points [center [$iterm getInst]]
        }
      }
      return $points
    }
    set cells {}
    foreach gate $gates {
      lassign $gate id master
      dict set cells $id [list $master [lindex $gate 2]]
    }
    foreach flop $flops {
      lassign $flop register master
      dict set cells "flop:$register" [list $master {}]
    }
    set members {}
    set pulls {}
    dict for {id cell} $cells {
      dict set pulls $id {}
      foreach connection [lindex $cell 1] {
        set reference [lindex $connection 1]
        if {[lindex $reference 0] in {new flop}} {
          dict lappend members $reference $id
          if {[dict exists $fixed_places $reference]} {
            foreach place [dict get $fixed_places $reference] {
              dict lappend pulls $id [list [list $place] 2]
            }
          }
        } else {
          set points [reference_points $reference]
          if {[lindex $points 0] ne {}} {
            dict lappend pulls $id [list $points [expr {[lindex $reference 0] eq "port" ? 4 : 2}]]
          }
        }
      }
    }
    set neighbours {}
    dict for {id cell} $cells {
      set found {}
      foreach connection [lindex $cell 1] {
        set reference [lindex $connection 1]
        if {[lindex $reference 0] eq "flop"} {
          lappend found "flop:[lindex $reference 1]"
        } elseif {[dict exists $members $reference]} {
          lappend found {*}[dict get $members $reference]
        }
      }
      if {[string match flop:* $id]} {
        foreach sink $sinks {
          if {[lindex $sink 1] eq [list flop [string range $id 5 end] D] && [dict exists $members [lindex $sink 2]]} {
            lappend found {*}[dict get $members [lindex $sink 2]]
          }
        }
      }
      dict set neighbours $id [lsearch -all -inline -not -exact [lsort -unique $found] $id]
    }

    proc settle {id places pulls neighbours insertion} {
      set sum_x 0.0
      set sum_y 0.0
      set weight 0.0
      lassign [dict get $places $id] here_x here_y
      foreach pull [dict get $pulls $id] {
        lassign $pull points w
        set nearest 1e30
        foreach point $points {
          set distance [expr {hypot([lindex $point 0] - $here_x, [lindex $point 1] - $here_y)}]
          if {$distance < $nearest} {
            lassign $point x y
            set nearest $distance
          }
        }
        set sum_x [expr {$sum_x + $w * $x}]
        set sum_y [expr {$sum_y + $w * $y}]
        set weight [expr {$weight + $w}]
      }
      foreach other [dict get $neighbours $id] {
        lassign [dict get $places $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set weight [expr {$weight + 1}]
      }
      if {$weight == 0} {
        return $insertion
      }
      return [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
    }

    set places {}
    dict for {id cell} $cells {
      dict set places $id $insertion
    }
    for {set round 0} {$round < 100} {incr round} {
      dict for {id cell} $cells {
        dict set places $id [settle $id $places $pulls $neighbours $insertion]
      }
    }
    set order {}
    dict for {id cell} $cells {
      set weight 0
      foreach pull [dict get $pulls $id] {
        incr weight [lindex $pull 1]
      }
      lappend order [list $id $weight]
    }
    set order [lsort -integer -decreasing -index 1 $order]
    set assigned {}
    set taken [expr {[info exists ::all_taken] ? $::all_taken : {}}]
    foreach entry $order {
      set id [lindex $entry 0]
      set inst [nearest_spare [lindex [dict get $cells $id] 0] [dict get $places $id] $taken]
      dict set assigned $id $inst
      dict set taken [$inst getName] 1
    }

    # two rounds on the spares' own places
    for {set round 0} {$round < 2} {incr round} {
      dict for {id inst} $assigned {
        dict set places $id [center $inst]
      }
      foreach entry $order {
        set id [lindex $entry 0]
        dict unset taken [[dict get $assigned $id] getName]
        set inst [nearest_spare [lindex [dict get $cells $id] 0] [settle $id $places $pulls $neighbours $insertion] $taken]
        dict set assigned $id $inst
        dict set taken [$inst getName] 1
        dict set places $id [center $inst]
      }
    }
    # ---------------------------------------------------------------- refinement
    # Inputs arrive from ports late in the cycle, so the wire on a path from
    # a port to a sink or spare flop costs more than wire elsewhere, and the
    # longest such path most. A flop's output has a cycle of its own, so its
    # wire to the gates that read it costs a quarter of other wire. Each
    # cell in turn tries the free spares of its kind near it and the places
    # of the other cells of its kind, and keeps the move that lowers the
    # longest port path, half the sum of the port paths and a quarter of the
    # pulls' length. A port path into a spare flop shorter than B0_HOLD_UM
    # leaves too little hold at FF, because its inputs may arrive at 0 ps and
    # B0 has no hold buffer to add, so every um that it lacks costs twice.
    set ::hold_length [expr {$::env(B0_HOLD_UM) * 1000}]
    set drivers {}
    dict for {id cell} $cells {
      foreach connection [lindex $cell 1] {
        if {[lindex $connection 0] eq "Y"} {
          dict set drivers [lindex $connection 1] $id
        }
      }
    }
    dict for {id cell} $cells {
      if {[string match flop:* $id]} {
        dict set drivers [list flop [string range $id 5 end] QN] $id
      }
    }
    set inputs {}
    dict for {id cell} $cells {
      set found {}
      foreach connection [lindex $cell 1] {
        lassign $connection pin reference
        if {$pin eq "Y"} {
          continue
        }
        if {[dict exists $drivers $reference]} {
          lappend found [list cell [dict get $drivers $reference]]
        } elseif {[lindex $reference 0] eq "port"} {
          lappend found [list port [reference_place $reference]]
        } elseif {[lindex $reference 0] eq "net"} {
          # a port read at the output of its input buffer
          set driver [driver_of [find_object Net [lindex $reference 1]]]
          if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [[[input_of [$driver getInst]] getNet] getBTerms]]} {
            lappend found [list port [center [$driver getInst]]]
          }
        }
      }
      dict set inputs $id $found
    }
    set ends {}
    foreach sink $sinks {
      lassign $sink key target source
      if {![dict exists $drivers $source]} {
        continue
      }
      if {[lindex $target 0] eq "flop"} {
        set flop "flop:[lindex $target 1]"
        dict lappend inputs $flop [list cell [dict get $drivers $source]]
        lappend ends [list cell $flop]
      } elseif {[dict exists $fixed_places $source]} {
        foreach place [dict get $fixed_places $source] {
          lappend ends [list place [dict get $drivers $source] $place]
        }
      }
    }

    proc path_cost {cells places pulls neighbours inputs ends} {
      set arrival {}
      set shortest {}
      set pending [dict keys $cells]
      while {[llength $pending]} {
        set left {}
        foreach id $pending {
          set best -1e30
          set least 1e30
          set ready 1
          lassign [dict get $places $id] x y
          foreach input [dict get $inputs $id] {
            if {[lindex $input 0] eq "port"} {
              lassign [lindex $input 1] px py
              set best [expr {max($best, hypot($px - $x, $py - $y))}]
              set least [expr {min($least, hypot($px - $x, $py - $y))}]
            } elseif {[string match flop:* [lindex $input 1]] && ![string match flop:* $id]} {
              continue
            } elseif {![dict exists $arrival [lindex $input 1]]} {
              set ready 0
            } else {
              lassign [dict get $places [lindex $input 1]] px py
              set best [expr {max($best, [dict get $arrival [lindex $input 1]] + hypot($px - $x, $py - $y))}]
              set least [expr {min($least, [dict get $shortest [lindex $input 1]] + hypot($px - $x, $py - $y))}]
            }
          }
          if {$ready} {
            dict set arrival $id [expr {[string match flop:* $id] ? -1e30 : $best}]
            dict set shortest $id [expr {[string match flop:* $id] ? 1e30 : $least}]
            dict set arrival "end:$id" $best
            dict set shortest "end:$id" $least
          } else {
            lappend left $id
          }
        }
        if {[llength $left] == [llength $pending]} {
          error "eco_b0: a loop among the new gates"
        }
        set pending $left
      }
      set longest 0.0
      set total 0.0
      set short 0.0
      foreach end $ends {
        if {[lindex $end 0] eq "cell"} {
          set path [dict get $arrival "end:[lindex $end 1]"]
          set least [dict get $shortest "end:[lindex $end 1]"]
          if {$least < $::hold_length} {
            set short [expr {$short + $::hold_length - $least}]
          }
        } else {
          lassign $end kind id place
          lassign [dict get $places $id] x y
          lassign $place px py
          set path [expr {[dict get $arrival $id] + hypot($px - $x, $py - $y)}]
        }
        if {$path > 0} {
          set longest [expr {max($longest, $path)}]
          set total [expr {$total + $path}]
        }
      }
      set length 0.0
      dict for {id cell} $cells {
        lassign [dict get $places $id] x y
        foreach pull [dict get $pulls $id] {
          lassign $pull points w
          set nearest 1e30
          foreach point $points {
            set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
          }
          set length [expr {$length + $w * $nearest}]
        }
        foreach other [dict get $neighbours $id] {
          lassign [dict get $places $other] ox oy
          set w [expr {[string match flop:* $other] && ![string match flop:* $id] ? 0.25 : 0.5}]
          set length [expr {$length + $w * hypot($ox - $x, $oy - $y)}]
        }
      }
      return [expr {$longest + 0.5 * $total + 2 * $short + 0.25 * $length}]
    }

    set cost [path_cost $cells $places $pulls $neighbours $inputs $ends]
    for {set pass 0} {$pass < 8} {incr pass} {
      set moved 0
      foreach entry $order {
        set id [lindex $entry 0]
        set master [lindex [dict get $cells $id] 0]
        set inst [dict get $assigned $id]
        lassign [center $inst] x y
        set trials {}
        foreach spare [dict get $::free_gates $master] {
          lassign [center $spare] sx sy
          if {![dict exists $taken [$spare getName]] && hypot($sx - $x, $sy - $y) < 50000} {
            lappend trials [list move $spare]
          }
        }
        dict for {other other_inst} $assigned {
          if {$other ne $id && [lindex [dict get $cells $other] 0] eq $master} {
            lappend trials [list swap $other]
          }
        }
        set best {}
        set best_cost $cost
        foreach trial $trials {
          set trial_places $places
          if {[lindex $trial 0] eq "move"} {
            dict set trial_places $id [center [lindex $trial 1]]
          } else {
            set other [lindex $trial 1]
            dict set trial_places $id [dict get $places $other]
            dict set trial_places $other [dict get $places $id]
          }
          set trial_cost [path_cost $cells $trial_places $pulls $neighbours $inputs $ends]
          if {$trial_cost < $best_cost - 1} {
            set best $trial
            set best_cost $trial_cost
          }
        }
        if {$best eq {}} {
          continue
        }
        if {[lindex $best 0] eq "move"} {
          dict unset taken [$inst getName]
          dict set assigned $id [lindex $best 1]
          dict set taken [[lindex $best 1] getName] 1
          dict set places $id [center [lindex $best 1]]
        } else {
          set other [lindex $best 1]
          dict set assigned $id [dict get $assigned $other]
          dict set assigned $other $inst
          dict set places $id [center [dict get $assigned $id]]
          dict set places $other [center $inst]
        }
        set cost $best_cost
        set moved 1
      }
      if {!$moved} {
        break
      }
    }
    puts [format "eco_b0: %s placed at a cost of %.1f um" $change [expr {$cost / 1000.0}]]
    set ::all_taken $taken

    # ---------------------------------------------------------------- nets
    # New nets are created once. A sink that redrives a kept net or a port
    # takes that net as the output, after its old driver lets go.
    set nets {}
    foreach sink $sinks {
      lassign $sink key target source
      if {[lindex $target 0] ni {net port}} {
        continue
      }
      if {[lindex $source 0] ne "new"} {
        error "eco_b0: $key would be driven by an existing net, which needs a buffer"
      }
      if {[lindex $target 0] eq "net"} {
        set net [find_object Net [lindex $target 1]]
      } else {
        set net [redrive_point [[find_object BTerm [lindex $target 1]] getNet]]
      }
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        lappend report [format "freed     %-8s %-28s %s" $change [[$driver getInst] getName] [$net getName]]
        set held [$net isDoNotTouch]
        set guarded [[$driver getInst] isDoNotTouch]
        $net setDoNotTouch 0
        [$driver getInst] setDoNotTouch 0
        $driver disconnect
        $net setDoNotTouch $held
        [$driver getInst] setDoNotTouch $guarded
      }
      touch $net
      dict set nets $source $net
    }

    proc net_of {reference} {
      upvar 1 nets nets assigned assigned change change
      if {[dict exists $nets $reference]} {
        return [dict get $nets $reference]
      }
      switch [lindex $reference 0] {
        net  { set net [find_object Net [lindex $reference 1]] }
        port { set net [[find_object BTerm [lindex $reference 1]] getNet] }
        pin  { set net [[[find_object Inst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet] }
        new  {
          set name "eco_b0_[lindex $reference 1]"
          set net [odb::dbNet_create [ord::get_db_block] $name]
        }
        flop {
          set inst [dict get $assigned "flop:[lindex $reference 1]"]
          set net [[$inst findITerm [lindex $reference 2]] getNet]
        }
        const {
          if {[lindex $reference 1] ne "1'b0"} {
            error "eco_b0: a spare group has no tie-high"
          }
          set group [regsub {_[a-z0-9]+$} [[lindex [dict values $assigned] 0] getName] {}]
          set net [dict get $::tie_of $group]
        }
        default { error "eco_b0: unknown reference $reference" }
      }
      if {$net eq "NULL"} {
        error "eco_b0: no net for $reference"
      }
      dict set nets $reference $net
      return $net
    }

    # Spare gates and the kept nets that A0 holds out of repair are
    # dont_touch, which also guards them from this edit, so the flags are
    # lifted for the move alone.
    proc move_pin {iterm net} {
      set inst [$iterm getInst]
      set guarded [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      set held {}
      foreach moved [list $old $net] {
        if {$moved ne "NULL" && [$moved isDoNotTouch]} {
          lappend held $moved
          $moved setDoNotTouch 0
        }
      }
      touch $old
      $iterm disconnect
      $iterm connect $net
      touch $net
      foreach moved $held {
        $moved setDoNotTouch 1
      }
      $inst setDoNotTouch $guarded
    }

    # ---------------------------------------------------------------- gates
    foreach gate $gates {
      lassign $gate id master connections function
      set inst [dict get $assigned $id]
      set pins {}
      foreach connection $connections {
        lassign $connection pin reference
        if {$reference eq {const 1'b0}} {
          # a tied-low input stays on the tie net of its own group
          set net [dict get $::tie_of [regsub {_[a-z0-9]+$} [$inst getName] {}]]
        } elseif {[lindex $reference 0] eq "net"} {
          set net [nearest_copy [lindex $reference 1] $inst]
        } else {
          set net [net_of $reference]
        }
        if {[[$inst findITerm $pin] getNet] ne $net} {
          move_pin [$inst findITerm $pin] $net
        }
        lappend pins "$pin=[$net getName]"
      }
      lassign [center $inst] x y
      lappend report [format "gate      %-8s %-4s %-18s %-22s %8s %8s  %-24s %s" $change $id [$inst getName] $master \
        [um $x] [um $y] [string map {" " ""} $function] [join $pins " "]]
    }
    foreach flop $flops {
      lassign $flop register master
      set inst [dict get $assigned "flop:$register"]
      lassign [center $inst] x y
      set qn [[$inst findITerm QN] getNet]
      set flops_report($register) [list $inst $x $y]
    }

    # ---------------------------------------------------------------- sinks
    foreach sink $sinks {
      lassign $sink key target source
      set net [net_of $source]
      switch [lindex $target 0] {
        pin {
          set pin [[find_object Inst [lindex $target 1]] findITerm [lindex $target 2]]
          set iterm [splice_point $pin]
          move_pin $iterm $net
          set point [list pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
          set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        flop {
          set inst [dict get $assigned "flop:[lindex $target 1]"]
          move_pin [$inst findITerm D] $net
          set point [list pin "[$inst getName]/D"]
          set where [lindex $point 1]
        }
        default {
          set point [list net [$net getName]]
          set where [$net getName]
        }
      }
      lappend report [format "sink      %-8s %-36s %-4s %-44s %-44s %s" $change $key {*}$point $where [$net getName]]
    }
    foreach flop $flops {
      lassign $flop register master
      lassign $flops_report($register) inst x y
      set pins {}
      foreach pin {CLK D QN} {
        lappend pins "$pin=[[[$inst findITerm $pin] getNet] getName]"
      }
      lappend report [format "flop      %-8s %-4s %-18s %-22s %8s %8s  %-24s %s" $change - [$inst getName] $master \
        [um $x] [um $y] $register [join $pins " "]]
    }

    # ---------------------------------------------------------------- repeaters
    # A new net that a spare drives over more than B0_REPEAT_UM of
    # half-perimeter gets a spare XOR2x2 as a buffer, its B input left on the
    # group's tie-low, because the XOR2 is the only x2 cell of a group. Scan
    # inputs stay on the driver, since a chain may pass only buffers and
    # inverters. A spare flop's A0 loads are its scan link and the hold
    # buffers on it, so only spare cells move off its output.
    set repeaters 0
    set room [expr {$::env(B0_GATE_LIMIT) - [llength $gates] - [llength $flops]}]
    set driven {}
    dict for {id inst} $assigned {
      set flop [string match flop:* $id]
      set output [$inst findITerm [expr {$flop ? "QN" : "Y"}]]
      set net [$output getNet]
      if {$::env(B0_REPEAT_UM) <= 0 || $net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] \
          || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set xs {}
      set ys {}
      set loads {}
      set clocked 0
      foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clocked 1
        }
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        if {!$flop || [string match spare_* [[$iterm getInst] getName]]} {
          lappend loads $iterm
        }
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
      if {!$clocked && [llength $loads] && $length > $::env(B0_REPEAT_UM) * 1000} {
        lappend driven [list $output $length $loads]
      }
    }

    foreach entry [lsort -integer -decreasing -index 1 $driven] {
      lassign $entry output length loads
      set net [$output getNet]
      if {$repeaters >= $room} {
        puts [format "eco_b0: %s has no gate left to repeat %s (%s um)" $change [$net getName] [um $length]]
        continue
      }
      lassign [center [$output getInst]] dx dy
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set lx [expr {$sum_x / [llength $loads]}]
      set ly [expr {$sum_y / [llength $loads]}]

      # The x1 driver's wire counts in full and the repeater's at 0.6, so
      # the repeater lands nearer the driver and takes the far loads.
      set repeater NULL
      set best 1e30
      foreach spare [dict get $::free_gates XOR2x2_ASAP7_75t_L] {
        if {[dict exists $::all_taken [$spare getName]]} {
          continue
        }
        lassign [center $spare] sx sy
        set cost [expr {max(hypot($sx - $dx, $sy - $dy), 0.6 * hypot($sx - $lx, $sy - $ly))}]
        if {$cost < $best} {
          set best $cost
          set repeater $spare
        }
      }
      if {$repeater eq "NULL"} {
        error "eco_b0: no free spare XOR2x2_ASAP7_75t_L left"
      }
      lassign [center $repeater] sx sy
      set far {}
      foreach iterm $loads {
        lassign [center [$iterm getInst]] x y
        if {hypot($x - $sx, $y - $sy) < hypot($x - $dx, $y - $dy)} {
          lappend far $iterm
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      dict set ::all_taken [$repeater getName] 1
      incr repeaters
      set repeated [odb::dbNet_create $block "eco_b0_rep_[incr repeat_nets]"]
      move_pin [$repeater findITerm A] $net
      move_pin [$repeater findITerm Y] $repeated
      foreach iterm $far {
        move_pin $iterm $repeated
      }
      set pins {}
      foreach pin {A B Y} {
        lappend pins "$pin=[[[$repeater findITerm $pin] getNet] getName]"
      }
      lappend report [format "gate      %-8s %-4s %-18s %-22s %8s %8s  %-24s %s" $change r$repeaters [$repeater getName] \
        XOR2x2_ASAP7_75t_L [um $sx] [um $sy] (A*!B)+(!A*B) [join $pins " "]]
      puts [format "eco_b0: %s repeats %s (%s um, %d loads) at %s, %d loads moved, %s um from the driver" \
        $change [$net getName] [um $length] [llength $loads] [$repeater getName] [llength $far] \
        [um [expr {hypot($sx - $dx, $sy - $dy)}]]]
    }
    lappend report [format "end       %-8s gates %d flops %d" $change [expr {[llength $gates] + $repeaters}] [llength $flops]]
  }

  # ---------------------------------------------------------------- wires
  # Every net whose pins changed loses its wiring and is routed again. The
  # router's landings on M1 pins stand out of the pin by up to half a via,
  # so the M1 enclosure of each old VIA12 is kept on the net that its pin
  # has now, and the new landings are held inside the pins. A driver that
  # lost its net keeps its enclosure on a net of its own.
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / 5000}]} {$bx <= [$box xMax] / 5000} {incr bx} {
      for {set by [expr {[$box yMin] / 5000}]} {$by <= [$box yMax] / 5000} {incr by} {
        dict lappend bins "$bx,$by" $inst
      }
    }
  }
  proc pin_under {x y} {
    set best NULL
    set best_area 0
    set key "[expr {$x / 5000}],[expr {$y / 5000}]"
    if {![dict exists $::bins $key]} {
      return NULL
    }
    foreach inst [dict get $::bins $key] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
          continue
        }
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set area [expr {double([$box dx]) * [$box dy]}]
          if {$best eq "NULL" || $area < $best_area} {
            set best $iterm
            set best_area $area
          }
        }
      }
    }
    return $best
  }

  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set landings {}
  set stubs {}
  set open_nets 0
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::new_dbWirePathItr]
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia] || [[[$shape getTechVia] getBottomLayer] getName] ne "M1"} {
          continue
        }
        set via [$shape getTechVia]
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        set iterm [pin_under $x $y]
        if {$iterm eq "NULL"} {
          error "eco_b0: no pin under the [$via getName] of [$net getName] at ($x, $y)"
        }
        if {[$iterm getNet] eq "NULL"} {
          set open [odb::dbNet_create $block "eco_b0_open_[incr open_nets]"]
          set inst [$iterm getInst]
          set guarded [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $iterm connect $open
          $inst setDoNotTouch $guarded
          touch $open
          lappend report [format "open      %-8s %-28s %s" - [$inst getName] [$open getName]]

          # The driver keeps its old landing and the M2 under it, since a
          # patch alone is no path for the extractor and a via alone is
          # under M2's minimum area.
          set m2 {}
          set shapes [odb::new_dbWirePathItr]
          odb::dbWirePathItr_begin $shapes $wire
          set stub_path [odb::new_dbWirePath]
          set stub_shape [odb::new_dbWirePathShape]
          while {[odb::dbWirePathItr_getNextPath $shapes $stub_path]} {
            while {[odb::dbWirePathItr_getNextShape $shapes $stub_shape]} {
              set other [odb::dbWirePathShape_shape_get $stub_shape]
              if {[$other isVia] || [[$other getTechLayer] getName] ne "M2"} {
                continue
              }
              if {$x >= [$other xMin] && $x <= [$other xMax] && $y >= [$other yMin] && $y <= [$other yMax]} {
                set m2 [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
              }
            }
          }
          odb::delete_dbWirePathItr $shapes
          if {$m2 eq {}} {
            error "eco_b0: no M2 under the landing of [$inst getName] at ($x, $y)"
          }
          lappend stubs [list [$open getName] [$via getName] $x $y {*}$m2]
        }
        set enclosure {}
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq "M1"} {
            set enclosure [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          }
        }
        lappend landings [list [[$iterm getNet] getName] [$via getName] $x $y {*}$enclosure]
      }
    }
    odb::delete_dbWirePathItr $iterator
  }
  set handle [open $build/eco_landings.txt w]
  foreach landing [lsort -unique $landings] {
    puts $handle [join $landing]
  }
  close $handle
  set handle [open $build/eco_stubs.txt w]
  foreach stub $stubs {
    puts $handle [join $stub]
  }
  close $handle

  set names [lsort [dict keys $touched]]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend report [format "net       %-8s %s" - $name]
  }
  set handle [open $build/eco_nets.txt w]
  puts $handle [join $names \n]
  close $handle
  set handle [open $build/eco_edit.rpt w]
  puts $handle [join $report \n]
  close $handle
  estimate_parasitics -placement
  report_points estimate [existing_points [timing_points]]

  # The DEF reader refuses the soft partial blockages that the DEF writer
  # gives, so they leave the DEF and are made again in the finish step.
  set handle [open $build/eco_blockages.tcl w]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $handle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
  close $handle

  write_db $build/eco_patched.odb
  write_def $build/eco_patched.def
  puts "eco_b0: [llength $names] nets to route"
  exit
}

# ================================================================ route
# A scratch session from the patched DEF holds every other net as special
# wiring, so the router sees it as fixed and routes only the touched nets.
# The router's memory and time grow with the cells and wires that it loads,
# so the nets come in batches, each routed on a window of the DEF that holds
# the ones before.
if {$step eq "route"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(ECO_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ---------------------------------------------------------------- spacing check
  # The router does not report every rule against special wiring, so each
  # spliced batch is checked again on a window in which every net is an
  # ordinary one. Each line of ECO_AREA is a box to check and the tile
  # inside it that the box stands for; the box reaches 2 um beyond its tile.
  # The checker reports false markers at the edges of its box, so a marker
  # counts only in the box whose tile holds its centre, and the tiles
  # together cover every shape of the batch.
  if {[info exists ::env(ECO_CHECK)]} {
    set handle [open $::env(ECO_AREA)]
    set areas [split [string trim [read $handle]] \n]
    close $handle
    set markers {}
    set dropped 0
    foreach area $areas {
      if {[llength $area] != 8} {
        error "eco_b0: an area line is a box and its tile, eight numbers: $area"
      }
      lassign $area x1 y1 x2 y2 tx1 ty1 tx2 ty2
      set part $::env(ECO_CHECK).part
      file delete -force $part
      drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $part
      if {![file exists $part]} {
        continue
      }
      set handle [open $part]
      set text [read $handle]
      close $handle
      file delete -force $part
      foreach {all type srcs bbox} [regexp -all -inline -line \
          {^\s*violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $text] {
        if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $bbox all mx1 my1 mx2 my2]} {
          error "eco_b0: unread marker box: $bbox"
        }
        set cx [expr {($mx1 + $mx2) / 2.0 * $dbu}]
        set cy [expr {($my1 + $my2) / 2.0 * $dbu}]
        if {$cx < $tx1 || $cx >= $tx2 || $cy < $ty1 || $cy >= $ty2} {
          incr dropped
          continue
        }
        lappend markers [list [string trim $type] [string trim $srcs] [string trim $bbox]]
      }
    }
    set markers [lsort -unique $markers]
    set handle [open $::env(ECO_CHECK) w]
    foreach marker $markers {
      lassign $marker type srcs bbox
      puts $handle "  violation type: $type\n    srcs: $srcs\n    bbox = $bbox"
    }
    close $handle
    puts "eco_b0: [llength $markers] markers in [llength $areas] boxes, $dropped outside their box's tile left out"
    exit
  }

  set handle [open $::env(ECO_NETS)]
  set touched {}
  foreach name [split [string trim [read $handle]] \n] {
    dict set touched $name 1
  }
  close $handle

  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set iterator [odb::new_dbWirePathItr]
      odb::dbWirePathItr_begin $iterator $wire
      while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
        }
      }
      odb::delete_dbWirePathItr $iterator
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "eco_b0: $held nets held as special wiring, [dict size $touched] to route"

  # New landings on M1 pins must lie inside the pin, so M1 keeps its shape.
  # The router's via-in-pin rule holds only the cut, so each end of an M1
  # pin shape of a routed net gets a thin M1 obstruction beyond it, which a
  # landing's enclosure may not reach.
  set m1 [[[ord::get_db] getTech] findLayer M1]
  set caps 0

  # A cap less the pin's own shapes, cut along its long side.
  proc cap_pieces {cap shapes} {
    lassign $cap cx1 cy1 cx2 cy2
    set along_x [expr {$cx2 - $cx1 >= $cy2 - $cy1}]
    set spans [list [expr {$along_x ? [list $cx1 $cx2] : [list $cy1 $cy2]}]]
    foreach other $shapes {
      lassign $other ox1 oy1 ox2 oy2
      if {!($cx1 < $ox2 && $cx2 > $ox1 && $cy1 < $oy2 && $cy2 > $oy1)} {
        continue
      }
      lassign [expr {$along_x ? [list $ox1 $ox2] : [list $oy1 $oy2]}] cut1 cut2
      set kept {}
      foreach span $spans {
        lassign $span low high
        if {$cut1 > $low} {
          lappend kept [list $low [expr {min($high, $cut1)}]]
        }
        if {$cut2 < $high} {
          lappend kept [list [expr {max($low, $cut2)}] $high]
        }
      }
      set spans $kept
    }
    set pieces {}
    foreach span $spans {
      lassign $span low high
      if {$high > $low} {
        lappend pieces [expr {$along_x ? [list $low $cy1 $high $cy2] : [list $cx1 $low $cx2 $high]}]
      }
    }
    return $pieces
  }
  dict for {name _} $touched {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set origin_x [$box xMin]
      set origin_y [$box yMin]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set orient [$inst getOrient]
      set shapes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "M1"} {
            continue
          }
          set x1 [$geometry xMin]
          set x2 [$geometry xMax]
          set y1 [$geometry yMin]
          set y2 [$geometry yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
          }
          lappend shapes [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
        }
      }
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        set ends [list [list $x1 $y2 $x2 [expr {$y2 + 12}]] [list $x1 [expr {$y1 - 12}] $x2 $y1]]
        if {$x2 - $x1 > $y2 - $y1} {
          lappend ends [list [expr {$x1 - 12}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + 12}] $y2]
        }
        foreach cap $ends {
          foreach piece [cap_pieces $cap $shapes] {
            odb::dbObstruction_create $block $m1 {*}$piece
            incr caps
          }
        }
      }
    }
  }
  puts "eco_b0: $caps M1 caps at the pin ends of the routed nets"

  # The DEF holds only the batch's windows, so the die outside them is
  # blocked on every routing layer, or the router would take it for free.
  # ECO_BLOCKS lists the blocked boxes in DBU, one to a line.
  set handle [open $::env(ECO_BLOCKS)]
  set blocks [split [string trim [read $handle]] \n]
  close $handle
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    foreach box $blocks {
      if {[llength $box] != 4} {
        continue
      }
      lassign $box x1 y1 x2 y2
      if {$x2 > $x1 && $y2 > $y1} {
        odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2
      }
    }
  }
  puts "eco_b0: [llength [lsearch -all -inline -not $blocks {}]] boxes blocked outside the windows"

  # Each line of ECO_KEEPOUT is a layer and a box in DBU around a marker that
  # an earlier session of the batch left against a held net, blocked on that
  # layer alone (eco/b0_eco.py, to_route_again).
  set keepouts 0
  set handle [open $::env(ECO_KEEPOUT)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line layer_name x1 y1 x2 y2
    set tech_layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$tech_layer eq "NULL" || $x2 <= $x1 || $y2 <= $y1} {
      error "eco_b0: unread keep-out: $line"
    }
    odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $handle
  puts "eco_b0: $keepouts keep-outs at earlier markers against held nets"

  # The router's threads, for the pin access too, are pinned by
  # ECO_ROUTE_THREADS (eco/b0.mk).
  set_thread_count $::env(ECO_ROUTE_THREADS)
  set_routing_layers -signal M2-M7
  pin_access -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
  # The blocked die around a window leaves the global router a few gcells
  # of overflow at its edges (GRT-0116 on the release run's first batch,
  # runs/eco_b0.rst section 10), which the detailed route resolves.
  global_route -verbose -allow_congestion

  # The router stops after ten iterations: markers against a held net,
  # which only a later round with that net routed again can clear, stayed
  # through all 30 iterations of the release run's first batch (17
  # minutes), and ten left the same 4 markers in 7 minutes (runs/eco_b0.rst,
  # section 10).
  detailed_route \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M1 \
    -droute_end_iter 10 \
    -output_drc $::env(ECO_ROUTED).drc \
    -verbose 1

  set open {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "eco_b0: nets left unrouted: $open"
  }

  write_def $::env(ECO_ROUTED)
  exit
}

# ================================================================ incremental route
# The touched nets are routed in the whole patched database, in which every
# A0 net is an ordinary routed net that the router may take up on M2 to M7.
# A new landing on an M1 pin must lie inside the pin, so that M1 keeps its
# shape: the router's via-in-pin rule holds only the cut, so every end of
# each M1 pin shape of every signal pin gets a thin M1 obstruction beyond
# it, less the pin's own shapes and the M1 of the A0 wiring already there.
# The obstructions leave the database before it is written, and the M1 of
# each A0 net that the router took up is kept by eco/b0_eco.py keep.
# No setting of this step converged on the gated A0 (eco/b0.mk, and
# runs/eco_b0.rst section 14), so the separate session is the stage's route.
if {$step eq "incremental"} {
  read_db $build/eco_patched.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer M1]

  set handle [open $build/eco_nets.txt]
  set touched {}
  foreach name [split [string trim [read $handle]] \n] {
    dict set touched $name 1
  }
  close $handle

  # ECO_EXTRA lists pins (instance/pin) that the router found without an
  # access point on the wired database (DRT-1231), all on untouched nets.
  # Their nets lose their wiring too and are routed with the touched nets.
  set extra 0
  if {[info exists ::env(ECO_EXTRA)] && $::env(ECO_EXTRA) ne ""} {
    set handle [open $::env(ECO_EXTRA)]
    foreach line [split [string trim [read $handle]] \n] {
      set name [string map {\\ {}} [string trim $line]]
      set slash [string last / $name]
      set inst [find_object Inst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_b0: no net on pin $name"
      }
      set net [$iterm getNet]
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr extra
      }
    }
    close $handle
  }
  puts "eco_b0: $extra untouched nets routed again for pins without an access point"

  # M1 of the routed wiring, in bins of 1 um
  set via_m1 {}
  foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m1} {
        dict set via_m1 [$via getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wired {}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set iterator [odb::new_dbWirePathItr]
    odb::dbWirePathItr_begin $iterator [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || ![dict exists $via_m1 [$via getName]]} {
            continue
          }
          set bbox [$via getBBox]
          lassign [dict get $via_m1 [$via getName]] x1 y1 x2 y2
          set dx [expr {[$shape xMin] - [$bbox xMin]}]
          set dy [expr {[$shape yMin] - [$bbox yMin]}]
          set rect [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
        } elseif {[$shape getTechLayer] eq $m1} {
          set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          continue
        }
        dict lappend wired "[expr {[lindex $rect 0] / 1000}],[expr {[lindex $rect 1] / 1000}]" $rect
      }
    }
    odb::delete_dbWirePathItr $iterator
  }

  # A cap less the shapes that it meets, cut along its long side.
  proc cap_pieces {cap shapes} {
    lassign $cap cx1 cy1 cx2 cy2
    set along_x [expr {$cx2 - $cx1 >= $cy2 - $cy1}]
    set spans [list [expr {$along_x ? [list $cx1 $cx2] : [list $cy1 $cy2]}]]
    foreach other $shapes {
      lassign $other ox1 oy1 ox2 oy2
      if {!($cx1 < $ox2 && $cx2 > $ox1 && $cy1 < $oy2 && $cy2 > $oy1)} {
        continue
      }
      lassign [expr {$along_x ? [list $ox1 $ox2] : [list $oy1 $oy2]}] cut1 cut2
      set kept {}
      foreach span $spans {
        lassign $span low high
        if {$cut1 > $low} {
          lappend kept [list $low [expr {min($high, $cut1)}]]
        }
        if {$cut2 < $high} {
          lappend kept [list [expr {max($low, $cut2)}] $high]
        }
      }
      set spans $kept
    }
    set pieces {}
    foreach span $spans {
      lassign $span low high
      if {$high > $low} {
        lappend pieces [expr {$along_x ? [list $low $cy1 $high $cy2] : [list $cx1 $low $cx2 $high]}]
      }
    }
    return $pieces
  }

  # ECO_CAPS all caps every signal pin; touched only the touched nets' pins.
  set caps {}
  set pins 0
  set capped_insts {}
  if {$::env(ECO_CAPS) eq "touched"} {
    dict for {name _} $touched {
      foreach iterm [[$block findNet $name] getITerms] {
        dict set capped_insts [$iterm getInst] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ($::env(ECO_CAPS) eq "touched" && ![dict exists $capped_insts $inst])} {
      continue
    }
    set box [$inst getBBox]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$::env(ECO_CAPS) eq "touched" && ![dict exists $touched [[$iterm getNet] getName]]} {
        continue
      }
      incr pins
      set shapes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m1} {
            continue
          }
          set x1 [$geometry xMin]
          set x2 [$geometry xMax]
          set y1 [$geometry yMin]
          set y2 [$geometry yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
          }
          lappend shapes [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
        }
      }
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        set ends [list [list $x1 $y2 $x2 [expr {$y2 + 12}]] [list $x1 [expr {$y1 - 12}] $x2 $y1]]
        if {$x2 - $x1 > $y2 - $y1} {
          lappend ends [list [expr {$x1 - 12}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + 12}] $y2]
        }
        foreach cap $ends {
          set near $shapes
          lassign $cap cx1 cy1 cx2 cy2
          for {set bx [expr {$cx1 / 1000 - 1}]} {$bx <= $cx2 / 1000} {incr bx} {
            for {set by [expr {$cy1 / 1000 - 1}]} {$by <= $cy2 / 1000} {incr by} {
              if {[dict exists $wired "$bx,$by"]} {
                lappend near {*}[dict get $wired "$bx,$by"]
              }
            }
          }
          foreach piece [cap_pieces $cap $near] {
            lappend caps [odb::dbObstruction_create $block $m1 {*}$piece]
          }
        }
      }
    }
  }
  puts "eco_b0: [llength $caps] M1 caps at the pin ends of $pins signal pins"

  # The router's threads, for the pin access too, are pinned by
  # ECO_ROUTE_THREADS (eco/b0.mk).
  set_thread_count $::env(ECO_ROUTE_THREADS)
  set_routing_layers -signal M2-M7
  pin_access -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
  global_route -verbose -allow_congestion
  # The detailed router routes every net that has guides, so with
  # ECO_GUIDES touched the other nets lose theirs and keep their wiring.
  if {$::env(ECO_GUIDES) eq "touched"} {
    set cleared 0
    foreach net [$block getNets] {
      if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        $net clearGuides
        incr cleared
      }
    }
    puts "eco_b0: guides of $cleared untouched nets cleared"
  }
  detailed_route \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -output_drc $::env(ECO_ROUTED).drc \
    -verbose 1

  set open {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "eco_b0: nets left unrouted: $open"
  }
  foreach cap $caps {
    odb::dbObstruction_destroy $cap
  }
  write_def $::env(ECO_ROUTED)
  exit
}

# ================================================================ finish
# The B0 database is read from the spliced DEF, and timed on its own
# extraction.
if {$step eq "finish"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $build/eco_spliced.def
  set block [ord::get_db_block]

  set handle [open $build/eco_blockages.tcl]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line x1 y1 x2 y2 soft density
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    if {$soft} {
      $blockage setSoft
    }
    $blockage setMaxDensity $density
  }
  close $handle
  open_design
  check_placement
  write_db $build/6_final.odb
  write_def $build/6_final.def
  write_verilog -remove_cells $physical_cells $build/6_final.v
  extract_corners $build/6_final.spef
  report_corners b0
  report_checks -path_delay max -group_path_count 10 -format end -scenes ss
  report_checks -path_delay min -group_path_count 10 -format end -scenes ff
  report_points after [existing_points [timing_points]]
  exit
}

error "eco_b0: unknown step $step"
