# Porch-IFU: instruction fetch and branch prediction unit

The `ifu` block fetches 16-byte blocks of x86 code from a 16 KB, 4-way
instruction cache, predicts branches with a static rule, bimodal and gshare
tables, a chooser, an indirect target buffer and a 16-entry return stack, and
hands two instructions per cycle to decode. It is one flat block in the ASAP7
PDK at 900 MHz (SS, 0.63 V, 100 C), with 13 SRAM macros and about 65,000
standard cells. Revision A0 is closed with spare cells. Revision B0 adds two
changes as a metal-only respin.

The layout picture shows the routed layout of A0 with gated write clocks,
built in the project's checkout from commits 0665fa7 to 6626ddc, in the
floorplan of the release runs: the 13 macros outlined and named, the
standard-cell density shaded and the signal wiring drawn lightly, by
`flow/layout_picture.py` from the final DEF. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
integration notes in `doc/integration.rst`, and the plan reviews in
`doc/design_review.rst`.

![layout](runs/layout.png)

## Status

A0 with gated write clocks gave SIGNOFF PASS in the project's checkout
(below), and no release run has been made of it. B0 is not **signed off**.
Release 1.0 (commit 0d1cb75, section
Release below) rebuilt both from a clean clone in one unbroken `make
signoff` with the figures given here.

Work toward release 1.1 changed the design after release 1.0, so main no
longer builds release 1.0's layout:

* The write clock of each 1R1W table (the four predictor tables and the ITB)
  now passes a clock gate enabled by its write enable with the reset sweep,
  hung beside the macro branch's head with a BUFx12 to the pin
  (specification, sections 11.5 and 12.4). The locked bench, coverage and
  mutants pass on it (`signoff run --only lock,design,bench,coverage,mutants`,
  all five passing, the lock check counted). CI passed at 0665fa7 in
  3,406 s and at 6a9a1f3 in 2,939 s, both at the lowest priority beside the
  gated A0's detailed route, which held 12 of the 15 cores. On the IR probe,
  with power made from the specification's macro figures, the kept
  floorplan dropped 1.70% on VDD with the gates and 2.53% without. Moves of
  the predictor columns toward the VDD bumps read 1.48% and 0.99% but cost
  250 to 550 ps of placed or routed setup, so the floorplan is kept
  (`runs/ir.rst`).
* The gated A0 was routed in the project's checkout, not in a clean clone
  (`runs/ir.rst`, section Gated A0, routed). Its whole `signoff run
  signoff/ifu.toml` passed IR drop on both rails (VDD 1.857%, 13.0 mV, and
  VSS 1.506%), setup (+5.8 ps at SS), hold (+3.2 ps at FF), electrical,
  DRC, routing, LVS, equivalence and gate-level simulation, 27 checks in
  all. It failed only on the `ifu:ir` pending row, which nothing failed
  under any more and which is now removed, and on the record of power
  (76.1 mW, against 87.3 mW) and wire length. A second whole run with
  `--record`, on the same layout with the row removed, gave **SIGNOFF PASS**
  for `ifu` with 28 checks passed and exit status 0
  (`runs/excerpts/gated_a0_signoff_pass.txt`). It was run in the project's
  checkout on a layout built there over several commits, not by `make
  signoff` from a clean clone, so release 1.1 has not been made. Where the
  command sampled, its notes say so: `drc` ran the deck on 59 of the die's
  294 windows (no further seeds were run), and `rtl` left 29 of 20,883
  compare points of `u_lendec.r2_length` to 20,000 random cycles, so its
  equivalence is not a full proof there. The
  floorplan check and the project checks pass (SLVT 3.18%, spares 2.23%
  within 27.3 um, eight chains, both reset runs) except the B0 margin:
  `make checks` fails because the finish stage's report finds no figure
  for `sel_ras`, whose net drives an inverter (`_068252_`) ahead of the
  select registers in this layout, and the report follows only buffers.
  The other eight points keep 277 ps and more.
* B0's edit step puts a spare XOR2x2 as a buffer on each new spare-driven
  net over 40 um (`B0_REPEAT_UM`), within the 30 gates of a change. B0 made
  by `make b0-eco` on the gated A0 used 25 gates and 4 flops for the return
  change and 11 and 1 for force bimodal, six of the gates as buffers, and
  its netlist matched B0's (`runs/eco_b0.rst`, section 12). Its whole
  sign-off passed electrical, so B0's slew misses are gone, and failed LVS
  on two M2 shorts that the separate-session route left and hold by 23.0 ps
  at FF at a spare flop fed from the input `be_update_record[32]`. Both
  stand under new rows of `signoff/pending`, with routing, DRC and the
  frozen M1 item. B0 is not signed off.
* `make b0-frozen-probe` probes what the frozen check's M1 item compares
  (`runs/frozen_probe.rst`). Rehearsed on the platform's gcd example, a
  VIA12 kept at its A0 place on a new net was not counted. It has not run
  on B0, so the `tool:` row stands.
* B0 is still routed in a separate session. The incremental route of the
  whole B0 database, with pin-end obstructions, a VIA12 comparison and the
  XOR as a gate of the stage, has not been built (design review, section 5,
  C1).

The lock check compares the project with a lock folder beside the
checkout. It passed in the function checks above and in the runs made in
the project's own checkout. The release runs' clones had no such folder, so
their sign-offs gave it N/A, which is why they count 27 and 24 checks
passed. A clean-clone `make signoff` of 8010bd1 made on another machine,
with the lock beside the clone, reproduced release 1.0 (exit status 0 in
4 h 03 min, the same figures) and counted the lock check as passed, giving
28 and 25. A0 was first rebuilt from a clean clone by
`make signoff`, the second release run (`runs/release.rst`, sections 10
and 11), and `signoff run signoff/ifu.toml`, both modes and all three
corners, passes every check on it but one: 27 checks pass and IR drop on
VDD stays open (2.63%, with VSS passing), so A0 is SIGNOFF OPEN. The last
`make signoff` in that clone, at commit 267e273 with every A0 stage up to
date, gave that result and passed the floorplan check and every project
check in one pass. Setup is met at every
corner (+10.1 ps at SS, against -41.6 ps on the first routed layout), hold
at every corner (+0.104 ps at FF), every pin is inside its slew,
capacitance and fanout limits, every port meets a buffer, and every project
check passes, the B0 margin included. B0 status follows below.

* Setup. The route stage's wire estimate was fitted to the routed extraction
  (`runs/correlation.rst`), global route repairs with 30 ps in hand, and the
  F2 start-length sum lost an adder (`runs/lendec.rst`). The ECO stage
  repairs the routed database on its extraction by up to three rounds of Vt
  swaps on the routed wires (`runs/eco.rst`), and never routes again unless
  told to (`ECO_FULL_REPAIR=1`). Both release runs went from -34.0 ps after
  the detailed route to +2.0 ps in 191 swaps.
* Hold. Global route keeps 12 ps in hand at FF, and the routed clock still
  took 11.4 ps of it on two scan links (-0.48 ps). The ECO stage ends with
  Vt-swap trials on the hold and slew misses that remain, judged on the
  extraction in a session without the resizer (`runs/eco.rst`, sections 6
  and 7). On the second release run they took the two capturing flops'
  clock buffers to SLVT, which left hold at +0.1 ps, and the slew pin's
  driver. A step that puts delay buffers on the routed database where up to
  40 hold endpoints still miss follows them; it found nothing to do there,
  so its route has not run on this design.
* IR drop. Grid C widens M7 to M9 and gives the narrow macros grids of their
  own (`runs/ir.rst`, specification section 12.4). Three grids missed 2% on
  VDD. The rest of the drop is in M8 and M9 between the nearest VDD bumps and
  the west macro column, which draws 56% of the rail.
* Electrical. Every input and output meets a buffer at its pin. Global route
  repairs slew with 35% in hand, since long nets of 47 to 66 loads read 1.53
  times their estimate once extracted (`runs/closure.rst`, section 7). The
  last pin over the limit (0.3212 ns at FF) met it once its driver went to
  SLVT in the ECO stage.
* CI. `make ci` runs the function checks beside the flow to placement and
  took 34 minutes at commit abc87d3, against 41 one after the other, 29
  minutes at aa0d7e6 beside B0's finish stage and sign-off, and 32 at
  2e993da beside B0's second sign-off, where global placement alone took 21
  minutes. On the present machine (an AMD EPYC, 15 cores) it passed at
  0d1cb75 in 1,145 s (19 minutes) at nice 10 beside B0's stages and A0's
  views, and at 0d4fede in 1,173 s with nothing beside it; global placement
  took 8 minutes, so the 20-minute aim is met there (`runs/release.rst`, sections 10 to 12).
* B0 margin. The RTL keeps the nets at the insertion points, the flow buffers
  the chooser half selects and holds the kept nets out of repair, and the
  finish stage reports the margin at each point with the nearest free spare
  spliced in on trial. `make checks` fails on any point under 100 ps or
  without a figure. The release run keeps 392.7 ps and more at all nine.
* B0. The changes are specified (specification section 15, interface section
  11), the RTL and bench patches are in `eco/`, the reference model has a B0
  option, and the B0 bench passes on the B0 RTL and fails on A0
  (`runs/b0_bench.rst`). The metal-only ECO stage (`make b0-eco`,
  `runs/eco_b0.rst`) made B0 on the second release run's A0 (section 11):
  the return change in 21 spare gates and 4 spare flops, force bimodal in 9
  and 1, and its 83 nets routed in one session on the whole die (20.5
  minutes at 12 threads), every other net held. The finish stage reads
  setup +3.1 ps at SS and hold +0.3 ps at FF on B0's extraction, +57.8 ps
  at the worst changed register. The route's own check keeps 72 spacing
  markers where rerouted nets pass held A0 nets, which the scratch router
  sees only as special wiring: two kinds of further rounds (held nets
  routed again, or each marker's box blocked) did not converge, so the
  route ends after its first session and the markers stand under the
  `ifu_b0:routing` and `ifu_b0:drc` rows. The whole `signoff run
  signoff/ifu_b0.toml` on it (`make b0-signoff`) gave SIGNOFF FAIL with 23
  checks passed: setup (+5.0 ps at SS) and hold (+0.297 ps at FF) are met
  in both modes, equivalence, LVS, bench, gate-level simulation and goals
  pass, routing (67 markers) and DRC (17) stay open under their rows, IR is
  A0's, and two checks failed without a row: 14 pins over the slew limit,
  each on a net that an x1 spare cell drives between spare groups, now
  listed as `ifu_b0:electrical` and not yet worked on, and the record of
  the old B0's setup figure, renewed since by `--only slack,electrical
  --record`. The whole configuration run again at commit 94e214b gave
  SIGNOFF OPEN with 24 checks passed (open: frozen, routing, ir, drc,
  electrical). The gate count gives 25 and 10 of 30, the layout XOR is
  identical on all 20 layers below M2, and `make views REV=b0` built and
  read back B0's views.
  The frozen check counts every new VIA12 as an M1 change, a fault of the
  command listed as a `tool:` row, for which the layout XOR (`make b0-xor`)
  stands in.

The RTL was frozen at commit e6482d5, and the core outline is 203.904 x
127.440 um (25,985.5 um2; die 208.224 x 131.760 um, 27,435.6 um2) at 55.98%
starting utilization and an aspect ratio of 1.600 (specification, section
12.1). The floorplan stage sets that outline by its sites and rows. Three
changes followed the freeze, each with its reason: commit 3de3695 predicts
every branch of a block in parallel (plan review S5), commit 4c0587c keeps
the nets at the B0 insertion points (review B1), and commit ce09995 shortens
the F2 start-length sum after the routed timing report. The RTL fills the
frozen outline to 57.58% at the start.

Every known miss is listed in `signoff/pending`.

The following table compares the targets with the latest measured results.
Rows of the gated A0 and its B0 name those runs; the other rows are release
1.0's or earlier and were not measured again on the gated layout.
The third release run (commit 0d1cb75, `runs/release.rst`, section 12) gave
again the table's figures of the detailed route, both sign-offs (setup,
hold, IR drop, electrical, routing and DRC), the project checks, B0's gate
count and XOR and the views; its placement, clock-tree and global-route
figures were not compared.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Fetch bandwidth on hits | at least 14.4 GB/s | 14.4 GB/s | bench `test=workload`, 3de3695 |
| Decode rate, 8-byte average | at least 2.0 per cycle | 2.0 | bench `test=workload`, 3de3695 |
| Decode rate, blocks with three untaken branches | at least 2.0 per cycle | 2.000 (0.857 at e6482d5) | bench `test=review`, 3de3695 |
| Back-end redirect to decode | at most 7 cycles | 7 | worst of eleven bench runs, 3de3695 |
| Taken branch to redirected fetch | at most 6 cycles | 6 (5 in one block; 15 for a fifth branch at e6482d5) | worst of eleven bench runs, 3de3695 |
| Mutants caught | 85% overall, 70% control | 100% and 100% | full `signoff run` at 12ea2c4, second release run (bb2d87a/a83ddf2) |
| Coverage | 90% of lines and branches | 100% of 1,124 lines and 395 branches | `signoff --only coverage`, 3de3695 |
| Cells | 96,000 ceiling, 57,000 planned | 62,148 frozen, 65,073 at ce09995 | synthesis at ABC 400 ps, `doc/spec.rst` section 12.1 |
| Outline, aspect | set at RTL freeze from 56%, about 1.6:1 | 55.98% at freeze, 1.600; 57.58% for ce09995 in it | floorplan stage, e6482d5; floorplan check, CI at fc022a2 |
| Placed setup at SS, ideal clocks | 0 ps | -3.0 ps (TNS -11 ps) | `runs/release.rst`, release run (c4d8131/4d95a85) |
| Setup and hold after the clock tree | 0 ps | SS setup -14.5 ps, hold +5.6 ps SS, +5.0 ps FF | `runs/release.rst`, release run (c4d8131/4d95a85) |
| Clock skew at the registers | no limit of its own | clk 43.2 ps SS, 31.1 ps FF | `flow/clock_report.tcl`, 49b31c8 |
| Macro clock advance at FF | about 40 ps | 39.2 ps mean, 25.3 to 57.4 ps by macro | `flow/clock_report.tcl`, 49b31c8 |
| Global route overflow | 0 | 0 (773 in the first floorplan) | `runs/release.rst`, release run (c4d8131/4d95a85) |
| Setup at SS, global-route parasitics | 0 ps, repaired with 30 ps in hand | -10.0 ps (TNS -0.07 ns), hold +12.1 ps SS, +10.9 ps FF | `runs/release.rst`, release run (c4d8131/4d95a85) |
| ECO margin at the B0 insertion points | 100 ps | 392.7 to 1,921.4 ps at all 9 points with the nearest spare | finish stage and `make checks`, second release run (bb2d87a/a83ddf2) |
| Detailed route | no violation | 0 after ten iterations (707,489 um, 999,708 vias), both release runs alike | `runs/release.rst`, second release run (bb2d87a/a83ddf2) |
| Setup and hold, routed and extracted | 0 ps | SS setup +5.8 ps, hold +3.2 ps (FF) on the gated A0; +10.1 ps and +0.104 ps in release 1.0 | whole `signoff run` of the gated A0 in the checkout (aa63311, `runs/ir.rst`) |
| IR drop | at most 2% per rail | VDD 1.857%, VSS 1.506% on the gated A0; VDD 2.63% in release 1.0 | whole `signoff run` of the gated A0 in the checkout (aa63311, `runs/ir.rst`) |
| Spare cells | at least 2% of cell area, 30 um | 2.24%, every row point within 26.3 um (177 groups) | `checks/spares`, second release run (bb2d87a/a83ddf2) |
| SLVT share | at most 28% of cells | 3.99% (3,167 of 79,410) | `checks/vt_share`, second release run (bb2d87a/a83ddf2) |
| Scan shift | every chain | 8 chains, 6,572 flops, longest 934, every bit right | `checks/scan_shift`, second release run (bb2d87a/a83ddf2) |
| Four-state reset | no unknown control output | pass, 2 runs | `checks/xreset`, second release run (bb2d87a/a83ddf2) |
| B0 bench | every run on B0, fails on A0 | 12 of 12 on the B0 RTL and its synthesis; 3 of 12 fail on A0 | `runs/b0_bench.rst`, fd5bf23 |
| B0 spare cells per change | at most 30 | return 21 gates and 4 flops (25), force bimodal 9 and 1 (10) | `make b0-count`, B0 on the second release run's A0, stage of aa0d7e6 |
| B0 layout XOR with A0, base layers and M1 | identical | identical, 20 layers | `make b0-xor`, B0 on the second release run's A0, stage of aa0d7e6 |
| B0 setup and hold, routed and extracted | 0 ps | SS setup +5.0 ps, hold +0.297 ps FF (-311.7 ps on the closure run's A0) | full `signoff run signoff/ifu_b0.toml`, B0 on the second release run's A0, stage of aa0d7e6 |
| B0 routing and DRC | no marker | 67 routing and 17 DRC corner and end-of-line markers between rerouted and held nets | full `signoff run signoff/ifu_b0.toml`, B0 on the second release run's A0, stage of aa0d7e6 |
| B0 electrical | no miss | pass with the spare buffers (14 pins over the slew limit in release 1.0) | `make b0-signoff` on B0 of the gated A0 in the checkout (c492b80, `runs/eco_b0.rst` section 12), run not ended |
| B0 LVS and hold | pass, 0 ps | 2 M2 shorts; hold -23.0 ps at FF at `spare_127_ff0/D` | `make b0-signoff` on B0 of the gated A0 in the checkout (c492b80, `runs/eco_b0.rst` section 12), run not ended |
| B0 equivalence, bench, gate-level simulation, LVS | pass | pass (16 bench items, 24 gatesim items) | full `signoff run signoff/ifu_b0.toml`, B0 on the second release run's A0, stage of aa0d7e6 |
| B0 IR drop | at most 2% per rail | VDD 2.63%, VSS pass, as A0, in release 1.0; not yet reported on B0 of the gated A0 | full `signoff run signoff/ifu_b0.toml`, B0 on the second release run's A0, stage of aa0d7e6 |
| Gate-level simulation | every run, random starts and all ones | 22 of 22 items | full `signoff run` at 12ea2c4, second release run (bb2d87a/a83ddf2) |
| Equivalence, RTL match, crossings, structure | pass | pass | full `signoff run` at 12ea2c4, second release run (bb2d87a/a83ddf2) |
| Routing, LVS, parasitics, clocks, corners, power | pass | pass, 87.3 mW at the workload | full `signoff run` at 12ea2c4, second release run (bb2d87a/a83ddf2) |
| Electrical | no miss | pass, every port buffered (1 pin at 0.3212 ns at FF on the first release run, 48 pins at SS on the closure run) | full `signoff run` at 12ea2c4, second release run (bb2d87a/a83ddf2) |
| DRC | no marker beyond a stock block's | pass | full `signoff run` at 12ea2c4, second release run (bb2d87a/a83ddf2) |

## Release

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
stage (Status above), and no release run has been made of them.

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
its floorplan and scan check, and `signoff run --early` on the placed
database, two at a time, since the function checks and the flow share no
file. A flow stage is rebuilt when the content of its inputs changes, not
their dates.

`make signoff` rebuilds A0 from a clean checkout to GDS and runs the whole
`signoff run signoff/ifu.toml`, both modes and both corners, then the
floorplan check on the final layout and the project's own checks (`make
checks`: SLVT share, spare cells, scan shift through every chain, the
four-state reset simulation in Icarus, and the B0 margin at every insertion
point from the finish stage's report). It then builds B0 from A0's final
database by the metal-only ECO (`make b0-eco`), runs `signoff run
signoff/ifu_b0.toml` on it (`make b0-signoff`), and counts the spare gates of
each change and compares the two layouts by XOR (`make b0-checks`). It fails
if any of them fails. `make checks-bad` and `make b0-checks-bad` show each own
check failing on an input made bad on purpose.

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
`make eco` (setup and hold repair on the routed database's extraction, by up
to three rounds of Vt swaps on the routed wires, then Vt-swap trials on the
hold and slew misses that remain, then delay buffers with a small
incremental route where at most 40 hold endpoints still miss with setup met
(`ECO_NO_HOLD_BUFFERS=1` leaves them out), and with `ECO_FULL_REPAIR=1` by
resizing, buffers and an incremental route where swaps fall short), `make
final`, `make gds`, `make clock-report`, `make
groute-probe` (a global route of the repaired placement with its congestion
map, to judge a floorplan) and `make picture` (the final layout from its DEF,
macros outlined and named). The `build/` folder holds every generated file and
is never committed.
