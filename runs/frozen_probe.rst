#####################################
Probe of the frozen check's M1 item
#####################################

B0's configuration freezes M1, and on B0 of the second release run the
frozen check counted 81 nets under ``layer/M1``, each with a VIA12 that A0
lacks, while the layout XOR of M1 was clean. The first two items it printed
were these:

::

    fail layer/M1: 81 changes: _008553_ (VIA12 new at 13.851 92.385), be_update_record[31] (VIA12 new at 144.207 2.745), ...

The probe decides what the item compares. The case that matters is a VIA12
kept at its A0 place on a new net, which a released spare input or a cut
load needs. ``be_update_record[31]`` is such a net, because its VIA12 lands
on the input of a spare inverter that A0 tied low.

1. Method
=========

``make b0-frozen-probe`` makes each case from A0's and B0's final DEF with
``eco/frozen_probe.py``, reads it into a database of its own with
``flow/frozen_probe.tcl``, and judges it with the frozen check alone:

::

    signoff run build/b0/probe/CASE.toml --only frozen -v --out build/signoff/probe-CASE

Each case's configuration is ``signoff/ifu_b0.toml`` with its ``odb`` set to
the case's database and ``[frozen] start`` set to A0's final database, so
that ``keep`` and ``layers`` are B0's own. The case layouts serve this check
only and are neither DRC- nor LVS-clean. The cases are given in the
following table. A moved via is shifted by one M1 track (36 nm) along its
M2 wire, and an M2 stub joins the old and new places.

==========  ======  =============================================================================
Case        Start   Change
==========  ======  =============================================================================
a0_same     A0      none
a0_moved    A0      the first VIA12 of ``_008553_`` moved by one track
a0_new_net  A0      the tie net's VIA12 on the spare inverter's input moved to
                    ``be_update_record[31]`` in the same place
b0_same     B0      none
own_net     B0      ``_008553_`` keeps its B0 pins and takes back its A0 wiring (case 1)
moved       B0      as ``own_net``, with the first VIA12 moved by one track (case 2)
new_net     B0      the VIA12 of ``be_update_record[31]`` at 144.207, 2.745 replaced by the tie
                    net's A0 via, in its A0 place, with its M1 patch there dropped (case 3)
==========  ======  =============================================================================

The spare inverter's pin is found as the one cell pin that
``be_update_record[31]`` takes from another net in B0, and the A0 via is
that net's VIA12 nearest the B0 landing.

2. Rehearsal on the platform's gcd example
==========================================

No routed A0 existed while this probe was prepared, because the rebuild of
A0 was stopped in global route, and B0 could not be made without it. The
rebuild's log ends as follows.

::

    make: *** [flow/route.mk:32: build/ifu/5_2_groute.odb] Terminated

The probe was therefore run on the platform's gcd example, routed by the
stock flow. Its B0 moves the input of inverter ``_328_`` from
``dpath.a_lt_b$in0[8]`` to the input port net ``req_msg[11]``, which is how
a released spare input is taken, and routes both nets again with the
incremental global route and the detailed route (0 violations). The router
landed ``req_msg[11]`` on that input 0.18 um from A0's via. The same script
and Tcl were used with the kit's R cell LEF, and the configuration held the
same ``[frozen]`` table with a gcd design file. The ``layer/M1`` item of
each case is given in the following table. The other seven items passed in
every case.

==========  ===================================================================================
Case        ``layer/M1``
==========  ===================================================================================
a0_same     pass, 0 changes
a0_moved    fail, 1 change: ``_005_ (VIA12 new at 3.249 5.085)``
a0_new_net  pass, 0 changes (2 nets rerouted)
b0_same     fail, 6 changes: ``_005_ (VIA12 new at 3.213 5.049)``, ``_009_``, ``clknet_0_clk``,
            ``clknet_2_1__leaf_clk``, ``dpath.a_lt_b$in0[8] (VIA12 gone from 7.425 6.705)``
            and 1 more
own_net     fail, 5 changes: ``_009_``, ``clknet_0_clk``, ``clknet_2_1__leaf_clk``,
            ``dpath.a_lt_b$in0[8]``, ``req_msg[11] (VIA12 new at 7.425 6.525)``
moved       fail, 6 changes: ``_005_ (VIA12 new at 3.249 5.085)`` and the other five of b0_same
new_net     fail, 4 changes: ``_005_``, ``_009_``, ``clknet_0_clk``, ``clknet_2_1__leaf_clk``
==========  ===================================================================================

The item names a net once, with the first shape that the other side lacks,
and it prints five names at most (``report.json`` holds the same text). In
``new_net`` both the new net and the old net's ``gone from`` item cleared,
so the check compares each net's M1 shapes with those of all nets on the
other side, and a via in its A0 place with A0's via definition is not
counted, whatever its net. The router also landed the VIA12 of four nets
that the change did not touch (two of them clock nets) in new places.

3. On B0 of the gated A0
========================

``make b0-frozen-probe`` then ran on the B0 of the gated A0 that
``runs/eco_b0.rst`` section 12 describes (its ``build/b0`` folder, whose
sign-off counted 91 items under ``layer/M1``), with these settings:

::

    make b0-frozen-probe B0_DIR=build/b0 PROBE_OWN_NET='_000000_' \
      PROBE_NEW_NET='be_update_record[32]' PROBE_AT='194.859 17.865'

The target's default nets did not fit this B0. ``_008553_`` has other pins
in it, so its A0 wiring cannot stand for it (the script stops on that), and
no net that the change routed again kept its pins: every one of the 94
touched nets gained or lost a pin. Case 1 was therefore run on
``_000000_``, an untouched net with three VIA12, which makes ``own_net`` the
same layout as ``b0_same``; it says nothing of its own, and case 1 as the
plan meant it (a touched net's via put back in its A0 place) was not run.
Case 3 used ``be_update_record[32]``, which B0 lands at 194.859, 17.865 on
the input of spare inverter ``spare_168_inv`` that A0 tied low through
``spare_168_low``, whose VIA12 stands 18 nm away at 194.877, 17.865. The
``layer/M1`` item of each case is given in the following table; the other
items of the check were not read.

==========  ========  ================================================================================
Case        Result    ``layer/M1``
==========  ========  ================================================================================
a0_same     pass      0 changes
a0_moved    fail      1 change: ``_000000_ (VIA12 new at 47.637 31.131)``
a0_new_net  pass      0 changes: the tie net's VIA12 handed to ``be_update_record[32]`` in its place
b0_same     fail      91 changes: ``_008553_ (VIA12 new at 15.579 96.075)``, ``_008554_``,
                      ``be_update_record[32] (VIA12 new at 194.859 17.865)``, ``be_update_record[33]``,
                      ``be_update_record[34]`` and 86 more
own_net     fail      91 changes, as ``b0_same`` (``_000000_`` is untouched)
moved       fail      92 changes: ``_000000_ (VIA12 new at 47.637 31.131)`` and the 91 of ``b0_same``
new_net     fail      90 changes: the 91 of ``b0_same`` less ``be_update_record[32]``
==========  ========  ================================================================================

So on the design too a VIA12 in its A0 place with A0's via is not counted,
whatever net it serves now, and a via one track away is. The item compares
places and via definitions; it does not key a via by its net.

4. Conclusion
=============

The third case passes on the rehearsal and on B0, so the item is not a
limit of the command that no metal-only change can meet: ``layer/M1``
can pass if every B0 connection lands exactly on a VIA12 that A0 has. A
released spare input and a cut load have one (the tie net's via and the
load's old via). A spare output has none, since A0 leaves it unconnected,
so A0 needs a landing and a short M2 stub on each spare output, and the B0
route must keep every A0 landing in place, where the router's own access
point lay 18 nm to 0.18 um away. Neither is built: the A0 landings change
A0's layout and need a new detailed route of A0, and the B0 route has no
step that holds a landing. The ``signoff/pending`` row for the item
therefore no longer starts with ``tool:``: the item is the design's to meet,
and the layout XOR of M1, which is clean, is no stand-in for it.

5. What failed or went unchecked
================================

On the design the probe ran on one B0 only, the one of ``runs/eco_b0.rst``
section 12, and not on the B0 of section 13, whose mapping differs. Case 1
was run on an untouched net, so it repeats ``b0_same``, and a touched net's
via put back in its A0 place was not judged. Case 3 rests on one via. The
target's default nets (``_008553_``, ``be_update_record[31]``) fit neither
B0 of the gated A0 and must be set on the command line, as above.

Only the database step was tried on ``ifu``. A0's clock-tree database,
written out as DEF, was read back by ``flow/frozen_probe.tcl`` with the
macros and without a warning, once the soft partial blockages that the DEF
reader refuses were left out. Its frozen check then stopped in the netlist
of that stage, where an instance and a net are both named
``macro_clock_0``, so the check itself needs the routed database.
