##########################################
DRC windows drawn on release 1.1's layouts
##########################################

The ``drc`` check of the sign-off command runs the kit's deck on a sample of
the die's 294 windows of 10 um (21 columns by 14 rows on 208.224 x 131.760
um), 59 of them in a run, and ``--seed N`` draws another sample. Each run
below is ``signoff run signoff/ifu.toml --only drc --seed N -j 2`` (or
``signoff/ifu_b0.toml``) on the layouts of release 1.1 (``runs/release.rst``,
section 13), beside other work. ``flow/drc_windows.py`` places each drawn
window on the grid and gives each window that no run drew its share under
the placed macros; its output is in ``runs/excerpts/drc_windows_a0.txt`` and
``runs/excerpts/drc_windows_b0.txt``.

1. A0
=====

===========================  ==========  ===============  ============  ========
Run                          Verdict     Judged markers   New windows   Minutes
===========================  ==========  ===============  ============  ========
release 1.1 sign-off         pass        0                59            -
seed 2                       pass        0                40            19.5
seed 3                       pass        0                33            20.1
seed 4                       pass        0                17            21.6
seed 5                       pass        0                12            21.3
seed 6                       pass        0                11            23.7
seed 7                       pass        0                10            22.8
seed 8                       pass        0                8             20.0
seed 9                       pass        0                3             19.8
seed 10                      pass        0                5             18.9
seed 11                      pass        0                2             19.7
===========================  ==========  ===============  ============  ========

Seeds 12 and 13 were still running when this record was written and
are not in it. Eleven draws reached 200 of the 294 windows, with no judged marker in any
(the markers of the 18 rules that stock blocks break too are counted apart
by the command and not judged). 94 windows were never drawn, and the draws
add fewer new windows each time (2 in the last). None of the 200 drawn
windows lies 90% or more under macros, while 40 of the 94 never drawn do,
and 47 more lie 19 to 78% under macros; 7 never-drawn windows lie under
10%. The draw thus appears to pass over windows that hold mostly macro
abstracts, so further seeds are unlikely to reach them (an inference from
these counts, not from the command's code). The deck has not been run on
those 94 windows of A0, listed in the excerpt, most of which lie over
macros and the wiring and supply straps above them.

2. B0
=====

===========================  ==========  ===============  ============
Run                          Verdict     Judged markers   New windows
===========================  ==========  ===============  ============
release 1.1 sign-off         open        17               59
seed 2                       open        11               40
seed 3                       open        9                33
===========================  ==========  ===============  ============

A seed draws the same windows on B0 as on A0: the windows never drawn after
the sign-off draw and seeds 2 and 3 are the same 162 on both layouts. The
markers are M2.S.6 and M3.S.6 corner spacing in every draw and M4.S.2 line
spacing in two, all of them at nets that B0's route changed, the class of
the routing check's markers, which that check counts on the whole die (63,
``runs/release.rst``, section 13). Further B0 seeds were
still running when this record was written and are not in it. The
``ifu_b0:drc`` row stands for B0's markers.
