# ----------------------------------------------------------------------------
# eco_repair.tcl : setup and hold repair on the routed extraction
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/eco_open.tcl
open_extracted $::env(ECO_ODB) $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
file mkdir $build/reports
set block [ord::get_db_block]

# ================================================================ parasitics
# open_extracted (flow/eco_open.tcl) renamed the nets named like a cell and
# read the extraction for each corner, ahead of the constraints and after.
remove_fillers
report_corners routed
report_checks -path_delay max -group_path_count 10 -format end -scenes ss
report_checks -path_delay min -group_path_count 10 -format end -scenes ff

# Setup counts as met from ECO_SETUP_TARGET ps on (default 5), not from
# zero: sign-off extracts afresh and opens one corner a session, so its port
# budgets may count from another register than these sessions' (see
# flow/eco_open.tcl). Hold counts as met from zero.
set setup_target 5
if {[info exists ::env(ECO_SETUP_TARGET)]} {
  set setup_target $::env(ECO_SETUP_TARGET)
}
proc timing_missed {} {
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $::setup_target
        || [sta::worst_slack_scene $scene min] < 0} {
      return 1
    }
  }
  return 0
}

# With setup and hold met at both corners the routed database stands as it
# is, and no net is routed again.
set missed [timing_missed]
if {!$missed} {
  puts "eco: setup at $setup_target ps or more and hold met at every corner, nothing to repair"
  write_db $build/5_4_eco.odb
  file copy -force $::env(ECO_SPEF) $build/5_4_eco.spef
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
# The clock trunks' rules come off while the global router works, as at the
# route stage.
set trunk_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunk_rules $net $rule
    $net setNonDefaultRule NULL
  }
}

# On a routed database the resizer builds each net's buffer tree from the
# global router's routes. The incremental start leaves them empty, so the
# routes are loaded from the database's guides before repair. Without that
# the trees were built from partial routes and the setup repair stopped with
# RSZ-0074.
global_route -start_incremental
if {![grt::have_routes]} {
  error "eco: no global routes could be loaded from the routed database's guides"
}

# Setup is repaired by Vt swaps first. An SLVT cell has the LVT cell's
# outline and pins, so a swap leaves every wire valid, and the swaps are
# applied to the routed database in a session of their own. The resizer
# itself drops the wiring of every net that it touches. It also estimates
# the nets of a swapped cell from their global routes, which read 13 to
# 15 ps optimistic against the extraction that followed, hence the margin.
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap
report_corners swapped
set missed [timing_missed]
# By default the swaps stand even when a miss remains, so that the routed
# database is never routed again: a routed repair of this block took over
# 27 GB and reworked the whole die in the closure run (runs/closure.rst).
# ECO_FULL_REPAIR=1 lets a round that swaps cannot close go on to buffers
# and an incremental route.
if {!$missed || ![info exists ::env(ECO_FULL_REPAIR)]} {
  set swaps [open $build/5_4_eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set before [lindex $cell_before($name) 0]
    # The Vt repair may still upsize a cell, which a routed database cannot
    # take without new wires, so only like-for-like swaps are kept.
    if {$before ne $master && [regsub {_ASAP7_75t_S?L$} $before {}] eq [regsub {_ASAP7_75t_S?L$} $master {}]} {
      puts $swaps [list $name $master]
    }
  }
  close $swaps
  exit
}

# Otherwise the whole repair follows, and new and resized cells are placed
# and their nets routed again. Unchanged nets keep their extracted
# parasitics, and nets that the repair touches are estimated from their new
# global routes.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
unset_dont_use *_ASAP7_75t_SL
keep_cells
report_corners repaired

# ================================================================ placement
# Only new and resized cells may move. Every other placed cell is locked for
# the legalizer and unlocked after it.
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
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
    incr changed_cells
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
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: $changed_cells cells added, resized or moved, [dict size $touched] nets touched, $cleared wires cleared"

global_route -end_incremental -congestion_report_file $build/reports/5_4_congestion.rpt
foreach {net rule} $trunk_rules {
  $net setNonDefaultRule $rule
}

write_db $build/5_4_eco_placed.odb
