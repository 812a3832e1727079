###########################################
Release run of A0 and B0 from a clean clone
###########################################

This run rebuilt A0 from synthesis to GDS with ``make signoff`` in a fresh
clone of the repository and an empty build folder, at 8 threads, and went on
to its sign-off, the project's checks and B0. It carries the fixes of the
closure run's open classes (``runs/closure.rst``, section 7): a 35% slew
margin and a 12 ps hold margin at the global-route repair, a buffer at every
output that a register or logic drives, and an ECO stage that runs up to
three rounds of Vt swaps on the routed wires and never routes again.

1. How the run went
===================

The clone was made at commit c4d8131 at 04:22 UTC. B0's synthesis, which
reads only the patched RTL, was made in the same clone beside it by ``make
b0-synth`` (3 minutes), so that ``make signoff`` found it up to date later.
The run reached the ECO stage after 3 h 55 min. During the ECO stage's first
round the clone was fast-forwarded to commit 9b3266b. The commits between
them changed the B0 stage's scripts, the margin check of the finish stage
and the records, and no input of a stage that had run or was running.

The finish stage then stopped in its margin report at the B0 insertion
points:

::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_branch.sel_ras

The trial splice of the nearest spare met a kept net that the flow holds
out of repair, which no earlier run had held at that stage. Commit 4d95a85
lifts the hold for the trial, which is never written, and gives the
read-value net its escaped name, so that the finish stage finds all nine
points. The clone was fast-forwarded to it and ``make signoff`` was started
again at 09:00. Make's content stamps found every stage up to the ECO
database up to date and rebuilt from the finish stage on.

2. A0 stages
============

The stages gave the following figures (setup at SS, hold at both corners).

======================  ============  ============  ==========  ==========  ====================================
Stage                   Setup (ps)    TNS (ns)      Hold SS     Hold FF     Notes
======================  ============  ============  ==========  ==========  ====================================
synthesis               -             -             -           -           14,770 um2 with macros, as before
placement, repaired     -3.0          -0.011        -           -           286 input buffers, 226 SLVT cells
clock tree, repaired    -14.5         -0.046        +5.6        +5.0        3,154 hold buffers
global route, raw       -95.1         -14.3         -2.4        -6.2        0 overflow, 838,470 um
global route, repaired  -10.0         -0.074        +12.1       +10.9       235 slew buffers, 2,452 hold buffers
detailed route          -34.0         -0.462        +18.6       -0.5        extracted, 0 violations
ECO, three swap rounds  +2.0          0.000         +18.6       -0.5        191 Vt swaps, no wire changed
======================  ============  ============  ==========  ==========  ====================================

The global-route repair added 235 buffers on 126 nets for slew with the
new margin, resized 2,461 cells (2,120 of them to SLVT) and added 2,452 hold
buffers for the 12 ps hold margin, against 221 buffers in all on the
closure run. It wrote five output buffers, on ``scan_out[0]`` to ``[3]``
and ``[7]``. Its worst setup paths were the ITLB page number into the way
select (``u_icache.r1_bytes_q[68]``, -10.0 ps) and the return stack's clock
gate enables (-7.7 ps).

The detailed route ended clean after 10 iterations in 2 h 26 min, with a
peak of 30.1 GB (37,698, 9,549, 8,360, 463, 56, 13, 4, 3, 3 and 0
violations), and laid 707,489 um of wire and 999,708 vias.

The ECO stage's three rounds swapped 136, 54 and 1 cells, and each round's
extraction read -34.0, -11.1 and +2.0 ps at SS. The router's checker found
no new marker around any swapped cell. Hold at FF stayed at -0.5 ps on two
scan links (``u_itb.r3_lookup_target[45]`` -0.48 ps and
``u_byteq.entry[0].addr[23]`` -0.19 ps), which Vt swaps cannot mend: the
global route had read them with 10.9 ps in hand.

3. Finish and the B0 margin
===========================

The finish stage's margin report at the B0 insertion points, with the
nearest free spare spliced in on trial, is given in the following table
(setup slack at SS, in ps).

==============  ==============  ==========  ==========
Point           Spare           Before      Through
==============  ==============  ==========  ==========
sel_ras         spare_22_nor    646.6       639.8
chooser_high    spare_25_nor    679.1       664.5
chooser_low     spare_80_nor    737.6       713.4
write_chooser   spare_24_nor    575.9       560.5
itb_write       spare_119_ao    615.5       562.2
ctrl_read       spare_38_ao     1,671.7     1,603.1
itb_usable      spare_17_ff0    -           571.2
ctrl_write      spare_84_ff0    -           1,921.4
update_kind     spare_139_ff0   -           392.7
==============  ==============  ==========  ==========

Every point keeps more than the specification's 100 ps.

4. A0 sign-off
==============

``signoff run signoff/ifu.toml`` took 15 minutes and gave SIGNOFF OPEN with
25 checks passed (``runs/excerpts/release_signoff.txt``). The lock check
found no lock beside the clone and was not applicable there. The following
table compares the run with the closure run.

=====================  ====================================  ====================================
Figure                 Closure run                           Release run
=====================  ====================================  ====================================
Setup at SS            -5.4 ps, 3 endpoints                  +10.1 ps
Hold at SS / FF        +7.9 ps / -0.75 ps                    +8.9 ps / -0.48 ps, 2 scan links
IR drop, VDD and VSS   2.63%, pass                           2.63%, pass
Slew over 0.32 ns      48 pins at SS, 69 at FF (0.384 ns)    none at SS, 1 pin at FF (0.3212 ns)
Ports without buffer   5 scan outputs                        none
Cell area              9,640.1 um2                           9,792.2 um2 (79,410 cells)
Wire                   707,801 um                            707,489 um
Power at the workload  87.2 mW                               87.3 mW
=====================  ====================================  ====================================

Setup passes at every corner of both modes. Hold at FF misses by 0.48 ps at
``u_itb.r3_lookup_target[45]``, a scan link from ``u_itb.update_target[8]``,
and by 0.19 ps at a second scan link. The global route read these links
10.9 ps inside the limit, and the routed clock leaves them 11.4 ps less, so
the 12 ps margin covered most of the loss but not all of it. The one slew
pin, ``place13011/A``, is 0.4% over at FF alone. IR drop is that of grid C,
as on the closure run.

5. Own checks
=============

The floorplan check on the final layout passed, as did every project check:
SLVT share 3.98% (3,164 of 79,410 cells), spares 2.24% of the cell area with
every row point within 26.3 um, eight chains of 6,572 flops shifting, both
four-state reset runs, and the B0 margin at all nine insertion points (392.7
ps and more).

6. A0 views
===========

``make views`` then ran in the same clone in 12 minutes, and every view was
read back in a session of its own. The abstract is 208.224 x 131.76 um with
987 signal pins (461 shapes on M4, 187 on M5, 270 on M6 and 69 on M7) and
38 M9 straps of each supply. The mean register arrival of ``clk`` is 307.0
ps at SS and 197.6 ps at FF, and of ``reg_clk`` 59.5 and 37.8 ps. The block's
slack at each port group is given in section 5.2 of the integration notes.
Timed on the views' netlist and SPEF, the block reads +10.1 ps setup at SS
and -0.5 ps hold at FF in the functional mode, as on the layout.

::

   views: func  ss setup    10.1 ps (layout    10.1)  hold     7.1 ps (layout     7.1)
   views: func  ff setup   184.8 ps (layout   184.8)  hold    -0.5 ps (layout    -0.5)
   views: GDS ifu 208.224 x 131.760 um, 13 macros, abstract 208.224 x 131.76 um

``make ci`` passed on clean worktrees of commits d9210c6 (26 minutes) and
fd5a81b (30 minutes).

7. B0 on the release run's A0
=============================

``make signoff`` went on to ``make b0-eco`` on the release run's A0, whose
mapping took the same changes as on the closure run's A0. Its edit stopped:

::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_ras.ras_empty

The release run's A0 holds the kept nets out of repair, which the closure
run's A0, on which the stage had been proved, did not. Commit e806c70 lifts
the hold of a kept net and of a freed driver for each move of the edit
alone, and the B0 targets were run again in the clone (``make b0-eco``,
``make b0-signoff``, ``make b0-checks``), without running A0's sign-off a
second time.

The route's first batch of 16 nets left 4 violations, all on M2 between
``u_bpred.write_chooser``, a tapped net that is routed again whole, and the
held net ``_059956_`` beside its pin:

::

   violation type: Lef58SpacingEndOfLine
       srcs: net:_059956_ net:u_bpred.write_chooser
       bbox = (20.0790, 108.6480) - (20.1010, 108.6660) on Layer M2

The batch was halved down to two nets, which ``split -n l/2`` then returned
whole in the first half, so the stage routed the same two nets again and
again and was stopped after 35 minutes. Commit 4d74f28 halves by line
count.

With the fix the route was started again at 10:08 UTC. The first batch was
halved down to single nets, and ``u_bpred.write_chooser`` routed alone still
left the same 4 violations against ``_059956_``, while every other net of
the batch routed clean. The stage takes a net that leaves violations into
the DEF and fails at its end, so it was stopped at 10:43 UTC, and the
release run made no B0. That net is tapped by the force-bimodal change, and
its pin lies beside the end of a held M2 wire, which the scratch router sees
only as special wiring and cannot move. Routing the held neighbour again
with the net, with its M1 landings kept as the edit keeps those of the
touched nets, is the next step. B0 on the closure run's A0
(``runs/eco_b0.rst``) met the same class of marker 73 times in sign-off.

8. What failed or went unchecked
================================

The run was not one unbroken ``make signoff``: the clone was fast-forwarded
twice before the finish stage, and the B0 targets were run by hand in it
after two stops. A0's hold at FF misses by 0.48 ps, and no routed hold
repair was run, since its incremental route reworks the whole die. One pin
is 0.4% over the slew limit at FF. IR drop on VDD is 2.63%. The lock was
not compared in the clone, which has no lock beside it. B0 was not made on
this A0, so its sign-off, XOR, gate count and views are those of B0 on the
closure run's A0.

9. Second run, stopped in the detailed route
=============================================

A second ``make signoff`` was started at 12:10 UTC in a fresh clone of
commit bb2d87a with an empty build folder, at 8 threads, to rebuild A0 and
B0 for the release. The clone was fast-forwarded at 13:52 and 13:53 UTC (to
b57fd5a and 4e80b85) and at 16:37 UTC (to 664c944). Those commits changed
only the ECO stage's scripts (section 6 of ``runs/eco.rst``) and the B0
stage, so no input of a stage that had run or was running changed. Every
stage through the global route gave the figures of the first run exactly,
as the following table shows.

======================  ============  ============  ==========  ==========  ====================================
Stage                   Setup (ps)    TNS (ns)      Hold SS     Hold FF     Notes
======================  ============  ============  ==========  ==========  ====================================
synthesis               -             -             -           -           4 minutes
placement, repaired     -3.0          -0.011        -           -           286 input buffers, done at 12:32
clock tree, repaired    -14.5         -0.046        +5.6        +5.0        3,154 hold buffers, done at 12:56
global route, repaired  -10.0         -0.074        +12.1       +10.9       2,452 hold buffers, done at 14:17
======================  ============  ============  ==========  ==========  ====================================

The detailed route ran far slower than in the first run, which finished all
ten iterations in 2 h 26 min. Pin access took 6 minutes and the first
iteration 1 h 12 min, which left 37,698 violations as in the first run. The
second iteration had reached 70% after a further 1 h 05 min, at 29.2 GB:

::

   [INFO DRT-0267] cpu time = 09:13:56, elapsed time = 01:12:07, memory = 25354.55 (MB), peak = 27117.82 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 70% with 23210 violations.
       elapsed time = 01:05:01, memory = 29151.92 (MB).

The router used 7.7 cores on average, so it was not starved of threads.
Beside it ran two B0 studies at up to four threads each and, for 51
minutes, ``make ci`` at the lowest priority. The machine was new to the
project that day (an Intel Xeon at 2.00 GHz with 15 cores). The route's
pace left no time in the session for the rest of the route, the ECO stage,
sign-off and B0, so the run was stopped at 16:44 UTC. The databases up to
the global route are kept in the clone's build folder, and make's content
stamps let a later ``make signoff`` in that clone go on from the detailed
route.

``make ci`` passed on a clean worktree of commit 1f3e203 in 51 minutes at
the lowest priority beside the route, and on one of commit 4a1f014 in 41
minutes with nothing beside it, against 26 to 30 minutes on the first run's
machine.

10. Second run, resumed from the detailed route
===============================================

The second run's clone and build folder were kept on the machine, and the
run went on in a later session. The clone was fast-forwarded to commit
bec26d9, which runs the detailed route at 12 threads, pinned, in place of
8, and ``make signoff`` was started again at 18:34 UTC. Make's content
stamps took every stage through the global route as built and started at
the detailed route. At 20:43 UTC, during the route, the clone was
fast-forwarded to commit a83ddf2 (ECO stage changes of sections 6 and 7 of
``runs/eco.rst``, a CI change and records, none an input of the route), and
make was stopped with the router left running, so that the ECO stage's
content stamp would be taken from a83ddf2's own makefiles. Once the router
had written its database, ``make signoff`` was started again at 22:37 UTC
and went on from the ECO stage.

The detailed route ran alone on the machine except for one ``make ci`` at
the lowest priority for its first 48 minutes. It took 4 h 02 min, with a
peak of 32.1 GB and 42 h 39 min of processor time, and gave the first run's
layout exactly: the same violations after each of its ten iterations
(37,698, 9,549, 8,360, 463, 56, 13, 4, 3, 3 and 0), 707,489 um of wire and
999,708 vias. Pin access took 4 minutes and the first three iterations 49,
75 and 53 minutes.

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 42:39:15, elapsed time = 03:56:27, memory = 25351.96 (MB), peak = 32132.06 (MB)

The ECO stage took 1 h 10 min. Its rounds gave the first run's figures:
136, 54 and 1 setup swaps, with the extraction reading -34.0, -11.1 and
+2.0 ps at SS. The hold and slew trials then ran once, on the third round's
extraction, with the clock-buffer candidates of section 7 of
``runs/eco.rst``, and took three swaps:

::

   routed   ff  setup    175.6 ps  tns        0.0 ps  hold     -0.5 ps
   eco: hold swap clkbuf_2_1__f_u_itb.stage_clk_clone6 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   eco: hold swap clkbuf_1_1__f_u_byteq.entry\[0\].u_gate.gated_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   eco: slew swap place13013 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   held     ff  setup    175.6 ps  tns        0.0 ps  hold      0.1 ps

The two clock buffers drive the clock pins of the two capturing flops
(``u_itb.r3_lookup_target[45]`` and ``u_byteq.entry[0].addr[23]``) and of
the other flops on the same gated branches, and ``place13013`` drives the
net of 54 loads on which ``place13011/A`` was 0.4% over the slew limit. The
swap session found no DRC marker in the three areas around the swapped
cells, and its extraction read +2.0 ps setup at SS and +0.1 ps hold at FF,
so the hold buffer step found no missing endpoint and put no buffer. The
finish stage read the same figures, and the B0 margin at the nine
insertion points was that of the first run (392.7 ps and more).

``signoff run signoff/ifu.toml`` took 24 minutes. Setup is met at every
corner (+10.1 ps at SS) and hold too (+0.104 ps, the figure of
``hold_slack_ns``), and no pin is over a slew, capacitance or fanout limit.
Its slack and electrical checks failed only because the pending file still
held the rows of those two misses ("nothing fails under the pending row
ifu:slack: remove the row"), and the IR check stays open on VDD at 2.63%
under its pending row. The whole summary is in
``runs/excerpts/release2_signoff.txt``. Commit c7e296e drops the two rows.

The two checks were run again in the clone after that commit, and both
pass (``runs/excerpts/release2_signoff_rerun.txt``):

::

   PASS  electrical   13 of 13 items passed, 517 s
   PASS  slack        42 of 42 items passed, 518 s
   figures: period_ns=1.111 setup_slack_ns=0.010086 hold_slack_ns=0.000104

The whole ``signoff run signoff/ifu.toml`` was then run again in the clone
at commit 12ea2c4 (four jobs, 52 minutes beside B0's route and a CI run),
and gave SIGNOFF OPEN with 27 checks passed and the IR check open under its
pending row (``runs/excerpts/release2_signoff_full.txt``):

::

   OPEN  ir           1 of 2 items passed, 2545 s
   SIGNOFF OPEN ifu (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The floorplan check on the
final layout and every project check passed: SLVT share 3.99% (3,167 of
79,410 cells), spares 2.24% of the cell area with every row point within
26.3 um, eight chains of 6,572 flops shifting, both four-state reset runs,
and the B0 margin at all nine insertion points (392.7 ps and more).

``make views`` ran in the clone beside the sign-off in 22 minutes and read
every view back. Timed on the views' netlist and SPEF, the block reads the
layout's figures in both modes:

::

   views: func  ss setup    10.1 ps (layout    10.1)  hold     7.1 ps (layout     7.1)
   views: func  ff setup   184.8 ps (layout   184.8)  hold     0.1 ps (layout     0.1)
   views: shift ss setup   931.1 ps (layout   931.1)  hold    10.5 ps (layout    10.5)
   views: shift ff setup  1018.7 ps (layout  1018.7)  hold     4.7 ps (layout     4.7)
   views: GDS ifu 208.224 x 131.760 um, 13 macros, abstract 208.224 x 131.76 um

``make picture`` on the final DEF drew the picture of the first run byte
for byte, since the two layouts differ only in three cells' implant.

``make signoff`` then went on to B0 (``make b0-eco``), whose mapping and
edit ran through with 21 gates and 4 flops for the return change and 9
gates and 1 flop for force bimodal. Its route was still in the first of 15
batches after 47 minutes, and the run was stopped at 01:04 UTC
(``runs/eco_b0.rst``, section 10), so it made no B0 and ran neither B0's
sign-off nor ``make b0-checks``.

``make ci`` passed on clean worktrees of commit 5b6ad82, which runs the
function checks beside the flow to placement, in 48 minutes at the lowest
priority beside the detailed route, of commit 1c1ef8a in 38 minutes beside
B0's route and A0's second sign-off run, and of commit abc87d3 in 34
minutes with only a 7-minute router session at two threads beside its
start, against 41 minutes on this machine when the two ran one after the
other (commit 4a1f014). Global placement alone takes 21 of them, so CI
stays well above 20 minutes on this machine.

What failed or went unchecked: the run was not one unbroken ``make
signoff``. It was resumed twice in one clone, the clone was fast-forwarded
four times in all (to bec26d9 before the detailed route, to a83ddf2 during
it, and to c7e296e and 12ea2c4 after the first sign-off), and no input of a
stage that had run changed between them. Its first sign-off failed the slack and
electrical checks on two stale pending rows, which the second whole run
after commit c7e296e passed. IR drop on VDD stays at 2.63%. The hold buffer
step of the ECO stage had nothing to do, so its route has not run on this
design. B0 was not made on this A0. The lock was not compared in the clone,
which has no lock beside it.

11. Second run, make signoff again
==================================

The clone was fast-forwarded to commit 267e273 (B0 route changes and
records) and ``make signoff`` was started once more at 02:48 UTC. Make's
content stamps found every A0 stage up to date, and the run went through
A0's part without a stop or a change to the clone: ``signoff run
signoff/ifu.toml`` (1,365 s alone) gave SIGNOFF OPEN with 27 checks passed
and only IR drop open under its pending row, the floorplan check on the
final layout passed, and every project check passed
(``runs/excerpts/release2_make_signoff.txt``):

::

   OPEN  ir           1 of 2 items passed, 956 s
   SIGNOFF OPEN ifu (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   floorplan check: pass
   vt_share: PASS
   spares: PASS area 2.24% (min 2%), worst distance 26.3 um (max 30 um) in build/ifu/6_final.odb
   scan_shift: PASS 8 chains, 6572 flops, longest 934, shift at 10 ns, 82 s, in build/checks/final.v
   xreset: PASS 2 runs, 19 s
   eco_margin: PASS 9 points, worst update_kind 392.7 ps (at least 100 ps) in build/ifu/6_final.log

The run then went on to ``make b0-eco``, which was stopped in its edit step
at 03:19 UTC so that the route of commit e3936b2 would run. B0 was then
made in the same clone by ``make b0-eco``, ``make b0-signoff``, ``make
b0-checks`` and ``make views REV=b0``, one after the other. They were
started at 03:20 UTC (commit e3936b2), again at 04:17 (fac6dac) and at
04:56 (aa0d7e6), each time after a change of the route's later rounds
(``runs/eco_b0.rst``, section 11); the third started from the route, since
the mapping and edit were up to date.

``make ci`` passed on a clean worktree of commit aa0d7e6 with an empty
home folder in 1,719 s (29 minutes), beside B0's route check, finish stage
and the start of its sign-off.

It passed again on a clean worktree of commit 2e993da in 1,945 s (32
minutes), beside B0's second whole sign-off at six jobs.

12. Third run: one unbroken make signoff
========================================

A third ``make signoff`` was started at 12:05 UTC in a fresh clone of
commit 0d1cb75 with an empty build folder, on a new machine of the same
size (15 cores, 47 GB, an AMD EPYC). It ran to its end without a stop,
without a change to the clone and without a hand-made step, and its output
holds no make error; its last line, the B0 XOR, was written at 16:03 UTC,
3 h 58 min after the start. Its exit status was not captured. Its output is
excerpted in ``runs/excerpts/release3_make_signoff.txt``.

The stages took the following times (from the logs' dates) and gave the
second run's figures exactly: the detailed route left 56, 13, 4, 3, 3 and 0
violations in its last six iterations, as before, with 707,489 um of wire
and 999,708 vias.

======================  ==========  ============================================
Stage                   Ends at     Notes
======================  ==========  ============================================
synthesis to pdn        12:08       3 minutes
global placement        12:16       8 minutes (21 in CI on the earlier machine)
placement, repair       12:17
clock tree              12:27
global route            12:55
detailed route          14:23       1 h 28 min at 12 threads (4 h 02 before)
ECO stage               14:48       three swap rounds and the hold step
finish, GDS             14:50
A0 sign-off, checks     15:02       ``signoff run`` 9 minutes
B0 synthesis to check   15:27       mapping and edit 5 minutes, route 10.6
B0 finish and GDS       15:31       finish log 15:28, GDS 15:31
B0 sign-off, checks     16:03       ``signoff run signoff/ifu_b0.toml``
======================  ==========  ============================================

A0: ``signoff run signoff/ifu.toml`` gave SIGNOFF OPEN with 27 checks
passed and only IR drop open under its pending row (VDD 2.63%), setup
+10.1 ps at SS and hold +0.104 ps at FF. The floorplan check on the final
layout and every project check passed (SLVT 3.99%, spares 2.24% within
26.3 um, eight chains of 6,572 flops, both reset runs, the B0 margin
392.7 ps and more at all nine points).

B0: the scripted ECO used 21 gates and 4 flops for the return change and 9
gates and 1 flop for force bimodal, the final netlist matched the B0
netlist, and the XOR of the 20 layers below M2 was identical. ``signoff
run signoff/ifu_b0.toml`` gave SIGNOFF OPEN with 24 checks passed (setup
+5.0 ps at SS, hold +0.297 ps at FF); frozen (81 new VIA12 counted as M1
changes, its tool row), routing (67 markers), DRC (17), electrical (14 slew
pins, worst ``spare_132_ao/A1`` 0.535 ns at SS) and IR are open under their
rows, with the figures of section 11.

``make views`` ran in the clone, for A0 beside the run (15:25 to 15:33
UTC) and for B0 after it (16:46 to 16:57 UTC), and read every view back.
A0's views read the layout's figures (func SS setup 10.1 ps, FF hold 0.1
ps; shift SS setup 931.1 ps, FF hold 4.7 ps), as in section 10, and B0's
read its layout's figures too (shift SS setup 931.1 ps, FF hold 4.9 ps;
func as below), with the GDS at the abstract's size and 13 macros:

::

   views: func  ss setup     5.0 ps (layout     5.0)  hold     7.2 ps (layout     7.2)
   views: func  ff setup   184.2 ps (layout   184.2)  hold     0.3 ps (layout     0.3)
   views: shift ss setup   931.1 ps (layout   931.1)  hold    10.7 ps (layout    10.7)
   views: shift ff setup  1018.7 ps (layout  1018.7)  hold     4.9 ps (layout     4.9)

``make ci`` passed on a clean worktree of commit 0d1cb75 in 1,145 s (19
minutes) at nice 10 beside B0's stages and A0's views, against 29 to 32
minutes on the earlier machine, and on a clean worktree of commit 0d4fede,
which adds this record, in 1,173 s with nothing beside it.

What this run does not give: neither revision is signed off. A0 stays open
on IR drop after three grids, and B0 on routing, DRC and IR after three
routes each, on slew with no fix tried, and on the frozen check's M1 item
under its tool row, which this run tried again with signoff 1.6d and found
as before. The lock was not compared in the clone, which has no lock beside
it.

13. Release 1.1: one make signoff of the gated A0 and its B0
============================================================

``make signoff`` was started at 11:50 UTC in a fresh clone of commit
563aaa9 with no build folder, on a machine of the same kind (15 cores, 47
GB), with the lock folder beside the clone, as::

   make signoff > make_signoff.log 2>&1; echo $? > make_signoff.status

It ran to its end without a stop, a change to the clone or a hand-made
step, and ended at 15:56:52 UTC, 4 h 06 min 50 s (14,810 s) after the
start, with exit status **0** in the status file. Its output is excerpted in
``runs/excerpts/release11_make_signoff.txt``. ``make ci`` ran beside its
first 15 minutes on a clean worktree of the same commit and passed in 867 s.

======================  ==========  ============================================
Stage                   Ends at     Notes
======================  ==========  ============================================
synthesis to pdn        11:53       3 minutes
placement and repair    12:02       global placement 8 minutes
clock tree              12:09       SS setup -19.4 ps, hold +10.7 SS, +4.8 FF
global route            12:37       -20.1 ps (TNS -0.132 ns), hold +16.0 SS,
                                    +9.6 FF, 821,485 um, no overflow
detailed route          14:10       1 h 33 min at 12 threads; last six
                                    iterations 352, 39, 9, 4, 4, 0 violations;
                                    691,318 um, 994,101 vias
ECO stage               14:26       three swap rounds, -20.6 to -6.4 ps on its
                                    own extraction; no hold endpoint missed
finish, GDS             14:32       B0 margin at all 9 points
A0 sign-off             14:43       ``signoff run signoff/ifu.toml``, 10.5 min
floorplan, own checks   14:47
B0 synthesis to GDS     15:20       edit 3 min, route 16.4 min at 12 threads
                                    (peak 29.6 GB), XOR gate identical
B0 sign-off             15:55       ``signoff run signoff/ifu_b0.toml -j 4``
B0 gate count, XOR      15:57
======================  ==========  ============================================

A0: ``signoff run signoff/ifu.toml`` gave **SIGNOFF PASS** with 29 checks
passed, the lock check among them, and none open (N/A: frozen, antenna,
rebuilt, levels, faults). Setup +5.794 ps at SS, hold +3.225 ps at FF,
power 76.079 mW at the workload (an estimate where the macros' views are
abstract), wire 6.913e5 um, and the record within its 2% of
``runs/signoff.csv``; IR drop and every other figure passed as in the
project's checkout (``runs/ir.rst``, section Gated A0, routed): these are
the checkout run's figures exactly. The floorplan check on the final layout
passed, and so did every project check: SLVT 3.18% (2,539 of 79,865 cells),
spares 2.23% with every row point within 27.3 um, eight chains of 6,570
flops (longest 934), both four-state reset runs, and the B0 margin at all
nine points (worst ``itb_write`` 277.4 ps). ``make picture`` in the clone
wrote the committed layout picture byte for byte.

B0: the edit used 26 gates and 4 flops for the return change (30 of 30) and
11 gates and 1 flop for force bimodal, with the 90 um hold table
(``runs/eco_b0.rst``, section 13). The route of 98 nets took 16.4 minutes and
left 5 shorts and 63 other markers, as in section 13 of that record, and
the XOR of the 20 layers below M2 was identical both as the stage's gate and
in ``make b0-checks``. ``signoff run signoff/ifu_b0.toml`` gave SIGNOFF OPEN
with 25 checks passed: setup +5.733 ps at SS and hold +2.693 ps at FF in
both modes, electrical, IR, equivalence, bench, gate-level simulation (24
items) and mutants pass; open under their rows are frozen (95 new VIA12
counted as changes of M1), LVS (4 shorts), routing (63 markers of 9 rules
and layers, and the 5 shorts), DRC (M2.S.6 4, M3.S.6 11, M4.S.2 2 in the
windows drawn) and the record, whose B0 rows were those of the ungated
A0's B0 (power 76.086 against 87.246 mW, wire 6.928e5 against 7.097e5 um).

``make views`` ran in the clone, for A0 beside B0's sign-off (15:21 to
15:32 UTC) and for B0 after the run (15:57 to 16:20 UTC), and read every
view back, with the GDS at the abstract's size and 13 macros. The models
give the figures of the views' own timing session on each layout, and
the mean ``clk`` register arrival is 308.0 ps at SS and 198.8 ps at FF on
A0 (308.1 and 198.8 on B0). A0's views:

::

   views: func  ss setup     4.6 ps (layout     4.6)  hold     9.6 ps (layout     9.6)
   views: func  ff setup   198.5 ps (layout   198.5)  hold     2.3 ps (layout     2.3)
   views: shift ss setup   927.9 ps (layout   927.9)  hold    25.1 ps (layout    25.1)
   views: shift ff setup  1016.5 ps (layout  1016.5)  hold     6.8 ps (layout     6.8)

B0's views:

::

   views: func  ss setup     4.4 ps (layout     4.4)  hold     8.9 ps (layout     8.9)
   views: func  ff setup   198.2 ps (layout   198.2)  hold     1.9 ps (layout     1.9)
   views: shift ss setup   928.8 ps (layout   928.8)  hold    24.2 ps (layout    24.2)
   views: shift ff setup  1016.7 ps (layout  1016.7)  hold     6.6 ps (layout     6.6)

The views' session reads 1.2 ps less setup at SS and 0.9 ps less hold at
FF than sign-off on A0 (1.3 and 0.8 ps on B0); the cause was not traced.

Where the command sampled, its notes say so: ``drc`` ran the deck on 59 of
the die's 294 windows in each configuration, and ``rtl`` left 29 of 20,883
compare points of ``u_lendec.r2_length`` to 20,000 random cycles, so
equivalence there is not a full proof. Further ``drc`` seeds on both
layouts are in ``runs/drc_seeds.rst``: on A0, eleven draws reached 200 of
the 294 windows with no judged marker, and the 94 never drawn lie mostly
over macros.

What this run does not give: B0 is not signed off. Its shorts, routing and
DRC markers come from the separate-session route (``runs/eco_b0.rst``,
sections 13 and 14), and its frozen M1 item from new VIA12 where A0 has no
landing (``runs/frozen_probe.rst``, section 4).

14. Release run of the fill line buffer
=======================================

The cache wrote each L2 beat into the victim way's single-port data macro in
the cycle after it arrived, whatever F0 read there, and masked that way in
F1. A fetch of a valid line in the fill's way was then replayed, three cycles
each time, and with beat gaps of two each replay met the next beat. The
locked testbench measures every redirect whose target hits, beats or not,
and on the RTL of 77036a4 seven of the eleven A0 runs failed it, with
redirects of 10 to 18 cycles (``runs/excerpts/bench_fill_write.txt``).

Commit 568a808 holds the beats in a four-entry line buffer and writes each
only in a cycle in which F0 reads no set whose line in the fill's way is
valid. Every bench run then passed, the worst redirect 7 cycles. Two own
checks came with it: ``make fill_write``, a unit testbench of the cache that
also kills the one mutant that the bench leaves (a neighbouring set in the
fill way's valid bits), and ``make fill_lookup`` (``runs/excerpts/fill_checks.txt``).

The write enable hangs on the lookup of the F0 set, and the macros' address
select hangs on the write enable. Placements in the project's checkout (for
ad5fe2e, the release run's own), with ideal clocks and before repair, read
these paths as follows (the macros are clocked about 80 ps early once the
tree is built):

==========  ================================  ==============  ===========  ==========
Commit      Lookup                            Worst macro     fill_busy_q  Worst of
                                              address pin     D pin        the block
==========  ================================  ==============  ===========  ==========
568a808     after the F0 mux                  +1.5 ps         -0.3 ps      -111.1 ps
a3e7143     per source, before the F0 mux     -25.8 ps        -10.9 ps     -142.8 ps
ad5fe2e     per source, from registered bits  +60.3 ps        -32.0 ps     -160.9 ps
==========  ================================  ==============  ===========  ==========

At a3e7143 the worst address paths started at the fill way register: its
decode, fanned out to the 64 sets, and the select of each set's valid bits
took about 450 ps ahead of the lookup. Registering the 64 bits removed it.
The block's worst paths at placement are the length decoder's and the
cache's read (``u_lendec.r3_br_disp``, ``u_icache.r1_bytes_q``), which
repair takes on, and the three placements differ throughout, so their worst
figures are not the change's alone.

``make signoff`` was started at 02:14:32 UTC in a fresh clone of commit
1683cab (the RTL of ad5fe2e) with no build folder and the lock folder beside
the clone, as in section 13. An earlier start at 01:50, from commit
36e2429 (the RTL of a3e7143), was stopped during its placement once the
paths above were read.

======================  ==========  ============================================
Stage                   Ends at     Notes
======================  ==========  ============================================
synthesis to pdn        02:18       68,650 cells (64,670 in release 1.1)
placement and repair    02:34       -160.9 ps placed, -55.5 ps (TNS -0.256 ns)
                                    after repair
clock tree              02:46       SS setup -67.9 ps (TNS -0.333 ns), hold
                                    +6.1 SS, +4.3 FF
global route            03:37       -109.3 ps (TNS -0.452 ns), hold +14.0 SS,
                                    +8.2 FF, 897,147 um, no overflow
detailed route          05:43       2 h 03 min at 12 threads (peak 32.5 GB),
                                    0 violations, 1,082,520 vias
ECO stage               06:44       extraction -145.2 ps (TNS -0.978 ns);
                                    three swap rounds of 667, 207 and 109 cells
                                    to -79.1 ps on its own extraction
finish, GDS             06:53       B0 margin at all 9 points
A0 sign-off             07:07       ``signoff run signoff/ifu.toml``, 14.9 min
floorplan, own checks   07:12       every check passed
======================  ==========  ============================================

The setup misses from the clock tree on are seven bits of the length
decoder's branch displacement register, ``u_lendec.r3_br_disp`` 17, 20 to 22
and 24 to 26, which release 1.1 did not show. The placer put these flops 50
to 80 um north of the logic that drives their D pins, among the line buffer
flops, while their siblings stand beside that logic. Their last gate drives
the wire to the flop (``AOI21x1``, 15.3 fF, 122 ps at SS after the tree), and
the clock reaches them about 40 ps before the launching registers. The other
misses at global route are two bits of ``u_icache.r1_bytes_q``, at -15.1
and -10.3 ps.

A0: ``signoff run signoff/ifu.toml`` gave **SIGNOFF FAIL** with 26 checks
passed, failed slack and clocks, and the record open under its row.

::

   FAIL  slack        41 of 42 items passed, 369 s
           fail setup/func/SS: -0.079098 ns (at least 0), u_lendec.r2_length[91]$_DFFE_PP_/QN
           to u_lendec.r3_br_disp[22]$_DFFE_PN_/D; 8 of 15216 endpoints miss, by 0.2815 ns in all
   FAIL  clocks       14 of 16 items passed, 890 s
           fail slew/func/TT: 66.287 ps (at most 60), u_reg_rstsync.stage1$_DFF_PN1_/CLK; 2 of 7044 pins over
           fail slew/shift/TT: 66.287 ps (at most 60), u_reg_rstsync.stage1$_DFF_PN1_/CLK; 2 of 7044 pins over
   SIGNOFF FAIL ifu (not signed off): 26 passed; failed: slack, clocks; open: record; not applicable:
   frozen, antenna, rebuilt, levels, faults

Bench (15 of 15), coverage, mutants (29 of 30, the survivor as in the
project's checkout), equivalence, gate-level simulation (22 items), LVS,
routing, DRC in the 59 windows drawn, IR drop (VDD 1.885%, VSS 1.521%) and
hold (+3.4 ps at FF) passed. Against release 1.1 the layout has 68,637
synthesized cells (64,670), 10,442 um2 of cells (9,775), 756,102 um of wire
(691,319) and 77.1 mW at the workload (76.1). The five endpoints that the
setup report lists are bits 20, 22, 24, 25 and 26 of
``u_lendec.r3_br_disp``, the bits placed away from their logic.

The ECO stage's swaps cannot close these paths, whose last gates are SLVT
already and whose delay is in the wire. A full repair on trial
(``ECO_FULL_REPAIR=1`` on a copy of the routed database, in a clone of the
same commit) added, resized or moved 835 cells on 2,158 nets and estimated
-59.6 ps (TNS -0.158 ns) at SS, and its incremental global route then
stopped with GRT-0116, so nothing was routed or signed off from it. The
cause is the placement of those flops, and the measure that would remove
it, keeping ``u_lendec.r3_br_disp`` beside its driving logic during global
placement, was not tried. The clock slew miss at ``u_reg_rstsync`` was not
traced.

The floorplan check on the final layout passed, and so did every project
check: SLVT 5.65% (4,751 of 84,111 cells), spares 2.24% with every row
point within 25.9 um, eight chains of 7,040 flops (longest 1,001), both
four-state reset runs, the B0 margin at all nine points (worst
``update_kind`` 401.4 ps), ``make fill_write`` and ``make fill_lookup``.

Release 1.1's A0 passed the clocks check, and its layout is not of this RTL.
The run was stopped in its B0 part by hand at 07:15 UTC, in B0's synthesis, to land within the session, so no B0 was built
on this A0, and its record, the views and the DRC seeds were not made.

15. ECO stage with moved registers, on the layout of section 14
================================================================

The setup miss of section 14 lay in the wire between seven bits of
``u_lendec.r3_br_disp`` and the gates that drive their D pins, 46 to 97 um
away, and the clock slew miss in the 91 um of leaf wire between
``clkbuf_2_0__f_reg_clk`` and the first two stages of the ``reg_clk`` reset
synchroniser. Commit db713b5 added a first session to the ECO stage
(``flow/eco_relocate.tcl``, ``runs/eco.rst`` section 8) that moves such
registers beside their driver or their leaf buffer on the routed database,
and commit 68ebc60 runs the route of the moved registers at twelve threads
and tries it once more where the router stops with DRT-1231.

Both ran in the clone of section 14, whose build folder held that run's
stages. The clone was checked out at each commit and ``make signoff`` run
in it again; make's content stamps found every stage up to the detailed
route unchanged and rebuilt from the ECO stage on. These runs are not
fresh-clone runs. The run at db713b5 (its move session ended at 08:25 UTC) moved 10
registers and touched 53 nets; its detailed route walked the whole die in
its first three iterations (1,604 and 982 violations after the first two,
about 30 minutes each at eight threads) and stopped at 09:37 in the third
with DRT-1231 on ``u_byteq.entry[0].bytes[106]`` SI, a pin of a net that
the move did not touch. It was stopped by hand at 09:40, once the stage had
gone on without the move.

``make signoff`` at 68ebc60 was started at 09:42:32 UTC and ended at
13:28:02 with exit status 2 (``runs/excerpts/release13_make_signoff.txt``).

======================  ==========  ============================================
Stage                   Ends at     Notes
======================  ==========  ============================================
extraction, move        09:45       -145.2 ps (TNS -0.978 ns) routed; 10
                                    registers moved, 53 nets touched
route of the move       10:31       DRT-1231 in iteration 3, as at db713b5
second route            11:40       the net of that pin cleared; last
                                    iterations 48, 9, 5, 5, 0 violations
judge                   11:42       -56.4 ps (TNS -0.389 ns) at SS, hold +4.1
                                    SS, +2.4 FF: the move taken
swap rounds             12:08       358 and 134 cells to SLVT; +1.4 ps at SS
                                    on the stage's own extraction
finish, GDS             12:10       B0 margin at all 9 points
A0 sign-off             12:22       ``signoff run signoff/ifu.toml``
floorplan, own checks   12:26       every check passed
B0 edit, route, GDS     12:59       XOR gate identical
B0 sign-off             13:26       ``signoff run signoff/ifu_b0.toml -j 4``
B0 gate count, XOR      13:28       30 and 12 of 30, 20 layers identical
======================  ==========  ============================================

The moved registers are bits 17, 20, 21, 22, 24, 25 and 26 of
``u_lendec.r3_br_disp`` (46 to 97 um, each on the leaf clock net of a
register within 4 um of its new place), ``u_lendec.r3_itb_at[14]`` (50 um,
setup -0.7 ps) and ``u_reg_rstsync`` stages 1 and 2 (84 and 100 um, beside
their leaf buffer). Legalization moved them by at most 8.8 um from their
targets and no other cell.

A0: ``signoff run signoff/ifu.toml`` gave **SIGNOFF FAIL** with 26 checks
passed: slack open, clocks failed only on the pending row ``ifu:clocks``
under which nothing failed any more (the row is removed), and record open.

::

   OPEN  slack        41 of 42 items passed, 287 s
           fail setup/func/SS: -0.004604 ns (at least 0), itlb_ppn[12] to u_icache.r1_bytes_q[15]$_DFF_P_/D;
           1 of 15216 endpoints miss, by 0.004604 ns in all
   FAIL  clocks       16 of 17 items passed, 686 s
           fail pending/*: nothing fails under the pending row ifu:clocks: remove the row
   SIGNOFF FAIL ifu (not signed off): 26 passed; failed: clocks; open: slack, record; not applicable:
   frozen, antenna, rebuilt, levels, faults

Setup at SS went from -79.1 ps on 8 endpoints to -4.6 ps on 1, an input
path of the cache's read that the ECO stage's extraction read at +1.4 ps;
the 6 ps between the two was not traced. Hold +2.9 ps at FF, clock slew
within its limit (worst 28.4 ps), IR drop 1.885% (13.2 mV), 77.1 mW at the
workload, 757,746 um of wire, 0 routing and 0 DRC markers in the windows
drawn, LVS, equivalence, gate-level simulation and bench passed. The
floorplan check and every project check passed: SLVT 5.06% (4,260 of 84,111
cells), spares 2.24% within 25.9 um, eight chains of 7,040 flops, both
reset runs, B0 margin 401.5 ps and more, ``make fill_write`` and ``make
fill_lookup``.

B0 (the first on this RTL): the edit used 26 gates and 4 flops for the
return change (30 of 30) and 11 and 1 for force bimodal, the return change
found no spare gate left to repeat two long spare nets, and the XOR of the
20 layers below M2 was identical. ``signoff run signoff/ifu_b0.toml`` gave
**SIGNOFF FAIL** with 23 checks passed: setup -2.9 ps at SS on A0's path,
electrical (4 slew pins at SS, worst ``spare_120_nor/B`` 435 ps against
320 ps), and open frozen (94 new VIA12), routing (78 markers, 3 shorts),
DRC (21 markers), LVS (3 shorts) and record.

Neither revision is signed off. The misses stand in ``signoff/pending``;
the record, the views and the DRC seeds of this layout were not made.

16. Layout of the held fill line
================================

While fetch streams through valid lines of the fill's way, the cache holds
all four writes of a fill, and with the last one its tag and valid bit. A
fetch of the fill's line then found no valid line: it waited as a miss while
the fill ran, or met the last write and was replayed, and a back-end
redirect to a line whose four beats had arrived took 10 cycles to decode.
Commit cd4f9e7 reads the fill's line from the line buffer as a fifth way
from the cycle after its fourth beat until the cycle after its tag write
(specification, sections 6.1 and 6.2). ``make fill_hold`` reaches such a
line 1 to 40 cycles after its fourth beat; all 200 of its hit probes fail on
e3c5271 and pass on cd4f9e7 (``runs/excerpts/fill_hold.txt``). The locked
bench passed on cd4f9e7 with 15 of 15 items and a worst redirect of 7
cycles, and mutants and coverage as at ad5fe2e (29 of 30, 100%).

A ``make route`` of the RTL before the change was started at 15:37 UTC in
the project's checkout, from synthesis, since the build folder held
placements of older commits. It repeated 1683cab's clock tree exactly
(-67.9 ps, TNS -0.333 ns, hold +6.1 ps SS and +4.3 ps FF) and was stopped in
its global route at 16:20 for the change above.

``make signoff`` at cd4f9e7 was started at 16:20:40 UTC in the project's
checkout, in the build folder of the stopped run, whose content stamps
rebuilt every stage from synthesis on. It is not a fresh-clone run. The ECO sessions of this
commit read the extraction ahead of the constraints (``runs/eco.rst``,
section 9).

======================  ==========  ============================================
Stage                   Ends at     Notes
======================  ==========  ============================================
synthesis to pdn        16:25       69,274 cells (68,650 at ad5fe2e)
placement and repair    16:44       -93.4 ps placed, -2.3 ps (TNS -0.003 ns)
                                    after repair
clock tree              16:54       SS setup -0.8 ps (TNS -0.001 ns), hold
                                    +9.9 SS, +4.0 FF
global route            17:38       -1.2 ps (TNS -0.002 ns), hold +15.4 SS,
                                    +5.8 FF, 820,373 um, no overflow
======================  ==========  ============================================
