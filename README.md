# Porch-IFU: instruction fetch and branch prediction unit

The `ifu` block fetches 16-byte blocks of x86 code from a 16 KB, 4-way
instruction cache, predicts branches with a static rule, bimodal and gshare
tables, a chooser, an indirect target buffer and a 16-entry return stack, and
hands two instructions per cycle to decode. It is one flat block in the ASAP7
PDK at 900 MHz (SS, 0.63 V, 100 C), with 13 SRAM macros and about 65,000
standard cells. Revision A0 is closed with spare cells. Revision B0 adds two
changes as a metal-only respin.

The layout picture shows the routed layout of A0 of the current RTL (the
layout of commit 31c6523), in the floorplan of the release runs: the 13
macros outlined and named, the standard-cell density shaded and the signal
wiring drawn lightly, by `make picture` (`flow/layout_picture.py`) from its
final DEF. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
integration notes in `doc/integration.rst`, and the plan reviews in
`doc/design_review.rst`.

![layout](runs/layout.png)

## Status

**Spacing on M2 to M7, measured on the whole die.** Sign-off's drc check
runs the deck on 59 of the die's 294 windows, and the deck's lines for the
M2 and M3 spacing rules by edge length (S.1 to S.5) miss gaps at short
edges, so two own checks stand in, each under `tool:` rows in
`signoff/pending` (`runs/eco_b0.rst`, section 15). `make line_space`
measures M4.S.2 (40 nm of horizontal M4 spacing) and the same rule on M5
to M7: B0's route left two M4 gaps beside held A0 wires (at 176.041, 91.068
and 182.524, 28.092 um), and its route now routes the nets of such gaps
again in one round, which cleared both, but made **one M5.S.2 gap of 32 nm**
at 176.604, 91.203 um (listed under `own:line_space` in `signoff/pending`);
the A0 of commit 129fe70 has none on M4 to M7. `make edge_space`
measures M2 and M3 by edge length and **fails on A0 (2,848 M3.S.2 places)
and B0 (2,856)**: each A0 place in a sample of 30 is a VSS via-stack pad of
the supply grid 21 nm from a signal wire, where the rule asks 25 nm. That
is not mended, and is listed under `own:edge_space` in `signoff/pending`.
The A0 below is thus signed off by the command, with those places open.
The figures of this paragraph are of runs made in the project's checkout:
A0 rebuilt from synthesis at commit 129fe70 (the same figures as the run of
31c6523 below, SIGNOFF PASS with 29 checks passed), B0 at commit a17d98f,
whose `signoff run signoff/ifu_b0.toml` gave SIGNOFF OPEN with 25 checks
passed (setup +6.1 ps, hold +6.3 ps; frozen, routing with 71 markers, DRC,
LVS with 3 shorts and record open under their rows).

**A0 of the current RTL is signed off; B0 is not.** The RTL holds fill
beats in a line buffer and reads a fill's line from that buffer once its
four beats have arrived (changes below), which brings every back-end
redirect whose target hits within 7 cycles. Its layout was made by `make
signoff` at commit cd4f9e7 in the project's checkout, started again at
commit 31c6523 from its ECO stage (section Release, layout of the held fill
line). On that layout `signoff run signoff/ifu.toml --record` renewed the
record, and a whole `signoff run signoff/ifu.toml` then gave **SIGNOFF
PASS** with 29 checks passed, the lock and record checks among them: setup
+6.5 ps at SS, hold +6.2 ps at FF, IR drop 1.966% on VDD. The
sign-off inside `make signoff` had failed only on the pending row of the
earlier setup miss, under which nothing failed any more, and the row is
removed. The floorplan check and every project check passed. It is not a
fresh-clone run, so it is no release. B0 of this A0 gave SIGNOFF FAIL with
23 checks passed: setup (+6.1 ps) and slew passed and failed only on their
stale pending rows (removed), and frozen (91 new VIA12 on M1), routing (75
markers, 3 shorts), DRC (20 markers), LVS (3 shorts) and record stay open
under their rows in `signoff/pending`. B0's sign-off was not run again on this
layout after those two rows were removed; on the same A0 rebuilt at
129fe70, the B0 with the route's M4 round gave SIGNOFF OPEN (first
paragraph). `make views REV=b0` and a B0 `--record` run were not run on
either, and the DRC seed draws on them are the default and `--seed 1`.

The last layout of the RTL before the held-line hit (ad5fe2e) was
the release run of commit 1683cab, made again from the ECO stage on by `make
signoff` at commit 68ebc60 in that run's clone (section Release, ECO stage
with moved registers). Its A0 missed setup at SS by 4.6 ps on 1 of 15,216
endpoints (`itlb_ppn[12]` to `u_icache.r1_bytes_q[15]`), and met the clock
slew limit, so its `signoff run signoff/ifu.toml` gave SIGNOFF FAIL with 26
checks passed. Its B0 gave SIGNOFF FAIL with 23 checks passed: A0's setup
path (-2.9 ps), 4 slew pins on spare-driven nets, and frozen, routing, DRC,
LVS and record open. The ECO stage's own extraction had read +1.4 ps on
A0's path, because its sessions read the constraints before the extraction
and so counted the port budgets from another register than sign-off
(`runs/eco.rst`, section 9); that is corrected for the run of cd4f9e7.

Release 1.1 below is the last release, rebuilt and signed off from a fresh
clone. It is of the RTL before the line buffer, whose redirects to a line in the fill's way take up to 18
cycles. The rest of this section is release 1.1's.

**A0 of release 1.1 is signed off.** Release 1.1 (commit 563aaa9, section Release) rebuilt
A0 and B0 from a fresh clone with an empty build folder in one `make
signoff`, which ended with exit status 0 after 4 h 07 min. In it, `signoff
run signoff/ifu.toml` gave **SIGNOFF PASS** for `ifu` with 29 checks passed,
the lock check among them, and the floorplan check and every project check
passed. **B0 is not signed off**: `signoff run signoff/ifu_b0.toml` gave
SIGNOFF OPEN with 25 checks passed and frozen, LVS, routing, DRC and record
open under their rows in `signoff/pending` (below).

What changed after release 1.1:

* Spacing checks. `checks/line_space.py` measures M4.S.2 to M7.S.2 on the
  whole die by a closing of the merged metal, gaps at short edges included, and
  `checks/edge_space.py` measures M2 and M3 spacing by the lengths of the
  two facing edges (18, 25, 27 or 31 nm). Both run in `make checks` and
  `make b0-checks`, and their cases (`make line_space_cases`, `make
  edge_space_cases`) run in CI and in `make checks-bad`. B0's route counts
  the M4.S.2 gaps as markers of its check and routes their nets again once,
  with the held side of each gap blocked (`B0_ROUNDS=1`,
  `B0_AGAIN_RULES=M4.S.2`).
* Held fill line. From the cycle after a fill's fourth beat until the cycle
  after its tag write, F1 compares the fill's set and page as a fifth way
  and takes a hit from the line buffer, unless an invalidate has come since
  the request, touching no replacement bits (specification, sections 6.1
  and 6.2; interface, sections 7.2 and 9). Before, while fetch streamed
  through valid lines of the fill's way, the held writes waited and a fetch
  of the fill's line waited for them as a miss, or met the last write and
  was replayed: a back-end redirect to a line whose beats had arrived took
  10 cycles to decode. `make fill_hold` reaches such a line 1 to 40 cycles
  after its fourth beat from five address sources; all 200 of its hit
  probes fail on e3c5271 and pass on cd4f9e7 (`runs/excerpts/fill_hold.txt`).
  `make fill_write`'s model now predicts the held-line hits and the tree
  PLRU victim of every request into a full set.
* ECO sessions. The repair, hold and move sessions read the extraction
  ahead of the constraints, so the port budgets count from the register
  nearest the mean clock arrival on extracted wires, as in sign-off; setup
  counts as met from +5 ps and four swap rounds are allowed
  (`runs/eco.rst`, section 9).
* ECO stage. Its first session moves a register whose D pin misses setup
  by more than 20 ps with its driving gate more than 20 um away, or whose clock pin lies more
  than 60 um from its leaf buffer, beside that gate or buffer, and routes
  the moved registers' nets again; the move stands only if timing improves
  (`runs/eco.rst`, section 8). On 1683cab's layout it took A0 from -79.1 ps
  on 8 endpoints to -4.6 ps on 1 and cleared the clock slew miss. The
  figures are those of commit 68ebc60; a later commit renamed one comment
  heading of `flow/eco_relocate.tcl`, so a clone of a later commit redoes
  the ECO stage.
* Cache fill. Each L2 beat waits in a four-entry line buffer and is written
  into the victim way only in a cycle in which F0 reads no set whose line in
  that way is valid, so a fill never costs a fetch of a valid line its read
  (specification, section 6.2; interface, sections 5, 7.2 and 9). Before, a
  beat took the way's macro whatever F0 read, and a redirect to a line in
  that way took up to 18 cycles to decode. The fetch select looks up the
  fill way's valid bit of each of its address sources ahead of the F0 mux,
  from a registered copy of the 64 bits, to keep the macros' address paths
  short. Synthesis grew by 3,980 cells to 68,650 (the 512 buffer flops and their
  selects).
* Testbench. The locked testbench measures every redirect whose target hits,
  beats or not. On the RTL of 77036a4 seven of the eleven A0 runs fail it
  (redirects of 10 to 18 cycles), and B0's alike; on ad5fe2e every run
  passes, the worst redirect 7 cycles (`runs/excerpts/bench_fill_write.txt`).
* Own checks. `make fill_write` runs a unit testbench of the cache against
  the fill rule and kills the one mutant that the bench leaves, and `make
  fill_lookup` proves the fetch select's lookup by k-induction. Both run in
  `make checks`, and `make fill_lookup` in CI's function part.
* Documents. The interface and the specification state the fill timing, the
  `itb_hit` and LANES definitions, the state and the sweep edge after a core
  reset, the register port under `reg_rst_n`, the clock ratio, the
  taken-branch limit's condition on byte-queue room and the training rule of
  the predictor's source table.
* The frozen M1 probe (`make b0-frozen-probe`, `runs/frozen_probe.rst`)
  names a net and a place of release 1.1's layout, so it runs at commit
  77036a4 on that layout and is no part of the build or of CI.

What changed from release 1.0 to 1.1:

* IR drop. The write clock of each 1R1W table (the four predictor tables and
  the ITB) passes a clock gate enabled by its write enable with the reset
  sweep, hung beside the macro branch's head with a BUFx12 to the pin
  (specification, sections 11.5 and 12.4). The drop on VDD fell from 2.63%
  to 1.857% (VSS 1.506%). The floorplan is kept: moves of the predictor
  columns toward the VDD bumps read 1.48% and 0.99% on the IR probe but cost
  250 to 550 ps of placed or routed setup (`runs/ir.rst`; design review,
  section 5, C2 to C4). The locked bench, coverage and mutants pass on the
  gated RTL, and equivalence proves the gates as enables.
* Setup +5.8 ps at SS and hold +3.2 ps at FF on the gated A0 (+10.1 and
  +0.104 ps in release 1.0); power 76.1 mW at the workload, against 87.3,
  an estimate where the macros' views are abstract.
* The B0 margin report looks through an inverter as well as a buffer, since
  repair put one between `sel_ras` and its select registers; all nine points
  keep 277.4 ps and more.
* B0's edit puts a spare XOR2x2 as a buffer on each new spare-driven net
  over 40 um (`B0_REPEAT_UM`), which cleared release 1.0's 14 slew pins, and
  asks each input-to-spare-flop path for 90 um of wire (`B0_HOLD_UM`), which
  cleared a hold miss of 23.0 ps at FF (`runs/eco_b0.rst`, sections 12 and
  13). The layout XOR with A0 is a gate of `make b0-eco`.
* The frozen check's M1 item was probed on a copy of B0
  (`runs/frozen_probe.rst`): a VIA12 kept at its A0 place on a new net is not
  counted, and one a track away is. The item compares places, so the miss is
  the design's, and its row no longer starts with `tool:`.

Open, each under its row in `signoff/pending`:

* B0 LVS: 4 shorts, and B0 routing and DRC: 63 routing markers (corner
  spacing 15 on M2, 32 on M3 and 2 on M4, end-of-line and one metal spacing
  on M4, and the 5 markers of the shorts) and 17 DRC markers in the windows drawn. The separate-session route
  of the 98 changed nets sees the A0 nets beside them only as fixed special
  wiring. The incremental route of the whole database (plan section 12.2)
  was tried in three settings and none converged (`runs/eco_b0.rst`,
  section 14); a second round on shorts alone (`B0_AGAIN_RULES`) took the
  router from 5 violations to 2 on release 1.1's A0, and was stopped before
  its check (`runs/eco_b0.rst`, section 13), so it is not the default.
* B0 frozen M1: 95 new VIA12. A0 has no landing and M2 stub on the spare
  outputs, and the B0 route does not keep A0's landings; neither is built,
  and building them changes A0.
* The record's B0 rows held the figures of release 1.0's B0 during release
  1.1; `signoff run signoff/ifu_b0.toml --record` on release 1.1's B0
  renewed them (`runs/signoff.csv`).

What the command sampled or estimated: `drc` ran the deck on 59 of the
die's 294 windows in each full run. On A0, ten further runs with `--seed`
brought it to 200 windows, with no judged marker; the 94 never drawn hold
every window that lies 90% or more under macros, so the deck has not run
there (`runs/drc_seeds.rst`), and a seed draws the same windows on B0; `rtl` left 29 of 20,883 compare points of
`u_lendec.r2_length` to 20,000 random cycles, so equivalence there is not a
full proof; power and IR drop rest on the macros' abstract views.

The lock check compares the project with a lock folder beside the
checkout. It passed in release 1.1, whose clone had the lock beside it, and
in the runs made in the project's checkout. Release 1.0's clones had no
such folder, so their sign-offs gave it N/A and counted 27 and 24 checks
passed; a clean-clone `make signoff` of 8010bd1 on another machine, with the
lock beside the clone, reproduced release 1.0 and counted 28 and 25.

Closure measures that stand from release 1.0:

* Setup. The route stage's wire estimate was fitted to the routed extraction
  (`runs/correlation.rst`), global route repairs with 30 ps in hand, and the
  F2 start-length sum lost an adder (`runs/lendec.rst`). The ECO stage
  repairs the routed database on its extraction by up to four rounds of Vt
  swaps on the routed wires (three up to the run of 68ebc60; `runs/eco.rst`), and never routes again unless
  told to (`ECO_FULL_REPAIR=1`); after release 1.1 it also moves registers
  first (changes above).
* Hold. Global route keeps 12 ps in hand at FF. The ECO stage ends with
  Vt-swap trials on the hold and slew misses that remain, judged on the
  extraction in a session without the resizer (`runs/eco.rst`, sections 6
  and 7), and a step that puts delay buffers on the routed database where up
  to 40 hold endpoints still miss; in release 1.1 no endpoint missed there.
* Electrical. Every input and output meets a buffer at its pin. Global route
  repairs slew with 35% in hand, since long nets of 47 to 66 loads read 1.53
  times their estimate once extracted (`runs/closure.rst`, section 7).
* CI. `make ci` runs the function checks beside the flow to placement. It
  passed at 563aaa9 in 867 s (14.5 minutes) on a clean worktree beside the
  first stages of release 1.1, and in 1,145 to 1,173 s at release 1.0.
* B0 margin. The RTL keeps the nets at the insertion points, the flow buffers
  the chooser half selects and holds the kept nets out of repair, and the
  finish stage reports the margin at each point with the nearest free spare
  spliced in on trial. `make checks` fails on any point under 100 ps or
  without a figure.
* B0. The changes are specified (specification section 15, interface section
  11), the RTL and bench patches are in `eco/`, the reference model has a B0
  option, and the B0 bench passes on the B0 RTL and fails on A0
  (`runs/b0_bench.rst`). The metal-only ECO stage (`make b0-eco`,
  `runs/eco_b0.rst`) maps the changes onto spare cells, edits A0's final
  database, routes the changed nets in one session on the whole die with
  every other net held, and checks the XOR. `make views REV=b0` builds and
  reads back B0's views.

The RTL was frozen at commit e6482d5, and the core outline is 203.904 x
127.440 um (25,985.5 um2; die 208.224 x 131.760 um, 27,435.6 um2) at 55.98%
starting utilization and an aspect ratio of 1.600 (specification, section
12.1). The floorplan stage sets that outline by its sites and rows. Four
changes followed the freeze, each with its reason: commit 3de3695 predicts
every branch of a block in parallel (plan review S5), commit 4c0587c keeps
the nets at the B0 insertion points (review B1), commit ce09995 shortens
the F2 start-length sum after the routed timing report, and commit 0665fa7
gates the five write clocks after the IR report (review C2). The RTL fills the
frozen outline to 57.58% at the start.

Every known miss is listed in `signoff/pending`.

The following table compares the targets with the latest measured results.
Rows that name release 1.1 (commit 563aaa9, `runs/release.rst`, section 13)
were measured in its `make signoff`, rows that name 1683cab in the
release run of the fill line buffer (section 14), rows that name 68ebc60 in
the run from its ECO stage on (section 15), both of the RTL before the
held-line hit, and rows that name 31c6523 in the layout of the current RTL
(`make signoff` at cd4f9e7, resumed at 31c6523 from its ECO stage, section
16); the other rows are release 1.0's or earlier and were not measured
again on the gated layout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Fetch bandwidth on hits | at least 14.4 GB/s | 14.4 GB/s | bench `test=workload`, ad5fe2e |
| Decode rate, 8-byte average | at least 2.0 per cycle | 2.0 | bench `test=workload`, ad5fe2e |
| Decode rate, blocks with three untaken branches | at least 2.0 per cycle | 2.000 (0.857 at e6482d5) | bench `test=review`, 3de3695 |
| Back-end redirect to decode | at most 7 cycles | 7 (18 at 77036a4) | worst of the bench runs, every redirect whose target hits counted, cd4f9e7 (15 of 15 items) and ad5fe2e (`runs/excerpts/bench_fill_write.txt`) |
| Taken branch to redirected fetch, while decode is ready and the byte queue has room | at most 6 cycles | 6 (5 in one block; 15 for a fifth branch at e6482d5) | worst of eleven bench runs, ad5fe2e |
| Mutants caught | 85% overall, 70% control | 96.7% (29 of 30) and 100%; the survivor, a neighbouring set in the fill way's valid bits, fails `make fill_write` | `signoff --only mutants`, cd4f9e7 |
| Fill writes against fetch reads | no read of a valid line lost to a fill, every fill ends | pass: 4,059 fills, 2,408 with a held beat, 43,384 hits and 214 held-line hits checked, 3,803 PLRU victims; fails on both bad copies and on e3c5271, the RTL before the held-line hit (on 77036a4 with the model of ad5fe2e, `runs/excerpts/fill_checks.txt`) | `make fill_write`, c49a6c3 |
| Fetch of a held fill line | a hit, from the cycle after the fourth beat | pass: 200 hit probes 1 to 40 cycles after the fourth beat, 506 line-buffer hits, controls of page, set, early fetch and invalidate; all 200 probes fail on e3c5271 | `make fill_hold`, 5a0f47a (`runs/excerpts/fill_hold.txt`) |
| Fill lookup in the fetch select | equal to the lookup after the F0 mux | proved by k-induction; fails on a bad copy | `make fill_lookup`, cd4f9e7 |
| Coverage | 90% of lines and branches | 100% of 1,133 lines and 399 branches | `signoff --only coverage`, cd4f9e7 |
| Cells | 96,000 ceiling, 57,000 planned | 62,148 frozen, 64,670 synthesized, 79,865 routed with buffers, tree and spares; current RTL 69,261 synthesized, 81,980 routed (31c6523) | synthesis at ABC 400 ps, `doc/spec.rst` section 12.1; release 1.1 (563aaa9) |
| Outline, aspect | set at RTL freeze from 56%, about 1.6:1 | 55.98% at freeze, 1.600; 57.38% at the start, 66.25% placed | floorplan stage, e6482d5; floorplan check, release 1.1 (563aaa9) |
| Placed setup at SS, ideal clocks | 0 ps | -3.0 ps (TNS -11 ps) | `runs/release.rst`, release run (c4d8131/4d95a85) |
| Setup and hold after the clock tree | 0 ps | SS setup -19.4 ps, hold +10.7 ps SS, +4.8 ps FF | `runs/release.rst` section 13, release 1.1 (563aaa9) |
| Clock skew at the registers | no limit of its own | clk 43.2 ps SS, 31.1 ps FF | `flow/clock_report.tcl`, 49b31c8 |
| Macro clock advance at FF | about 40 ps | 39.2 ps mean, 25.3 to 57.4 ps by macro | `flow/clock_report.tcl`, 49b31c8 |
| Global route overflow | 0 | 0 (773 in the first floorplan) | `runs/release.rst` section 13, release 1.1 (563aaa9) |
| Setup at SS, global-route parasitics | 0 ps, repaired with 30 ps in hand | -20.1 ps (TNS -0.132 ns), hold +16.0 ps SS, +9.6 ps FF | `runs/release.rst` section 13, release 1.1 (563aaa9) |
| ECO margin at the B0 insertion points | 100 ps | 277.4 ps and more at all 9 points with the nearest spare | finish stage and `make checks`, release 1.1 (563aaa9) |
| Detailed route | no violation | 0 at its end (691,318 um, 994,101 vias) | `runs/release.rst` section 13, release 1.1 (563aaa9) |
| Setup and hold, routed and extracted | 0 ps | SS setup +5.8 ps, hold +3.2 ps (FF); +10.1 ps and +0.104 ps in release 1.0 | `signoff run signoff/ifu.toml`, release 1.1 (563aaa9) |
| Setup and hold, routed and extracted, current RTL | 0 ps | SS setup +6.5 ps, hold +6.2 ps (FF); the ECO stage's extraction read +6.4 ps | `signoff run signoff/ifu.toml`, 31c6523 |
| Setup and hold, RTL before the held-line hit | 0 ps | SS setup -4.6 ps on 1 endpoint (missed; -79.1 ps on 8 at 1683cab), hold +2.9 ps (FF) | `signoff run signoff/ifu.toml`, 68ebc60 on 1683cab's layout |
| Clock slew and port skew, current RTL | 60 ps, 55.6 ps | 35.4 ps worst, port skew 29.7 ps at SS | `signoff run signoff/ifu.toml`, 31c6523 |
| IR drop and power, current RTL | at most 2% per rail | VDD 1.966% (13.8 mV), VSS 1.547%; 76.8 mW at the workload, an estimate | `signoff run signoff/ifu.toml`, 31c6523 |
| B0 of the current RTL | SIGNOFF PASS | SIGNOFF OPEN, 25 passed: setup +6.1 ps, hold +6.3 ps; 91 new VIA12, 71 routing markers (M4 end-of-line gone, 4 on M5 new), 20 DRC markers in the default draw, 3 shorts open; return change 30 of 30, force bimodal 13 of 30, XOR identical | `signoff run signoff/ifu_b0.toml` and `make b0-checks`, A0 of 129fe70 rebuilt, B0 at a17d98f |
| B0 of the current RTL, before the M4 round | SIGNOFF PASS | SIGNOFF FAIL: setup +6.1 ps and slew met (failed on stale rows, removed); 91 new VIA12, 75 routing markers, 20 DRC markers, 3 shorts open; return change 30 of 30, force bimodal 13 of 30, XOR identical | `signoff run signoff/ifu_b0.toml` and `make b0-checks`, 31c6523 |
| B0 of the RTL before the held-line hit | SIGNOFF PASS | SIGNOFF FAIL: setup -2.9 ps, 4 slew pins, 94 new VIA12, 78 routing markers, 21 DRC markers, 3 shorts | `signoff run signoff/ifu_b0.toml`, 68ebc60 on 1683cab's layout |
| IR drop | at most 2% per rail | VDD 1.857%, VSS 1.506%; VDD 2.63% in release 1.0 | `signoff run signoff/ifu.toml`, release 1.1 (563aaa9) |
| Spare cells | at least 2% of cell area, 30 um | 2.23%, every row point within 27.3 um (176 groups) | `checks/spares`, release 1.1 (563aaa9) |
| SLVT share | at most 28% of cells | 3.18% (2,539 of 79,865) | `checks/vt_share`, release 1.1 (563aaa9) |
| Project checks on the current RTL's layout | pass | SLVT 3.26% (2,671 of 81,980), spares 2.26% within 16.7 um, 8 chains of 7,030 flops, reset runs, B0 margin 401.1 ps and more, fill checks, line-end spacing M4 to M7; floorplan check pass; `make edge_space` fails (next rows) | `make checks`, 31c6523, and again on 129fe70's rebuilt A0 with the spacing checks |
| Line-end spacing (M4.S.2 to M7.S.2), whole die | no gap under 40 nm | A0: none; B0: none on M4 (its first route session left 2, of 24 and 19 nm, which the route's round cleared), one M5.S.2 gap of 32 nm that the round made (missed) | `make line_space`, `make b0-line-space`, A0 of 129fe70 and its B0 at a17d98f |
| M2 and M3 spacing by edge length, whole die | 18, 25, 27 or 31 nm by edge lengths | missed: A0 none on M2, 2,848 M3.S.2 places at 21 nm (25 asked), each VSS via-stack pad in a sample of 30; B0 those and 8 more (5 M2.S.4-5 at 26 nm, 3 M3.S.2) | `make edge_space`, `make b0-edge-space`, same runs (`runs/excerpts/edge_space.txt`) |
| Scan shift | every chain | 8 chains, 6,570 flops, longest 934, every bit right | `checks/scan_shift`, release 1.1 (563aaa9) |
| Four-state reset | no unknown control output | pass, 2 runs | `checks/xreset`, release 1.1 (563aaa9) |
| B0 bench | every run on B0, fails on A0 | 12 of 12 on the B0 RTL and its synthesis; 3 of 12 fail on A0 | `runs/b0_bench.rst`, fd5bf23 |
| B0 spare cells per change | at most 30 | return 26 gates and 4 flops (30), force bimodal 11 and 1 (12) | `make b0-checks`, release 1.1 (563aaa9) |
| B0 layout XOR with A0, base layers and M1 | identical | identical, 20 layers | `make b0-eco` and `make b0-checks`, release 1.1 (563aaa9) |
| B0 setup and hold, routed and extracted | 0 ps | SS setup +5.7 ps, hold +2.7 ps FF | `signoff run signoff/ifu_b0.toml`, release 1.1 (563aaa9) |
| B0 routing and DRC | no marker | 63 routing markers, 5 of them shorts; 17 DRC markers in the windows drawn | `signoff run signoff/ifu_b0.toml`, release 1.1 (563aaa9) |
| B0 LVS | pass | 4 shorts | `signoff run signoff/ifu_b0.toml`, release 1.1 (563aaa9) |
| B0 frozen layers | no change below M2 | placement, base layers and clock tree pass; M1 item counts 95 new VIA12 | `signoff run signoff/ifu_b0.toml`, release 1.1 (563aaa9) |
| B0 electrical, IR, equivalence, bench, gate-level simulation | pass | pass (16 bench items, 24 gatesim items; IR as A0's) | `signoff run signoff/ifu_b0.toml`, release 1.1 (563aaa9) |
| Gate-level simulation | every run, random starts and all ones | 22 of 22 items | `signoff run signoff/ifu.toml`, release 1.1 (563aaa9) |
| Equivalence, RTL match, crossings, structure | pass | pass; 29 compare points of `u_lendec.r2_length` on random cycles | `signoff run signoff/ifu.toml`, release 1.1 (563aaa9) |
| Routing, LVS, parasitics, clocks, corners, power | pass | pass, 76.1 mW at the workload (an estimate) | `signoff run signoff/ifu.toml`, release 1.1 (563aaa9) |
| Electrical | no miss | pass, every port buffered | `signoff run signoff/ifu.toml`, release 1.1 (563aaa9) |
| DRC | no marker beyond a stock block's | pass on the 59 windows drawn, and on 200 of 294 windows in eleven draws (`runs/drc_seeds.rst`) | `signoff run signoff/ifu.toml`, release 1.1 (563aaa9) |

## Release

### Layout of the held fill line

`make signoff` at commit cd4f9e7, in the project's checkout, rebuilt A0 from
synthesis: 69,261 cells, -2.3 ps after placement's repair, -0.8 ps after the
clock tree, -1.2 ps at global route with no overflow, and a detailed route
of 1 h 44 min with no violation (`runs/release.rst`, section 16;
`runs/excerpts/release14_make_signoff.txt`). Its ECO stage was stopped at
19:42 UTC in the route of a register move for a miss of 4.1 ps, and commit
31c6523, which moves a register only for a miss of more than 20 ps, started
it again at 19:44 from its ECO stage. One round of Vt swaps (9 cells) took
setup from -4.5 ps to +6.4 ps on the stage's extraction, and sign-off read
+6.5 ps. `signoff run signoff/ifu.toml --record` on this A0, and then a
whole `signoff run signoff/ifu.toml`, gave SIGNOFF PASS, the second with 29
checks passed, and `make views` wrote and read back its views.
It is not a fresh-clone run and no release.

### ECO stage with moved registers

`make signoff` at commit 68ebc60, in the clone of the release run below
with its build folder, rebuilt from the ECO stage on, since make's content
stamps found every earlier stage unchanged; it ran from 09:42 to 13:28 UTC
and ended with exit status 2 (`runs/release.rst`, section 15;
`runs/excerpts/release13_make_signoff.txt`). The ECO stage moved 10
registers, routed their 53 nets again (a second try after DRT-1231), and
two Vt swap rounds met timing on its own extraction. A0: SIGNOFF FAIL, 26
checks passed, setup -4.6 ps at SS on 1 endpoint, clock slew met. B0:
SIGNOFF FAIL, 23 checks passed. It is not a fresh-clone run and no release.

### Release run of the fill line buffer

`make signoff` in a fresh clone of commit 1683cab (the RTL of ad5fe2e) with
no build folder, and with the lock folder beside the clone, was started at
02:14 UTC and rebuilt A0 to GDS and its sign-off by 07:07
(`runs/release.rst`, section 14; `runs/excerpts/release12_make_signoff.txt`).
`signoff run signoff/ifu.toml` gave SIGNOFF FAIL with 26 checks passed:
setup at SS -79.1 ps on 8 endpoints of `u_lendec.r3_br_disp` and clock slew
at TT 66.3 ps on 2 pins, with the record open under its row. The run was
stopped in its B0 part by hand at 07:15 UTC, in B0's synthesis, to land within the session, so it is no release: A0 and B0
of the current RTL are not signed off, and release 1.1 stays the last
signed-off A0.

### Release 1.1

Release 1.1 is commit 563aaa9 (`runs/release.rst`, section 13;
`runs/excerpts/release11_make_signoff.txt`). `make signoff` in a fresh
clone of it with no build folder, and with the lock folder beside the
clone, rebuilt A0 and B0 to GDS, ran `signoff run` on both configurations,
the floorplan check and every project check, B0's gate count and XOR
included, in one unbroken run of 4 h 06 min 50 s, started as `make signoff
> make_signoff.log 2>&1; echo $? > make_signoff.status`; the status file
holds **0**. A0 is **signed off**: SIGNOFF PASS for `ifu` with 29 checks
passed, the lock check counted. B0 is not signed off: SIGNOFF OPEN for
`ifu_b0` with 25 checks passed, the lock check counted, and frozen (95 new
VIA12 on M1), LVS (4 shorts), routing (63 markers), DRC (17 markers in the
windows drawn) and record (the B0 rows of release 1.0) open under their
rows in `signoff/pending`. `make views` and `make views REV=b0` wrote and
read back both revisions' views in that clone. Later commits change
records only (README, `runs/`, `doc/`, `runs/signoff.csv` from B0's
`--record` run, and the rows of `signoff/pending`), and
`flow/drc_windows.py`, a report script that no build stage or sign-off
runs.

### Release 1.0

Release 1.0 is commit 0d1cb75, the commit of the third release run
(`runs/release.rst`, section 12; `runs/excerpts/release3_make_signoff.txt`).
`make signoff` in a fresh clone of it with an empty build folder rebuilt A0
and B0 to GDS, ran `signoff run` on both configurations and every project
check, B0's gate count and XOR included, in one unbroken run of 3 h 58 min,
and ended without a failure. Neither revision is signed off in it: A0 is
SIGNOFF OPEN on IR drop (VDD 2.63%, three grids), and B0 is SIGNOFF OPEN on
IR drop, routing (67 markers), DRC (17), slew (14 pins; no fix tried yet)
and the frozen check's M1 item (a tool row), each under its row in
`signoff/pending`. `make views` wrote and read back both revisions' views in
that clone. Commits up to 8010bd1 changed records only (README, `runs/` and the
reasons in `signoff/pending`). Later ones change the RTL, the flow and the B0
stage (Status above), and release 1.1 was made of them.

Earlier runs. The first such run (`runs/release.rst`) started from
commit c4d8131 and took 3 h 55 min to the ECO stage at 8 threads. Its clone
was fast-forwarded twice before the finish stage, to 9b3266b and 4d95a85,
with no input of a stage that had run changing, and make's content stamps
then rebuilt from the finish stage on. A0 came out SIGNOFF OPEN with every
project check passing and `make views` wrote and read back its views. The
run then stopped in B0's edit and, after commit e806c70, in B0's route,
so it made no B0.

A second such run, from a clean clone of bb2d87a, gave the first run's
figures exactly through global route, and was stopped in its detailed route
for lack of time in its session (`runs/release.rst`, section 9). Its clone
and build folder were kept, and it was resumed in the next session at
commit bec26d9, which runs the detailed route at 12 threads (4 h 02 min, the
first run's layout exactly), and from the ECO stage on at commit a83ddf2
(section 10). A0 came out with setup, hold and electrical met and IR drop
on VDD open: its first sign-off failed on two stale pending rows, and the
whole `signoff run` at commit 12ea2c4, after commit c7e296e dropped them,
gave SIGNOFF OPEN with 27 checks passed. Every project check passed, and
`make views` wrote and read back A0's views. The run was then stopped in
B0's route, so it made no B0.

A third `make signoff` in the same clone, at commit 267e273, found every A0
stage up to date and went through A0's sign-off (OPEN, IR only), the
floorplan check and every project check in one pass (`runs/release.rst`,
section 11). Its B0 part was stopped for changes of the B0 route, and B0
was then made in the clone by `make b0-eco`, `make b0-signoff`, `make
b0-checks` and `make views REV=b0` at commit aa0d7e6 (`runs/eco_b0.rst`,
section 11): B0 exists, routed from A0 by the scripted ECO with 25 and 10
spare cells and an identical XOR, and its whole sign-off ran, but it is not
signed off (routing, DRC and slew misses besides A0's IR drop). None of
these three runs was unbroken; the third release run above is.

## Use

The tools the project needs are installed on the machine: `signoff` (the
sign-off command), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ifu.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis through global and detailed placement and repair with
its floorplan and scan check, `signoff run --early` on the placed
database, and the cases of the two spacing checks (`make line_space_cases`
and `make edge_space_cases`), two at a time, since the function checks and the flow
share no file. A flow stage is rebuilt when the content of its inputs changes, not
their dates.

`make signoff` rebuilds A0 from a clean checkout to GDS and runs the whole
`signoff run signoff/ifu.toml`, both modes and both corners, then the
floorplan check on the final layout and the project's own checks (`make
checks`: SLVT share, spare cells, scan shift through every chain, the
four-state reset simulation in Icarus, the B0 margin at every insertion
point from the finish stage's report, the cache's fill checks `make
fill_write`, `make fill_hold` and `make fill_lookup`, `make line_space`,
the kit's line-end spacing M4.S.2 to M7.S.2 on the whole die, and `make edge_space`, M2 and M3 spacing
by edge length on the whole die). It then builds B0 from A0's final
database by the metal-only ECO (`make b0-eco`), runs `signoff run
signoff/ifu_b0.toml` on it (`make b0-signoff`), and counts the spare gates of
each change, compares the two layouts by XOR and measures M4.S.2 to M7.S.2 and the
M2 and M3 spacing on the whole die (`make b0-checks`). It fails if any of them fails. `make checks-bad` and `make b0-checks-bad` show each own
check failing on an input made bad on purpose. On the A0 of 129fe70 (the
layout of 31c6523 rebuilt) `make checks-bad` stops at its scan-chain case:
the final netlist drives `scan_out[7]` from a buffer, not by an `assign`,
so the case's edit changes nothing and the target fails there, before the
spacing checks' cases; those ran by their own targets (`make
line_space_cases`, `make edge_space_cases`).

`make views` writes the hand-off views of A0 (GDS, abstract LEF, Liberty at SS
and FF, netlist, SPEF and the SDC of each mode) under `build/ifu/views`, and
`make views REV=b0` those of B0 under `build/b0/views`. `make power-sources`
writes the IR-drop feed points of the bump model (`signoff/ifu.power.toml`),
and `make ir-grid ir-probe` judges a power grid's static drop in minutes on a
finished placement. The B0 sources are the A0 RTL and bench with the patches
of `eco/` applied under `build/b0/src` (`make b0-src`), and `make b0-synth`
synthesizes them for B0's equivalence check.

Other targets are `make synth`, `make floorplan`, `make pdn`, `make place`,
`make repair`, `make cts`, `make groute`, `make route`
(`DROUTE_END_ITER=N` caps the detailed router's iterations, 30 unless set),
`make eco` (setup and hold repair on the routed database's extraction: first
registers far from their D logic (with more than 20 ps of setup missed) or
from their leaf clock buffer moved beside it and
their nets routed again, then up to four rounds of Vt swaps on the routed wires, then Vt-swap trials on the
hold and slew misses that remain, then delay buffers with a small
incremental route where at most 40 hold endpoints still miss with setup met
(`ECO_NO_HOLD_BUFFERS=1` leaves them out), and with `ECO_FULL_REPAIR=1` by
resizing, buffers and an incremental route where swaps fall short), `make
final`, `make gds`, `make clock-report`, `make
groute-probe` (a global route of the repaired placement with its congestion
map, to judge a floorplan) and `make picture` (the final layout from its DEF,
macros outlined and named). The `build/` folder holds every generated file and
is never committed.
