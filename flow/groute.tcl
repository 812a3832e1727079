# ----------------------------------------------------------------------------
# groute.tcl : global routing on M2 to M7 and repair on its parasitics
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage 5_1_cts.odb
set_propagated_clock [all_clocks]

# ================================================================ route
# Signals keep to M2-M7, so that M1 stays cell wiring and M8-M9 supply.
# A quarter of M2 to M5 is held back for the detailed router. The macros
# block M1 to M4, so every horizontal wire that crosses a macro column runs
# on M6, where the first route had 4,859 of its 5,675 overflow. With a
# tenth held back on M6 and M7, 30 iterations left an overflow of 2 after
# 50 minutes, so they keep a twentieth. Each later iteration took minutes
# for a handful of overflows that the detailed router can take, so the
# route stops after 10 and writes what it has, with its overflow reported.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
pin_access
file mkdir $build/reports
global_route \
  -congestion_iterations 10 \
  -congestion_report_file $build/reports/5_2_congestion.rpt \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
report_corners groute

# ================================================================ repair
# Wire loads from the route move some paths. Cells that repair adds or
# resizes are legalized, and only their nets are routed again.
set worst [expr {min([sta::worst_slack_scene [sta::find_scene ss] max], \
                     [sta::worst_slack_scene [sta::find_scene ff] min])}]
if {$worst < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 2
  set_dont_use *_ASAP7_75t_SL
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
  unset_dont_use *_ASAP7_75t_SL
  keep_cells
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $build/reports/5_2_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corners repaired
}

write_db $build/5_2_groute.odb

# ================================================================ report
report_checks -path_delay max -group_path_count 10 -format end -scenes ss
report_checks -path_delay min -group_path_count 10 -format end -scenes ff
report_design_area

# ================================================================ picture
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $build/reports/5_2_congestion.png
