# ----------------------------------------------------------------------------
# droute.tcl : detailed routing on M2 to M7
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage 5_2_groute.odb
set_propagated_clock [all_clocks]
# The detailed route is most of a run's time and nothing else runs beside
# it, so it takes twelve of the machine's fifteen cores, pinned, where the
# other stages take eight. At eight it held 29 GB in its second iteration.
set_thread_count 12

# ================================================================ supplies
# global_connect skips a dont_touch cell, so any such cell whose supply pins
# are still open is joined here, before the routed database is written.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      $inst setDoNotTouch $kept
      incr joined
    }
  }
}
puts "supplies: $joined open supply pins joined"

# ================================================================ route
file mkdir $build/reports
# The layers come from set_routing_layers in open_stage (M2 to M7). The
# router stops after DROUTE_END_ITER iterations (30 unless set), and what it
# leaves is reported.
set end_iteration 30
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iteration $::env(DROUTE_END_ITER)
}
detailed_route \
  -droute_end_iter $end_iteration \
  -output_drc $build/reports/5_3_droute_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

write_db $build/5_3_droute.odb

# ================================================================ antennas
# The kit's LEF states no antenna rule, so this finds nothing on ASAP7 and
# no diode is inserted.
check_antennas -report_file $build/reports/5_3_antennas.rpt

report_design_area
