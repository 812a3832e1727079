# ----------------------------------------------------------------------------
# eco_hold_swap.tcl : Vt swaps for hold and slew after routing
# ----------------------------------------------------------------------------

# A routed hold miss of a fraction of a picosecond, or a slew a hair over its
# limit, is mended by a Vt swap where one serves, because a swap needs no new
# wire. On a missing hold path an SLVT cell goes back to LVT, the capturing
# flop or its leaf clock buffer goes to SLVT, or the launching flop's leaf
# clock buffer goes back to LVT. A pin over its slew limit gets an SLVT
# driver. A swap stands only if it shrinks the misses it aims at, and setup,
# hold and slew elsewhere stay as they were or met. The session holds no resizer, so every
# net keeps its extracted parasitics through each trial, and the swaps found
# are applied to the routed database by flow/eco_swap.tcl.
set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/eco_open.tcl
open_extracted $::env(ECO_ODB) $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

report_corners routed
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

proc vt_twin {inst vt} {
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_S?L$} $master "_ASAP7_75t_$vt" twin] || $twin eq $master} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc timing_state {} {
  set state {}
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    lappend state [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min] \
      [sta::total_negative_slack_scene_cmd $scene min]
  }
  lappend state [slew_violators]
  return $state
}

# Pins over their slew limit at any corner, from the checker's own report.
proc slew_violators {} {
  set pins {}
  foreach corner $::flow_corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 100 -scenes $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# Setup and hold worst slack at each corner may not fall below the lower of
# their old value and zero, the hold misses in all must shrink, and no pin
# may newly pass its slew limit.
proc swap_improves {before after aim} {
  set tns_before 0
  set tns_after 0
  foreach {setup_b hold_b tns_b} [lrange $before 0 end-1] {setup_a hold_a tns_a} [lrange $after 0 end-1] {
    if {$setup_a < min($setup_b, 0) || $hold_a < min($hold_b, 0)} {
      return 0
    }
    set tns_before [expr {$tns_before + $tns_b}]
    set tns_after [expr {$tns_after + $tns_a}]
  }
  set slew_before [lindex $before end]
  set slew_after [lindex $after end]
  foreach pin $slew_after {
    if {$pin ni $slew_before} {
      return 0
    }
  }
  if {$aim eq "hold"} {
    return [expr {$tns_after > $tns_before}]
  }
  if {$tns_after < $tns_before} {
    return 0
  }
  return [expr {[llength $slew_after] < [llength $slew_before]}]
}

proc try_swap {inst twin aim} {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set before [timing_state]
  replace_cell $name $twin
  if {[swap_improves $before [timing_state] $aim]} {
    puts "eco: $aim swap $name $old -> $twin"
    return 1
  }
  replace_cell $name $old
  return 0
}

# The cells that drive the clock pins of a flop.
proc leaf_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

# ================================================================ hold
set hold_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
    -slack_max 0 -scenes $flow_corners]
  if {[llength $ends] == 0} {
    break
  }
  # The paths are read before any swap, since a swap frees them.
  set path_cells {}
  foreach end $ends {
    set capture "NULL"
    set end_iterm [sta::sta_to_db_pin [$end pin]]
    if {$end_iterm ne "NULL"} {
      set capture [$end_iterm getInst]
    }

    # The cells that drive the data path (the clock network's own nets left
    # out here), and the capturing flop.
    set candidates {}
    set seen {}
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch] && $inst ni $seen} {
        lappend seen $inst
        lappend candidates [list $inst L]
      }
    }
    if {$capture ne "NULL" && ![$capture isDoNotTouch]} {
      lappend candidates [list $capture SL]
    }

    # Last, the leaf clock buffers. An SLVT buffer at the capturing flop
    # brings its clock edge earlier, and an LVT buffer at the launching flop
    # (where it is SLVT) sends the data later; either moves every flop on
    # that leaf, which the trial's whole-die check judges.
    if {$capture ne "NULL"} {
      foreach driver [leaf_drivers $capture] {
        lappend candidates [list $driver SL]
      }
    }
    if {[llength $seen]} {
      foreach driver [leaf_drivers [lindex $seen 0]] {
        lappend candidates [list $driver L]
      }
    }
    lappend path_cells $candidates
  }

  set swapped 0
  foreach candidates $path_cells {
    foreach candidate $candidates {
      lassign $candidate inst vt
      set twin [vt_twin $inst $vt]
      if {$twin ne "" && [try_swap $inst $twin hold]} {
        incr swapped
        break
      }
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# ================================================================ slew
set slew_swaps 0
foreach pin [slew_violators] {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set twin [vt_twin $inst SL]
      if {![$inst isDoNotTouch] && $twin ne "" && [try_swap $inst $twin slew]} {
        incr slew_swaps
      }
    }
  }
}
puts "eco: $hold_swaps hold swaps, $slew_swaps slew swaps"
report_corners held

set swaps [open $build/5_4_eco_hold_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $master_before([$inst getName])} {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps
