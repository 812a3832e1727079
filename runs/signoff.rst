####################################
Sign-off run of the frozen RTL, A0
####################################

The detailed route of the frozen RTL did not finish (``runs/routing.rst``),
so the whole ``signoff run signoff/ifu.toml`` was run on the last database
there was: the global route of the frozen RTL (commit e6482d5, with the flow
and configuration of commit c02c638) after the finish stage's fill, written
as ``build/ifu/6_final.odb`` with its DEF, netlist and a GDS streamed from
it. Both modes and both corners were configured. It took 20 minutes, and its
lines are in ``runs/excerpts/signoff_full.txt``. The checks' outcomes are
given in the following table.

==============================  =================  =========================================
Checks                          Outcome            Cause
==============================  =================  =========================================
design, size, structure,        pass               47 unread update-port bits listed under
equiv, rtl, crossings                              ``[[allow]]``; ``rtl`` rests on random
                                                   cycles for 29 of 19,852 points
placement, macros, grid         pass
bench, coverage, mutants        open               ``+test=review`` fails on plan review S5
                                                   at the frozen RTL (fixed at 3de3695)
goals                           fail               the taken-branch goal is met by the other
                                                   runs' figure, so its pending row was
                                                   stale for this run
gatesim                         fail, 22 runs      the bench judged ``reg_ack`` from the
                                                   first ``reg_clk`` edge, before the
                                                   port's reset takes effect at the third
routing, lvs                    fail               no detailed route: 72,107 signal nets
                                                   open
parasitics and every timing     error              extraction found no routed net
check, power, ir
drc                             fail               437 M6.W.2 and 2,312 V6.S.1-2-3 markers
                                                   in the power grid's via stacks
antenna, levels, faults,        not applicable
frozen, rebuilt, lock
record                          error              no runs/signoff.csv yet
==============================  =================  =========================================

The DRC markers are the power grid's, not the router's. M6 allows widths up
to 0.64 um, and the landing pad of a stack from an M5 macro strap to a 0.8 um
M8 strap is 0.8 um tall (M6.W.2, at the bottom edge of the data macros). The
V6 cuts of the stacks from the M2 rails to M9 stand closer than 45 nm
(V6.S.1-2-3, in the core grid below the macros). The macro grid's M8 straps
should take a width of the table (0.544 um), and the core grid's stacks a
``-cut_pitch``, both in ``flow/pdn.tcl``. The deck ran on 59 of the die's 294
windows.

The gate-level failures all read "reg_ack rises while reg_rst_n is
asserted" at about 6 ns, from the random starts of the synthesized and
final netlists. The register port's logic enters reset only at the third
``reg_clk`` edge after its pin falls, so at power-up ``reg_ack`` may hold any
value until then, and the bench now judges it from that edge on. The
gate-level runs were repeated with the corrected bench, with the result
given below.

With the corrected bench (``signoff run --only gatesim``), 20 of the 22
gate-level items pass: every run on the synthesized and on the final
netlist from three random starts and from all ones, except ``+test=review``,
which fails on both netlists exactly as on the RTL (plan review S5).

What failed or went unchecked: routing, LVS, extraction, every timing check
at SS and FF in both modes, power and IR drop could not be judged, because
no routed database exists. The constraint checks (sdc, constrained,
exceptions) pass in the early run on the placement that CI makes, so they
are not in the pending list. The next full run needs the detailed route of a
layout without the overflow over the data macros, and the power grid fixes
above.

``runs/signoff.csv`` is written by ``signoff run signoff/ifu.toml --only
design,bench,coverage,mutants --record`` and holds the bench figures of commit
3de3695, against which the record check compares later runs.
