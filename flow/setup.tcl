# ----------------------------------------------------------------------------
# setup.tcl : libraries, threads and parasitics of every stage
# ----------------------------------------------------------------------------

set_thread_count 8

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set flow     $::env(FLOW_DIR)
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}

# ================================================================ libraries
# Placement works at SS alone. From the clock tree on, hold binds at FF, so a
# stage sets flow_corners to "ss ff" before sourcing this file. The macros
# have one typical view, which serves both corners under the 10% derate of
# the constraints. Standard cells go first, so the session's units are the
# kit's ps and fF.
if {![info exists ::flow_corners]} {
  set ::flow_corners ss
}
source $platform/liberty_suppressions.tcl
if {[llength $::flow_corners] > 1} {
  define_corners {*}$::flow_corners
}
foreach corner $::flow_corners {
  set tag [string toupper $corner]
  set scope {}
  if {[llength $::flow_corners] > 1} {
    set scope [list -corner $corner]
  }
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty {*}$scope $lib
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
  }
}

# ================================================================ stages
# Every stage after the floorplan starts from the database of the one before.
proc open_stage {odb} {
  read_db $::build/$odb
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  keep_cells
  source $::flow/rc.tcl
  if {[llength $::flow_corners] > 1} {
    # The kit gives M8 and M9 no resistance. These are the extraction rules'
    # sheet values, as the power grid stage uses.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
    set_routing_layers -signal M2-M7 -clock M4-M7
    # Clock wires are estimated on M5, where the trunks route, in place of
    # the kit's blend of 51 ohm/um.
    set_wire_rc -clock -layer M5
  }
  read_sdc $::flow/ifu.sdc
}

# DFFHQx4 has no scan twin, and the x1p/xp sizes crowd the pin access.
proc keep_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}
}

# Worst setup and hold slack and total negative slack at each corner, in ps.
proc report_corners {stage} {
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold  [sta::worst_slack_scene $scene min]
    set tns   [sta::total_negative_slack_scene_cmd $scene max]
    puts [format "%-8s %-3s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" \
      $stage $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  }
}

# Cells held out of repair for revision B0 (the chooser half-select buffers
# and the buffers of kept nets). repair_design stops with RSZ-3006 when it
# must buffer a net that feeds one, so they are freed for it alone. It adds
# buffers and resizes, and removes none, so every kept net keeps its name.
proc held_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
proc release_held {cells state} {
  foreach inst $cells {
    $inst setDoNotTouch $state
  }
}
