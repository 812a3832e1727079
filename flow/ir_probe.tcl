# ----------------------------------------------------------------------------
# ir_probe.tcl : static IR drop of the power grid at the bumps
# ----------------------------------------------------------------------------

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(IR_OUT)
file mkdir $out

# ================================================================ grid only
# IR_STRIP writes the database without its supply wires and pins, so that
# the grid stage can build a new grid on a finished placement.
if {[info exists ::env(IR_STRIP)]} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  write_db $::env(IR_STRIP)
  exit
}

# ================================================================ resistances
# Sheet (ohm/sq) and cut (ohm) resistances as the ir check applies them,
# whatever the database holds. The kit gives M8 and M9 none, and the check
# takes M7's for them, which is above the extraction rules' values that
# set_layer_rc gives the flow.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8  V6 8.2   V7 8.2   V8 6.3
}
# IR_IDEAL names layers taken as nearly ideal, to split the drop by layer.
set ideal {}
if {[info exists ::env(IR_IDEAL)]} {
  set ideal $::env(IR_IDEAL)
}
dict for {layer value} $ohms {
  if {$layer in $ideal} {
    set value 1e-5
  }
  [$tech findLayer $layer] setResistance $value
}

# ================================================================ supply
# The ir check judges at the typical corner's supply, not at SS.
set volts 0.7
if {[info exists ::env(IR_VOLTS)]} {
  set volts $::env(IR_VOLTS)
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# ================================================================ load
# Instance power (W) from the power check's instances.tsv; each macro adds
# its locked figure from the limits file, as the ir check does.
set macro_mw [dict create]
set stream [open $::env(IR_LIMITS)]
set limits [read $stream]
close $stream
regexp {\[power\.macro_mw\]\n(.*?)\n\s*\n} $limits -> table
foreach {-> master value} [regexp -all -inline -line {^\s*(\w+)\s*=\s*([0-9.]+)} $table] {
  dict set macro_mw $master $value
}
if {[dict size $macro_mw] == 0} {
  error "no \[power.macro_mw\] table in $::env(IR_LIMITS)"
}
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  error "no ir_drop_pct in $::env(IR_LIMITS)"
}

set watts [dict create]
set report_total 0.0
set stream [open $::env(IR_POWER)]
gets $stream header
if {[lindex [split $header \t] end] ne "total_w"} {
  error "$::env(IR_POWER) is not a power check's instances.tsv"
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
  set report_total [expr {$report_total + [lindex $fields end]}]
}
close $stream

# IR_CUT takes a figure off the report's rows of some macros, as
# "master mW ..." pairs, to judge a change of their power on the old report.
set cut_mw [dict create]
if {[info exists ::env(IR_CUT)]} {
  set cut_mw [dict create {*}$::env(IR_CUT)]
}

set scene   [sta::cmd_scene]
set matched 0.0
set added   0.0
set cut     0.0
set missing {}
foreach inst [$block getInsts] {
  set name  [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set power 0.0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    set matched [expr {$matched + $power}]
    if {[dict exists $cut_mw $master]} {
      set power [expr {max(0.0, $power - [dict get $cut_mw $master] * 1e-3)}]
      set cut [expr {$cut + [dict get $watts $name] - $power}]
    }
  } elseif {![$inst isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    lappend missing $inst
  }
  if {[dict exists $macro_mw $master]} {
    set extra [expr {[dict get $macro_mw $master] * 1e-3}]
    set power [expr {$power + $extra}]
    set added [expr {$added + $extra}]
  }
  if {$power > 0} {
    psm::set_inst_power $inst $scene $power
  }
}
puts [format "ir_probe load %.2f mW of %.2f mW in the report matched, %.2f mW of macro figures added, %.2f mW cut" \
  [expr {$matched * 1e3}] [expr {$report_total * 1e3}] [expr {$added * 1e3}] [expr {$cut * 1e3}]]

# Instances of another netlist find no figure, and the drop would read low.
# IR_SPREAD=1 shares the unmatched power among the cells without a figure,
# by their area, for a placement of other buffer names.
set unmatched [expr {$report_total - $matched}]
if {[info exists ::env(IR_SPREAD)] && $::env(IR_SPREAD) && $unmatched > 0} {
  set area 0.0
  foreach inst $missing {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$area <= 0} {
    error "no cell without a figure to spread [format %.2f [expr {$unmatched * 1e3}]] mW over"
  }
  foreach inst $missing {
    set master [$inst getMaster]
    psm::set_inst_power $inst $scene [expr {$unmatched * double([$master getWidth]) * [$master getHeight] / $area}]
  }
  puts [format "ir_probe spread %.2f mW (%.1f%% of the report) over %d cells by area" \
    [expr {$unmatched * 1e3}] [expr {100 * $unmatched / $report_total}] [llength $missing]]
} elseif {$matched < 0.98 * $report_total} {
  error "only [format %.1f [expr {100 * $matched / $report_total}]]% of the report's power matched an instance"
}

# ================================================================ feed points
# The bump model's points become the net's only pins, each a square of the
# strap's width.
set stream [open $::env(IR_SOURCES)]
set sources [read $stream]
close $stream

proc strap_under {net x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
          && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        return $box
      }
    }
  }
  return ""
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $sources -> list]} {
    error "no sources.$net_name in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $list]

  # supply pins become plain wires
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_bump]
  }
  set bpin [odb::dbBPin_create $bterm]
  set layer [$tech findLayer M9]
  foreach {-> x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap [strap_under $net $x $y]
    if {$strap eq ""} {
      error "feed point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] lies on no M9 strap of $net_name"
    }
    set half [expr {([$strap xMax] - [$strap xMin]) / 2}]
    odb::dbBox_create $bpin $layer [$strap xMin] [expr {$y - $half}] [$strap xMax] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM
  puts "ir_probe $net_name [llength [$bpin getBoxes]] feed points"
}

# ================================================================ analysis
set drops [dict create]
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
}

# ================================================================ report
# Worst drop per rail and per macro, from the pin voltages.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}
set summary [open $out/ir_probe.txt w]
foreach net_name {VDD VSS} {
  set stream [open $out/$net_name.voltage.csv]
  gets $stream
  set worst 0.0
  set where {}
  set pixels [dict create]
  set macro_worst [dict create]
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set name [string map {\\ {}} $name]
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $name $x $y]
    }
    if {[dict exists $macros $name] && (![dict exists $macro_worst $name] || $drop > [dict get $macro_worst $name])} {
      dict set macro_worst $name $drop
    }
    set key [list [expr {int($x)}] [expr {int($y)}]]
    if {![dict exists $pixels $key] || $drop > [dict get $pixels $key]} {
      dict set pixels $key $drop
    }
  }
  close $stream
  if {$where eq ""} {
    error "$out/$net_name.voltage.csv holds no pin voltage"
  }

  # a macro is drawn over its outline at its worst pin
  dict for {name drop} $macro_worst {
    set box [[dict get $macros $name] getBBox]
    for {set x [expr {[$box xMin] / $dbu}]} {$x < [$box xMax] / $dbu} {incr x} {
      for {set y [expr {[$box yMin] / $dbu}]} {$y < [$box yMax] / $dbu} {incr y} {
        dict set pixels [list $x $y] $drop
      }
    }
  }
  dict set drops $net_name $pixels
  set percent [expr {100 * $worst / $volts}]
  set verdict [expr {$percent <= $limit_pct ? "within" : "over"}]
  set line [format "ir_probe %s worst %.1f mV (%.2f%% of %.2f V, %s the %.1f%% limit) at %s (%s, %s)" \
    $net_name [expr {$worst * 1e3}] $percent $volts $verdict $limit_pct {*}$where]
  puts $line
  puts $summary $line
  foreach {name drop} [lsort -stride 2 -index 1 -real -decreasing $macro_worst] {
    set line [format "ir_probe %s macro %-42s %.1f mV (%.2f%%)" $net_name $name [expr {$drop * 1e3}] [expr {100 * $drop / $volts}]]
    puts $line
    puts $summary $line
  }
}
close $summary

# ================================================================ drop map
# One pixel per square micron, VDD left and VSS right, each scaled from no
# drop (blue) through the 2% limit (yellow) to twice the limit (red).
proc colour {fraction} {
  set stops {{0.0 40 40 160} {0.25 40 150 220} {0.5 250 230 60} {1.0 210 30 30}}
  set fraction [expr {max(0.0, min(1.0, $fraction))}]
  foreach low [lrange $stops 0 end-1] high [lrange $stops 1 end] {
    if {$fraction <= [lindex $high 0]} {
      set t [expr {($fraction - [lindex $low 0]) / ([lindex $high 0] - [lindex $low 0])}]
      return [lmap a [lrange $low 1 end] b [lrange $high 1 end] {expr {round($a + $t * ($b - $a))}}]
    }
  }
}

proc png_chunk {kind data} {
  set body $kind$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set die    [$block getDieArea]
set width  [expr {int(ceil([$die xMax] / double($dbu)))}]
set height [expr {int(ceil([$die yMax] / double($dbu)))}]
set scale  3
set gap    4
set full_scale [expr {2 * $limit_pct / 100.0 * $volts}]
set blank  [binary format c3 {255 255 255}]
set raster ""
for {set row [expr {$height * $scale - 1}]} {$row >= 0} {incr row -1} {
  set y [expr {$row / $scale}]
  append raster [binary format c 0]
  foreach net_name {VDD VSS} {
    set pixels [dict get $drops $net_name]
    for {set column 0} {$column < $width * $scale} {incr column} {
      set key [list [expr {$column / $scale}] $y]
      if {[dict exists $pixels $key]} {
        append raster [binary format c3 [colour [expr {[dict get $pixels $key] / $full_scale}]]]
      } else {
        append raster $blank
      }
    }
    if {$net_name eq "VDD"} {
      append raster [string repeat $blank [expr {$gap * $scale}]]
    }
  }
}
set image_width [expr {(2 * $width + $gap) * $scale}]
set stream [open $out/ir_map.png wb]
puts -nonewline $stream [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $stream [png_chunk IHDR [binary format IIccccc $image_width [expr {$height * $scale}] 8 2 0 0 0]]
puts -nonewline $stream [png_chunk IDAT [zlib compress $raster 9]]
puts -nonewline $stream [png_chunk IEND ""]
close $stream
puts "ir_probe map $out/ir_map.png"
