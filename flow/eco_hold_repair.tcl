# ----------------------------------------------------------------------------
# eco_hold_repair.tcl : hold buffers on the routed database, a few endpoints
# ----------------------------------------------------------------------------

# Where Vt swaps leave a hold miss, the resizer puts delay buffers at the
# missing endpoints only (no hold margin), the new cells alone are placed,
# and only the nets whose pins changed lose their wires, for flow/eco_route.tcl
# to route again. The step is taken only with setup met at every corner and
# at most ECO_HOLD_MAX endpoints missing (40 unless set), so that the
# incremental route stays small; the routed repair of the closure run, which
# touched the whole die, took over 27 GB (runs/closure.rst).
#
# ECO_HOLD_STEP=repair (the default) writes the figures before the repair to
# 5_4_hold_before.txt and, when it inserts buffers, 5_4_eco_placed.odb.
# ECO_HOLD_STEP=judge writes the figures of a routed result to
# 5_4_hold_after.txt. flow/eco.tcl compares the two.
set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/eco_open.tcl
open_extracted $::env(ECO_ODB) $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
file mkdir $build/reports
set block [ord::get_db_block]
set step repair
if {[info exists ::env(ECO_HOLD_STEP)]} {
  set step $::env(ECO_HOLD_STEP)
}
set hold_max 40
if {[info exists ::env(ECO_HOLD_MAX)]} {
  set hold_max $::env(ECO_HOLD_MAX)
}


# ================================================================ figures
# Per corner: worst setup, worst hold and hold total negative slack in ns;
# last, the number of pins over their slew limit at any corner.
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
  set figures {}
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    lappend figures [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min] \
      [sta::total_negative_slack_scene_cmd $scene min]
  }
  lappend figures [llength [slew_violators]]
  set out [open $file w]
  puts $out $figures
  close $out
  return $figures
}

if {$step eq "judge"} {
  report_corners "hold ECO"
  report_checks -path_delay min -group_path_count 10 -format end -scenes ff
  puts "eco: routed hold repair figures [write_figures $build/5_4_hold_after.txt]"
  exit
}

set before [write_figures $build/5_4_hold_before.txt]
report_corners "before hold ECO"

# ================================================================ the misses
set setup_met 1
foreach corner $flow_corners {
  if {[sta::worst_slack_scene [sta::find_scene $corner] max] < 0} {
    set setup_met 0
  }
}
set ends [find_timing_paths -path_delay min -group_path_count [expr {$hold_max + 1}] \
  -endpoint_path_count 1 -slack_max 0 -scenes $flow_corners]
set missing {}
foreach end $ends {
  lappend missing [get_full_name [$end pin]]
}
set missing [lsort -unique $missing]
puts "eco: [llength $missing] endpoints miss hold: [lrange $missing 0 9]"
if {[llength $missing] == 0} {
  puts "eco: hold met at every corner, no hold buffer"
  exit
}
if {!$setup_met} {
  puts "eco: setup is missed too, so no hold buffer is put on the routed database"
  exit
}
if {[llength $missing] > $hold_max} {
  puts "eco: more than $hold_max endpoints miss hold, so no hold buffer is put on the routed database"
  exit
}

# ================================================================ snapshot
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
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# ================================================================ repair
remove_fillers
set trunk_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunk_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
# The resizer estimates the nets that it splits from their global routes,
# loaded from the routed database's guides as in flow/eco_repair.tcl.
global_route -start_incremental
if {![grt::have_routes]} {
  error "eco: no global routes could be loaded from the routed database's guides"
}
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 0 -max_buffer_percent 1
unset_dont_use *_ASAP7_75t_SL
report_corners "hold buffers"

set added 0
foreach inst [$block getInsts] {
  if {![info exists cell_before([$inst getName])]} {
    incr added
    puts "eco: hold buffer [$inst getName] [[$inst getMaster] getName]"
  }
}
if {$added == 0} {
  puts "eco: the resizer put no hold buffer"
  exit
}

# ================================================================ placement
# Only the new cells may move, as in flow/eco_repair.tcl.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists cell_before($name)] && $cell_before($name) eq $now
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ================================================================ touched nets
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
}
if {$changed != $added} {
  error "eco: $changed cells changed or moved where $added hold buffers were added"
}
set cleared 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: $added hold buffers, [dict size $touched] nets touched, $cleared wires cleared: [dict keys $touched]"

global_route -end_incremental -congestion_report_file $build/reports/5_4_hold_congestion.rpt
foreach {net rule} $trunk_rules {
  $net setNonDefaultRule $rule
}
write_db $build/5_4_eco_placed.odb
