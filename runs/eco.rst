#############################
ECO on the routed layout, A0
#############################

The ECO stage repairs setup and hold on the extraction of the routed
database and hands the finish stage a routed database that meets both. It
ran on a copy of the detailed route of 49b31c8 (``build/eco``), which the
extraction timed at -41.6 ps of setup at SS (TNS -1.19 ns, 109 endpoints,
all in the length decoder and the aligner) and +1.9 ps of hold at FF. The
stage is ``flow/eco.tcl``, which runs its steps as sessions of their own:
extraction (``flow/extract.tcl``), repair (``flow/eco_repair.tcl``), Vt swaps
on the routed database (``flow/eco_swap.tcl``), trial swaps for the hold and
slew misses that remain (``flow/eco_hold_swap.tcl``, section 6) and, for a
repair that needs new wires, the incremental route (``flow/eco_route.tcl``). Its wire estimates
are those of ``flow/rc.tcl`` (``runs/correlation.rst``).

1. RSZ-0074
===========

The first ECO run stopped in its setup repair with the following lines
(``build/ref49/5_4_eco.log``).

::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_lendec.r2_length\[171\]$_DFFE_PP_/QN
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_bpred.r2_rows\[21\]$_DFF_P_/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_byteq.win_entry\[1\]$_SDFF_PP0_/QN'
   and net '_001581_' at grid (102885, 15105): found route to 1 pins, expected 3

On a routed database ``repair_timing`` sets the parasitics source to the
detailed route, and the resizer then builds the tree of each net that it
rebuffers from the global router's routes. ``global_route -start_incremental``
on a database read from disk sets up the router's grid and nets but loads no
routes. The routes are loaded from the database's guides only when a command
asks whether routes exist, as ``estimate_parasitics -global_routing`` does,
and the stage made no such call. The resizer therefore got the router's
partial routes: none at all for 21 drivers (RSZ-0075), and for net
``_001581_`` a route that reached one of its three loads, which is an error.
Every one of the 74,603 signal nets of the routed database has guides, so
the stage now asks for the routes (``grt::have_routes``) right after the
incremental start. The repair then ran to the end, and no later run
reported RSZ-0075 or RSZ-0074 (``runs/excerpts/eco_rsz0074.txt``).

2. Further faults on the way
============================

Four more faults were met and fixed before the stage ran through.

* The SPEF named 468 pins that do not exist (STA-1652), because the macro
  clock branch names a buffer and its output net alike, and the reader takes
  ``macro_clock_4:12`` for a pin of the buffer. The stage renames those nets
  before the extraction, as the finish stage does.
* Extraction rewrites the wires that it reads, and a database saved after it
  breaks spacing where the router had patched it. The old stage extracted
  first and then saved and routed that database. The extraction now runs in
  a session of its own, and every database is written before the session
  that wrote it extracts.
* The resizer drops the wiring of every net that it touches, Vt swaps
  included: after a repair of 120 Vt swaps and nothing else, 389 nets had no
  wire left. Those nets must then be routed again.
* The incremental detailed route does not fit in 16 GB on this block. The
  router skips the nets that still have wires, but it still builds its
  workers over the whole die, and its memory grew by about 1.5 GB a minute
  in its first iteration. It was stopped three times: at 13 GB after 3.5
  minutes in the repair's own session, at 15.9 GB beside the repair session,
  and at 16.05 GB after 17 minutes alone, each time before the first
  iteration ended. The first full route of this block peaked at 23 GB on 8
  threads (``runs/excerpts/eco_memory.txt``).

The stage therefore repairs setup by Vt swaps first. An SLVT cell of the kit
has the LVT cell's outline, pins and metal obstructions and differs only in
its implant layers, so a swap leaves every wire valid. The repair session
only decides the swaps and writes them as a list. A second session, which
holds no resizer, swaps the masters on the routed database, checks each swap
for an equal outline, pin shapes and metal and cut obstructions, checks DRC
around the swapped cells, writes the database and extracts it. The next
round's repair session reads that database and its extraction, with a
margin of 10 ps, because it estimates the nets of every swapped cell from
their global routes. The full repair with new and resized cells, legalized
with every unchanged cell locked, and the incremental route of the touched
nets remain in the stage for a repair that Vt swaps cannot close.

3. DRC check
============

The router's checker needs more than 15 GB for most of the block (one check
of the whole die reached 17.3 GB before it was stopped, and one over the
142 x 120 um that held the swapped cells reached 15.5 GB). It checks the
swapped cells in groups of 10 um squares with 2 um around them instead,
about 6 seconds each. It finds markers there on the unchanged routed
database as well, mostly end-of-line keep-out and spacing on M2 and M3, which
the router's own last iteration did not report. The check therefore compares
the markers after the swaps with those of the same areas before them, and
fails on any that the swaps add. Its first form, which allowed no marker at
all, failed on these, and the shape check failed on ``BUFx2_ASAP7_75t_SL``
while it still compared the implant obstructions.

4. Results
==========

The stage ran on the copy in ``build/eco`` with 4 threads, through
``openroad`` with a copy of ``flow/`` whose ``setup.tcl`` reads
``flow/rc.tcl``. The first round swapped 201 cells from LVT to SLVT and
read -5.4 ps on the extraction after them, the second swapped 54 more, and
the third found timing met (``runs/excerpts/eco_rounds.txt``). The figures
before and after are given in the following table
(``runs/excerpts/eco_timing.txt``).

=========================  ==============  ==============  ==============
Figure                     Routed          After round 1   After ECO
=========================  ==============  ==============  ==============
func, SS setup WNS         -41.6 ps        -5.4 ps         +3.4 ps
func, SS setup TNS         -1.19 ns        -15.6 ps        0
func, SS hold              +16.9 ps        +16.9 ps        +16.9 ps
func, FF setup             +203.9 ps       +203.9 ps       +203.9 ps
func, FF hold              +1.9 ps         +1.9 ps         +1.9 ps
shift, SS setup            +923.0 ps       -               +923.0 ps
shift, FF hold             +2.9 ps         -               +2.9 ps
SLVT cells                 1,040 (1.39%)   1,241           1,295 (1.73%)
Cells added or resized     -               0               0
Nets routed again          -               0               0
DRC markers added          -               0 of 141        0 of 41
=========================  ==============  ==============  ==============

Every change is a swap of a cell on the failing paths to its SLVT flavour,
255 in all (36 AND3x1, 27 BUFx2, 20 NOR2x1, 19 NAND2x1, 18 AND4x1 and 135
others), as a comparison of the cells of both databases shows. No cell was added, resized or moved and no wire was changed, and
the DRC markers in the checked areas were the same before and after each
round. The worst setup endpoints are now ``r2_length`` registers at +3.4 ps,
and the worst hold endpoints are the same scan inputs as before, at +1.9 ps.
The whole stage took 37 minutes 56 seconds, and its largest session used
4.3 GB. It wrote ``5_4_eco.odb`` and ``5_4_eco.spef``.

5. What failed or went unchecked
================================

The path for a repair that Vt swaps cannot close was not run to its end.
Its repair, placement and wire handling ran twice, with 25 and 30 buffers
inserted, 11 cells sized up and 15 hold buffers at a 5 ps margin, but its
detailed route went over 16 GB each time and was stopped, so the
incremental route, its DRC check and its extraction are untested on this
block. The DRC check of the swaps covers only the areas around the swapped
cells and uses the router's checker. The 141 and 41 markers that it finds
there on the routed database as well were not explained, and neither a check
of the whole die nor the sign-off DRC was run on the ECO database. One check
of the whole die reached 17.3 GB before it was stopped. Hold repair was not
needed, since hold was met before and after. The finish stage still reads
the detailed route's database, so no final views or sign-off run of the ECO
database exist, and the ECO margin at the B0 cones was not measured again.
The shape check was seen to fail on a swap of ``BUFx2_ASAP7_75t_L`` to
``BUFx4_ASAP7_75t_L``.

6. Hold and slew trials
=======================

The release run of section 4 of ``runs/release.rst`` kept a hold miss of
0.48 ps at FF on two scan links and one pin 0.4% over the slew limit at FF,
which the setup swaps of the resizer do not address. The scan link from
``u_itb.update_target[8]`` runs from an LVT flop through one LVT hold buffer
(``hold18752``, BUFx2) into the SI pin of ``u_itb.r3_lookup_target[45]``,
whose clock comes 40 ps later through the ITB's clock gate. Each round of
the stage now ends with a session that tries Vt swaps against these misses
on the round's own extraction. For each missing hold path it tries, in
turn, each data-path cell back from SLVT to LVT, the capturing flop to
SLVT, and the launching flop's leaf clock buffer to SLVT. For each pin over
the slew limit it tries its driver at SLVT. A trial stands only if the hold
misses shrink in all (or a slew pin passes), setup and hold worst slack at
both corners stay at or above the lower of their old value and zero, and no
pin newly exceeds the slew limit. Spare cells and held cells are never
tried. The swaps found are applied to the routed database by the swap
session, with its shape and DRC checks.

The trials were first made in the repair session after the resizer's
swaps, on the release run's clock-tree database with the placement
estimate and the data paths derated to 0.7 early, to make misses. The
timing read after a rejected trial was put back did not return to its
value before the trial (worst hold at SS -20.0 ps before, -47.0 ps after 20
accepted swaps), because the resizer estimates every net of a changed cell
anew. In a session of its own, which reads the parasitics from a SPEF and
holds no resizer, every rejected trial restored the timing exactly, and one
hold swap stood (a capturing flop to SLVT). With a slew limit of 250 ps in
place of 320 ps, the slew trials on the same database took 13 drivers to
SLVT.

The trials have not yet run on a routed layout. The second release run,
which was to be their first, was stopped in its detailed route
(``runs/release.rst``, section 9). On the first release run's path into
``u_itb.r3_lookup_target[45]`` only the capturing flop and the launching
flop's leaf clock buffer (``clkbuf_leaf_88_clk_regs``, BUFx8) are
candidates, since both data-path cells are LVT already, and whether either
swap gains the 0.48 ps without a loss elsewhere is not known.

7. Leaf clock buffers and hold buffers
======================================

The trials of section 6 swapped the launching flop's leaf clock buffer to
SLVT. That brings the launch edge, and so the data, earlier, which can only
worsen hold on the path tried. The trials now swap the capturing flop's
leaf clock buffer to SLVT, for an earlier capture edge, and the launching
flop's back to LVT where it is SLVT, for a later launch. On the database of
section 6 (the release run's clock-tree database, placement SPEF, data
paths derated 0.7 early, worst hold -20.0 ps at SS and -10.6 ps at FF), the
first pass of the trial session tried 157 swaps in 20 minutes at two
threads and took 38 capturing leaf buffers (BUFx8, ``clkbuf_leaf_114_clk_regs``
first) and one capturing flop to SLVT. The session was stopped there, so its
end figures were not read.

A hold miss that the swaps leave, with setup met at every corner and at
most 40 endpoints missing, now gets delay buffers on the routed database
(``flow/eco_hold_repair.tcl``): the resizer's hold repair with no margin
and LVT cells only, a legalization in which every other cell is locked, the
wires of the nets whose pins changed destroyed, the incremental global
route ended, and ``flow/eco_route.tcl`` routing those nets. A second session
reads the routed result's extraction, and the result stands only if its
route is clean, setup at each corner stays at or above the lower of its old
value and zero, hold at each corner and its total negative slack are no
worse, the total improves, and no pin is newly over its slew limit.

The repair step was tried on the second release run's global-route
database with the placement SPEF and the data paths derated 0.85 early
(hold at FF -0.9 ps on 9 endpoints: one scan link and 8 write-data pins of
the ITB macro), in a copy of the script whose setup test was taken out,
since setup read -19.3 ps at SS there. It put 9 BUFx2 buffers, placed them
with at most 0.7 um of displacement and no other cell moved, and touched 18
nets; the judge step on its database, whose SPEF lacks the new nets, read
+0.04 ps of hold at FF. The route and its extraction were not tried there,
since that database has no detailed wires. The comparison was run alone in
``tclsh`` on seven cases (better, setup worse, hold at FF worse, a new slew
pin, unchanged, setup from +2.0 to +0.5 ps, setup from +2.0 to -0.1 ps) and
gave the expected answer in each.

8. Registers moved beside their logic
=====================================

In the layout of the fill line buffer (``runs/release.rst``, sections 14
and 15) global placement left seven bits of ``u_lendec.r3_br_disp`` 46 to
97 um from the gates that drive their D pins, and two stages of the
``reg_clk`` reset synchroniser 91 um from their leaf clock buffer. The Vt
swaps cannot close the first (their last gates are SLVT already and the
delay is in the wire), and nothing in the stage moved a cell.

The stage's first session is now ``flow/eco_relocate.tcl``. On the routed
database and its extraction it moves a register whose D pin misses setup
at SS, where the gate driving D (not a repeater) lies more than 20 um away,
beside that gate, and puts its clock pin on the leaf net of the nearest
register with the same clock source (the net above a chain of buffers
only); and it moves a register whose clock pin lies more than 60 um from
its leaf buffer beside that buffer. Every other cell is locked for the
legalizer, the moved registers' nets lose their wires, the incremental
global route is ended and ``flow/eco_route.tcl`` routes them. A judge
session reads the routed result's extraction, and the move stands only if
the worst and total setup slack at SS improve, setup at FF and hold at
each corner stay at or above the lower of their old value and zero, and no
pin is newly over its slew limit.

On the release run's routed layout it moved 10 registers and touched 53
nets. The router walked the whole die in its first three iterations, as in
a full route, with 1,604 and 982 violations after the first two, and
stopped in the third with DRT-1231 on a pin of a net that was not touched
(``u_byteq.entry[0].bytes[106]`` SI). The stage now clears that net's wire
and routes once more; the second route ended with 0 violations after 68
minutes at twelve threads. Setup at SS went from -145.2 ps (TNS -0.978 ns)
to -56.4 ps (-0.389 ns) on the judge's extraction, hold from +3.5 and +1.7
ps to +4.1 and +2.4 ps at SS and FF, and two swap rounds then met timing on
the stage's own extraction (+1.4 ps). Sign-off read -4.6 ps on one endpoint
of another path; the difference was not traced.

A first trial of the move session on a copy of the routed database, before
repeaters were left out, also picked ``u_lendec.r3_static_at[11]`` (setup
-3.0 ps), whose D driver is a repeater 40 um away; moving a register to a
repeater does not shorten its path, so a repeater no longer counts as the
driver. That trial's route was stopped after its first iteration had
begun.

What is not known: why the router, given the guides of 53 nets, works the
whole die for three iterations (about 1 h 10 min of the stage), and why a
pin of an untouched net loses its access point in the third. A second
DRT-1231 after the retry would leave the move out. The choice of targets
and leaf nets was checked only on this layout; the judge's comparison was
not run alone on made-up figures, as the hold step's was.

9. Port budgets read ahead of the extraction
============================================

The constraints count every port budget from the register whose clock
arrival lies nearest the mean (``at_mean_arrival`` in ``flow/ifu.sdc``,
'signoff help timing'), and the register is chosen with the parasitics that
the session holds when the constraints are read. Every ECO session opened
its database with ``open_stage``, which reads the constraints before any
extraction, and read the SPEF after, so it chose the register on unloaded
wires; sign-off extracts first and then reads the constraints, one corner a
session. In the run of 68ebc60 the stage's own extraction read +1.4 ps after
its swaps, and sign-off -4.6 ps on an input path,
``itlb_ppn[12]`` to ``u_icache.r1_bytes_q[15]``.

A probe on the move session's placed database of the first move trial
(1683cab's routed layout with 11 registers moved and 58 nets without
wires, extracted at three threads) opened it three ways
(``runs/excerpts/eco_port_reference.txt``):

=====================================  ==================================  ============  ========
Opening                                Register chosen for ``clk``         Input delay   Worst
                                                                           ends at       itlb_ppn
                                                                                         path
=====================================  ==================================  ============  ========
constraints, then SPEF (ss and ff)     ``spare_24_ff0``                    860.0 ps      -1.8 ps
SPEF, constraints, SPEF (ss and ff)    ``u_byteq.entry[2].restart``        865.4 ps      -7.2 ps
SPEF, constraints (SS alone)           ``u_byteq.entry[2].record[145]``    866.0 ps      -7.7 ps
=====================================  ==================================  ============  ========

The first order put the reference on a spare flop whose clock arrives
5.4 ps earlier than the one chosen with the extraction, which makes every
input path 5.4 ps better and every output path worse by as much; that is
the 6 ps between the stage and sign-off. The sessions that judge timing
(repair, hold trials, hold buffers, and the move session's measure and
judge) now open through ``open_extracted`` (``flow/eco_open.tcl``): SPEF for
each corner, constraints, SPEF again (a load set after a SPEF is timed
wrongly until the SPEF is read again). With both corners loaded the choice
minimises the larger of the two offsets, and can differ from sign-off's at
SS; on the probe it was 0.6 ps earlier. The repair session therefore takes
setup as met only from ``ECO_SETUP_TARGET`` (5 ps) on, and the stage allows
four swap rounds in place of three. The swap and route sessions'
``report_corners`` lines, and the finish stage's report, still read the
constraints first; the next repair session judges each round.

The repair session was run once on the probe at three threads with the new
opening: it read -57.5 ps at SS, wrote 481 swaps and estimated +5.9 ps
after them (27 minutes).

On the routed layout of cd4f9e7 (``runs/release.rst``, section 16) the
stage read -4.5 ps (TNS -0.011 ns), and the move session chose one register
at -4.1 ps, 22 um from its driver. Its route would walk the whole die for
an hour or more, so the stage was stopped, and commit 31c6523 moves a
register for its D path only when it misses by more than 20 ps
(``RELOCATE_SLACK_PS``). Started again, the stage moved nothing, one round
swapped 9 cells to SLVT and read +6.4 ps, and sign-off read +6.5 ps, so the
two now agree within 0.1 ps on this layout.
