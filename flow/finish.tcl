# ----------------------------------------------------------------------------
# finish.tcl : fill, final database, DEF, netlist and timing
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage 5_4_eco.odb
set_propagated_clock [all_clocks]

# ================================================================ fill
# Plain fill of both Vt flavours closes every row, since a gap between SLVT
# cells needs SLVT fill. Decap cells placed after routing could break spacing
# to the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ================================================================ names
# The macro clock branch named each buffer and its output net alike, and a
# Verilog reader refuses a net and a cell of one name, so such nets are
# renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# ================================================================ views
# Extraction drops the router's patches, so the database and the DEF are
# written before it.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $build/6_final.v

# ================================================================ timing
# The kit has one set of extraction rules. Each corner reads it on its own,
# since one extraction annotates only the first corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
report_corners final
report_checks -path_delay max -group_path_count 10 -format end -scenes ss
report_checks -path_delay min -group_path_count 10 -format end -scenes ff
report_checks -path_delay max -fields {fanout cap slew} -scenes ss
report_checks -path_delay min -fields {fanout cap slew} -scenes ff
report_clock_skew
report_clock_skew -hold

# ---------------------------------------------------------------- write clocks
# The 1R1W tables write on a gated clock, so their write pins get a hold
# report of their own at FF, with each table's read and write clock arrival.
set tables [get_cells -filter "ref_name =~ fakeregfile*" *]
foreach table $tables {
  set name [get_full_name $table]
  puts [format "write clock %-36s rclk %6.1f ps  wclk %6.1f ps at FF" $name \
    [get_property [get_pins $name/rclk] arrival_min_rise] [get_property [get_pins $name/wclk] arrival_min_rise]]
}
set write_pins [get_pins -of_objects $tables -filter "direction == input && name =~ w*_in*"]
report_checks -path_delay min -to $write_pins -group_path_count 10 -format end -scenes ff
report_checks -path_delay max -to $write_pins -group_path_count 10 -format end -scenes ss

report_design_area

# ================================================================ picture
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/6_final.png

# ================================================================ ECO margin
# The trial splices change this session's netlist, so they come last.
source $flow/eco_margin.tcl
