##############################
Revision B0 from spare cells
##############################

Revision B0 is made by ``make b0-eco`` on A0's final database with the spare
groups of A0 alone: ``eco/b0_eco.py`` finds what the B0 netlist changes and
maps it onto spare gates, ``flow/eco_b0.tcl`` edits the connections and
routes the touched nets, and ``eco/b0.mk`` strings the steps together. No
cell is added, moved, resized or swapped, and the touched nets are routed
again on M2 to M7 while every other net keeps its wiring.

1. How the change is found and mapped
======================================

The start database's netlist and the synthesized B0 netlist are simulated
over 8,192 patterns drawn per register, input and macro output, with blocks of
patterns biased towards ones and zeros so that wide terms such as a stack
depth of 0 are met. Register names match between the two netlists, gate and
net names do not. A point (register input, clock gate enable, macro input,
output or named net) whose values differ is changed. Every point that the new
registers or the newly read inputs of B0 reach, and that compared equal, is
then proved equal by SAT on both cones.

The changed points are mended where A0 meets them at the least cost.
Input pins that read a kept net, a buffered copy of one or a named buffer (the
ECO buffers of the chooser selects) are tried with every value that only B0
holds, and a named net with a new function may be driven anew as a whole. A
greedy choice takes the pin and value that mend the most differing bits and
break no equal point. Where no B0 net holds the value that a pin needs, the
needed value is worked out from A0's logic behind the pin and built from up
to three signals (new registers, kept nets, inputs, registers) on which it
is seen to depend alone. What stays unmended is driven at the point itself.
A change that random patterns miss, such as a return at stack depth 0 with
a usable buffer hit, is found by the SAT proof, and its counterexample is
then planted in a block of patterns, so that the greedy choice sees it.

Each change's cone is cut at A0 nets of equal value (register outputs,
macro outputs, kept nets and other nets by value) and resynthesized by ABC
onto a Liberty of the five spare gates alone (NAND2x1, NOR2x1, INVx1,
AO22x1, XOR2x2). Each gate is given the same area there, because each
counts once against the limit, and an AO22 is also offered as an OR2 (pins
paired) and an AND2 (second pair tied low). An inverter behind a NAND2 or
NOR2 that feeds it alone is folded into one AO22. The smallest of four
scripts is taken, and each mapping is proved equal to its cone by SAT. An
input port is read next to its pin: at the output of its first buffer where
A0 buffers it, and through a spare inverter of its own where A0 leaves it
unread, because sign-off's electrical check wants a buffer or inverter at
every port that switches. New registers take spare SDFHx1 flops, which sit
on ungated ``clk`` leaves and stay in their scan chains.

Before the database is touched, the patch is applied to A0's netlist in
``b0_eco.py`` and compared with the B0 netlist at every point, and every
point behind the new registers and newly read ports is proved equal by SAT.
After the route the final netlist is compared again (``b0_eco.py verify``).

Spares are found by name and master. Every cell of a change is pulled by the
A0 pins, ports and nets that it reads or drives and by the cells that share
a new net with it, a port four times and an A0 place twice as hard as a
cell. A flop follows only the gates on its D side, so that the long net, if
any, is the one it drives. The places are settled without spares first, and
each cell then takes the free spare of its kind nearest its place, the most
pulled first, with two more rounds on the spares' own places.

2. How the touched nets are routed
===================================

The edit moves pins only. A released spare input leaves its tie net, a
spliced register input is taken ahead of the hold buffers that serve it
alone, and a redriven net's old driver keeps an output net of its own. Every
net whose pins changed loses its wiring and is routed again in a scratch
session read from the patched DEF, in which every other net is held as
special wiring. The routed nets are then spliced into the patched DEF, and
the B0 database, netlist, parasitics and GDS are made from it.

The first route of the real patch on the routed A0 of 49b31c8 (270 nets in
one session) grew to 13.1 GB at half of the router's first iteration, with 4
threads and again with 2, and was stopped:

::

    Completing 50% with 515 violations.
    elapsed time = 00:05:53, memory = 12393.14 (MB).

The router's memory grows with the area that the routed nets cover, so the
nets were then routed in batches of 40 nearby nets, each on the DEF that
holds the batches before it. A batch peaked at 4.3 to 4.8 GB on 49b31c8 and
at 6.7 to 11.6 GB on the current A0 (section 5). Each batch is now routed on
a window of that DEF (``b0_eco.py crop``): the pins of the batch's nets with
an 8 um margin, with the cells, the net pins and the wiring statements that
reach it, the supply vias, and the supply wires that cross it. The die
outside the window is blocked on M1 to M7, so that the router cannot take it
for free. Nets within 60 um go in batches of neighbours whose pins stay
within 60 um either way, and longer nets in batches of at most six within
150 um. A plain incremental ``detailed_route`` on the whole database was not
tried, because the detailed route of this design peaks at 25.9 GB.

The layout XOR of the first stand-in change below found 12 M1 differences,
8 added and 4 removed, each a strip of 18 by up to 11 nm. The router lands
VIA12 at the end of an M1 pin, where half of the via's M1 enclosure stands
out of the pin, and a rerouted net loses such landings and makes new ones.
Three fixes followed. The M1 enclosure of every old VIA12 of a rerouted net
is kept as an M1 patch of the net that its pin has now, unless the new route
lands a VIA12 in the same place. New landings are held inside the pins by
the router's via-in-pin rule and, since that rule holds only the cut, by a
12 nm M1 obstruction beyond every end of each M1 shape of a routed pin, the
horizontal stubs included. The XOR then showed 4 added strips on stubs, and
after the stubs were capped none.

3. Stand-in change on the routed A0 of 49b31c8
===============================================

Before the B0 patch existed, the stage was proved on a change made in the
synthesized netlist of 49b31c8 alone: a new register ``u_regs.standin_q``
loading the XOR of ``static_only`` and the core acknowledge, and a NAND2 of
its output spliced into the input of ``u_regs.core_rdata[1]``. The spare
cells taken are given in the following table.

======  ===============  ===================  ===================  ====================
Change  Instance         Cell                 Place (um)           Function
======  ===============  ===================  ===================  ====================
stand   spare_61_xor     XOR2x2_ASAP7_75t_L   14.769, 21.465       new register's D
stand   spare_29_nand    NAND2x1_ASAP7_75t_L  13.824, 12.285       core_rdata[1] D
stand   spare_61_ff0     SDFHx1_ASAP7_75t_L   15.849, 21.735       u_regs.standin_q
======  ===============  ===================  ===================  ====================

Eight nets were routed again in one batch (1 min 9 s of routing, 4.4 GB),
with no violation left. Their lengths before and after are given in the
following table, with the M1 enclosures kept as patches.

=====================  ==========  ==========  =============
Net                    A0 (um)     B0 (um)     M1 kept
=====================  ==========  ==========  =============
_000010_ (tapped)      9.25        22.22       4
_000054_ (tapped)      4.88        12.19       3
_007090_ (old D net)   0.70        6.37        2
scan_spare_61_ff0      0.54        7.14        1
spare_29_low (tie)     4.02        2.93        8
spare_61_low (tie)     2.41        4.12        9
eco_b0_bimodal_o0      new         8.93        0
eco_b0_bimodal_o1      new         0.49        0
=====================  ==========  ==========  =============

Timing on each revision's own extraction is given in the following table, in
ps.

=====================================  ==========  ==========
Figure                                 A0          B0
=====================================  ==========  ==========
core_rdata[1] D, setup at SS           647.4       581.8
core_rdata[1] D, hold at FF            39.9        27.5
spare_61_ff0 D, setup at SS            tied low    872.4
spare_61_ff0 D, hold at FF             tied low    33.8
design, worst setup at SS              -41.6       -41.6
design, total negative slack at SS     -1,189.0    -1,662.3
design, worst hold at SS               16.9        16.9
design, worst hold at FF               1.9         1.9
=====================================  ==========  ==========

The worst path is unchanged, but TNS grew by 473 ps, because the tapped
``static_only`` net lies on the length decoder's failing paths and came back
2.4 times as long. A tapped net is routed whole, not given a branch, and
that is its price.

The final netlist matched the stand-in netlist at every point (``b0_eco.py
verify``, 0 points differ, the spare flop taken as its register). The XOR of
A0 and B0 on the 20 layers below M2, M1 and V0 included, was clean:

::

    xor: M1         19/0          0 differences
    xor: 20 layers identical

``signoff run --only frozen,placement,structure`` passed ports, pins, pin
order, outline, placement, base layers and the clock tree, with no cell
added, removed, resized or moved. ``frozen`` failed on ``layer/M1`` for
every routed net:

::

    fail layer/M1: 8 changes: _000010_ (VIA12 new at 14.903 21.555), ...

The check counts a VIA12 as M1 wiring, and every connection to an M1 pin
needs one, so ``layer/M1`` cannot pass for any metal-only change of this
kit. The XOR is what shows that M1 keeps its shapes.

``signoff run --only equiv`` proved the stand-in B0 equal to its netlist in
48 s, the spare flop matched to the new register by its function:

::

    pass registers: 6346 of 6346 registers' next states proved equal to the synthesised netlist
    pass macros: 1432 of 1432 macro inputs proved equal to the synthesised netlist

4. B0 patch on the routed A0 of 49b31c8
========================================

The B0 netlist of ``eco/b0_rtl.patch`` on the routed A0 of 49b31c8, which
lacks the kept nets and ECO buffers of the current A0, changed 73 points
(the select register and its F0 copy, 32 R1 chooser registers and nets, the
chooser and indirect target buffer write enables and ``core_rdata[1]``) and
added three registers. The spare cells taken per change on each A0 tried are
given in the following table.

=================================  ==================  ==================
A0 netlist                         Return               Force bimodal
=================================  ==================  ==================
routed 49b31c8                     28 gates, 2 flops   59 gates, 1 flop
placed A0 with the ECO buffers     23 gates, 2 flops   18 gates, 1 flop
global route of that A0            23 gates, 2 flops   18 gates, 1 flop
=================================  ==================  ==================

On 49b31c8 the chooser selects have no buffer, so the 32 chooser nets were
rebuilt with AO22 gates next to the chooser macro, and that change is over
the limit of 30. With the buffers, ``u_bpred.chooser_high_buffer/A`` and
``chooser_low_buffer/A`` take one NOR2 each, and the return change mends the
select register and its F0 copy at two pins that read a buffered copy of
``u_branch.sel_target``, with a value built from three signals. On every A0
tried, the patched A0 netlist matched the B0 netlist at every point.

The route of the 49b31c8 patch (280 nets in 7 batches, 4.2 to 7.9 GB a
batch) left one violation in each of batches 3 and 4, which halves of 20
nets did not all clear, and 23 in batch 5 at the tenth iteration, all among
the rebuilt AO22 gates beside the chooser macro. That run was stopped by
hand, so no B0 database of the real patch on 49b31c8 was made. One of them
was a short on M4 at the chooser macro's pin:

::

    violation type: Short
        srcs: net:u_bpred.chooser_data\[44\] inst:u_bpred.chooser_table.macro

The same net routed alone on the same DEF ended with no violation, so a
batch that keeps violations is now routed again in halves down to single
nets, and the stage stops only when a single net fails.

5. Rehearsal on the closure run's detailed route
=================================================

Before the closure run's final database was written, a rehearsal ran on its
detailed route (``5_3_droute.odb``, 0 violations), copied into a scratch
folder. It changed the same 73 points, and the patched A0 netlist matched B0.
The spare cells taken are counted in the following table, against the limit
of 30.

=============  =====  =====  =====  =====  ====  =====  =======
Change         NAND2  NOR2   INV    AO22   XOR2  Flops  Total
=============  =====  =====  =====  =====  ====  =====  =======
return         6      10     6      1      0     2      25
force bimodal  9      4      5      0      0     1      19
=============  =====  =====  =====  =====  ====  =====  =======

``eco/count_gates.py`` on the rehearsal's edit report gave the same counts
and passed both changes. Force bimodal drives ``u_bpred.chooser_high_buffer/A`` and
``chooser_low_buffer/A`` with a NOR2 each and mends the chooser write enable
at ``_117954_/B`` and the read-back at ``_084369_/A1``. The return change
mends the select register and its F0 copy at ``_083269_/A`` and
``_083273_/A1`` and drives ``u_itb.buffer.write_enable`` anew. A0's setup
slack through those pins at SS, on its own extraction, was 576 to 711 ps,
and hold at FF 43 to 102 ps, so the select register's 18 ps does not lie
behind them.

The edit freed 105 nets for routing. The first two batches of 40 routed
clean (6.7 and 7.1 GB, 788 um in all). The third held the be_update port
nets, which reach from the east edge to spares placed from x = 57 to 190 um,
and ended its first iteration with 554 violations, 156 of them shorts on
M2 and 13 on M1, at 11.6 GB. It was stopped at the session's memory limit,
so the rehearsal made no B0 database, timing after, GDS or XOR. The
return change's spares are spread over that span because each gate moves to
the mean of what it connects, and the update decode connects pins all along
the east edge.


The shorts of that batch were not looked at, because the router was stopped
before it wrote its marker file. The rehearsal's mapping also read
``be_update_record[34:30]`` and ``be_update_kind[1]`` with NOR2 gates on the
port nets themselves, which sign-off's electrical check refuses (a port must
meet only buffers or inverters).

6. B0 on the closure run's A0
==============================

6.1 Cause and fix
-----------------

The logs and the layout of the rehearsal gave three causes. The update
decode's gates were spread from x = 57 to 190 um, because each gate moved to
the mean of everything it connects and the flop of the decode was pulled
west towards the write enable. The port nets were tapped as they stood,
so each of them was routed again from the east edge to a spare far inside.
Every batch was routed on the whole die, with all 81,569 components and
77,607 nets held as special wiring, so a batch whose nets cross the die
loads the whole die into the router's workers, and a first iteration at 4
threads took 11.6 GB.

The fix is in sections 1 and 2 (commits 01969eb and 01f373e). Ports are read
next to their pins, at the hold buffer's output for ``be_update_kind`` and
``be_update_valid`` and through a spare inverter of their own for
``be_update_record[34:30]``, which A0 leaves unread. Gates settle by
weighted pulls before they take spares, and the decode's flop follows its D
side. Each batch is routed on a window of the DEF. On the resynthesized B0
netlist the select register's change was no longer met by random patterns
and the first mapping left it out, so a SAT counterexample is now planted
in the patterns, and the patch check proves every point behind the new
registers and ports. With the port inverters ABC alone mapped the return
change onto 31 gates, and with equal gate areas and an AO22 offered as OR2
or AND2 onto 25.

6.2 Spare cells
---------------

B0 was made by ``make b0-eco`` from ``build/ifu/6_final.odb`` of the closure
run (RTL ce09995, placed at cd4d267, ECO of cc41ecd) and the B0 netlist
synthesized from ce09995 with ``eco/b0_rtl.patch``. It changed 73 points and
added 3 registers, and the patched A0 netlist matched B0 at every point, 76
of them proved by SAT. The spare cells taken are counted by kind in the
following table (``make b0-count``, limit 30 a change, flops included).

=============  =====  =====  =====  =====  ====  =====  =======
Change         NAND2  NOR2   INV    AO22   XOR2  Flops  Total
=============  =====  =====  =====  =====  ====  =====  =======
return         5      3      6      11     0     2      27
force bimodal  3      1      2      9      0     1      16
=============  =====  =====  =====  =====  ====  =====  =======

Each cell is given in the following table with its place (cell centre, um),
its use, and the A0 nets, ports and cells that it reads. An AO22 serves as an OR2
with its pins paired, or as an AND2 with its second pair left on the group's
tie net.

=======  ====  ===============  ======  ============  =========================================================
Change   Cell  Spare            Use     Place (um)    Reads
=======  ====  ===============  ======  ============  =========================================================
return   g1    spare_6_inv      INV     202.4, 45.0   ``be_update_record[30]``
return   g2    spare_13_inv     INV     189.9, 2.3    ``be_update_record[31]``
return   g3    spare_17_inv     INV     161.4, 41.2   ``be_update_record[32]``
return   g4    spare_14_inv     INV     184.3, 86.5   ``be_update_record[33]``
return   g5    spare_3_inv      INV     143.2, 2.3    ``be_update_record[34]``
return   g6    spare_176_inv    INV     202.4, 106.2  g4
return   g7    spare_176_ao     OR2     202.7, 106.0  ``be_update_kind[1]`` (hold buffer output), g6
return   g8    spare_6_ao       AND2    202.7, 45.5   g1, g2
return   g9    spare_14_nand    NAND2   183.7, 86.5   ``be_update_kind[0]`` (hold buffer output), g8
return   g10   spare_176_nand   NAND2   201.9, 106.0  ``be_update_valid``, ``be_update_kind[2]`` (hold buffers)
return   g11   spare_17_nand    NAND2   160.5, 41.2   g3, g5
return   g12   spare_14_ao      OR2     184.7, 86.5   g10, g11
return   g13   spare_5_ao       OR2     140.5, 82.2   g9, g12
return   g14   spare_16_ao      OR2     158.7, 123.3  g7, g13, to D of F2
return   g15   spare_165_nor    NOR2    63.1, 95.2    F2, ``u_itb.update_indirect``
return   g16   spare_95_nand    NAND2   59.2, 94.9    ``sweep_done``, g15, drives ``u_itb.buffer.write_enable``
return   g17   spare_161_ao     AND2    91.4, 26.1    F1, ``_038676_``
return   g18   spare_171_ao     OR2     83.4, 17.1    ``u_branch.sel_target``, g17
return   g19   spare_171_nand   NAND2   82.8, 17.7    ``_026657_``, g18
return   g20   spare_43_ao      AND2    59.4, 30.1    ``_026918_``, ``_026927_``
return   g21   spare_156_nor    NOR2    70.8, 22.0    ``_026659_``, g20
return   g22   spare_137_ao     AND2    63.3, 25.8    g19, g21, to ``_083269_/A`` and ``_083273_/A1``
return   g23   spare_124_ao     AND2    111.4, 39.0   ``_031960_`` (usable hit), ``u_bpred.stage_gate.enable``
return   g24   spare_161_nor    NOR2    90.8, 25.8    F1, ``u_bpred.stage_gate.enable``
return   g25   spare_159_ao     OR2     99.4, 30.6    g23, g24, to D of F1
return   F2    spare_16_ff0     SDFHx1  160.4, 123.3  ``u_itb.update_return_n``
return   F1    spare_160_ff1    SDFHx1  98.4, 30.4    ``u_lendec.r3_itb_usable_n``
bimodal  g1    spare_26_inv     INV     30.3, 50.4    F3
bimodal  g2    spare_164_nand   NAND2   21.7, 85.7    ``u_bpred.write_chooser``, g1
bimodal  g3    spare_135_nand   NAND2   21.7, 101.9   ``sweep_done``, g2, to ``_117954_/B``
bimodal  g4    spare_20_ao      AND2    49.4, 30.4    F3, ``_008521_``
bimodal  g5    spare_72_ao      OR2     50.5, 6.9     ``_025716_``, g4
bimodal  g6    spare_61_ao      AND2    66.0, 2.8     ``_027710_``, g5
bimodal  g7    spare_87_ao      OR2     82.2, 2.3     ``_027746_``, g6, to ``_084369_/A1``
bimodal  g8    spare_34_ao      AND2    18.6, 69.3    ``u_bpred.f1_chooser_low``, g1, to the low buffer
bimodal  g9    spare_88_inv     INV     57.9, 3.4     ``reg_wdata[1]`` (input buffer output)
bimodal  g10   spare_51_ao      AND2    54.1, 6.3     ``_008521_``, ``_008518_``
bimodal  g11   spare_75_ao      AND2    46.2, 6.9     g9, g10
bimodal  g12   spare_53_ao      OR2     47.4, 34.7    F3, g10
bimodal  g13   spare_115_nand   NAND2   41.1, 6.6     ``_000003_``, g12
bimodal  g14   spare_115_ao     OR2     42.2, 6.3     g11, g13, to D of F3
bimodal  g15   spare_68_nor     NOR2    30.0, 59.0    F3, ``u_bpred.f1_chooser_low``, to the high buffer
bimodal  F3    spare_115_ff0    SDFHx1  43.9, 6.6     ``u_regs.force_bimodal_n``
=======  ====  ===============  ======  ============  =========================================================

Every read of a port passes a buffer or an inverter first, so B0 adds no
port to sign-off's list of ports that meet logic. The five inverters of
``be_update_record[34:30]`` lie 25 to 67 um from their pins, because the
east edge has only the groups at (202, 106), (202, 127), (202, 45), (190, 2)
and (184, 86) within 35 um and each group holds one inverter.

6.3 Route
---------

The edit freed the old driver of ``u_itb.buffer.write_enable`` and took 106
nets for routing: 39 new nets, 32 tie nets of the used groups, 3 output nets
of the spare flops (each also a scan link), 5 port nets, 26 A0 nets that
gained or lost a pin, and the freed driver's own net. They were routed in 12
batches, of which two were routed again in halves. The figures of each
route session are given in the following table, with the window that it
loaded and the router's reported peak.

================  ====  ==================  ==========  ==========  ==========
Batch             Nets  Window (um)         Peak (GB)   Violations  Routed (um)
================  ====  ==================  ==========  ==========  ==========
batch01           15    61.6 x 75.4         3.2         0           98.7
batch02           25    56.1 x 66.9         3.7         0           210.5
batch03           5     55.7 x 54.7         2.4         0           21.0
batch04           28    74.3 x 47.1         4.6         0           198.1
batch05           4     37.6 x 57.3         2.8         0           32.2
batch06           4     37.0 x 49.3         5.5         0           28.4
batch07           3     60.1 x 61.4         stopped     in halves   -
batch07, half 1   2     60.1 x 61.4         9.4         0           62.0
batch07, half 2   1     60.1 x 20.3         9.1         0           32.7
batch08           5     57.8 x 52.7         5.8         0           112.8
batch09           1     32.7 x 57.0         2.9         0           54.4
batch10           7     54.9 x 53.6         3.5         0           111.7
batch11           5     14.5 x 21.4         1.7         0           15.8
batch12           4     153.3 x 131.1       stopped     in halves   -
batch12, half 1   3     153.3 x 131.1       8.3         0           187.1
batch12, half 2   1     32.0 x 81.4         5.2         0           42.9
================  ====  ==================  ==========  ==========  ==========

Every batch ended with no violation, 1,208 um in all. Batches 07 and 12 were
stopped at 9.8 GB resident by the session's memory watch, outside the flow,
and the stage routed them again in halves. Both ran past 9 GB in the
router's stubborn-tiles iteration, not in its first one, at four threads.
From batch08 on the route ran at two threads (commit 01f373e), and the
batch of four long nets still reached 8.3 GB on a window of 153 by 131 um.

Three faults were found after the route and mended on the spliced DEF with
the stage's own ``splice`` and the fixed edit step, without routing again.
The extractor aborted in ``odb::tmg_conn::findConnections`` on the freed
driver's one-pin net, whose wiring was an M1 patch and no path, so that net
now keeps its old VIA12 and the M2 under it. The XOR then found two removed
M1 strips of 18 by 11 nm at the inverters of ``be_update_record[30]`` and
``[33]``, because the edit wrote the port nets' landings with Tcl's list
braces and the splice did not match them, so those enclosures are now
written plainly and the four that were missing were spliced in. A second
``make b0-eco``, which did not pass ``-o`` on to its inner make, rebuilt the
patched DEF and began the route again. It was stopped in its first batch,
and the patched DEF, landings and edit report that it wrote were the same
as before, but it deleted the route's report and the batch logs. The route
report was rebuilt from the console lines and the spliced DEF, and says so.

6.4 Timing
----------

Timing through each point of the patch, on each revision's own extraction
(``eco_timing_before.rpt`` and ``eco_timing_after.rpt``), is given in the
following table in ps. The spare flops' D pins are tied in A0.

===================================  ============  ============  ============  ============
Point                                Setup SS, A0  Setup SS, B0  Hold FF, A0   Hold FF, B0
===================================  ============  ============  ============  ============
``u_itb.buffer.write_enable``        574.1         510.5         98.2          57.5
``spare_16_ff0/D`` (F2)              tied          -321.3        tied          54.5
``_083269_/A`` (select register)     676.6         53.2          92.3          104.1
``_083273_/A1`` (its F0 copy)        697.7         59.0          95.5          106.7
``spare_160_ff1/D`` (F1)             tied          532.9         tied          68.2
``_084369_/A1`` (read-back)          710.3         597.3         75.7          70.2
``_117954_/B`` (chooser write)       579.5         483.5         39.2          54.6
``chooser_high_buffer/A``            625.8         570.3         93.0          113.6
``chooser_low_buffer/A``             675.0         503.6         79.5          92.7
``spare_115_ff0/D`` (F3)             tied          650.3         tied          49.2
design, worst setup at SS            -5.4          -321.3
design, total negative slack at SS   -14.3         -1,423.3
design, worst hold at FF             -0.7          -0.8
===================================  ============  ============  ============  ============

F2, the registered update of a return at depth 0, misses setup at SS by
321 ps. Its inputs arrive at 610 ps, and the decode between them and F2
spans the east region: the record bits' pins at y = 17 to 21 um, the kind
and valid pins at y = 110 um, inverters up to 67 um from their pins, and
F2 on the group at (160, 123). The select register's two pins keep 53 and
59 ps, against the specification's margin of 100 ps. The A0 paths into
``u_align.dec_lane1_record`` and ``u_lendec.r3_br_disp`` now miss by up to
47.8 ps (5.4 ps in A0), because the tapped net ``_031960_`` (the usable
buffer hit, driven at (148, 54)) was routed again whole to reach g23 at
(111, 39) and grew from 9.4 to 71.4 um. Other tapped nets grew too
(``u_bpred.stage_gate.enable`` 2.8 to 24.9 um, ``_038676_`` 2.1 to 13.5 um).

6.5 Checks
----------

The final netlist matched the B0 netlist at every point (``b0_eco.py
verify``, 0 points differ, 75 points behind the spare flops proved by SAT,
3 spare flops taken as their registers). ``make b0-count`` passed both
changes, 27 and 16 of 30. The XOR of A0 and B0 on the 20 layers below M2
was clean:

::

    xor: M1         19/0          0 differences
    xor: 20 layers identical

``make b0-checks-bad`` showed both checks failing on their bad inputs: the
gate count on ``tests/cases/b0_bad_report.rpt`` (31 of 30) and the XOR on
A0's GDS with a cell moved and an M1 shape added.

6.6 Sign-off
------------

``make b0-signoff`` (``signoff run signoff/ifu_b0.toml --out build/b0/so_full
-j 1``) ran on this B0 from 07:42 UTC. Two earlier starts, on all cores and
on two, were stopped when the machine ran short of memory beside a detailed
route of A0. The checks that it finished are given in the following table.

============  ======  ==============================================================
Check         Result  Figures
============  ======  ==============================================================
lock          pass
size          pass
structure     pass    42 listed unread inputs, ``be_update_record[34:30]`` now read
placement     pass
design        pass
crossings     pass
equiv         pass    final netlist equal to the B0 synthesis, spare flops included
lvs           pass
frozen        fail    ``layer/M1``: 103 new VIA12, every other item passes
grid          pass
electrical    fail    48 slew misses at SS (0.361 ns) and 5 scan outputs, as A0
parasitics    pass
slack         fail    setup -311.7 ps at SS (71 endpoints), -78.9 ps at TT; hold
                      -0.28 ps at SS, -0.77 ps at FF
corners       pass
exceptions    pass
clocks        pass
constrained   pass
sdc           pass
coverage      error   the registers run failed: bit 1 of the control register read 1
power         pass
macros        pass
============  ======  ==============================================================

The coverage run failed because ``build/b0/src`` held a copy of the bench
made before ``eco/b0_bench.patch`` existed, and ``make b0-signoff`` did not
rebuild it: the A0 bench expects bit 1 to read 0, and B0 makes it
read-write.

::

    error run: run test=registers of ifu_tb does not pass: BENCH FAIL: control with
    every bit written: register 1 reads 00000003, expected 00000001

That run was stopped at 08:56 UTC, before bench, gatesim, mutants, rtl,
drc, routing, ir and goals had ended. ``b0-signoff`` now builds the patched
sources first (commit 0e4d5d7), and the whole run was started again at
08:57 UTC on three cores, into ``build/b0/so_full``. By 09:30 UTC it had
passed lock, placement, size, structure, grid, design, crossings, equiv,
lvs, parasitics, corners, coverage, bench (the twelve runs of the patched
bench, ``b0_respin`` included), macros, power, clocks, constrained,
exceptions and sdc. ``frozen``, ``electrical`` and ``slack`` stood open on
their ``signoff/pending`` rows with the figures above, and ``ir`` failed
VDD at 2.63% (VSS passing), as A0 does, before its row was added.
``routing`` failed with 59 markers between rerouted B0 nets and held A0
nets, which the scratch router saw only as special wiring:

::

    fail rules/Corner_Spacing/M3: 35 in .../routing/violations.txt: _000003_ and net16319 at 33.111 3.067 um, ...
    fail rules/Lef58EolKeepOut/M4: 6 in .../routing/violations.txt: _031960_ and _037566_ at 120.937 39.024 um, ...
    fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: be_update_record[33] and net15424 at 185.916 20.683 um

Drc, rtl, gatesim, mutants and goals had not ended in that run, whose
output stops at 09:31 UTC with no verdict; the whole run below gives them.

The worst setup path runs from ``be_update_record[34]`` through the port's
inverter and four decode gates into F2. Its data part takes 712 ps against
about 400 ps that the port budget leaves it:

::

    0.6100    1.0229 ^ input external delay
    0.0684    1.0913 ^ be_update_record[34] (in)
    0.0954    1.1867 v spare_3_inv/Y (INVx1_ASAP7_75t_L)
    0.1805    1.3672 ^ spare_17_nand/Y (NAND2x1_ASAP7_75t_L)
    0.1697    1.5369 ^ spare_14_ao/Y (AO22x1_ASAP7_75t_L)
    0.1318    1.6687 ^ spare_5_ao/Y (AO22x1_ASAP7_75t_L)
    0.0662    1.7349 ^ spare_16_ao/Y (AO22x1_ASAP7_75t_L)
              1.4233   data required time
             -0.3117   slack (VIOLATED)

The hold miss at SS, 0.28 ps from ``itlb_ppn[14]`` into
``u_icache.fill_ppn_q[14]``, lies on a path that B0 does not touch, and its
cause was not found. Electrical is A0's, and B0 adds no port to the list of
ports that meet logic.

The whole run was made once more from 10:08 to 10:33 UTC on eight cores,
with nothing else large beside it (``runs/excerpts/b0_signoff_full.txt``).
It gave SIGNOFF FAIL with 23 checks passed. Gatesim (24 items), mutants,
rtl and goals passed, and drc failed on 14 markers, all corner or edge
spacing on M2 to M4 where rerouted B0 nets pass held A0 nets, the same class
as the routing markers:

::

    fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (184.67, 99.30) in ifu, ...
    fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (180.82, 86.43) in ifu, ...
    fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (173.88, 105.47) in ifu, ...

The record check failed because ``runs/signoff.csv`` held no row for
``ifu_b0``, and a run with ``--record`` followed. Frozen, routing, ir, slack
and electrical stand open on their rows in ``signoff/pending``.

6.7 Views
---------

``make views REV=b0`` wrote the views of this B0 in 12 minutes, each read
back in a session of its own, with the B0 layout taken as it stands (make
was told to keep it, since the stage's scripts had changed after it was
made). The abstract equals A0's, 208.224 x 131.76 um with 987 signal pins.
Timed on the views, the functional mode reads -312.3 ps setup at SS and
-0.8 ps hold at FF, as on the layout, and the ``be_*`` inputs keep -214.7
ps of setup slack at SS against their 610 ps budget, because of F2.

::

   views: func  ss setup  -312.3 ps (layout  -312.3)  hold     0.2 ps (layout     0.2)
   views: func  ff setup    51.1 ps (layout    51.1)  hold    -0.8 ps (layout    -0.8)
   views: back_end_in     610.0    -214.7   -118.8   -118.8       1.6     44.5     44.5


7. What failed or went unchecked
=================================

B0 misses setup at SS: the update decode's register F2 by 321 ps, and A0
paths behind the tapped net ``_031960_`` by up to 47.8 ps. The decode cannot
meet its 610 ps input budget across the east region with one-inverter
spare groups 25 to 67 um from the record bits' pins and the kind and valid
pins 90 um away. Registering the depth-0 term by the record pins and the
valid return term by the kind pins, each on a spare flop, and joining them
after the flops gives the same function at the same cycle, with the long
wire in a cycle of its own, but it changes ``eco/b0_rtl.patch`` and was not
tried. The hold mux of F1 and F1 itself belong by the usable hit's source,
so that only F1's output crosses to the select logic and ``_031960_`` is not
stretched. The select register's two pins keep 53 and 59 ps, under the
specification's 100 ps.

The route leaves 59 spacing markers against held nets (section 6.6). The
held nets are special wiring in the scratch session, and the router
reported none of these markers there. Holding them as routed nets, in a
window small enough for the memory, is the next thing to try.

``frozen`` still fails ``layer/M1`` under signoff 1.6d, on every new VIA12,
although the XOR shows M1 unchanged. The stage as committed was not run from
end to end in one piece: batches 01 to 07 ran at four threads and the rest at
two, and the freed driver's landing and the port nets' enclosures were
spliced in after the route by the fixed stage steps. Two route sessions went
over 9 GB and were stopped by a memory watch outside the flow, and the batch
of long nets reached 8.3 GB at two threads on a window of 153 by 131 um, so
the 10 GB that an ECO may take beside a detailed route of A0 holds with
little to spare. The route's own report and batch logs were lost to a second
make and rebuilt as section 6.3 says. Gate g6 inverts the output of the port
inverter g4 again, a gate that a mapping aware of the port inverters would
save. ``b0_eco.py verify`` and the patch check compare over 8,192 simulated
patterns, and prove by SAT only the points behind the new registers and
newly read ports.
