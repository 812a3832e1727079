# ----------------------------------------------------------------------------
# repair.tcl : slew, load and setup repair at the slow corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
open_stage 4_4_place.odb

set block [ord::get_db_block]

# ================================================================ clock gates
source $flow/clock_gates.tcl
estimate_parasitics -placement

# ================================================================ electrical
# Buffers and resized drivers stay LVT. SLVT comes in only through setup
# repair below, where a path needs it. Scan enable reaches every scan flop,
# and repair_design skips a net under case analysis, so the case is lifted
# while the nets are buffered.
set_dont_use *_ASAP7_75t_SL
unset_case_analysis [get_ports scan_en]
set held [held_cells]
release_held $held 0
repair_design
release_held $held 1

# Every input but the clocks meets only buffers, so that the loads behind it
# are the block's own and not the driver's outside. An input that still
# reaches logic after repair gets a buffer at its pin. One that synthesis or
# repair has already buffered keeps only that buffer, since a second would
# cost its port path another stage.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_property $source name]
  }
}
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [sta::find_net [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name in_$name -net_name in_${name}_net \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr port_buffers
}
puts "input buffers: $port_buffers ports"

set_case_analysis 0 [get_ports scan_en]
unset_dont_use *_ASAP7_75t_SL
keep_cells

# ================================================================ setup
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
detailed_placement
check_placement
estimate_parasitics -placement

# ================================================================ report
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "vt: %d of %d cells SLVT, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 0
report_design_area

global_connect
write_db $build/4_5_repair.odb
