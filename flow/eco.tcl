# ----------------------------------------------------------------------------
# eco.tcl : timing repair of the routed database, in sessions
# ----------------------------------------------------------------------------

# Each step runs in a session of its own. Extraction rewrites the wires that
# it reads, and a database saved after it breaks spacing where the router had
# patched it, so the routed database is extracted apart and only its SPEF is
# read for the repair. The resizer drops the wiring of every net that it
# touches, so Vt swaps, which need no new wire, are applied to the routed
# database in a session that holds no resizer.
set build $::env(BUILD_DIR)
set flow  $::env(FLOW_DIR)
set ::env(ECO_THREADS) [thread_count]
file delete -force $build/5_4_eco.odb $build/5_4_eco.spef $build/5_4_eco_placed.odb

proc session {name script} {
  exec -ignorestderr openroad -no_init -no_splash -exit -threads $::env(ECO_THREADS) \
    -log $::build/$name.log $::flow/$script >@ stdout
}

# ================================================================ extraction
set ::env(EXTRACT_ODB)  5_3_droute.odb
set ::env(EXTRACT_SPEF) $build/5_4_routed.spef
session 5_4_extract extract.tcl

# ================================================================ relocation
# Registers far from their D logic with setup missed, or far from their leaf
# clock buffer, are moved beside it and their nets routed again
# (flow/eco_relocate.tcl). The result stands only if its route is clean,
# setup's worst and total negative slack at SS both improve, hold at each
# corner stays at or above the lower of its old value and zero, and no pin
# newly passes its slew limit; otherwise the routed database goes on to the
# rounds as it was.
set ::env(ECO_ODB)  5_3_droute.odb
set ::env(ECO_SPEF) $build/5_4_routed.spef
proc relocation_better {before after} {
  lassign $before worst_b tns_b setup_ss_b hold_ss_b setup_ff_b hold_ff_b slew_b
  lassign $after  worst_a tns_a setup_ss_a hold_ss_a setup_ff_a hold_ff_a slew_a
  return [expr {$worst_a > $worst_b && $tns_a > $tns_b
                && $setup_ff_a >= min($setup_ff_b, 0)
                && $hold_ss_a >= min($hold_ss_b, 0) && $hold_ff_a >= min($hold_ff_b, 0)
                && $slew_a <= $slew_b}]
}
file delete -force $build/5_4_eco_placed.odb $build/5_4_relocate_before.txt $build/5_4_relocate_after.txt \
  $build/5_4_eco_moved.odb $build/5_4_eco_moved.spef
if {[catch {session 5_4_relocate eco_relocate.tcl} message]} {
  puts "eco: the relocation session failed ($message), no register moved"
} elseif {[file exists $build/5_4_eco_placed.odb]} {
  # The detailed router can stop with DRT-1231 on a pin of a net that was
  # not touched. That net loses its wire too, and the route is tried once
  # more.
  set routed [expr {![catch {session 5_4_relocate_route eco_route.tcl} message]}]
  if {!$routed} {
    set file [open $build/5_4_relocate_route.log]
    set pin ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} [read $file] -> pin
    close $file
    if {$pin ne ""} {
      puts "eco: the route of the moved registers stopped at $pin without access point, its net is routed again"
      set ::env(RELOCATE_STEP) clear
      set ::env(RELOCATE_PIN) $pin
      set routed [expr {![catch {session 5_4_relocate_clear eco_relocate.tcl} message]
                        && ![catch {session 5_4_relocate_route_2 eco_route.tcl} message]}]
      unset ::env(RELOCATE_STEP) ::env(RELOCATE_PIN)
    }
  }
  if {!$routed} {
    puts "eco: the route of the moved registers failed ($message), no register moved"
  } else {
    set ::env(ECO_ODB)  5_4_eco_routed.odb
    set ::env(ECO_SPEF) $build/5_4_eco_extracted.spef
    set ::env(RELOCATE_STEP) judge
    set judged [catch {session 5_4_relocate_judge eco_relocate.tcl} message]
    unset ::env(RELOCATE_STEP)
    set ::env(ECO_ODB)  5_3_droute.odb
    set ::env(ECO_SPEF) $build/5_4_routed.spef
    if {$judged} {
      puts "eco: the moved registers' timing could not be read ($message), no register moved"
    } else {
      set file [open $build/5_4_relocate_before.txt]
      set before [string trim [read $file]]
      close $file
      set file [open $build/5_4_relocate_after.txt]
      set after [string trim [read $file]]
      close $file
      if {[relocation_better $before $after]} {
        puts "eco: moved registers taken (before: $before, after: $after)"
        file copy -force $build/5_4_eco_routed.odb $build/5_4_eco_moved.odb
        file copy -force $build/5_4_eco_extracted.spef $build/5_4_eco_moved.spef
        set ::env(ECO_ODB)  5_4_eco_moved.odb
        set ::env(ECO_SPEF) $build/5_4_eco_moved.spef
      } else {
        puts "eco: moved registers not taken, no better (before: $before, after: $after)"
      }
    }
  }
}

# ================================================================ rounds
# Each round's repair session reads the last routed database and its
# extraction. It writes the ECO database itself once timing is met, a list
# of Vt swaps for the next round, or a placed database whose touched nets
# must be routed again. Setup counts as met from +5 ps on
# (flow/eco_repair.tcl). In the run of 68ebc60 two rounds took the moved
# layout from -56.4 ps to +1.4 ps as the repair sessions read it then, with
# the constraints ahead of the extraction, and sign-off read -4.6 ps, so a
# fourth round is allowed.
set rounds 4
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}
for {set round 1} {$round <= $rounds} {incr round} {
  file delete -force $build/5_4_eco_swaps.txt $build/5_4_eco_placed.odb
  session 5_4_repair_$round eco_repair.tcl
  if {[file exists $build/5_4_eco.odb]} {
    puts "eco: timing met after [expr {$round - 1}] rounds"
    exit
  }

  # A repair with new cells is routed, and the next round starts from its
  # extraction, with swaps again.
  if {[file exists $build/5_4_eco_placed.odb]} {
    session 5_4_route_$round eco_route.tcl
    set ::env(ECO_ODB)  5_4_eco_routed.odb
    set ::env(ECO_SPEF) $build/5_4_eco_extracted.spef
    continue
  }
  set setup_swaps [file size $build/5_4_eco_swaps.txt]
  if {$setup_swaps > 0} {
    session 5_4_swap_$round eco_swap.tcl
    set ::env(ECO_ODB)  5_4_eco_round.odb
    set ::env(ECO_SPEF) $build/5_4_eco_round.spef
  }

  # Hold and slew misses that the setup swaps leave are tried by Vt swaps
  # on the last round's extraction, or on the first that needs no setup
  # swap, in a session without the resizer. A failed trial session leaves
  # the round as the setup swaps made it, and the misses then stand in the
  # finish stage's and sign-off's reports.
  if {$setup_swaps > 0 && $round < $rounds} {
    continue
  }
  file delete -force $build/5_4_eco_hold_swaps.txt
  if {[catch {session 5_4_hold_$round eco_hold_swap.tcl} message]} {
    puts "eco: the hold and slew trials of round $round failed ($message), no swap taken from them"
  } elseif {[file size $build/5_4_eco_hold_swaps.txt] > 0} {
    set ::env(ECO_SWAPS) $build/5_4_eco_hold_swaps.txt
    session 5_4_swap_hold_$round eco_swap.tcl
    unset ::env(ECO_SWAPS)
    set ::env(ECO_ODB)  5_4_eco_round.odb
    set ::env(ECO_SPEF) $build/5_4_eco_round.spef
  }
}
# ================================================================ hold buffers
# A hold miss that the swaps leave, with setup met, at a few endpoints, gets
# delay buffers and a small incremental route (flow/eco_hold_repair.tcl). The
# result stands only if its route is clean, setup stays at or above the lower
# of its old value and zero at each corner, hold at each corner is no worse,
# hold's total negative slack shrinks and no pin newly passes its slew limit;
# otherwise the swapped database stands, and its misses in the finish stage's
# and sign-off's reports.
proc hold_result_better {before after} {
  foreach {setup_b hold_b tns_b} [lrange $before 0 end-1] {setup_a hold_a tns_a} [lrange $after 0 end-1] {
    if {$setup_a < min($setup_b, 0) || $hold_a < $hold_b || $tns_a < $tns_b} {
      return 0
    }
  }
  if {[lindex $after end] > [lindex $before end]} {
    return 0
  }
  return [expr {[lindex $after 2] + [lindex $after 5] > [lindex $before 2] + [lindex $before 5]}]
}
if {![info exists ::env(ECO_FULL_REPAIR)] && ![info exists ::env(ECO_NO_HOLD_BUFFERS)]} {
  file delete -force $build/5_4_eco_placed.odb $build/5_4_hold_before.txt $build/5_4_hold_after.txt
  if {[catch {session 5_4_hold_repair eco_hold_repair.tcl} message]} {
    puts "eco: the hold buffer session failed ($message), no buffer taken"
  } elseif {[file exists $build/5_4_eco_placed.odb]} {
    if {[catch {session 5_4_hold_route eco_route.tcl} message]} {
      puts "eco: the route of the hold buffers failed ($message), no buffer taken"
    } else {
      set held_odb $::env(ECO_ODB)
      set held_spef $::env(ECO_SPEF)
      set ::env(ECO_ODB)  5_4_eco_routed.odb
      set ::env(ECO_SPEF) $build/5_4_eco_extracted.spef
      set ::env(ECO_HOLD_STEP) judge
      set judged [catch {session 5_4_hold_judge eco_hold_repair.tcl} message]
      unset ::env(ECO_HOLD_STEP)
      if {$judged} {
        puts "eco: the hold buffers' timing could not be read ($message), no buffer taken"
        set ::env(ECO_ODB)  $held_odb
        set ::env(ECO_SPEF) $held_spef
      } else {
        set file [open $build/5_4_hold_before.txt]
        set before [string trim [read $file]]
        close $file
        set file [open $build/5_4_hold_after.txt]
        set after [string trim [read $file]]
        close $file
        if {[hold_result_better $before $after]} {
          puts "eco: hold buffers taken (before: $before, after: $after)"
        } else {
          puts "eco: hold buffers not taken, no better (before: $before, after: $after)"
          set ::env(ECO_ODB)  $held_odb
          set ::env(ECO_SPEF) $held_spef
        }
      }
    }
  }
}

# Swaps and hold buffers may leave a miss, and the last database then
# stands, with its timing in the last repair or judge log. The finish stage
# and sign-off report the miss.
if {![info exists ::env(ECO_FULL_REPAIR)]} {
  file copy -force $build/$::env(ECO_ODB) $build/5_4_eco.odb
  file copy -force $::env(ECO_SPEF) $build/5_4_eco.spef
  puts "eco: after $rounds rounds of swaps and the hold step, $::env(ECO_ODB) stands"
  exit
}
error "eco: timing still missed after $rounds rounds"
