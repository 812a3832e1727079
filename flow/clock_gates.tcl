# ----------------------------------------------------------------------------
# clock_gates.tcl : clone clock gates beside their register clusters
# ----------------------------------------------------------------------------

# A gate of the RTL drives up to 330 registers spread over the block. Its
# subtree then clocks them 100 to 250 ps apart from the ungated registers,
# and the gate itself so early that its enable misses setup. Each gate is
# therefore split into clones of about 24 registers, each placed at its
# cluster's centre, so that the tree builder sees the clones as sinks of the
# register tree and every gated net stays short.
set gate_cluster_size 24
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set block [ord::get_db_block]

proc cluster_sinks {points count} {
  # k-means on sink locations, seeded along the sorted x order
  set sorted [lsort -real -index 1 $points]
  set centres {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set pick [lindex $sorted [expr {int(($i + 0.5) * $total / $count)}]]
    lappend centres [list [lindex $pick 1] [lindex $pick 2]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance ""
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    foreach group $members {
      if {![llength $group]} {
        lappend centres {0 0}
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  return [list $centres $members]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  set count [expr {([llength $points] + $gate_cluster_size - 1) / $gate_cluster_size}]
  $gate swapMaster $gate_master
  if {$count < 2} {
    continue
  }
  lassign [cluster_sinks $points $count] centres members

  # The first cluster keeps the gate of the RTL, the rest get clones.
  for {set i 0} {$i < $count} {incr i} {
    set group [lindex $members $i]
    if {![llength $group]} {
      continue
    }
    lassign [lindex $centres $i] cx cy
    if {$i == 0} {
      $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
      $gate setPlacementStatus PLACED
      continue
    }
    set name "[$gate getName]_clone$i"
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$i"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gates: [llength $gates] of the RTL, $clones clones"
