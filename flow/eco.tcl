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

# ================================================================ rounds
# Each round's repair session reads the last routed database and its
# extraction. It writes the ECO database itself once timing is met, a list
# of Vt swaps for the next round, or a placed database whose touched nets
# must be routed again.
set ::env(ECO_ODB)  5_3_droute.odb
set ::env(ECO_SPEF) $build/5_4_routed.spef
set rounds 3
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
# Swaps alone may leave a miss, and the last round's database then stands,
# with its timing in the last repair log. The finish stage and sign-off
# report the miss.
if {![info exists ::env(ECO_FULL_REPAIR)]} {
  file copy -force $build/$::env(ECO_ODB) $build/5_4_eco.odb
  file copy -force $::env(ECO_SPEF) $build/5_4_eco.spef
  puts "eco: timing still missed after $rounds rounds of swaps, the last round stands"
  exit
}
error "eco: timing still missed after $rounds rounds"
