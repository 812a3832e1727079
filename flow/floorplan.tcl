# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, keep-outs and taps
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# ================================================================ netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)
keep_cells
source $flow/rc.tcl
read_sdc $flow/ifu.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================ outline
# The outline was frozen with the RTL (specification, section 12.1): a core
# of 3,776 sites by 472 rows, 203.904 x 127.440 um, which the synthesized
# cells and macros of the frozen RTL filled to 55.98% at an aspect ratio of
# 1.600. A later RTL change must fit it, so the stage reports the starting
# utilization that the current cells give in it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width  0.054
set row_height  0.270
set core_width  [expr {3776 * $site_width}]
set core_height [expr {472 * $row_height}]
set margin      2.16
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# The floorplan check reads the synthesized area back from the database.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# ================================================================ macros
# The SRAM pins sit on M4 along one long edge, with the address near one end.
# From west to east come two predictor columns facing a channel, then the
# data macros in two pairs, each pair facing the channel that holds its way
# select. The tag stack stands under the inner predictor column.
set left    $margin
set top     [expr {$margin + $core_height}]
# A channel of 16.2 um keeps rows of 14 um between two 1.08 um halos, since
# shorter rows beside a macro get no tap.
set halo    1.08
set channel 16.2

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# place_macro snaps the origin to the pin tracks, so each macro is placed a
# track inside its slot and the next one follows the box that resulted.
proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box  [$inst getBBox]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set data_macros [macros_of fakeram_256x128]
set tag_macros  [macros_of fakeram7_64x28]
set predictors  [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 4 || [llength $predictors] != 5} {
  error "floorplan expects 4 data, 4 tag and 5 predictor macros"
}
set track 0.048

# ---------------------------------------------------------------- predictors
# Upright, with no row under 14 um left beside them. The outer column turns
# its pins east and the inner column west. FLOORPLAN_EAST and the two drops
# move the columns east of the west edge and below the north edge, nearer
# the VDD bumps, for the IR probe. The block keeps them flush with both
# edges (runs/ir.rst, write-clock gating).
set predictor_east  [expr {[info exists ::env(FLOORPLAN_EAST)] ? $::env(FLOORPLAN_EAST) : 0.0}]
set outer_drop      [expr {[info exists ::env(FLOORPLAN_OUTER_DROP)] ? $::env(FLOORPLAN_OUTER_DROP) : 0.0}]
set inner_drop      [expr {[info exists ::env(FLOORPLAN_INNER_DROP)] ? $::env(FLOORPLAN_INNER_DROP) : 0.0}]
if {$predictor_east > 0 && $predictor_east < 14.0 + $halo} {
  error "a predictor offset of $predictor_east um leaves rows under 14 um west of the columns"
}

set outer_top [expr {$top - $outer_drop}]
set y $outer_top
foreach name [lrange $predictors 0 2] {
  set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
  set box [place_sram $name [expr {$left + $predictor_east}] [expr {$y - $height - $track}] MY]
  set y [lindex $box 1]
}
set predictor_bottom $y
set outer_east [lindex $box 2]
set inner_x [expr {$outer_east + $channel}]
set y [expr {$top - $inner_drop}]
foreach name [lrange $predictors 3 4] {
  set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
  set box [place_sram $name $inner_x [expr {$y - $height - $track}] R0]
  set y [lindex $box 1]
}
set inner_east [lindex $box 2]
set inner_bottom $y

# ---------------------------------------------------------------- data
# The data wall stands against the inner predictor column, back to back with
# it, so that no logic is left west of the wall but the predictors' own: the
# length decoder, byte queue and aligner then lie east of it and in the band
# below, and none of their wires has to cross a macro column on M6. R180 and
# MX both bring the address pins to the south end of the pin edge, on one
# line facing the next-fetch logic below. FLOORPLAN_WALL=east stands the
# wall flush with the east edge instead, with the tags under the inner
# column: the floorplan probe of runs/routing.rst compared the two.
set data_y [expr {$top - 84.0 - $track}]
if {[info exists ::env(FLOORPLAN_WALL)] && $::env(FLOORPLAN_WALL) eq "east"} {
  set d3_x [expr {$left + $core_width - 16.72 - $track}]
  set d3 [place_sram [lindex $data_macros 3] $d3_x $data_y MX]
  set d2 [place_sram [lindex $data_macros 2] [expr {[lindex $d3 0] - $channel - 16.72}] $data_y R180]
  set d1 [place_sram [lindex $data_macros 1] [expr {[lindex $d2 0] - $track - 16.72}] $data_y MX]
  set d0 [place_sram [lindex $data_macros 0] [expr {[lindex $d1 0] - $channel - 16.72}] $data_y R180]
} else {
  set d0_x [expr {$inner_east + 2 * $halo}]
  set d0 [place_sram [lindex $data_macros 0] $d0_x $data_y R180]
  set d1 [place_sram [lindex $data_macros 1] [expr {[lindex $d0 2] + $channel}] $data_y MX]
  set d2 [place_sram [lindex $data_macros 2] [expr {[lindex $d1 2] + $track}] $data_y R180]
  set d3 [place_sram [lindex $data_macros 3] [expr {[lindex $d2 2] + $channel}] $data_y MX]
}
set data_y [lindex $d0 1]

# ---------------------------------------------------------------- tags
# Stacked under the inner predictor column and the first data macro, below
# the address line, with pins east toward the comparators and the
# next-fetch logic. The gap between two tags is two halos, so each keeps its
# own power straps.
set y [expr {$data_y - 2 * $halo}]
if {[info exists ::env(FLOORPLAN_WALL)] && $::env(FLOORPLAN_WALL) eq "east"} {
  set y [expr {$inner_bottom - 2 * $halo}]
}
foreach name $tag_macros {
  set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
  set box [place_sram $name $inner_x [expr {$y - $height - $track}] R180]
  set y [expr {[lindex $box 1] - 2 * $halo}]
}

if {[lindex $d0 0] < $inner_east || [lindex $box 1] < $margin + $halo
    || $predictor_bottom < $margin - 0.01 || $inner_bottom < $data_y - 0.01} {
  error "the macro arrangement does not fit the core"
}

# ================================================================ keep-outs
# Rows stop a halo short of every macro, and each pin channel takes at most
# half of its area in cells, leaving tracks for the buses that cross it.
cut_rows -halo_width_x $halo -halo_width_y $halo

create_blockage -region [list $outer_east $predictor_bottom $inner_x $outer_top] -max_density 50
create_blockage -region [list [lindex $d0 2] $data_y [lindex $d1 0] $top] -max_density 50
create_blockage -region [list [lindex $d2 2] $data_y [lindex $d3 0] $top] -max_density 50

# ================================================================ taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
write_db $build/2_1_floorplan.odb
