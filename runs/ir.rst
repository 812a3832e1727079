##########################
Static IR drop of the grid
##########################

The sign-off run of the routed layout of commit 49b31c8 dropped 8.72% on VDD
(61.0 mV, at the bimodal table on the west edge) and 5.42% on VSS (37.9 mV, at
the tag macro of way 2), against the specification's 2%. Three grids were
judged on that layout's placement, and the third is in ``flow/pdn.tcl`` since
commit 2412859. It reaches 1.58% on VSS and 2.60% on VDD, so VDD still misses
the limit. The budget by layer is in the specification, section 12.4.

The probe
=========

``flow/ir_probe.tcl`` (``make ir-grid ir-probe``) judges a grid in about two
minutes a rail pair. It reads a database, feeds each rail at the points of
``signoff/ifu.power.toml``, loads every instance with the power check's
figure from ``power/instances.tsv`` plus the locked macro figures, uses the
sheet and cut resistances that the ir check applies (M8 and M9 at M7's
0.401 ohm/sq), and solves at 0.7 V with OpenROAD's ``analyze_power_grid``. It
prints the worst drop per rail and per macro and draws a drop map.
``make ir-grid`` strips the supply wires and pins from a finished placement
and builds the grid of ``flow/pdn.tcl`` on it. The grid below M5 was left
unchanged: the old and new databases hold the same 5,935 stacks of V2 and V3
per rail, so the placement does not depend on the change, and no blockage
was added on M2 to M4.

On the final database of 49b31c8 the probe reads exactly what sign-off read:

.. code-block:: text

   ir_probe VDD worst 61.0 mV (8.72% of 0.70 V, over the 2.0% limit) at u_bpred.bimodal_table.macro (6.3400, 112.8960)
   ir_probe VSS worst 37.9 mV (5.42% of 0.70 V, over the 2.0% limit) at u_icache.way_macros[2].tag_way.macro (34.0350, 24.2160)

A first version stretched each feed square along its strap to the nearest
V8 cut and read 57.5 and 36.3 mV, 0.5 points low, so the squares now keep
the strap's width, as the check's do. Rebuilt on the stripped placement, the
first grid read the same figures as the original database. Given the repaired
placement (``4_5_repair.odb``) with the final layout's power report, the
probe stops with ``Error: ir_probe.tcl, 119 only 89.7% of the report's power
matched an instance`` and exit code 1.

Diagnosis of the first grid
===========================

Each layer's share was found by making it ideal along with every layer above
it and taking the fall in the worst drop. The shares at the two worst points
are given in the following table.

====================  ==================  ==================
Layer                 VDD, bimodal (mV)   VSS, tag 2 (mV)
====================  ==================  ==================
M9, M8 and V8         52.9                21.7
M7 and V7             1.9                 2.7
M6 and V6             2.6                 4.5
M5 and V5             1.7                 3.9
V4 and macro pins     1.9                 5.1
Total                 61.0                37.9
====================  ==================  ==================

The drop at the west column is mostly spread through M8 and M9, not the
narrow macros' straps. M8 (0.8 um every 10.8 um) and M9 (0.8 um every 5.4 um)
had to carry 69 mA from the nearest VDD bumps, 37 to 45 um east of the outer
predictor macros. At the tags the lower layers weighed more, since a 6 um tag
lay under one M6 strap per rail and met two or three M5 straps per rail.

Grids tried
===========

Grid A widened the top. M7 took a pair every 5.4 um in place of 10.8, and M8
and M9 became 1.6 um wide, with M8 every 5.4 um. Grid B added grids of their
own to the nine narrow macros: M5 pairs every 1.08 um over their M4 bars, and
M6 pairs every 2.7 um. Its M6 cut the core's M6 straps at the predictor
column, and without the M6 pairs the bimodal table dropped 0.2 mV less in the
first version of the probe. Grid C keeps the M6 pairs to the tags, puts an M7 pair every 2.7 um,
and takes M8 and M9 to 1.68 um, the widest that a 5.4 um pair allows with the
1 um spacing of wide straps. The results are given in the following table.

====================  =================  ===============  ================  ===============
Grid                  VDD                VSS              Global route      Judged by
====================  =================  ===============  ================  ===============
first (49b31c8)       8.72%, 61.0 mV     5.42%, 37.9 mV   0 overflow,       sign-off, probe
                                                          763,836 um
A                     3.89%, 27.2 mV     2.84%, 19.9 mV   -                 probe
B                     3.32%, 23.2 mV     1.97%, 13.8 mV   -                 probe
C (2412859)           2.60%, 18.2 mV     1.58%, 11.1 mV   0 overflow,       sign-off, probe
                                                          765,684 um
====================  =================  ===============  ================  ===============

Grids A and B were probed against the first bump model. At 1.68 um a pad of
the VDD bumps at x = 95 and 145 covers two whole straps instead of three, so
``make power-sources`` (``flow/bump_sources.tcl``) wrote a model with 42 VDD
feed points in place of 54, and VSS keeps 66. On grid C that moved VDD by
0.1 mV, and on the first grid the new model reads 8.79% (61.5 mV). Three variants were dropped. M7 at 0.608 um read 2.53%, but 0.608 um
is not in M7's width table, whose widest entry is 0.544 um. M8 at 1.96 um for
VDD and 1.40 um for VSS was cut by the grid generator into short VSS pieces,
and the integration notes want one grid for both rails, since the arrays can
swap. M7 every 5.4 um with the 1.68 um M8 and M9 read 2.98%.

The sign-off check on grid C (``signoff run --only ir`` on the placement of
49b31c8 with the new grid and bump model, 572 s) read the same as the probe
(``runs/excerpts/ir_final.txt``):

.. code-block:: text

   fail drop/VDD: 2.6034 % (at most 2), 18.2 mV at u_bpred.bimodal_table.macro (6.34, 112.896)
   pass drop/VSS: 1.5787 % (at most 2), 11.1 mV at u_icache.way_macros[3].tag_way.macro (34.035, 16.008)

The drop maps of the first grid and of grid C follow, VDD left and VSS
right, from blue (no drop) through yellow (2%) to red (4% and over), with
each macro drawn at its worst pin.

.. image:: ir_first.png

.. image:: ir_final.png

Global route
============

The route probe (``flow/groute_probe.tcl``) ran on the repaired placement of
49b31c8 with each grid, under the same adjustments, with the figures of the
following table.

======  =================  =================  =================  ============  =============
Grid    M5 use             M6 use             M7 use             Wirelength    WNS, ideal
======  =================  =================  =================  ============  =============
first   14.72% of 591,327  32.09% of 579,973  2.52% of 589,134   763,836 um    -87.4 ps
C       14.96% of 582,915  32.20% of 578,064  3.90% of 365,028   765,684 um    -85.6 ps
======  =================  =================  =================  ============  =============

Neither overflows. Grid C takes 38% of M7's capacity and 1.4% of M5's, and
the wirelength grows by 0.24%.

What limits VDD
===============

M8 and M9 take 16.2 mV of the bimodal table's 18.2 mV (2.0 mV remain with
both ideal), and every layer below M8 is within its share of the budget. The
limit is the feed.
The bump model gives VDD its six bumps at x = 45, 95 and 145 um, and the
predictor column stands 37 to 45 um west of the first of them, while M8 and
M9 can give a rail at most a third of their area (2.0 um widest, 1 um apart)
at 0.401 ohm/sq. The placement that swaps the arrays would give VDD the bumps
at x = 20, next to the column, as VSS has them here at 1.58%. A VDD bump
nearer the predictor column, or the column moved east, is needed to meet 2%
with this grid.

Write-clock gating and the floorplan
====================================

Three grids reached the bar of M8 and M9, so the fourth attempt lowers the
current next to the west wall. Each 1R1W table (the four predictor tables and
the ITB) had its write clock on the free-running clock. The macros' Liberty
views charge 1.345 pJ on each clock edge, 2.42 mW a pin at 900 MHz, and the
power check's workload (the bench's ``+test=workload`` run) decodes code with
no branch, so it writes the tables only in the reset sweep. A clock gate in
front of each ``wclk`` pin, enabled by the write enable with the sweep, takes
12.1 mW (17.3 mA at 0.7 V) out of the west column. The read clocks and the
single-port macros stay free, since their enables hold ``f0_valid``.

The release database was being rebuilt for the first judgement, with the five
write-clock rows of its power report cut by 2.42 mW each, but that rebuild was
stopped in its global route to free the machine for the gated layout, so the
gating was judged on placements. The power report was replaced by one made
from the macro figures of the specification (section 12.4), 45.3 mW of
Liberty power over the 13 macros, and 16.0 mW of cell power spread over the
cells by area (``IR_SPREAD=1``). ``IR_CUT`` takes the 2.42 mW off each
table's row. On the placement of the gated RTL in the release floorplan the
ungated figures read 17.7 mV at the bimodal table, 0.7 mV under the sign-off
figure of the release layout (18.4 mV), which calibrates the stand-in.

Each candidate floorplan was placed from the gated netlist and probed. The
predictor columns were moved east (``FLOORPLAN_EAST``) and down
(``FLOORPLAN_OUTER_DROP``, ``FLOORPLAN_INNER_DROP``), the data macros and
tags following in x. The results are in the following table, with the
placement's worst setup slack at SS on ideal clocks before repair.

==========  ====================  ==================  ==================  ===============================
Candidate   East, outer, inner    VDD worst           VSS worst           Placed WNS at SS, worst path
            drop (um)
==========  ====================  ==================  ==================  ===============================
E           0, 0, 0               11.9 mV (1.70%)     10.5 mV (1.51%)     -141.8 ps, ``r1_bytes_q``
E ungated   0, 0, 0               17.7 mV (2.53%)     10.9 mV (1.55%)     -
G           0, 10, 20             10.4 mV (1.48%)     10.7 mV (1.53%)     -410.0 ps, ``u_byteq``
C           20, 26.4, 20          6.9 mV (0.99%)      11.3 mV (1.61%)     -693.6 ps, ``u_lendec.r2_length``
==========  ====================  ==================  ==================  ===============================

Moving every macro 20 um east (C) more than halves the drop, but the east
logic loses 20 of its 69.5 um, and the length decoder's F2 paths were placed
apart (nets of 36 fF, 690 ps over at placement). Dropping the columns alone
(G) gains 1.5 mV. Its first global route after the clock tree read -360.2 ps
at SS, with 1,036,319 um of wire and an overflow of 13 on M5 and M6, against
-105.8 ps, 821,485 um and none for E at the same stage (the release layout
read -95.1 ps there). G was stopped in the route's repair. With the gating
in, the release arrangement (E) reads 1.70% on the probe, about 1.8% with
the calibration, so no move was needed and the floorplan was kept. E's
repaired global route read -20.1 ps at SS and +9.6 ps of hold at FF (the
release layout: -10.0 and +10.9 ps). The lines are in
``runs/excerpts/ir_gating_probe.txt``.

Gated A0, routed
================

The kept floorplan with the gated RTL (candidate E) was taken through the
detailed route, the ECO stage and the finish stage in its own build folder,
at the flow's pinned thread counts. The detailed route took 2 h 22 min at 12
threads (with CI and the candidates' probes beside it at the lowest
priority for its first hour), with a peak of 31.4 GB, and left 37,014,
9,762, 8,550, 352, 39, 9, 4, 4 and 0 violations after its nine iterations
(release 1.0: 37,698 to 0 in ten). The ECO stage's swaps took the flow's
setup estimate from -20.6 to -6.4 ps at SS on ``u_icache.r1_bytes_q[89]``
and no further in two more rounds.

The whole ``signoff run signoff/ifu.toml`` on it gave the figures of the
following table. The ir check passed on both rails.

=============================  ======================  =======================
Figure                         Release 1.0             Gated A0
=============================  ======================  =======================
VDD drop                       18.4 mV (2.63%)         13.0 mV (1.857%), at the bimodal table
VSS drop                       pass                    10.5 mV (1.506%), at the tag of way 3
Power at the workload          87.3 mW                 76.1 mW
Setup at SS                    +10.1 ps                +5.8 ps
Hold at FF                     +0.104 ps               +3.2 ps
Wire length                    707,489 um              691,319 um
DRC, routing, electrical       pass                    pass
=============================  ======================  =======================

Each 1R1W table's row in the power report fell from 4.97 to 2.76 mW, and
the BUFx12 after each gate draws 1.4 uW, so the gated clocks ran only in
the reset sweep. On the probe the same floorplan had read 1.70%, so the
probe read 1.1 mV low here, against 0.7 mV for the ungated release layout.
The finish stage's report gives each table's write clock 22 to 25 ps ahead
of its read clock at FF (``wclk`` 118.8 to 130.1 ps, ``rclk`` 141.9 to
154.0 ps), since the gate stands in for the branch's head buffer and its
wire. Hold at the write pins is +53.3 ps at FF at the least
(``u_itb.buffer.macro/wdata_in[54]``), and setup +250.9 ps at SS.

The probe on the final database with the sign-off's power report reads the
sign-off's figures (13.0 and 10.5 mV). Its drop map, VDD left and VSS right
on the scale of the earlier maps, follows.

.. image:: ir_gated.png

What was not checked
====================

The platform's KLayout deck, with the rules of V2 to V9 and M4 to M9 only, ran
on each grid alone (the floorplan of 49b31c8 with its grid, streamed from
DEF). Neither has a spacing or width marker. Both have markers only of the
deck's rules that a cut be exactly as wide as the metal above it, inside via
arrays: 103 on the first grid (V2.M3 1, V4.M5 2, V5.M6 2, V6.M7 28, V7.M8 70)
and 229 on grid C (V2.M3 1, V4.M5 2, V5.M6 8, V6.M7 64, V7.M8 154). Sign-off's
drc passed on the routed layout of the first grid. The full deck and
sign-off's drc were not run on grid C. It has not been detail-routed, so the
M6 straps over the tags and the denser M7 are judged only by the global route.
Timing was not rerun, since the placement is unchanged. Current density is not
judged, because the kit gives no limit. The integration notes still give the
M9 straps as 0.8 um wide with three straps under most pads.
