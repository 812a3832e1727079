# ----------------------------------------------------------------------------
# eco_margin.tcl : setup margin at the B0 insertion points
# ----------------------------------------------------------------------------
# Sourced at the end of the finish stage, after every view is written. Each
# point is tried as B0 will use it, in this session only: the nearest free
# spare of the kind that B0 puts there is spliced in, its output wire is
# loaded with the flow's capacitance per micron over its placed length, and
# the slack through it is read at SS. The wire from the net to the spare adds
# its length to the net but no load, since the net keeps its extracted
# parasitics.
#
# A cut point hands the net's loads in the named cone to the spare gate, whose
# inputs all take the A0 net. A read point feeds a new path that ends at a
# spare flop, and its trial joins the net straight to the nearest spare
# flop's D pin, so the B0 gates on that path come out of the margin.

# Synthesis derives both select registers from sel_ras alone (sel_target is
# its inverse and reaches only the return stack's pointer), so B0 cuts
# sel_ras at both registers and reads sel_target. It also folds the kept
# indirect-update net into the AO21 that drives the ITB write enable, so the
# write enable itself is cut, with the kept net read.
# point        net                              spare  loads it takes over
if {![info exists eco_cuts]} {
set eco_cuts {
  sel_ras       u_branch.sel_ras                 nor    {u_nfa.select_q* u_nfa.select_f0_q*}
  chooser_high  u_bpred.chooser_high_buffer/A    nor    {}
  chooser_low   u_bpred.chooser_low_buffer/A     nor    {}
  write_chooser u_bpred.write_chooser            nor    {*}
  itb_write     u_itb.buffer.write_enable        ao     {*}
  ctrl_read     {u_regs.read_value\[1\]}         ao     {*}
}
}
if {![info exists eco_reads]} {
set eco_reads {
  itb_usable    u_lendec.itb_usable
  ctrl_write    u_regs.ctrl_write
  update_kind   be_update_kind\[0\]
}
}
set eco_wire_cap [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]

set block [ord::get_db_block]
set taken {}
set eco_missing 0

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

proc eco_slack {pins} {
  set path [lindex [find_timing_paths -through $pins -path_delay max -scenes ss] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [get_property $path slack]]
}

# Registers, macros and ports that a load reaches through logic.
proc eco_endpoints {iterm} {
  set seen {}
  set ends {}
  set front [list [$iterm getInst]]
  for {set level 0} {$level < 10 && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        dict set ends [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend next [$load getInst]
            }
          }
          foreach bterm [[$out getNet] getBTerms] {
            dict set ends [$bterm getName] 1
          }
        }
      }
    }
    set front $next
  }
  if {[llength $front]} {
    dict set ends deeper 1
  }
  return [dict keys $ends]
}

proc eco_in_cone {iterm patterns} {
  foreach end [eco_endpoints $iterm] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $end]} {
        set matched 1
      }
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

# The loads of a net in the cone, looking through a buffer or an inverter
# whose loads lie partly outside it. Repair may put either between a named
# net and its registers (the routed layout of the gated A0 has an inverter
# after sel_ras). The trial then cuts the net that the loads share, and the
# polarity, which B0 settles by its own mapping, is not modelled.
proc eco_cone_loads {net patterns} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[eco_in_cone $iterm $patterns]} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend loads {*}[eco_cone_loads [$out getNet] $patterns]
      }
    }
  }
  return $loads
}

proc eco_nearest {role near} {
  set best ""
  set best_length 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_$role [$inst getName]] || [dict exists $::taken [$inst getName]]} {
      continue
    }
    set length 0.0
    foreach point $near {
      set length [expr {$length + [eco_distance $point [eco_center $inst]]}]
    }
    if {$length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "eco margin: no free spare $role"
  }
  dict set ::taken [$best getName] 1
  $best setDoNotTouch 0
  return $best
}

proc eco_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ================================================================ cut points
puts "eco margin: cut point, spare, wire to and from the spare, loads, slack before and through the spare at SS (ps)"
foreach {point name role patterns} $eco_cuts {
  # the net and the loads that B0 hands to the spare
  if {[string match */A $name]} {
    set buffer [$block findInst [string range $name 0 end-2]]
    if {$buffer eq "NULL"} {
      error "eco margin: no insertion buffer $name"
    }
    $buffer setDoNotTouch 0
    set net   [[$buffer findITerm A] getNet]
    set loads [list [$buffer findITerm A]]
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts [format "eco margin: %-14s no net %s in this layout" $point $name]
      incr eco_missing
      continue
    }
    set loads [eco_cone_loads $net $patterns]
    if {[llength $loads]} {
      set net [[lindex $loads 0] getNet]
      set shared {}
      foreach iterm $loads {
        if {[$iterm getNet] eq $net} {
          lappend shared $iterm
        }
      }
      set loads $shared
    }
  }
  if {![llength $loads]} {
    puts [format "eco margin: %-14s no load of %s in the cone in this layout" $point $name]
    incr eco_missing
    continue
  }
  set driver [eco_driver_of $net]
  if {$driver eq ""} {
    error "eco margin: no driver on $name"
  }
  set load_pins [lmap iterm $loads {get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"}]
  set before [eco_slack $load_pins]

  # nearest free spare, between the driver and the loads
  set spare [eco_nearest $role [list [eco_center [$driver getInst]] [eco_center [[lindex $loads 0] getInst]]]]
  set to_spare   [eco_distance [eco_center [$driver getInst]] [eco_center $spare]]
  set from_spare [eco_distance [eco_center $spare] [eco_center [[lindex $loads 0] getInst]]]

  # trial splice, never written; a kept net is held from repair, so the hold
  # is lifted for the trial
  $net setDoNotTouch 0
  set trial [odb::dbNet_create $block eco_trial_$point]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach iterm $loads {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $trial
  }
  [$spare findITerm Y] connect $trial
  set_load [expr {$eco_wire_cap * $from_spare}] [get_nets eco_trial_$point]
  set through [eco_slack [get_pins [$spare getName]/Y]]
  puts [format "eco margin: %-14s %-16s %6.1f um %6.1f um %3d %8s %8s" \
    $point [$spare getName] $to_spare $from_spare [llength $loads] $before $through]
}

# ================================================================ read points
puts "eco margin: read point, spare flop, wire, slack at its D pin at SS (ps)"
foreach {point name} $eco_reads {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts [format "eco margin: %-14s no net %s in this layout" $point $name]
    incr eco_missing
    continue
  }
  set driver [eco_driver_of $net]
  if {$driver ne ""} {
    set from [eco_center [$driver getInst]]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set from [list [$box xMin] [$box yMin]]
  }
  set flop [eco_nearest ff0 [list $from]]
  set length [eco_distance $from [eco_center $flop]]
  set data [$flop findITerm D]
  $net setDoNotTouch 0
  $data disconnect
  $data connect $net
  set slack [eco_slack [get_pins [$flop getName]/D]]
  puts [format "eco margin: %-14s %-16s %6.1f um %8s" $point [$flop getName] $length $slack]
}
puts "eco margin: $eco_missing points without their net in this layout"
