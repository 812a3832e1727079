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
# 50 minutes, so they keep a twentieth. The route stops after 10 iterations
# and writes what it has, with its overflow reported.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
pin_access
file mkdir $build/reports

# The installed global router drops a trunk's non-default rule when the
# trunk meets overflow and then restarts all its iterations, one trunk at a
# time (GRT-0273): two runs spent over an hour so. The rule is therefore
# taken off for the global route and put back before the database is
# written, so the detailed router still spaces the trunks.
set block [ord::get_db_block]
set trunk_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunk_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "trunk nets with a non-default rule: [expr {[llength $trunk_rules] / 2}]"

global_route \
  -congestion_iterations 10 \
  -congestion_report_file $build/reports/5_2_congestion.rpt \
  -allow_congestion \
  -verbose
# The router writes its congestion report only when something overflows.
if {![file exists $build/reports/5_2_congestion.rpt]} {
  close [open $build/reports/5_2_congestion.rpt w]
}

estimate_parasitics -global_routing
report_corners routed

# ================================================================ repair
# Slew, setup and hold are repaired on the route's parasitics, each followed
# by an incremental route, while the trunk rules are still off. Hold buffers
# stay LVT, as at the clock tree.
# The closure run's routed layout read four nets of 47 to 66 loads up to
# 0.384 ns at FF, where this estimate gave 0.251 ns (1.53 times less), so
# slew keeps 35% back and load a tenth (runs/closure.rst). On that run's
# global route this added 220 buffers, 0.2% of the area.
set_placement_padding -global -left 0 -right 0
set held [held_cells]
release_held $held 0
repair_design -slew_margin 35 -cap_margin 10
release_held $held 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_2_congestion_design.rpt
estimate_parasitics -global_routing

# With the fitted wire RC the ten worst paths of the first routed layout
# still read 17 to 49 ps better here than extracted (30 ps on average), so
# setup is repaired with that much in hand (runs/correlation.rst).
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 4
# The closure run's routed layout lost 5.5 ps of this estimate's hold slack
# at FF on a scan link (+4.8 ps here, -0.7 ps extracted), so hold keeps
# 12 ps in hand (runs/closure.rst).
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
unset_dont_use *_ASAP7_75t_SL
keep_cells

# Every output leaves through a buffer or an inverter at its pin, so that the
# load outside reaches no register or logic of the block. The closure run's
# five scan outputs came straight from their chains' last flops, three of
# them spare flops. Repair may regroup a port's net, so this comes after the
# last repair.
set dbu [$block getDbUnitsPerMicron]
set output_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[regexp {^(BUF|INV)} $driver]} {
    continue
  }
  set box [$bterm getBBox]
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [sta::find_net [$net getName]] -load_pins [get_ports [$bterm getName]] \
    -buffer_cell BUFx4_ASAP7_75t_L -buffer_name out_$name -net_name out_${name}_net \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr output_buffers
}
puts "output buffers: $output_buffers ports"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_2_congestion_timing.rpt
check_placement
estimate_parasitics -global_routing
report_corners groute

foreach {net rule} $trunk_rules {
  $net setNonDefaultRule $rule
}
global_connect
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
