#############################################
Instruction Fetch Unit: Integration Notes
#############################################

=============
1. The block
=============

The instruction fetch unit is delivered as a hard block in ASAP7, wide east to
west, in two revisions, A0 and B0. The notebook processor carries four cores
and therefore four copies of the block. Signals use M2 to M7, and the block's
own power mesh uses M8 and M9. The die adds 2.16 um on every side of the core.
The figures of the following table are those of the routed layout of commit
49b31c8, from its views (``runs/views.rst``).

==============================  ============================================
Figure                          Value
==============================  ============================================
Core (um)                       203.904 x 127.440
Die (um)                        208.224 x 131.760 (27,435.6 um2)
Signal pins                     987
Standard cells                  74,677, spares and buffers included
Macros                          13 (4 data, 4 tag, 5 predictor and ITB)
==============================  ============================================

==============
2. Revisions
==============

2.1 What differs
----------------

B0 is a metal-only respin of A0 for two changes, made from spare cells on A0's
routed database. Its outline, pins, abstract and power grid are those of A0,
and its front-end layers and M1 must be identical to A0's in a layout XOR. The
chip therefore takes a new GDS, netlist, SPEF, timing models and constraints
for B0, and keeps the abstract and the floorplan. B0 must meet every timing
target of A0, and section 9 gives the status of both.

The two changes are given in the following table. Both are specified in full in
section 11 of the interface specification.

=================================  ==============================  ==============================
Behaviour                          A0                              B0
=================================  ==============================  ==============================
Return at an empty return stack    takes the stale top entry, or   takes the ITB target when the
                                   address 0 after a core reset    ITB hits
Bit 1 of CTRL (``force_bimodal``)  reads 0 and ignores writes      read-write, reset 0, forces
                                                                   bimodal prediction when 1
=================================  ==============================  ==============================

2.2 Telling the revisions apart
-------------------------------

The ID register (address 0) reads ``32'h1F0A0A00`` in both revisions, so
software tells them apart by bit 1 of CTRL. It reads CTRL, writes it back with
bit 1 set, and reads it again. Bit 1 reads 1 in B0 and 0 in A0. Software then
writes the first value back, because no chooser counter is trained while the
bit is set.

=========
3. Pins
=========

Each interface sits on one edge, next to the logic it serves, and the chip
floorplan places the neighbors accordingly. The pins of each edge are given in
the following table, counted from the abstract of the layout of commit 49b31c8.
Positions are in um along the edge from the die's south or west corner. The
order of the pins inside an edge is given by the abstract.

=====  ======================================================  =====  ==============  ===============
Edge   Ports                                                   Pins   Layers          Span (um)
=====  ======================================================  =====  ==============  ===============
East   ``dec_*`` (443), ``be_redirect_*`` (74),                664    M4 453, M6 211  2.2 to 108.8
       ``be_update_*`` (147)
North  ``l2_req_*`` (35), ``l2_fill_*`` (129)                  164    M5 118, M7 46   14.9 to 137.1
West   ``itlb_*`` (67)                                         67     M4              20.3 to 26.7
South  ``reg_*`` (73, ``reg_clk`` and ``reg_rst_n``            92     M5 71, M7 21    0.7 to 41.3
       included), ``clk``, ``rst_n``, ``scan_*`` (17)
=====  ======================================================  =====  ==============  ===============

The ITLB pins stand level with the tag comparators, south of the outer
predictor column, and the timing of the page number depends on it
(specification, section 13.5). Every input is assumed driven by a
``BUFx2_ASAP7_75t_L`` and every output loaded with 4 fF (interface
specification, section 2).

==============
4. Power feed
==============

4.1 Grid
--------

The block has its own grid up to M9. The M1 and M2 rails of the cells reach
M5 through via stacks, and M5 to M9 form a mesh whose layers meet where their
straps cross. The macros' M4 supply bars are reached from M5 straps of the
core grid or of their own. The M9 straps run north to south, 1.68 um wide,
with VDD and VSS alternating every 2.7 um, so each rail has a strap every
5.4 um (``flow/pdn.tcl``). The routed layout of commit 49b31c8 had a lighter
grid, with 0.8 um straps on M8 and M9, and the drop of section 9 is of that
grid.

The M9 straps are the power pins of the abstract, and the chip feeds the
block where its bump array lands on them. Feeding every strap end, as a
stand-alone block run does by default, would not model the chip and would
hide most of the drop.

4.2 Bump model
--------------

The chip's bumps stand at a pitch of 50 um for each rail, with the VDD and VSS
arrays offset from each other by 25 um in both directions. Each bump lands on
a 16 um pad of top metal and feeds every whole M9 strap of its rail under the
pad, at the pad's center line and 6 um north and south of it. The static IR-drop run uses the bump positions of
the following table, in um from the lower left corner of the core
(``signoff/ifu.power.toml``, written by ``make power-sources``).

=====  =====  ============================  ==================  ========
Rail   Bumps  x (um)                        y (um)              Pad (um)
=====  =====  ============================  ==================  ========
VDD    6      45, 95, 145                   22, 72              16
VSS    8      20, 70, 120, 170              47, 97              16
=====  =====  ============================  ==================  ========

A fourth VDD column at x = 195 um would still fit the 203.9 um core, so the
model gives VDD fewer bumps than this placement on the array could. The grid
is the same for both rails, so the run also bounds VSS in the placement that
swaps the two arrays.

4.3 Drop budget
---------------

Drops add between the levels of the hierarchy, so the supply drop is shared
out between them. The block's share is 2% of the supply on each rail, from the
feed points on M9 to every cell rail and macro pin. The drop from the package
through the bumps to the pads belongs to the chip's share. The block's drop is
computed at the power of its workload run, with 3 mW added for each data macro
and 1.5 mW for each other macro. The measured drop is given in section 9.

From commit 0665fa7 on, the write clocks of the five 1R1W tables are gated
by their write enables, which takes an estimated 12.1 mW (17.3 mA) out of
the block's west side while no table is written (specification, section
12.4). The block's drop then depends on the rate of branch updates. With
every write clock running it is that of release 1.0, 2.63% on VDD. The
whole sign-off of A0 in release 1.1 read 1.857%
(13.0 mV) on VDD and 1.506% on VSS at the workload, whose branch updates
are rare, and 76.1 mW of block power (87.3 mW ungated), an estimate since
the macros' power rests on their abstract views (``runs/ir.rst``, section
Gated A0, routed). A chip whose workload updates the predictor often must
budget the drop of every write clock running.

==============================
5. Clocks and port timing
==============================

5.1 Clock arrival
-----------------

``clk`` enters at the middle of the south edge, under the next-fetch logic, and
its tree reaches every register of the core. ``reg_clk`` enters beside the
register port and drives only the ``reg_clk`` side of the port. The two clocks
are asynchronous, and the block needs no relation between them. The macro
clock pins are driven from the register tree about 40 ps ahead of the
registers' mean arrival at FF, which is inside the block and needs nothing
from the chip. From commit 0665fa7 on, the write clock of each 1R1W table
passes a clock gate fed from the same trunk net as the macro branch; on the
A0 of release 1.1 each write clock reaches its pin 23.1 to 25.0 ps ahead
of the table's read clock at FF (the finish stage's report).

The port budgets count from the mean clock arrival at the block's registers.
The chip must therefore balance its clock so that its own registers at the
block's ports are clocked at that arrival. The arrivals on the extraction are
given in the following table, measured from the clock pin and, as the
sign-off does, through the assumed BUFx2 driver. The rows from the pin are
those of ``make views`` on A0 of release 1.1 in its clone (section 9),
with release 1.0's in brackets, and the BUFx2
row was measured on the routed layout of commit 49b31c8 and not again.

==============================================  ==============================  ===========  ==============================
Figure                                          SS                              TT           FF
==============================================  ==============================  ===========  ==============================
``clk`` mean register arrival from the pin      308.0 ps (307.0)                not written  198.8 ps (197.6)
``clk`` mean register arrival, BUFx2 driver     336.3 ps                        251.0 ps     203.6 ps
``clk`` tree arcs of the timing model           193.9 to 351.4 ps (176.6 to     not written  128.5 to 233.0 ps (118.9 to
                                                311.0)                                       207.6)
``reg_clk`` mean register arrival from the pin  54.9 ps (59.5)                  not written  33.9 ps (37.8)
==============================================  ==============================  ===========  ==============================

The tree arcs of the timing model run from the earliest sink, a macro clock
pin, to the latest register. The whole sign-off of the gated A0 in the project's checkout measured a
clock latency of 365.6 ps, 93.1 ps of skew over every ``clk`` sink, the
macro pins included, and 51.2 ps of port skew; release 1.0's sign-off had
measured 41.3 ps of skew between the ``clk`` registers.

5.2 Port budgets
----------------

The budgets are those of section 2 of the interface specification, in the
functional mode. The figures are those of ``make views`` on A0 of release 1.1
in its clone (section 9). The slack
that the block keeps at each group of ports under
its own sign-off conditions (5% derate, 33 ps setup and 8 ps hold uncertainty)
is given in the following table. It is taken with no driver on the inputs, as
the timing models are written, so hold at an input is what the chip's own
driver and wire add to.

================  =========  ===============  =============  ==============
Ports             Budget     Setup, SS        Hold, FF       Hold, SS
================  =========  ===============  =============  ==============
``be_*`` in       610 ps     37.9 ps          3.7 ps         13.8 ps
``l2_fill_*`` in  610 ps     90.8 ps          10.9 ps        55.9 ps
``itlb_*`` in     500 ps     21.2 ps          5.1 ps         23.9 ps
``dec_ready``     555 ps     58.1 ps          13.3 ps        37.5 ps
``l2_req_*`` out  555 ps     188.5 ps         86.4 ps        160.1 ps
``itlb_*`` out    500 ps     112.9 ps         84.8 ps        165.4 ps
``dec_*`` out     445 ps     390.8 ps         27.0 ps        65.6 ps
``reg_*`` in      4 ns       5,867.5 ps       15.2 ps        44.1 ps
``reg_*`` out     4 ns       5,785.8 ps       43.8 ps        90.4 ps
``scan_*`` in     444.4 ps   419.2 ps         2.7 ps         11.8 ps
``scan_*`` out    444.4 ps   440.8 ps         50.4 ps        85.7 ps
================  =========  ===============  =============  ==============

Every input keeps hold with no driver at all, by 2.7 ps at ``scan_*`` and
3.7 ps at ``be_*`` at FF and more elsewhere, so a driver faster than the
interface's BUFx2 leaves hold met. The block's own worst hold, +3.2 ps at
FF in its whole sign-off, is inside it.

==========
6. Reset
==========

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each is active
low, asserted asynchronously, and released inside the block through its own
two-flop synchronizer, so either may be driven from any chip reset. The
sequence after power-up is given in the following table.

====  ==========================================================  ====================
Step  Event                                                       Duration
====  ==========================================================  ====================
1     ``clk`` and ``reg_clk`` run, ``rst_n`` and ``reg_rst_n``    8 cycles of each
      are low                                                     clock at least
2     ``rst_n`` rises, and the first cycle out of reset begins    4 ``clk`` edges
      at the fourth ``clk`` edge, where fetch starts at
      ``48'h0000_FFFF_FFF0`` in 16-bit mode
3     the predictor sweep writes 128 rows, then dynamic           128 ``clk`` cycles
      prediction and updates begin (``sweep_done``)
====  ==========================================================  ====================

The edges are counted as in section 10.1 of the interface specification.

The sweep takes 128 cycles, 142 ns at 900 MHz. The core fetches and runs during
it with static prediction only, so the chip need not wait for it. The L2 must
drop a line request that is outstanding when ``rst_n`` is asserted, because the
unit takes no beat of it after the reset. Each domain may be reset alone, and
the interface specification states what each port does meanwhile.

==========
7. Scan
==========

The scan ports are ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, on the
south edge. ``scan_en`` is 1 in shift mode and 0 in functional mode, and it
also drives the test enable of every clock gate. In shift mode both clocks run
at 10 ns. Chains 0 to 6 shift on ``clk`` and chain 7 on ``reg_clk``. The
routed layout of commit 49b31c8 holds 6,562 scan flops on the eight chains,
932 on the longest.

Every stage of a chain inverts, because the ASAP7 scan flop has only an
inverted output. A chain of odd length therefore delivers its bits inverted,
and the tester must allow for it. No chain crosses a clock domain, so no lockup
latch is needed. The two flops of each reset synchronizer are on no chain. The
spare flops are on the chains in A0 and B0 alike.

=================
8. Hand-off views
=================

8.1 Views
---------

``make views`` writes the views of A0 under ``build/ifu/views`` from the finish
stage's layout, and ``make views REV=b0`` those of B0 under
``build/b0/views`` from the ECO's layout. Each view is read back in a session of
its own before the target ends. The views are given in the following table.

=================  ==========================================  ===============================
File               Content                                     Corner or mode
=================  ==========================================  ===============================
``ifu.gds``        the layout, the macros as empty cells,      none
                   since the platform's SRAMs have no layout
``ifu.lef``        abstract, signal pins on M4 to M7, power    none
                   pins on the M9 straps, every layer from M1
                   to M9 obstructed over the whole block
``ifu_ss.lib``     timing model of the ports                   SS, 0.63 V, 100 C
``ifu_ff.lib``     timing model of the ports                   FF, 0.77 V, 0 C
``ifu.v``          netlist of the layout, spares included,     none
                   fill and taps left out
``ifu.spef``       parasitics of the layout                    SS and FF
``ifu_func.sdc``   constraints of the functional mode          ``func``
``ifu_shift.sdc``  constraints of scan shift                   ``shift``
=================  ==========================================  ===============================

The ASAP7 kit has one set of extraction rules, so one SPEF serves both
corners, as in the block's own sign-off. Each timing model is written with
only its own corner loaded, so the fast model carries the fast clock-to-output.
The constraints are written as the tools read them on the layout, with the mode
resolved and each port budget tied to the register nearest the mean clock
arrival. Their times are in ps and their loads in fF, the kit's units, which
the file does not set.

8.2 Timing models
-----------------

The timing models hold the block's arcs without derate and without clock
uncertainty, and without a driving cell on the clock port. At the port budgets
they give the block's own slack under those conditions, within 1 ps at the
inputs and 6.1 ps at the outputs (``runs/views.rst``). The chip must apply
its own uncertainty and OCV margins. Under the block's 5% derate and 33 ps of
setup uncertainty, the block keeps the smaller slack of section 5.2.

The models' clock pins carry tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``). The chip must time them with propagated clocks,
because OpenSTA takes the tree's delay out of every arc of the model when the
clock is ideal. An output arc holds only the latest clock-to-output, so hold at
a path that starts at the block's outputs is optimistic in the models. The
block's outputs change no earlier than the hold slack of section 5.2 after the
mean register arrival and the 8 ps of hold uncertainty.

In the shift mode, OpenSTA with the kit's clock gate model leaves the 4,424
endpoints behind clock gates untimed, since a gate whose test enable is 1
passes no edge there. The block's sign-off times them, and a chip flow must do
the same.

===================
9. Sign-off status
===================

A revision is signed off when one full sign-off run passes at every level.
Every miss stands in ``signoff/pending``. The RTL after release 1.1 holds
fill beats in a line buffer and reads a fill's line from it once its four
beats have arrived, which brings every back-end redirect whose target hits
within the limit of 7 cycles. Its A0, laid out by ``make signoff`` at commit
cd4f9e7 and resumed at 31c6523 from the ECO stage in the project's checkout,
is signed off (SIGNOFF PASS, 29 checks passed): setup +6.5 ps at SS, hold
+6.2 ps at FF, VDD drop 1.966%, 76.8 mW at the workload, an estimate
(``runs/release.rst``, section 16). It is not a fresh-clone run. Its views
give a mean register arrival of ``clk`` of 284.9 ps at SS and 182.6 ps at
FF, and of ``reg_clk`` of 50.1 and 30.9 ps. The views of section 8 and the
table below are of release 1.1, the last release, whose RTL is the one
before the line buffer. The figures of the following table
are those of release 1.1, one ``make signoff`` from a fresh clone of commit
563aaa9 (``runs/release.rst``, section 13), with release 1.0's A0 beside
them. **A0 is signed off** (SIGNOFF PASS, 29 checks passed); B0 is not
(SIGNOFF OPEN, 25 checks passed).

================================  ==========  ==========================  ==========================  =========================
Figure                            Limit       A0, release 1.1             A0, release 1.0             B0, release 1.1
================================  ==========  ==========================  ==========================  =========================
Verdict                           PASS        SIGNOFF PASS                SIGNOFF OPEN (IR drop)      SIGNOFF OPEN
Setup at SS, extracted            0 ps        +5.8 ps                     +10.1 ps                    +5.7 ps
Hold at FF, extracted             0 ps        +3.2 ps                     +0.104 ps                   +2.7 ps
Static IR drop, VDD               2%          1.857% (13.0 mV)            2.63% (18.4 mV)             pass
Static IR drop, VSS               2%          1.506%                      pass                        pass
Slew, capacitance, fanout         limits      pass                        pass                        pass
Ports with a buffer               every port  every port                  every port                  every port
Routing markers                   none        none                        none                        63, 5 of them shorts
DRC markers, windows drawn        none        none                        none                        17
LVS                               match       pass                        pass                        4 shorts
Frozen layers below M2            no change   -                           -                           M1: 95 new VIA12
ECO margin at the B0 points       100 ps      277.4 ps and more at all 9  392.7 ps and more at all 9  -
Spare cells per change            30          -                           -                           30 and 12
Layout XOR with A0                identical   -                           -                           identical, 20 layers
Block power at the workload       none        76.1 mW, an estimate        87.3 mW, an estimate        76.1 mW, an estimate
================================  ==========  ==========================  ==========================  =========================

The B0 misses come from its route: the changed nets are routed in a session
of their own, which sees the A0 nets beside them only as fixed wiring, and
its new VIA12 stand where A0 has no landing. A chip that takes B0 must wait
for a B0 that passes these checks.

The views of section 8 of both revisions were written and read back by
``make views`` and ``make views REV=b0`` in release 1.1's clone. A0's models
give the figures of the views' own timing session on the layout
(functional mode: setup 4.6 ps at SS, hold 2.3 ps at FF), 1.2 and 0.9 ps
under sign-off's; where that difference comes from was not traced.
