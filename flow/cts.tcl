# ----------------------------------------------------------------------------
# cts.tcl : register clock tree, macro clock branch, timing repair
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
open_stage 4_5_repair.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================ macro clock pins
# The tree builder would give the 13 macros a tree of their own, clocked
# well ahead of the registers. Their pins leave the clock net here and are
# hung on the register tree once it is built.
set core_clock [$block findNet clk]
set macro_pins {}
foreach iterm [$core_clock getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# The write clocks of the 1R1W tables come from clock gates of the RTL
# (ifu_rf_128x64, ifu_rf_64x64), each of which drives one macro pin and
# nothing else. Such a gate leaves the register tree too, with its pin: it
# goes on the macro branch below, beside the branch's head buffer, and a
# buffer of its own drives the pin, so that the written macro sees its
# clock as early as the read pins do.
set write_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  set only_macros 1
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set only_macros 0
      }
    }
  }
  if {!$only_macros || ![llength $loads]} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  [$inst findITerm CLK] disconnect
  lappend write_gates [list $inst $gated $loads]
}
puts "macro clock pins: [llength $macro_pins], write clock gates: [llength $write_gates]"

# ================================================================ register tree
# Clock gates are sinks of the upper tree, and each drives a tree of its own
# below, balanced against the ungated registers.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- trunks
# The trunk of the register tree is every clock net below the port, reached
# through buffers alone, that drives no register.
set trunk_nets {}
set front [list $core_clock]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buffers_only 1
    foreach iterm $loads {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {![string match BUFx* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        set buffers_only 0
        continue
      }
      lappend next [$output getNet]
    }
    if {$buffers_only && [llength $loads] && $net ne $core_clock} {
      lappend trunk_nets $net
    }
  }
  set front $next
}
puts "register tree trunk nets: [llength $trunk_nets]"

# ================================================================ macro branch
# The branch is a head buffer on a trunk net and a buffer for each macro.
# The trunk net is picked so that the macro pins see the clock
# 40 ps ahead of the registers' mean arrival at FF (early, derated), which
# makes about 70 ps at SS.
proc register_mean_fast {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc macro_mean_fast {} {
  set sum 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "name =~ *clk"]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trunk drivers are tree buffers, whose names need no escaping.
proc tap_arrival {net} {
  set iterm [driver_of $net]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_min_rise]
}

proc place_beside {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set buffer [$db findMaster BUFx12_ASAP7_75t_L]
set head [odb::dbInst_create $block $buffer macro_clock_head]
set branch_net [odb::dbNet_create $block macro_clock_branch]
$branch_net setSigType CLOCK
[$head findITerm Y] connect $branch_net

# ---------------------------------------------------------------- leaves
# A macro clock pin loads 25 fF, so each macro gets a buffer of its own
# beside its pins, and the head sits at their centre.
foreach iterm $macro_pins {
  lappend pins_of([[$iterm getInst] getName]) $iterm
}
set index 0
set sum_x 0.0
set sum_y 0.0
foreach name [lsort [array names pins_of]] {
  set x 0.0
  set y 0.0
  foreach iterm $pins_of($name) {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins_of($name)]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  set inst [odb::dbInst_create $block $buffer macro_clock_$index]
  place_beside $inst $x $y
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $branch_net
  [$inst findITerm Y] connect $net
  foreach iterm $pins_of($name) {
    $iterm connect $net
  }
  incr index
}
place_beside $head [expr {$sum_x / $index}] [expr {$sum_y / $index}]

# Each write gate drives a buffer beside the macro's pin, since a gate alone
# would give the 25 fF pin about 290 ps of transition.
set index 0
foreach entry $write_gates {
  lassign $entry gate gated loads
  lassign [[lindex $loads 0] getAvgXY] found x y
  set inst [odb::dbInst_create $block $buffer macro_write_clock_$index]
  place_beside $inst $x $y
  place_beside $gate $x $y
  set net [odb::dbNet_create $block macro_write_clock_$index]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  [$inst findITerm A] connect $gated
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  incr index
}

# ---------------------------------------------------------------- tap
# The branch delay depends on the tap's place, so the pick is measured and
# made again, and the best measured tap is kept.
proc connect_head {head net} {
  set inputs [list [$head findITerm A]]
  foreach entry $::write_gates {
    lappend inputs [[lindex $entry 0] findITerm CLK]
  }
  foreach input $inputs {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
  estimate_parasitics -placement
}

set target [expr {[register_mean_fast] - 40.0}]
set branch_delay 45.0
set tried {}
set kept ""
for {set round 0} {$round < 4} {incr round} {
  set best ""
  foreach net $trunk_nets {
    set miss [expr {abs([tap_arrival $net] + $branch_delay - $target)}]
    if {$best eq "" || $miss < $best} {
      set best $miss
      set chosen $net
    }
  }
  if {$chosen in $tried} {
    break
  }
  lappend tried $chosen
  connect_head $head $chosen
  set macro_mean [macro_mean_fast]
  set branch_delay [expr {$macro_mean - [tap_arrival $chosen]}]
  set miss [expr {abs($macro_mean - $target)}]
  puts [format "macro branch on %s: macros at %.1f ps, target %.1f ps at FF" \
    [$chosen getName] $macro_mean $target]
  if {$kept eq "" || $miss < $kept_miss} {
    set kept $chosen
    set kept_miss $miss
  }
}
if {[[$head findITerm A] getNet] ne $kept} {
  connect_head $head $kept
}
puts [format "macro branch kept on %s, %.1f ps from target at FF" [$kept getName] $kept_miss]
detailed_placement

# ---------------------------------------------------------------- trunk rule
# Trunks and the macro branch take double spacing on the clock layers, for
# less coupling. Double width as well made the router drop the rule on 22
# nets to clear congestion, so width stays the layer's own.
set tech [$db getTech]
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths   $name [expr {[$layer getWidth] / double($dbu)}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [concat $trunk_nets [list $branch_net]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ================================================================ timing repair
# Port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $flow/ifu.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners tree

# Setup may take SLVT where a path needs it. Hold buffers stay LVT. About
# 1,600 scan links join registers of different gated subtrees and need
# them, so the margin is small and the buffer cap 20% of the cells (at 15 ps
# and 10% the repair stopped with RSZ-0060).
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
unset_dont_use *_ASAP7_75t_SL
keep_cells
detailed_placement
check_placement
estimate_parasitics -placement

global_connect
write_db $build/5_1_cts.odb

# ================================================================ report
report_corners cts
report_checks -path_delay max -group_path_count 10 -format end -scenes ss
report_checks -path_delay min -group_path_count 10 -format end -scenes ff
report_clock_skew
report_clock_skew -hold
report_design_area
