# ----------------------------------------------------------------------------
# break_floorplan.tcl : bad input for the floorplan check
# ----------------------------------------------------------------------------

# A data macro turned to MY, a decode pin moved to the north edge, one scan
# chain cut at its output, and the spare groups of the west half removed.
read_db $::env(BREAK_FROM)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

set pin   [lindex [[$block findBTerm dec_lane0_valid] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die   [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 90000 [expr {[$die yMax] - 100}] 90100 [$die yMax]

[$block findBTerm {scan_out[3]}] disconnect

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [lindex [$inst getLocation] 0] < $middle} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

write_db $::env(BREAK_TO)
