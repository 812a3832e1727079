# ----------------------------------------------------------------------------
# eco_relocate.tcl : registers moved beside their logic on the routed database
# ----------------------------------------------------------------------------

# Global placement can leave a register far from the gate that drives its D
# pin, or far from its leaf clock buffer, where no later stage moves it: the
# tree, the repairs and the ECO's Vt swaps work around it. Two kinds are
# moved here, before the Vt swap rounds of flow/eco.tcl:
#
#   - a register whose D pin misses setup at SS by more than
#     RELOCATE_SLACK_PS (20 ps unless set), with its D driver (a logic
#     gate: a repeater stands where the repair put it for its wire) more
#     than RELOCATE_DATA_UM (20 um unless set) away, goes beside that
#     driver, and its clock pin moves to the leaf net of the nearest
#     register of the same clock source (the same net above a chain of
#     buffers only, so that no gated or divided clock is taken), found
#     after legalization;
#   - a register whose clock pin lies more than RELOCATE_CLOCK_UM (60 um
#     unless set) from its leaf buffer goes beside that buffer, since its
#     leaf wire alone breaks the clock slew limit.
#
# Only the moved registers move: every other placed cell is locked for the
# legalizer. The nets of a moved register lose their wires, and
# flow/eco_route.tcl routes them again. No cell is added or resized.
#
# RELOCATE_STEP=move (the default) writes the figures before the move to
# 5_4_relocate_before.txt and, when a register moves, 5_4_eco_placed.odb.
# RELOCATE_STEP=judge writes the figures of the routed result to
# 5_4_relocate_after.txt, and flow/eco.tcl compares the two.
set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1

# RELOCATE_STEP=clear takes the wire off the net of RELOCATE_PIN in the
# placed database, where the detailed router found that pin without an
# access point.
if {[info exists ::env(RELOCATE_STEP)] && $::env(RELOCATE_STEP) eq "clear"} {
  read_db $build/5_4_eco_placed.odb
  set block [ord::get_db_block]
  set pin $::env(RELOCATE_PIN)
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no cell [string range $pin 0 [expr {$cut - 1}]] for pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco: pin $pin has no routed net to clear"
  }
  odb::dbWire_destroy [$net getWire]
  puts "eco: wire of [$net getName] cleared at $pin"
  write_db $build/5_4_eco_placed.odb
  exit
}
source $::env(FLOW_DIR)/eco_open.tcl
open_extracted $::env(ECO_ODB) $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step move
if {[info exists ::env(RELOCATE_STEP)]} {
  set step $::env(RELOCATE_STEP)
}
set data_um 20
if {[info exists ::env(RELOCATE_DATA_UM)]} {
  set data_um $::env(RELOCATE_DATA_UM)
}
# The route of a move walks the whole die for an hour or more however few
# nets it takes, while the Vt swap rounds close a miss of a few ps in minutes
# (-4.1 ps on one register of cd4f9e7's routed layout), so only larger misses
# move a register.
set slack_ps 20
if {[info exists ::env(RELOCATE_SLACK_PS)]} {
  set slack_ps $::env(RELOCATE_SLACK_PS)
}
set clock_um 60
if {[info exists ::env(RELOCATE_CLOCK_UM)]} {
  set clock_um $::env(RELOCATE_CLOCK_UM)
}
set relocate_max 64


# ================================================================ figures
# Setup worst and total negative slack at SS, then per corner worst setup
# and worst hold, in ns; last, the number of pins over their slew limit.
proc slew_violators {} {
  set pins {}
  foreach corner $::flow_corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 1000 -scenes $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}
proc write_figures {file} {
  set ss [sta::find_scene ss]
  set figures [list [sta::worst_slack_scene $ss max] [sta::total_negative_slack_scene_cmd $ss max]]
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    lappend figures [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min]
  }
  lappend figures [llength [slew_violators]]
  set out [open $file w]
  puts $out $figures
  close $out
  return $figures
}

if {$step eq "judge"} {
  report_corners "relocated"
  report_checks -path_delay max -group_path_count 10 -format end -scenes ss
  report_checks -path_delay min -group_path_count 10 -format end -scenes ff
  puts "eco: relocation figures [write_figures $build/5_4_relocate_after.txt]"
  exit
}
report_corners "before relocation"
set before [write_figures $build/5_4_relocate_before.txt]

# ================================================================ procedures
proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The net at the top of a chain of buffers above a clock net: two leaf nets
# with the same source carry the same clock.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}
proc movable_register {inst} {
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]
      || [$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

# ================================================================ choice
# target(name) is the point the register is put at before legalization, and
# reason(name) why it moves.
set ends [find_timing_paths -path_delay max -group_path_count $relocate_max \
  -endpoint_path_count 1 -slack_max [expr {-$slack_ps}] -scenes ss]
foreach end $ends {
  set iterm [sta::sta_to_db_pin [$end pin]]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
    continue
  }
  set inst [$iterm getInst]
  if {![movable_register $inst]} {
    continue
  }
  set name [$inst getName]
  set driver [net_driver [[$inst findITerm D] getNet]]
  if {$driver eq "" || [string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set here [inst_centre $inst]
  set there [inst_centre [$driver getInst]]
  set far [distance_um $here $there]
  if {$far > $data_um} {
    set target($name) $there
    set reason($name) [format "setup %.1f ps, D driver %s %.1f um away" \
      [sta::time_sta_ui [$end slack]] [[$driver getInst] getName] $far]
    set new_leaf($name) 1
  }
}
foreach inst [$block getInsts] {
  if {![movable_register $inst] || [info exists target([$inst getName])]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![signal_net $net] && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set here [inst_centre $inst]
  set there [inst_centre [$driver getInst]]
  set far [distance_um $here $there]
  if {$far > $clock_um} {
    set target([$inst getName]) $there
    set reason([$inst getName]) [format "clock pin %.1f um from leaf buffer %s" \
      $far [[$driver getInst] getName]]
  }
}
set moving [lsort [array names target]]
puts "eco: [llength $moving] registers to move"
foreach name $moving {
  puts "eco: move $name ($reason($name))"
}
if {[llength $moving] == 0} {
  puts "eco: no register to move"
  exit
}

# ================================================================ snapshot
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[signal_net $net] || [$net getSigType] eq "CLOCK"} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# ================================================================ placement
remove_fillers
set trunk_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunk_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental
if {![grt::have_routes]} {
  error "eco: no global routes could be loaded from the routed database's guides"
}

foreach name $moving {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {[lindex $target($name) 0] - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {[lindex $target($name) 1] - ([$box yMax] - [$box yMin]) / 2}]
  $inst setLocation $x $y
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $moving [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# A register moved beside its D driver takes the leaf net of the nearest
# unmoved register of its own clock source.
set registers {}
foreach inst [$block getInsts] {
  if {[movable_register $inst] && [lsearch -exact -sorted $moving [$inst getName]] < 0} {
    lappend registers $inst
  }
}
foreach name $moving {
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  set source [clock_source $clock]
  set here [inst_centre $inst]
  set best ""
  set best_um 1e9
  if {[info exists new_leaf($name)] && $source ne ""} {
    foreach other $registers {
      set um [distance_um $here [inst_centre $other]]
      if {$um < $best_um} {
        set net [[$other findITerm CLK] getNet]
        if {$net ne "NULL" && [clock_source $net] eq $source} {
          set best $net
          set best_um $um
        }
      }
    }
  }
  set to [$inst getLocation]
  set moved [distance_um [lindex $cell_before($name) 1] $to]
  if {$best ne "" && $best ne $clock} {
    set clk [$inst findITerm CLK]
    $clk disconnect
    $clk connect $best
    puts [format "eco: moved %s by %.1f um to %s, clock %s -> %s (register %.1f um away)" \
      $name $moved $to [$clock getName] [$best getName] $best_um]
  } else {
    puts [format "eco: moved %s by %.1f um to %s, clock %s kept" $name $moved $to [$clock getName]]
  }
}

# ================================================================ touched nets
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$cell_before($name) ne $now} {
    incr changed
    if {[lsearch -exact -sorted $moving $name] < 0} {
      error "eco: $name moved, but it is not one of the registers to move"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set cleared 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: $changed registers moved, [dict size $touched] nets touched, $cleared wires cleared: [dict keys $touched]"

global_route -end_incremental -congestion_report_file $build/reports/5_4_relocate_congestion.rpt
foreach {net rule} $trunk_rules {
  $net setNonDefaultRule $rule
}
write_db $build/5_4_eco_placed.odb
