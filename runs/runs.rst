###############
Runs of ``ifu``
###############

Each run that decided something is listed in the following table, failed ones
too, with a record beside this file. Setup figures are at SS (0.63 V, 100 C)
with 5% derate and 33 ps of uncertainty, and hold at FF. Clocks are ideal
before the clock tree. A dash means that the stage did not produce the figure.

=====================  ===========  =============  ==========  ==========  ==========  ========  =====  ================  ====================
Run                    ABC target   Stage reached  WNS (ps)    TNS (ns)    Hold (ps)   Overflow  DRC    Cell area (um2)   Record
=====================  ===========  =============  ==========  ==========  ==========  ========  =====  ================  ====================
sizing, depth 3/4/6    520 ps       synthesis      -           -           -           -         -      6,170 to 6,758    ``sizing.rst``
place, early RTL       500 ps       repair         -2.4        -0.008      -           -         -      7,917             ``placement.rst``
place, full RTL        520 ps       repair         -247.8      -44.4       -           -         -      7,924             ``placement.rst``
place, target split    400 ps       repair         -223.4      -44.0       -           -         -      -                 ``placement.rst``
place, select copy     400 ps       repair         -67.9       -0.306      -           -         -      8,423             ``placement.rst``
clock tree, run 1      520 ps       tree, repair   -204.5      -33.8       -90.3 SS    -         -      -                 ``clock_tree.rst``
global route, run 1    520 ps       stopped        -           -           -81.3 FF    yes       -      -                 ``clock_tree.rst``
route probe, M6 0.25   400 ps       global route   -           -           -           5,675     -      -                 ``routing.rst``
route probe, M6 0.10   400 ps       global route   -           -           -           2         -      -                 ``routing.rst``
clock tree, clones     400 ps       tree, repair   -63.5       -0.379      +4.3 FF     -         -      -                 ``clock_tree.rst``
place, frozen RTL      400 ps       repair         -1.4        -0.003      -           -         -      7,220 synth       ``placement.rst``
clock tree, frozen     400 ps       tree, repair   -24.6       -0.205      +3.6 FF     -         -      -                 ``clock_tree.rst``
groute, trunk rules    400 ps       stopped        -           -           -           yes       -      -                 ``routing.rst``
global route, frozen   400 ps       global route   -775.2      -135.3      -78.2 FF    773       -      -                 ``routing.rst``
droute, frozen         400 ps       stopped        -           -           -           -         65012  -                 ``routing.rst``
sign-off, frozen       400 ps       global route   -           -           -           773       2749   8,917             ``signoff.rst``
probe, east wall       400 ps       global route   -50.1       -2.03       -           0         -      -                 ``routing.rst``
probe, west wall       400 ps       global route   -38.0       -2.35       -           0         -      -                 ``routing.rst``
place, west wall       400 ps       repair         +5.2        0.000       -           -         -      7,492 synth       ``placement.rst``
probe, west, frozen    400 ps       global route   -26.9       -1.08       -           0         -      -                 ``routing.rst``
clock tree, west wall  400 ps       tree, repair   -0.4        -0.001      +4.8 FF     -         -      -                 ``clock_tree.rst``
global route, west     400 ps       route, repair  +0.1        0.000       -0.8 FF     0         -      -                 ``routing.rst``
droute, west wall      400 ps       stopped        -           -           -           -         17783  -                 ``routing.rst``
place, layered grid    400 ps       repair         -1.2        -0.004      -           -         -      7,492 synth       ``routing.rst``
clock tree, layered    400 ps       tree, repair   -12.0       -0.027      +4.6 FF     -         -      -                 ``clock_tree.rst``
global route, layered  400 ps       route, repair  -0.1        -0.000      +4.9 FF     0         -      -                 ``routing.rst``
droute, layered grid   400 ps       routed         -41.6       -1.19       +1.9 FF     -         0      -                 ``routing.rst``
eco, routed            400 ps       stopped        -41.6       -1.19       +1.9 FF     -         -      -                 ``routing.rst``
sign-off, stale rows   400 ps       routed, GDS    -41.6       -1.19       +1.9 FF     0         0      9,268             ``signoff.rst``
sign-off, routed       400 ps       routed, GDS    -41.6       -1.19       +1.9 FF     0         0      9,268             ``signoff.rst``
ir probe, first grid   400 ps       ir only        -           -           -           -         -      -                 ``ir.rst``
route probe, first     400 ps       global route   -87.4       -5.08       -           0         -      -                 ``ir.rst``
route probe, grid C    400 ps       global route   -85.6       -5.43       -           0         -      -                 ``ir.rst``
ir, grid C 2.60%       400 ps       ir only        -           -           -           -         -      -                 ``ir.rst``
route estimate, rc     400 ps       global route   -25.5       -0.755      +2.7 FF     0         -      -                 ``correlation.rst``
eco, full repair       400 ps       stopped        -           -           -           -         -      -                 ``eco.rst``
eco, Vt swaps          400 ps       routed, ECO    +3.4        0.000       +1.9 FF     -         0 new  -                 ``eco.rst``
length decoder, F2     400 ps       synthesis      -           -           -           -         -      -                 ``lendec.rst``
views, 49b31c8         400 ps       views          -41.6       -1.19       +1.9 FF     -         -      -                 ``views.rst``
bench, B0 patch        -            bench          -           -           -           -         -      -                 ``b0_bench.rst``
probe, B0 points       400 ps       tree, repair   -72.6       -1.78       +0.4 FF     -         -      -                 ``closure.rst``
ci, open supplies      400 ps       stopped        -           -           -           -         -      -                 ``closure.rst``
ci, held scan link     400 ps       stopped        -           -           -           -         -      -                 ``closure.rst``
place, closure         400 ps       repair         -4.2        -0.021      -           -         -      -                 ``closure.rst``
clock tree, closure    400 ps       tree, repair   -28.0       -0.122      +4.7 FF     -         -      -                 ``closure.rst``
global route, closure  400 ps       route, repair  -16.6       -0.167      +4.8 FF     0         -      -                 ``closure.rst``
droute, closure 1      400 ps       stopped        -           -           -           -         -      -                 ``closure.rst``
eco B0, stand-in       400 ps       routed, GDS    -41.6       -1.66       +1.9 FF     -         0      9,268             ``eco_b0.rst``
eco B0 on 49b31c8      400 ps       stopped        -           -           -           -         1      -                 ``eco_b0.rst``
eco B0, A0 droute      400 ps       stopped        -           -           -           -         554    -                 ``eco_b0.rst``
droute, closure 2      400 ps       routed         -30.8       -0.230      -0.7 FF     -         0      -                 ``closure.rst``
eco, closure repair    400 ps       stopped        -2.9 est.   -0.003      +5.0 FF     -         1,194  -                 ``closure.rst``
eco, closure swaps     400 ps       routed, ECO    -5.4        -0.014      -0.7 FF     -         0 new  -                 ``closure.rst``
sign-off, closure      400 ps       routed, GDS    -5.4        -0.014      -0.75 FF    0         0      9,640             ``closure.rst``
place, release         400 ps       repair         -3.0        -0.011      -           -         -      -                 ``release.rst``
clock tree, release    400 ps       tree, repair   -14.5       -0.046      +5.0 FF     -         -      -                 ``release.rst``
global route, release  400 ps       route, repair  -10.0       -0.074      +10.9 FF    0         -      -                 ``release.rst``
droute, release        400 ps       routed         -34.0       -0.462      -0.5 FF     -         0      -                 ``release.rst``
eco, release swaps     400 ps       routed, ECO    +2.0        0.000       -0.5 FF     -         0 new  -                 ``release.rst``
finish, release        400 ps       stopped        +2.0        0.000       -0.5 FF     -         -      -                 ``release.rst``
eco B0, closure A0     400 ps       routed, GDS    -311.7      -1.414      -0.77 FF    -         59     9,640             ``eco_b0.rst``
sign-off, release      400 ps       routed, GDS    +10.1       0.000       -0.48 FF    0         0      9,792             ``release.rst``
views, release A0      400 ps       views          +10.1       0.000       -0.5 FF     -         -      -                 ``release.rst``
eco B0, release edit   400 ps       stopped        -           -           -           -         -      -                 ``release.rst``
eco B0, release route  400 ps       stopped        -           -           -           -         4      -                 ``release.rst``
views, B0 closure A0   400 ps       views          -312.3      -           -0.8 FF     -         -      -                 ``eco_b0.rst``
eco B0, placed est.    400 ps       edit           -3.0 est.   -0.011      -           -         -      -                 ``eco_b0.rst``
eco B0, tree est.      400 ps       edit           -29.0 est.  -0.841      +5.0 FF     -         -      -                 ``eco_b0.rst``
eco B0, groute est.    400 ps       edit           -19.3 est.  -0.317      +5.1 FF     -         -      -                 ``eco_b0.rst``
eco B0, groute proofs  400 ps       equiv, rtl     -           -           -           -         -      -                 ``eco_b0.rst``
eco B0 held, placed    400 ps       spliced DEF    -           -           -           -         0      -                 ``eco_b0.rst``
eco B0 held, window    400 ps       spliced DEF    -           -           -           -         0      -                 ``eco_b0.rst``
place, release 2       400 ps       repair         -3.0        -0.011      -           -         -      -                 ``release.rst``
clock tree, release 2  400 ps       tree, repair   -14.5       -0.046      +5.0 FF     -         -      -                 ``release.rst``
groute, release 2      400 ps       route, repair  -10.0       -0.074      +10.9 FF    0         -      -                 ``release.rst``
droute, release 2      400 ps       stopped        -           -           -           -         -      -                 ``release.rst``
droute, release 2b     400 ps       routed         -34.0       -0.462      -0.5 FF     -         0      -                 ``release.rst``
eco, release 2         400 ps       194 Vt swaps   +2.0        0.000       +0.1 FF     -         0      -                 ``release.rst``
sign-off, release 2    400 ps       routed, GDS    +10.1       0.000       +0.104 FF   0         0      9,792             ``release.rst``
eco B0 est., rel. 2    400 ps       route stopped  +124.5      -           +11.8 FF    -         -      -                 ``eco_b0.rst``
eco trials 2, tree DB  400 ps       tree, trials   -29.0 est.  -0.841      -10.6 FF    -         -      -                 ``eco.rst``
hold buffers, groute   400 ps       placed, read   -19.3 est.  -0.317      +0.04 FF    -         -      -                 ``eco.rst``
eco B0 batch, 10 iter  400 ps       one batch      -           -           -           -         4      -                 ``eco_b0.rst``
eco trials, tree DB    400 ps       tree, trials   -29.0 est.  -0.841      -10.6 FF    -         -      -                 ``eco.rst``
sign-off, release 2c   400 ps       routed, GDS    +10.1       0.000       +0.104 FF   0         0      9,792             ``release.rst``
eco B0, whole die      400 ps       one session    -           -           -           -         9      -                 ``eco_b0.rst``
eco B0 round, held in  400 ps       scratch round  -           -           -           -         87     -                 ``eco_b0.rst``
eco B0 round, keepout  400 ps       stopped        -           -           -           -         68     -                 ``eco_b0.rst``
eco B0, release 2      400 ps       routed, GDS    +3.1        0.000       +0.3 FF     -         72     -                 ``eco_b0.rst``
sign-off B0, rel. 2    400 ps       routed, GDS    +5.0        0.000       +0.297 FF   0         67     9,792             ``eco_b0.rst``
views, B0 release 2    400 ps       views          +5.0        -           +0.3 FF     -         -      -                 ``eco_b0.rst``
sign-off B0, rel. 2b   400 ps       routed, GDS    +5.0        0.000       +0.297 FF   0         67     9,792             ``eco_b0.rst``
release 3, A0          400 ps       routed, GDS    +10.1       0.000       +0.104 FF   0         0      9,792             ``release.rst``
release 3, B0          400 ps       routed, GDS    +5.0        0.000       +0.297 FF   0         67     9,792             ``release.rst``
IR probe E, gated      400 ps       placement      -141.8      -4.711      -           -         -      -                 ``ir.rst``
IR probe G, columns    400 ps       global route   -360.2      -100.6      -42.7 FF    13        -      -                 ``ir.rst``
IR probe C, all east   400 ps       placement      -693.6      -103.1      -           -         -      -                 ``ir.rst``
gated A0, E            400 ps       global route   -20.1       -0.132      +9.6 FF     0         -      -                 ``ir.rst``
sign-off, gated A0     400 ps       routed, GDS    +5.8        0.000       +3.2 FF     0         0      9,775             ``ir.rst``
eco B0, gated A0       400 ps       routed, GDS    met         -           -23.0 FF    -         46     -                 ``eco_b0.rst``
release 1.1, A0        400 ps       routed, GDS    +5.8        0.000       +3.2 FF     0         0      9,775             ``release.rst``
release 1.1, B0        400 ps       routed, GDS    +5.7        0.000       +2.7 FF     0         63     9,775             ``release.rst``
views, release 1.1     400 ps       views          +4.6        -           +2.3 FF     -         -      -                 ``release.rst``
eco B0, shorts round   400 ps       stopped        -           -           -           -         2      -                 ``eco_b0.rst``
place, 568a808         400 ps       repair         -4.0        -0.012      -           -         -      -                 ``release.rst``
place, a3e7143         400 ps       placement      -142.8      -8.581      -           -         -      -                 ``release.rst``
run 1683cab, A0        400 ps       global route   -109.3      -0.452      +8.2 FF     0         -      -                 ``release.rst``
run 1683cab, A0        400 ps       routed         -145.2      -0.978      +1.7 FF     -         0      -                 ``release.rst``
sign-off, 1683cab A0   400 ps       routed, GDS    -79.1       -0.282      +3.4 FF     0         0      10,442            ``release.rst``
full repair, 1683cab   400 ps       stopped        -59.6 est.  -0.158      +7.4 FF     -         -      -                 ``release.rst``
move trial, 1683cab    400 ps       stopped        -           -           -           -         -      -                 ``eco.rst``
moved regs, db713b5    400 ps       stopped        -           -           -           -         982    -                 ``eco.rst``
moved regs, 1683cab    400 ps       routed         -56.4       -0.389      +2.4 FF     -         0      -                 ``eco.rst``
sign-off, 68ebc60 A0   400 ps       routed, GDS    -4.6        -0.005      +2.9 FF     0         0      10,442            ``release.rst``
sign-off, 68ebc60 B0   400 ps       routed, GDS    -2.9        -0.003      +2.9 FF     0         78     10,442            ``release.rst``
layout again, c9d8247  400 ps       stopped        -67.9       -0.333      +4.3 FF     -         -      -                 ``release.rst``
ECO opening probe      400 ps       probe          -57.5       -0.381      +0.7 FF     -         -      -                 ``eco.rst``
layout, cd4f9e7        400 ps       routed         -4.5        -0.011      +6.2 FF     0         0      -                 ``release.rst``
ECO move, cd4f9e7      400 ps       stopped        -4.5        -0.011      +6.2 FF     -         -      -                 ``release.rst``
sign-off, 31c6523 A0   400 ps       routed, GDS    +6.5        0.000       +6.2 FF     0         0      10,107            ``release.rst``
sign-off, 31c6523 B0   400 ps       routed, GDS    +6.1        0.000       +6.3 FF     0         75     10,107            ``release.rst``
A0 rebuilt, 129fe70    400 ps       routed, GDS    +6.5        0.000       +6.2 FF     0         0      10,107            ``eco_b0.rst``
B0 M4 round, try 1     400 ps       stopped        -           -           -           -         -      -                 ``eco_b0.rst``
B0 with M4 round       400 ps       routed, GDS    +6.1        0.000       +6.3 FF     0         71     10,107            ``eco_b0.rst``
=====================  ===========  =============  ==========  ==========  ==========  ========  =====  ================  ====================
