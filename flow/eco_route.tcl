# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route, checks and extraction of the ECO
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
open_stage 5_4_eco_placed.odb
set_propagated_clock [all_clocks]

# ================================================================ route
# Nets whose cells were added, resized or moved have lost their wiring, and
# only they are routed. Every other wire stays as it was.
set drc_report $build/reports/5_4_eco_drc.rpt
file delete -force $drc_report
# The router walks the whole die in its first three iterations however few
# nets lost their wires (about 30 minutes each at eight threads on the
# release run's layout), and nothing runs beside it, so it takes twelve
# cores, pinned, as at the route stage.
set_thread_count 12
detailed_route \
  -output_drc $drc_report \
  -verbose 1
global_connect
set_thread_count $::env(ECO_THREADS)

# The router writes its report only when violations remain.
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $violations DRC violations after the detailed route"
if {$violations > 0} {
  write_db $build/5_4_eco_failed.odb
  error "eco: the detailed route left $violations DRC violations ($drc_report)"
}

# ================================================================ report
# The database is written before the extraction rewrites its wires. The
# next round of flow/eco.tcl judges its timing and gives it its final name.
write_db $build/5_4_eco_routed.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_eco_extracted.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/5_4_eco_extracted.spef
}
report_corners eco
report_checks -path_delay max -group_path_count 10 -format end -scenes ss
report_checks -path_delay min -group_path_count 10 -format end -scenes ff
report_design_area
