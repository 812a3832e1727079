# ----------------------------------------------------------------------------
# ifu.sdc : clocks, budgets and exceptions, functional and shift modes
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ================================================================ clocks
# Times are in ps and loads in fF, the kit's units.

# ---------------------------------------------------------------- clk
set core_period 1111
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- reg_clk
set reg_period 10000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks reg_clk]
set_clock_uncertainty -hold  8  [get_clocks reg_clk]

# ================================================================ mode
if {$mode eq "shift"} {
  # Shift mode holds scan enable high, so every scan flop takes SI.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode holds scan enable low, so the flops take D.
  set_case_analysis 0 [get_ports scan_en]
}

# ================================================================ variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% both ways, and
# their setup and hold checks grow by 10%.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late  1.10 -cell_check $macro_cells

# ================================================================ ports
# A timing view for the chip leaves the drivers to the chip's own netlist,
# since write_timing_model would count the driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock  [at_mean_arrival reg_clk]

# Outside delays in ps. Shift mode gives every port 40% of its 10 ns period,
# as the register port has in both modes.
if {$mode eq "shift"} {
  set budget [dict create \
    back_end_in  4000 \
    fill_in      4000 \
    request_out  4000 \
    itlb_in      4000 \
    itlb_out     4000 \
    ready_in     4000 \
    decode_out   4000]
} else {
  set budget [dict create \
    back_end_in  610 \
    fill_in      610 \
    request_out  555 \
    itlb_in      500 \
    itlb_out     500 \
    ready_in     555 \
    decode_out   445]
}

# ---------------------------------------------------------------- back end
set_input_delay {*}$core_clock -max [dict get $budget back_end_in] [get_ports be_*]
set_input_delay {*}$core_clock -min 0 [get_ports be_*]

# ---------------------------------------------------------------- L2
set_input_delay  {*}$core_clock -max [dict get $budget fill_in] [get_ports l2_fill_*]
set_input_delay  {*}$core_clock -min 0 [get_ports l2_fill_*]
set_output_delay {*}$core_clock -max [dict get $budget request_out] [get_ports l2_req_*]
set_output_delay {*}$core_clock -min 0 [get_ports l2_req_*]

# ---------------------------------------------------------------- ITLB
set itlb_in  [get_ports {itlb_hit itlb_fault itlb_ppn*}]
set itlb_out [get_ports {itlb_va_valid itlb_va*}]
set_input_delay  {*}$core_clock -max [dict get $budget itlb_in] $itlb_in
set_input_delay  {*}$core_clock -min 0 $itlb_in
set_output_delay {*}$core_clock -max [dict get $budget itlb_out] $itlb_out
set_output_delay {*}$core_clock -min 0 $itlb_out

# ---------------------------------------------------------------- decode
set_input_delay  {*}$core_clock -max [dict get $budget ready_in] [get_ports dec_ready]
set_input_delay  {*}$core_clock -min 0 [get_ports dec_ready]
set_output_delay {*}$core_clock -max [dict get $budget decode_out] [get_ports dec_lane*]
set_output_delay {*}$core_clock -min 0 [get_ports dec_lane*]

# ---------------------------------------------------------------- register port
set reg_in  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_clock -max 4000 $reg_in
set_input_delay  {*}$reg_clock -min 0    $reg_in
set_output_delay {*}$reg_clock -max 4000 $reg_out
set_output_delay {*}$reg_clock -min 0    $reg_out

# ---------------------------------------------------------------- scan
# Chains 0 to 6 shift on clk and chain 7 on reg_clk. Their ports take 40% of
# the chain clock's period in both modes.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay  {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_clock -min 0                 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0                 $core_scan_out

set reg_scan_budget [expr {0.4 * $reg_period}]
set_input_delay  {*}$reg_clock -max $reg_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_clock -min 0                [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock -max $reg_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -min 0                [get_ports {scan_out[7]}]

# ================================================================ crossings
# The register request crosses to clk and its acknowledge back to reg_clk
# through two-flop synchronizers, while the address, write data and read data
# stay stable. Each crossing is bounded to one functional core period (1111
# ps) in both modes, so that the held bits settle within one cycle of the
# synchronizer that qualifies them.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation, and the bound above holds the path.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Read data and acknowledge to reg_clk, bounded as above.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous clocks have no hold relation, and the bound above holds the path.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The address, write flag and write data arrive with the request and are
# sampled in the core domain only once the request has passed req_q and both
# synchronizer stages. Their bound is the 4 ns input budget plus the two core
# periods of the synchronizer.
set_max_delay 6222 -ignore_clock_latency -from [get_ports {reg_write reg_addr* reg_wdata*}] -to [get_clocks clk]

# ================================================================ resets
# rst_n is asynchronous and reaches only the two stages of its reset
# synchronizer. One core period bounds the wire, so both stages are cleared in
# the same cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n feeds the register port's reset synchronizer, bounded as rst_n.
set_max_delay 1111 -ignore_clock_latency -from [get_ports reg_rst_n]
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports reg_rst_n]
