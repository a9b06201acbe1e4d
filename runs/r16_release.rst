r16: release 1.4 build
======================

Run r16 is the build of release 1.4 on 8 threads. It was built in a
worktree of main whose build folder began as a copy of r15's. The stages up
to placement have the same inputs as in r15 and were not run again. From the
clock tree stage on, every stage ran with the flow of this release as it
landed (commits 5033821, 1822880 and a8f467f), in the course described
below. The RTL is that of commit 0ac22dc, as in every release. The figures
were recorded with ``--record`` in a run of their own (commit cc4ca92), and
``make signoff NUM_CORES=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release`` then
gave SIGNOFF PASS yasso_mrc: 30 passed (not applicable: frozen, rebuilt,
levels, faults). A fresh clone of cc4ca92 rebuilt the layout from synthesis
(see Rebuild from a fresh clone).

The trim stage of r16 ran before commit a8f467f, with the repair round's
earlier scripts. These leave the dont_touch mark of a net kept as routed in
the database (design review F29), so ``clk_core_channel3``, kept as routed in
the trim's second attempt, carries the mark in r16's later databases. Its
content stamp was brought up to date by hand rather than the stage run
again.

On 8 threads the tree stage took 3 minutes, the global route 3, the
detailed route 33, the new trim stage 10, the trunk stage 11 (two patch
routes), the post-route repair 27 (round 1 needed five attempts) and the
filler cells, final report and GDS about 9.

Trunk width
-----------

In r15 the trunk stage's patch route left three markers after its fourth
try, so every one of the 194 neighbours kept its old wire and 55 of the 487
nets above the leaves kept a piece at the minimum width. The stage was
changed one cause at a time, first on r15's router database and then on
r16's:

=============================================================== ========== =============
Trunk stage                                                     Database   Nets narrow
=============================================================== ========== =============
r15 as released (every neighbour back at any marker)            r15        55
held signal net at each marker, only its movers narrowed        r15        18
clock pieces next to a marker narrowed first                    r15        17
narrow pieces tried again after the route, ten gap patches,     r15        12
new shapes of a trial checked against each other
the same stage                                                  r16        10
pieces still narrow widened to one side, in place               r16        7
pieces widened to one side in the ripping pass and in place     r16        0
=============================================================== ========== =============

On the seven nets that the patches in place left, the first shape in the
way was a signal net's wire on five and another clock net on two. The
released stage also widens to one side in its ripping pass, which routes
such signal nets again, and left none. On r16's tree the 777 tapered pieces
lay on 316 nets. The first patch route left 21
markers, which narrowed 30 pieces and held 7 signal nets at their routed
wires, and the second route was clean (190 nets routed again). Seven of the
narrowed pieces widened in place after the route, and 25 pieces were
widened to one side, 2 in the ripping pass and 23 in place at the end:

::

  trunk_width: 316 clock nets with tapered pieces, 777 tapered paths with wire segments
  trunk_width: 752 paths widened (96 beside nets to be routed again), 25 widened to one side,
               0 kept at the default width, 316 nets widened over every piece, 430 patches tried

All 483 nets above the leaves were double width over their whole length
after the trunk stage. The post-route repair then put an antenna diode
(``ANTENNA_280``) on ``clk_core_channel0`` and routed that net again, and
the router tapered it at a pin, so ``make check-trunk`` on the final layout
finds 482 of 483 (design review F31). That net stays in
``signoff/pending``. Sign-off's DRC with the kit's deck finds no marker at
the one-sided patches.

Skew at slow
------------

The tree stage now sizes the pair buffer as well as the delay cell ahead of
it and aims at a 0.26 ns lead. On r16's placement it set the leads at 0.247
to 0.292 ns, but at the global route they read 0.205 to 0.381 ns, so the
estimate alone is not enough (design review F26). The new trim stage
(``flow/macro_trim.tcl``) runs as one repair round on the router's
database. It times all 100 combinations of the pair buffer and the two
delay cells ahead of it on the round's own extraction, and takes for each
pair the one nearest 0.27 ns:

=============== ==================================== =========== ==================================== =========
Pair            Router's database                    Lead        After the trim                       Lead
=============== ==================================== =========== ==================================== =========
north0          ``buf_2``, ``sd2``, ``sd1``          0.351 ns    ``buf_4``, ``sd2``, ``sd2``          0.277 ns
south0          ``buf_2``, ``sd2``, ``sd1``          0.364 ns    ``buf_4``, ``sd2``, ``sd2``          0.283 ns
north1          ``buf_8``, ``sd3``                   0.309 ns    ``buf_1``, ``sd3``                   0.248 ns
south1          ``buf_8``, ``sd3``                   0.317 ns    ``buf_1``, ``sd3``                   0.259 ns
north2          ``buf_1``, ``sd2``, ``sd1``          0.268 ns    unchanged                            0.258 ns
south2          ``buf_1``, ``sd2``, ``sd1``          0.311 ns    ``buf_2``, ``sd2``, ``sd2``          0.297 ns
north3          ``buf_2``, ``sd2``, ``sd1``          0.252 ns    ``buf_1``, ``sd1``, ``sd1``          0.267 ns
south3          ``buf_2``, ``sd2``, ``sd1``          0.290 ns    unchanged                            0.293 ns
=============== ==================================== =========== ==================================== =========

The cells are the pair buffer (``sg13g2_buf_*``) and the delay cells from
it up (``sg13g2_dlygate4sd*_1``), and the leads are those of the trim
stage's own extraction before and after it. The channel 3 tap net could not
be routed again in the second attempt, so it was kept as routed and the
delay cell on it kept its type. Channel 1's pairs have only one delay cell
of their own. On sign-off's parasitics the macro pins lead the registers'
mean by 0.239 to 0.282 ns at slow, and the skew at slow is 0.454 ns.

During the first trials the end of the incremental global route took the
wires of the nets whose cells the trim's trials had changed and changed
back, and the patch route then routed them as nets not its own (F27).

Post-route repair
-----------------

The repair of r16 met two faults before it converged (design review F29,
F30). Its first run kept ``g_bank[10].u_bank/men_q`` as routed in round 1
and left the ``men_q`` scan input of ``g_bank[11]`` at +0.050 ns of hold at
fast for every later round, because the dont_touch mark stayed in the
round's database; and ``g_bank[11]``'s ``A_BM[61]`` read 0.6045 ns of slew
at sign-off against 0.5952 ns, which ``repair_design`` on placement
estimates had seen and left. With the mark cleared at the end of each
round, a buffer for any macro input over its limit and six attempts a
round, the repair ran three rounds:

====== ========= ============================== ======================== ==========
Round  Attempts  Cells                          Nets routed again        Held nets
====== ========= ============================== ======================== ==========
1      5         49 added, 1 resized            112                      21
2      2         2 added                        4                        1
3      1         none                           none                     none
====== ========= ============================== ======================== ==========

Round 1 added 31 hold delay cells (``sg13g2_dlygate4sd3_1``), most of them
at macro address and enable pins whose hold the lower macro lead had taken,
13 ``sg13g2_buf_1`` and one ``buf_2`` from ``repair_design``'s fan-out
repair, the ``sg13g2_buf_4`` at ``g_bank[11]``'s ``A_BM[61]`` and three
antenna diodes. Round 2 added the delay cell for ``g_bank[11]``'s ``men_q``
scan input, which the net kept as routed in round 1 had held at +0.050 ns,
and one diode. The untouched-net check
passes after each post-route step: the trim stage routed 21 nets again (18
changed, 3 held nets at its markers; 0 of 38,686 others changed), the trunk
stage 190, and the repair 116 (22 of them held nets at its markers; 0 of
38,639 others changed).

Bars of release 1.4
-------------------

Sign-off figures of r16 with the release bars, and the project's checks
of ``make signoff`` on sign-off's parasitics:

============================== ======================== ================================ =========
Bar                            r15                      r16                              Met
============================== ======================== ================================ =========
Trunk width, nets above the    432 of 487               482 of 483 (0 narrow after the   1 net left,
leaves                                                  trunk stage)                     at most 8
                                                                                         (F31)
Skew, slow                     0.575 ns                 0.454 ns (bar 0.527, aim 0.50)   yes, aim
Skew, typ / fast               0.368 / 0.246 ns         0.291 / 0.185 ns                 yes
Insertion, slow / typ / fast   1.850 / 1.192 / 0.813 ns 1.856 / 1.197 / 0.811 ns         yes
Macro pins ahead, slow         0.259 to 0.395 ns        0.239 to 0.282 ns                yes
Macro pins ahead, fast         0.082 to 0.173 ns        0.096 to 0.126 ns                yes
Clock network power, typ       7.086 mW                 7.050 mW (bar 7.8)               yes
Setup, slow, func and mbist    +0.227 ns                +0.314 ns                        yes
Hold, fast, func / shift /     +0.082 / +0.082 /        +0.081 / +0.082 / +0.081 ns      yes
mbist                          +0.082 ns
``make macro-hold``, fast      every group >= 0.082 ns  every group >= 0.081 ns          yes
                                                        (``A_MEN``)
Slew, capacitance, fan-out     0 over                   0 over; worst macro slew 0.517   yes
                                                        against 0.595 ns
Sign-off ``clocks``            24 of 24; 109 ps at typ  24 of 24; clock pin slew 111 ps  yes
                                                        at typ
Current density, worst ratio   0.677                    0.669 (VDD Metal1 rail at        yes
                                                        2232.785, 1183.140 um)
Static IR drop                 0.52% VDD, 0.53% VSS     0.47% VDD (5.68 mV), 0.53% VSS   yes
                                                        (6.32 mV)
Untouched-net check            0 of 38,631              0 of 38,686 (trim), 0 of 38,639  yes
                                                        (repair)
Pins over 0.75 ns at slow      86 (counted by hand)     104 (``make slew-report``, bound no
                                                        86)
============================== ======================== ================================ =========

DRC with the kit's deck, LVS and antennas are clean (0 markers, 0 opens and
shorts, 0 antenna nets, 0 router violations).

The slew report fails. The header gate's enable, the worst pin in r15 at
0.996 ns, is no longer over 0.75 ns, since ``repair_design`` now runs again
after the tree. But the repair's first round ran ``repair_design`` for the
macro input over its limit, and it split two nets for fan-out, a count
that includes the antenna diodes (sign-off leaves them out). Each got an
``sg13g2_buf_1`` (``fanout40209``, ``fanout40214``) driving nine pins over
about a millimetre, which read 1.108 ns. Their 18 pins are the whole rise
from 86 to 104; the other 29 nets over the aim are the long channel nets of
r15 (capture registers of banks 9 and 10 into the next bank's scan input,
``write_mask`` lines and ``u_combine`` gates). Buffering the macro inputs
ahead of ``repair_design``, so that it runs only on what is left, or
leaving the diodes out of its fan-out count would avoid the two splits.
After the release the first was tried on a scratch copy of the repair
scripts, on r16's trunk database at 6 threads: ``repair_design`` did not
run, no fan-out buffer was added, and the repair converged in three rounds
(4, 2 and 1 attempts) with the flow's hold at fast +0.081 ns. That trial
was not extracted as sign-off extracts or carried to a layout, so its slew
count is not known, and the change is not in the flow.

Power, area and instances against r15 (sign-off, typical corner, the
workload):

=========================== ============ ============ ==========
Group                       r15          r16          Change
=========================== ============ ============ ==========
Clock network               7.086 mW     7.050 mW     -0.036
Registers                   18.397 mW    18.402 mW    +0.005
Macros                      138.017 mW   138.017 mW   0.000
Combinational logic         11.304 mW    11.316 mW    +0.012
Total                       174.805 mW   174.786 mW   -0.019
Standard-cell area          712,147 um2  713,097 um2  +950
Placed cells (sign-off)     37,601       37,676       +75
Clock cells                 1,211        1,207        -4
Utilization after routing   57.7%        57.8%
=========================== ============ ============ ==========

Clock power by level of ``clk_core`` (``make clock-power``, mW):

===== ======= ======= ======= =======
Level r15     r16     Cells   Cells
              r15     r16
===== ======= ======= ======= =======
1     0.044   0.045   1       1
2     0.111   0.112   2       2
3     0.254   0.249   6       6
4     0.303   0.311   23      23
5     0.515   0.520   64      64
6     0.897   0.878   132     130
7     1.871   1.845   264     262
8     2.569   2.571   497     497
9     0.471   0.467   209     209
===== ======= ======= ======= =======

The header row reads power in r15 and r16, then cells in r15 and r16.
``clk_reg`` takes 0.052 mW in 13 cells in both runs.

Clock cells and power by type, both clocks:

==================== ======== ======== ========= =========
Cell                 r15      r16      r15 mW    r16 mW
==================== ======== ======== ========= =========
``sg13g2_buf_1``     1        5        0.000     0.029
``sg13g2_buf_2``     462      460      2.346     2.350
``sg13g2_buf_4``     456      450      1.987     1.922
``sg13g2_buf_8``     73       73       1.236     1.234
``sg13g2_buf_16``    23       23       0.979     0.972
``dlygate4sd1_1``    32       30       0.141     0.135
``dlygate4sd2_1``    22       22       0.112     0.111
``dlygate4sd3_1``    1        3        0.006     0.018
``sg13g2_slgcp_1``   141      141      0.280     0.280
==================== ======== ======== ========= =========

The balance has 104 delay cells and small buffers (r15: 108), and the pair
buffers take 0.066 mW (r15: 0.083) with four of them now ``buf_1`` and
``buf_2``.

Rebuild from a fresh clone
--------------------------

A clone of commit cc4ca92, with an empty ``build/`` and an empty HOME, was
started on ``make signoff NUM_CORES=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--release`` from synthesis on, while r16's own sign-off ran.
Its flow reached the GDS in 1 hour 40 minutes (16 minutes to the global
route, 33 for the detailed route, 9 for the trim, 11 for the trunk stage,
27 for the post-route repair and 5 for the final steps). Its logs of the
trim, trunk and repair steps match r16's line for line apart from run
times, and it rebuilt the same layout:

======================== ========================== ==========================
File                     r16                        fresh clone
======================== ========================== ==========================
``4_cts.odb``            d09b9b9c2433...            same
``5_2_route_drt.odb``    cd9e7cffd436...            same
``6_final.v``            2bbaf9bcf663...            same
``6_final.def``          af2b583dbb90...            same
``6_final.sdc``          e07017954ff5...            same
``6_final.odb``          8c6f5c02147c...            dd422792b121..., 1 byte
======================== ========================== ==========================

The final databases have the same length and differ in one byte, the
dont_touch mark of ``clk_core_channel3`` that r16's trim stage left with the
earlier scripts (see above). Every database from the trim stage on differs
in that byte alone. ``5_1_grt.odb`` differs in 563 bytes of the same length,
as in r15's rebuild (586), while the detailed route's database is the same. The GDS differs only in the date fields of its library and
structure headers (1,344 bytes, all in BGNLIB and BGNSTR records).
Its ``signoff run`` with the release bars gave SIGNOFF PASS yasso_mrc: 30
passed (not applicable: frozen, rebuilt, levels, faults), the record check
included, in 15 minutes. Its own steps gave the same results as r16's:
every one and its bad case passed except check-trunk (``clk_core_channel0``)
and slew-report (104 pins), with the same clock figures. The whole ``make
signoff`` took 2 hours 11 minutes (7,860 s), 1 hour 40 minutes of it in the
flow.

CI
--

``.ci/run`` passed from a clean clone of cc4ca92 with an empty HOME (6
passed, 0 failed, 438 s).

What was not run
----------------

The trim stage and the trunk stage were each tried on r15's router
database before r16, and the figures of those trials above come from their
logs. The trunk stage of r16 was run by hand with the stage's command and
inputs, and its database put in place of the stage's; the fresh clone's
build ran it as a make stage. ``make clock-estimate`` was not run on r16.
