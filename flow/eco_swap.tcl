# ----------------------------------------------------------------------------
# eco_swap.tcl : Vt swaps applied to the routed database
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
open_stage $::env(ECO_ODB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Renamed as in the extraction's session.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# ================================================================ cell shapes
# Each swap must keep the outline, every pin shape and every metal and cut
# obstruction of its cell, or the wires on and over the cell would no longer
# fit it. The Vt flavours differ only in their implant layers.
proc cell_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set swap_file $build/5_4_eco_swaps.txt
if {[info exists ::env(ECO_SWAPS)]} {
  set swap_file $::env(ECO_SWAPS)
}
set swaps [open $swap_file]
set swap_list [split [string trim [read $swaps]] "\n"]
close $swaps

# ================================================================ DRC areas
# The router's checker needs over 15 GB for most of the block, so it checks
# the swapped cells in groups of 10 um squares, each with 2 um around it. It
# finds markers there on the routed database as well, which the router's own
# last iteration did not report, so the check is that the swaps add none.
set tile [expr {10 * [$block getDbUnitsPerMicron]}]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set tiles {}
foreach line $swap_list {
  set box [[$block findInst [lindex $line 0]] getBBox]
  set key [list [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  if {[dict exists $tiles $key]} {
    lassign [dict get $tiles $key] x0 y0 x1 y1
    set area [list [expr {min($x0, [lindex $area 0])}] [expr {min($y0, [lindex $area 1])}] \
      [expr {max($x1, [lindex $area 2])}] [expr {max($y1, [lindex $area 3])}]]
  }
  dict set tiles $key $area
}

proc check_areas {tiles report} {
  set part $report.part
  close [open $report w]
  set markers {}
  dict for {key area} $tiles {
    file delete -force $part
    drt::check_drc -box $area -output_file $part
    set file [open $part]
    set text [read $file]
    close $file
    set file [open $report a]
    puts -nonewline $file $text
    close $file
    foreach {all type srcs box} [regexp -all -inline -line \
        {^\s*violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $text] {
      lappend markers [list $type $srcs $box]
    }
  }
  file delete -force $part
  return [lsort -unique $markers]
}
set markers_before [check_areas $tiles $build/reports/5_4_routed_drc.rpt]

# ================================================================ swaps
foreach line $swap_list {
  lassign $line name master_name
  set inst [$block findInst $name]
  set old [$inst getMaster]
  set new [$db findMaster $master_name]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || [cell_shapes $old] ne [cell_shapes $new]} {
    error "eco: $master_name differs from [$old getName] in outline or shapes ($name)"
  }
  $inst swapMaster $new
}
puts "eco: [llength $swap_list] cells swapped to another Vt, no wire changed"

# ================================================================ DRC
set markers_after [check_areas $tiles $build/reports/5_4_eco_drc.rpt]
set added {}
foreach marker $markers_after {
  if {$marker ni $markers_before} {
    lappend added $marker
  }
}
puts "eco: [llength $markers_after] DRC markers in [dict size $tiles] areas around the swapped cells,\
  [llength $markers_before] there before the swaps, [llength $added] added"
if {[llength $added] > 0} {
  error "eco: the swaps added [llength $added] DRC violations ($build/reports/5_4_eco_drc.rpt)"
}

# ================================================================ report
# The database is written before the extraction rewrites its wires. The
# next round's repair session reads both and judges the timing.
write_db $build/5_4_eco_round.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_eco_round.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/5_4_eco_round.spef
}
report_corners swapped
