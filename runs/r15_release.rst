r15: release 1.3 build
======================

Run r15 is the build of release 1.3, in a clone of main started empty, with
an empty ``build/`` and an empty HOME, on 8 threads. The clone began at
commit fe8016e (the new leaf trees) and built every stage to the GDS. The
trunk stage left 55 of 487 nets above the leaves with a narrow piece, so
the clone was brought forward to commit b4e2b96, which repeats the trunk
stage's patch route, and the content stamps ran the trunk stage, the
post-route repair and the final steps again. The RTL is that of commit
0ac22dc, as in every release. The figures were recorded with ``--record``
in a run of their own (commit 6810947), and ``make signoff NUM_CORES=8
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release`` then gave SIGNOFF PASS yasso_mrc:
30 passed (not applicable: frozen, rebuilt, levels, faults).

On 8 threads the stages took 17 minutes from synthesis to the global route,
42 for the detailed route, 42 for the trunk stage (four patch routes), 6 for
the post-route repair and 7 for filler cells, the final report and the GDS.

Baseline: where r14's clock power goes
--------------------------------------

``make clock-power`` on r14's layout splits the clock network group of
``make power-groups`` (23.06 mW of the workload's 191.0 mW, typical corner)
by tree level and cell type, from sign-off's per-instance power and its
typical SPEF. Switching power is that of the net that a cell drives. The
registers' and macros' own clock-pin power is in their groups, not here.

``clk_core`` by level (level 1 is the root under the pin):

===== ====== ================================== ========= ========== =======
Level Cells  Cells by type                      Internal  Switching  Total
===== ====== ================================== ========= ========== =======
1-3   9      ``buf_16`` (trunk)                 0.166     0.237      0.403
4-6   105    65 ``buf_16``, 36 delay cells,     1.340     0.569      1.909
             4 dummy loads
7     154    16 ``buf_16``, 128 delay, 10 gates 0.797     0.592      1.389
8     165    152 ``buf_16``, 13 gates           2.592     0.571      3.163
9     280    157 ``buf_16``, 118 gates, 5 dummy 1.660     0.751      2.412
10    257    240 ``buf_16``, 17 other           1.623     0.698      2.321
11    386    369 ``buf_16``, 17 other           1.400     1.492      2.893
12    399    379 ``buf_16``, 20 other           5.891     2.132      8.023
13    104    dummy loads and small buffers      0.337     0          0.337
all   1,859                                     15.805    7.042      22.849
===== ====== ================================== ========= ========== =======

By kind, both clocks:

======================= ====== ========= ========== =======
Kind                    Cells  Internal  Switching  Total
======================= ====== ========= ========== =======
trunk                   9      0.166     0.237      0.403
macro pair buffers      8      0.144     0.050      0.194
balance delay cells     288    2.847     0.669      3.516
clock gates             141    0.283     0.006      0.288
dummy loads             212    0.898     0          0.898
other tree cells        1,232  11.608    6.156      17.766
total                   1,890  15.945    7.117      23.064
======================= ====== ========= ========== =======

The 1,414 ``sg13g2_buf_16`` take 21.33 mW of the 23.06 mW. The dummy
loads take 0.90 mW of their own (3.9%) and 0.29 mW more as their drivers'
switching into their input pins. The 867 leaf nets switch 3.31 mW: 1.34 mW
in their wire, 1.51 mW into the register clock pins, 0.02 mW into the macro
clock pins and 0.43 mW into tree cells and dummy loads. The 811 nets above
them switch 3.81 mW, 2.42 mW of it into the 17 fF inputs of the
``sg13g2_buf_16``. ``clk_reg`` takes 0.215 mW in 31 cells: 19
``sg13g2_buf_16`` (0.213 mW) on three levels and 12 dummy loads.

The leaf trees
--------------

The trees below the six taps, the 141 clock gates and ``clk_reg`` are now
built by ``flow/leaf_trees.tcl`` ahead of the flow's tree step, as the grid
and clock note describes. Sinks are grouped in eights by position, each
buffer is sized to its load at 24 fF per unit of drive, a clock gate joins
the level that its own subtree's delay matches, and there are no dummy
loads. ``flow/post_cts.tcl`` balances whole branches and trims the delay
cell ahead of each macro pair buffer. Each idea was judged at the tree
stage on r14's placement, with ``make clock-estimate`` (the workload's gate
activity, typical corner) and the arrivals on the flow's estimates:

====================================== ========= ======== ========== ===========
Trial at the tree stage                 Clock mW  Delay    Skew slow  Macro lead
                                                  cells               slow (ns)
====================================== ========= ======== ========== ===========
r14's tree                              23.46     288      0.502      0.28-0.36
first trees, gates' load unlimited,     --        509      --         --
r14's balance
gate drive limited (F19), branch        7.54      102      0.294      0.13-0.20
balance (F20), macro offset 0.25
macro offset 0.40                       --        109      0.543      0.36-0.45
macro offset 0.31                       --        108      0.450      0.18-0.36
pair buffer ``buf_4`` and trim (F21)    7.42      108      0.445      0.28-0.35
====================================== ========= ======== ========== ===========

A dash is a figure that was not taken in that trial. The trial with the
gates' load unlimited was stopped at the balance, which took the header
gate's branch, 1.5 ns late, as its target. At global route the estimate
read 7.67 mW (r14's tree: 23.91 mW, 1.037 times sign-off's figure). On
r14's layout the estimate was within 1.7% of sign-off's clock network
power at the tree stage and 3.7% over it at global route, all of the
difference in the wire.

The layout picture of the tree (``make clock-picture``) shows the channel
taps' top buffers on the spine driving loads up to 856 um away up and down
the channel, and the gates of the east zone packed with their leaf
buffers. Apart from the trunk, no buffer of that trial tree sits more than 127 um
from the centre of its loads.

Trunk width
-----------

The new trees have 487 nets above the leaves (r14: 813), and their pins are
the small buffers' pins. The trunk stage's first patch route left 17
markers. Narrowing the clock pieces at them and routing again left 5, then
3 and 3, at which point nothing more could be narrowed. With markers left,
every one of the 194 neighbours keeps its old wire and only the pieces
widened in place stay, so 125 pieces stay at the default width and 432 of
the 487 nets are double width over their whole length (88.7%, against
r14's 805 of 813, 99.0%). The three last markers are Metal2 spacing
between a clock net above the leaves (two gated nets of ``u_config`` and
``clk_core_l2_34_clk``) and a neighbour that the router brought back beside
it, and those clock nets had no piece left to narrow. Keeping only those neighbours' old wires, and the
pieces that needed them moved, would keep the rest; that needs the stage to
track which piece moved which neighbour, and was not built in this release.

Post-route repair
-----------------

Round 1 found the hold endpoints at fast under the flow's 0.08 ns (worst
+0.010 ns on the router's wires) and placed 26 delay cells and resized one
cell. Its first patch route left 6 markers, and the 4 held signal nets at
them were routed again in the second attempt, which was clean: 57 nets
routed again, none kept as routed. Round 2 added 4 antenna diodes and
routed their 4 nets again, and round 3 found nothing. The untouched-net
check passed (0 of 38,631 nets that the repair did not touch changed, 4
neighbours counted as touched). The same repair on a copy of r14's trunk
database routed 6 held nets again, kept 2 changed nets as routed at a VDD
short and at a cell, and left one of r14's five scan inputs under 0.08 ns.

Bars of release 1.3
-------------------

Sign-off figures of r15 with the release bars, and the project's checks
of ``make signoff`` on sign-off's parasitics:

============================== ======================== ================================ =========
Bar                            r14                      r15                              Met
============================== ======================== ================================ =========
Clock network power, typ       23.06 mW                 7.09 mW (-69.3%)                 yes, aim
(``make power-groups``)                                                                  of half too
Insertion, slow / typ / fast   2.269 / 1.496 / 1.044 ns 1.850 / 1.192 / 0.813 ns         yes
Skew, slow / typ / fast        0.527 / 0.347 / 0.246 ns 0.575 / 0.368 / 0.246 ns         no, slow
                                                                                         0.048 ns over
                                                                                         r14's
Macro pins ahead, slow         0.292 to 0.362 ns        0.259 to 0.395 ns                yes
Macro pins ahead, fast         0.163 to 0.174 ns        0.082 to 0.173 ns                yes
Setup, slow, func and mbist    +0.115 ns                +0.227 ns                        yes
Hold, fast, every mode         +0.066 ns                +0.082 ns (func, mbist), +0.082  yes, F17
                                                        ns (shift)                       closed
``make macro-hold``, fast      every group >= 0.082 ns  every group >= 0.082 ns          yes
                                                        (``A_WEN``, ``A_REN``)
Slew, capacitance, fan-out     0 over                   0 over; worst macro slew 0.560   yes
                                                        against 0.595 ns
Sign-off ``clocks``            pass                     24 of 24; clock pin slew 109 ps  yes
                                                        at typ (limit 150)
Current density, worst ratio   0.924                    0.677 (VDD Metal1 rail at        yes
                                                        2232.785, 1183.140 um)
Static IR drop                 0.55% VDD, 0.60% VSS     0.52% VDD, 0.53% VSS             yes
Trunk width                    805 of 813 (99.0%)       432 of 487 (88.7%)               no
============================== ======================== ================================ =========

The skew at slow runs from the earliest macro pin (bank 10's ``A_CLK``,
1.275 ns) to the latest register (1.850 ns). Channel 1's macro pairs are
0.395 ns ahead of the registers' mean on sign-off's parasitics, against
0.348 ns at the tree stage: the trim picks one of five delay cell types,
and the nearest to the aim left that pair 0.05 ns further ahead than the
others, which routing widened. A finer trim, with the pair buffer's size as
a second step, or a trim on extracted parasitics in the post-route repair,
would take the skew under 0.527 ns. Neither was tried in this release.

Power, area and instances against r14 (sign-off, typical corner, the
workload):

=========================== ============ ============ ==========
Group                       r14          r15          Change
=========================== ============ ============ ==========
Clock network               23.064 mW    7.086 mW     -15.978
Registers                   18.677 mW    18.397 mW    -0.280
Macros                      138.017 mW   138.017 mW   0.000
Combinational logic         11.260 mW    11.304 mW    +0.044
Total                       191.019 mW   174.805 mW   -16.214
Standard-cell area          766,940 um2  712,147 um2  -54,793
Placed cells (sign-off)     38,328       37,601       -727
Clock cells                 1,890        1,211        -679
Utilization after routing   58.8%        57.7%
=========================== ============ ============ ==========

The clock network of r15 by kind (``make clock-power``): trunk 0.408 mW,
macro pair buffers 0.083, balance cells 0.434 (108 cells), clock gates
0.280, other tree cells 5.881, no dummy loads. Levels 7 to 9 of ``clk_core``,
where the leaf buffers are, take 4.91 mW. The 726 leaf nets switch
2.83 mW, 1.51 mW of it into the register clock pins, which no tree can
save, and 1.29 mW in their wire. ``clk_reg`` takes 0.052 mW in 13 cells.

Rebuild from a fresh clone
--------------------------

A second clone of commit 6810947, with an empty ``build/`` and an empty
HOME, was started on ``make signoff NUM_CORES=8 SIGNOFF_JOBS=7`` from
synthesis on, while the release's own sign-off ran. Its flow reached the
GDS in 1 hour 42 minutes and rebuilt the same databases as r15:

======================== ==========================
Database                 SHA-256 in both builds
======================== ==========================
``5_2_route_drt.odb``    7955faad7ecf...
``5_2_route_trunk.odb``  083b78739604...
``5_2_route.odb``        c44625204710...
``6_final.odb``          d45ffc1d00ca...
``6_final.v``            a602419b76ae...
======================== ==========================

``5_1_grt.odb`` differs in 586 bytes of the same length, although the
global route's log is the same line for line apart from run times, and
every later database is the same. The GDS differs only in the date fields
of its library and structure headers (896 bytes, all in BGNLIB and BGNSTR
records). Its ``signoff run`` without ``--release``, which also runs the kit's extra
DRC rules, gave SIGNOFF PASS yasso_mrc: 30 passed (not applicable: frozen,
rebuilt, levels, faults) in 70 minutes, 69 of them in DRC. Every own step
of ``make signoff`` and its bad case passed except check-trunk, as in r15.
The whole ``make signoff`` took 3 hours 7 minutes (11,198 s), 1 hour 42
minutes of it in the flow.

CI
--

``.ci/run`` passed from a clean clone with an empty HOME at commit 5ea25e0
(6 passed, 0 failed, 430 s) and again at c6d5737 (6 passed, 417 s).

What was not run
----------------

The slew over the flow's 0.75 ns aim at slow was counted by hand on
sign-off's slow SPEF under the flow's final SDC: 86 pins, the worst 0.996
ns at ``u_input/u_header_gate/u_cell/GATE`` (r14: 101 pins). ``make clock-estimate`` was run by hand on r15's tree
stage and global route databases; it is not part of ``make signoff``. The
post-route repair was not rerun against a finer macro trim, and the trunk
stage's fallback was not changed beyond the repeated patch route.

