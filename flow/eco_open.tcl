# ----------------------------------------------------------------------------
# eco_open.tcl : a routed database opened with its extraction ahead of the
#                constraints
# ----------------------------------------------------------------------------

# The constraints count the port budgets from the register nearest the mean
# clock arrival (at_mean_arrival in flow/ifu.sdc), and that register is chosen
# with the parasitics that the session holds when the constraints are read.
# open_stage reads them before any extraction, so an ECO session measured its
# input and output paths from a register chosen on unloaded wires, while
# sign-off reads its extraction first. In the run of 68ebc60 the ECO stage read
# +1.4 ps on the input path itlb_ppn[12] to u_icache.r1_bytes_q[15] and
# sign-off -4.6 ps. The sessions that judge timing therefore read the
# extraction first, then the constraints, and then the extraction once more,
# since a load that the constraints set after a SPEF is timed wrongly until
# the SPEF is read again ('signoff help timing'). Sign-off opens one corner a
# session and these sessions hold both, so the register chosen here is the one
# nearest the mean at both corners at once, which may differ from sign-off's
# at SS; flow/eco_repair.tcl keeps a setup target above zero for that.
proc open_extracted {odb spef} {
  read_db $::build/$odb
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  keep_cells
  source $::flow/rc.tcl
  if {[llength $::flow_corners] < 2} {
    error "open_extracted: the ECO sessions hold the corners ss and ff, not $::flow_corners"
  }
  # As in open_stage.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M5

  # A net named like a cell is read back from the SPEF as that cell's pin
  # (STA-1652), which left the macro clock branch without parasitics. Such
  # nets are renamed as in the extraction's session (flow/extract.tcl),
  # before the SPEF is read.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::flow/ifu.sdc
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "eco: port budgets of [lindex [split $key ,] 0] count from [join [lrange [split $key ,] 1 end] ,]"
  }
}
