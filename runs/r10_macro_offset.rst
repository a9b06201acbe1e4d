r10: macro clock offset aimed at 0.25 ns (from the tree, not finished)
======================================================================

r09's layout rebuilt from the clock tree with the tree balance aiming the
macro pairs 0.25 ns ahead of the registers instead of 0.38 ns (commit
e79e499), 8 threads, in a work folder of its own (``make gds
WORK=build/flow_r10``). On r09 the aim of 0.38 ns on the scaled estimates
routed to 0.411 to 0.500 ns at slow on sign-off's parasitics, outside the
0.2 to 0.4 ns window, and the early macro pins set the 0.674 ns skew.

The run was judged at global route and was still in detailed routing when
the session stopped, so it has no routed database, no sign-off and no
record of its own checks beyond these figures.

``scripts/check_clock.tcl`` on each run's global-route database (slow,
estimated from the global routes with the platform's nominal figures, so
the absolute values read low against sign-off's parasitics; the change
between the runs is what counts):

=========================== ====================== ======================
Figure, slow                r09 (aim 0.38 ns)      r10 (aim 0.25 ns)
=========================== ====================== ======================
clk_core skew               0.560 ns               0.462 ns
Macro pins ahead            0.360 to 0.442 ns      0.197 to 0.345 ns
Latest sink                 2.148 ns               2.149 ns
Setup, global route         +0.105 ns              +0.099 ns
Hold, global route          +0.080 ns              +0.080 ns
Global route overflow       0                      0
=========================== ====================== ======================

On r09 the routed figures on sign-off's parasitics were 0.674 ns of skew
and 0.411 to 0.500 ns, about 0.05 ns more offset and 0.11 ns more skew than
at global route. Carried over, r10 would route to about 0.25 to 0.40 ns and
about 0.58 ns of skew: inside both targets, with little room on either. The
spread of the macro offsets grew from 0.08 to 0.15 ns, and one pair sits
near the lower edge. Hold at the macro address pins must be read again on
the routed layout, since later macro clocks take from it (r09: +0.016 ns
at fast).
