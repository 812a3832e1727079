# ----------------------------------------------------------------------------
# clock_report.tcl : clock arrival at registers and macro clock pins
# ----------------------------------------------------------------------------

set flow_corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage $::env(CLOCK_ODB)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# The slow figure is the late arrival at SS and the fast one the early
# arrival at FF, each with its derate, as setup and hold see them.
proc arrivals {pins} {
  set slow {}
  set fast {}
  foreach pin $pins {
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  return [list $slow $fast]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ================================================================ registers
foreach clock {clk reg_clk} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  lassign [arrivals $pins] slow fast
  lassign [spread $slow] slow_min slow_mean slow_max
  lassign [spread $fast] fast_min fast_mean fast_max
  set register_mean($clock,ss) $slow_mean
  set register_mean($clock,ff) $fast_mean
  puts [format "%-8s registers %5d  SS insertion %6.1f mean %6.1f to %6.1f skew %5.1f ps" \
    $clock [llength $pins] $slow_mean $slow_min $slow_max [expr {$slow_max - $slow_min}]]
  puts [format "%-8s registers %5d  FF insertion %6.1f mean %6.1f to %6.1f skew %5.1f ps" \
    $clock [llength $pins] $fast_mean $fast_min $fast_max [expr {$fast_max - $fast_min}]]
}

# ================================================================ macros
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "name =~ *clk"]
foreach pin $macro_pins {
  lassign [arrivals [list $pin]] slow fast
  puts [format "macro %-48s SS %6.1f  FF %6.1f  advance SS %6.1f  FF %6.1f ps" \
    [get_full_name $pin] $slow $fast \
    [expr {$register_mean(clk,ss) - $slow}] [expr {$register_mean(clk,ff) - $fast}]]
}
if {[llength $macro_pins]} {
  lassign [arrivals $macro_pins] slow fast
  lassign [spread $slow] slow_min slow_mean slow_max
  lassign [spread $fast] fast_min fast_mean fast_max
  puts [format "macros   pins %5d  SS %6.1f to %6.1f  advance %6.1f ps over the register mean" \
    [llength $macro_pins] $slow_min $slow_max [expr {$register_mean(clk,ss) - $slow_mean}]]
  puts [format "macros   pins %5d  FF %6.1f to %6.1f  advance %6.1f ps over the register mean" \
    [llength $macro_pins] $fast_min $fast_max [expr {$register_mean(clk,ff) - $fast_mean}]]
} else {
  puts "macros   no clock pin connected"
}
