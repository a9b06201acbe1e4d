r14: release 1.2 build
======================

Run r14 is the build of release 1.2, in a clone of main started empty, with
an empty ``build/`` and an empty HOME, on 8 threads. The clone began at
commit cc10d31 and built every stage up to the router's database while the
new post-route stage was written, then was brought forward to commit
6469495 and to f7bd47f, which changed only the trunk and post-route steps.
Content stamps decided what ran again. The RTL is that of commit 0ac22dc,
as in releases 1.0 and 1.1.

The router's database is byte for byte r13's, although r13 ran on 14
threads (``5_2_route_drt.odb`` compared equal), so the stages up to the
detailed route repeat across thread counts here.

What changed from r13
---------------------

In r13 the hold step (``flow/route_hold.tcl``) repaired hold on the
extracted detailed routes and then took up every signal wire and routed the
design again, with three antenna rounds. That route moved the paths that the
repair had timed (design review F14). r14 replaces the hold step and the
ECO stage with one post-route repair (``flow/route_repair.tcl``) that runs
after the trunk stage and routes again only what it changes:

- each round extracts the database in a session of its own
  (``flow/corner_spefs.tcl``), so that the repairing session's wires stay as
  the router wrote them, and repairs antennas, electrical limits, setup and
  hold on those SPEFs (``flow/route_repair_round.tcl``);
- only nets whose pins or cells changed lose their wires, and they are
  routed again from an incremental global route in a session from the DEF in
  which every other net is held as special wiring
  (``flow/patch_route.tcl``, shared with the trunk stage);
- the rounds end when one finds nothing to repair;
- ``scripts/check_untouched.tcl`` compares every net's wire with the trunk
  stage's database and fails the step if a net that the repair did not
  touch has changed.

Order of the late steps
-----------------------

The trunk stage now runs on the router's database, and the repair after it,
so the last step that changes a wire sees the final wires of every other
net. The trunk stage routed 137 nets again (116 taken up, 21 neighbours
that the router moved), and on the flow's extraction it moved the worst
figures by 1 ps at most:

===================== ================ ================
Figure                router database  after the trunk
===================== ================ ================
Setup, slow           +0.115 ns        +0.115 ns
Hold, slow            +0.059 ns        +0.058 ns
Hold, fast            +0.003 ns        +0.002 ns
===================== ================ ================

Faults found on the way
-----------------------

- The first patch route, a trial on r13's router database, drew no Metal1
  at all and left 24 markers. A DEF carries no routing layers, and the
  router's default left Metal1 out, where the detailed route had drawn
  115 mm of wire. ``flow/patch_route.tcl`` now sets the flow's routing
  layers (F15). The trunk stage's neighbour route had the same fault in
  r13.
- In the same trial the electrical pass, against the constraints' 0.75 ns
  slew, rebuffered 58 nets and resized 53 cells, most of them long nets in
  the channels that sign-off reads well inside the kit's 2.5074 ns, and the
  patch route (still without Metal1) left 89 markers. The repair now holds
  the kit's limits, as sign-off does, and runs the electrical repair only
  on a real violation.
- A move that the resizer tried and took back had taken up the wire of
  ``g_bank[1].u_bank/addr_q[5]``, whose pins were unchanged, and the patch
  route routed it as if it were new. The repair now copies such a wire back
  from its input database (F16).
- With every other net held, the router could not join seven changed nets
  at pins that the repair did not change (12 markers), each beside a held
  wire or via on the same cell, a VDD rail or an SRAM pin. A second
  attempt keeps those nets as routed and repairs round them (F17). Giving
  the changed nets their routed wires' guides as well did not change the
  markers. Two more attempts were tried on copies and did not go into the
  flow: moving the cell of the blocked pin (both moved cells met markers
  again), and leaving the changed nets their routed wires for the router
  to mend (it routed them again whole and left the same 12 markers).
- The first record run failed sign-off's routing check on 83 markers at
  the 29 new delay cells and the antenna diode, which the legalizer had
  placed on Metal1 wires that keep their routes. The rows under those wires
  are now blocked while the new cells are placed (commit f7bd47f, F18).

Post-route repair
-----------------

The repair ran three rounds on 8 threads in 615 s. Its first round found
36 endpoints under the hold margin and placed 33 delay cells. The patch route left 12 markers
on 7 changed nets, and the second attempt, with those nets kept as routed,
placed 28 delay cells and routed 56 nets again with no marker. That left one
antenna net, which the second round gave a diode. The third round found
nothing to repair::

    route_repair round 1 before, slow: setup 0.115 ns, hold 0.058 ns
    route_repair round 1 before, fast: setup 2.391 ns, hold 0.002 ns
    route_repair round 1: 12 router violations, 7 nets kept as routed from now on: port_mask_flat\[1168\], g_bank\[1\].u_bank/u_sram/net38217, port_mask_flat\[674\], g_bank\[10\].u_bank/addr_q\[3\], port_mask_flat\[1093\], port_mask_flat\[673\], port_mask_flat\[1169\]
    route_repair round 1: 30222 Metal1 wire shapes blocked near 28 new and resized cells
    route_repair round 1: patch_route: 0 violations after routing
    route_repair round 1: patch_route: 56 nets ripped up, 56 nets with new wires
    route_repair round 2 added sg13g2_antennanp: 1
    route_repair round 2: patch_route: 1 nets ripped up, 1 nets with new wires
    route_repair round 3 before, slow: setup 0.115 ns, hold 0.200 ns
    route_repair round 3 before, fast: setup 2.391 ns, hold 0.066 ns
    route_repair: round 3 found nothing to repair
    PASS untouched: 0 of 39155 nets that the repair did not touch have other wires
    PASS supply: 0 supply nets with other special wiring

Against r13's hold step:

=============================== ====================== ======================
                                r13 hold step          r14 post-route repair
=============================== ====================== ======================
Nets routed again               every signal net       56 (one of them twice)
Untouched nets that changed     not checked            0 of 39,155
Cells added                     30 delay cells         28 delay cells, 1 diode
Antenna diodes added            428 (three rounds)     1
Router violations at the end    0                      0
Detailed routes                 4 of the whole design  3 patch routes
Time                            about 48 min, 14 thr.  10 min, 8 threads
Setup at slow, sign-off         +0.020 ns              +0.115 ns
Hold at fast, sign-off          +0.048 ns              +0.066 ns
=============================== ====================== ======================

The r13 time is the sum of its four detailed routes (41 minutes) and an
estimate of its extraction, repair and global route. ``make
check-untouched-bad`` moved ``access_addr[0]`` 0.42 um up in a copy and the
check failed on it, as it must::

    FAIL untouched: 1 of 39155 nets that the repair did not touch have other wires: access_addr\[0\]

Hold under the margin
---------------------

Five endpoints stay under the flow's 0.08 ns at fast, in every mode, all
scan inputs of mask registers whose driving net the repair kept as routed
(design review F17):

============================================== =========== ==================
Endpoint (``SCD``)                             Hold, fast  Net kept as routed
============================================== =========== ==================
``u_config/g_mask[58]`` ``mask_q[1]``          +0.066 ns   ``port_mask_flat[673]``
``u_config/g_mask[58]`` ``mask_q[2]``          +0.072 ns   ``port_mask_flat[674]``
``u_config/g_mask[96]`` ``mask_q[5]``          +0.076 ns   ``port_mask_flat[1169]``
``u_config/g_mask[96]`` ``mask_q[4]``          +0.078 ns   ``port_mask_flat[1168]``
``u_config/g_mask[85]`` ``mask_q[1]``          +0.078 ns   ``port_mask_flat[1093]``
============================================== =========== ==================

Each net runs from the previous register's ``Q`` straight to this ``SCD``
pin, to one gate in ``u_resolve`` and to the register read mux, so a delay
cell on the shift path has to go on the net itself. Routed again with its
neighbours held, each met a marker at one of its unchanged pins, such as
``port_mask_flat[1169]`` at ``u_resolve/_4670_`` pin ``A2``, whose neighbour
on pin ``A1`` turns round the old via stack. The sign-off figures include
the SDC's 0.05 ns of hold uncertainty.

Sign-off
--------

The figures were recorded first with ``--only
bench,size,placement,routing,power,parasitics,slack,exceptions --record``
(8 passed, commit 195b178). Its first attempt, on the layout before commit
f7bd47f, failed the routing check on the 83 markers of F18.
``make signoff NUM_CORES=8 SIGNOFF_JOBS=15 SIGNOFF_FLAGS=--release`` then
found every flow stage up to date and ran every step::

    PASS  slack        60 of 60 items passed, 218 s
    PASS  electrical   28 of 28 items passed, 211 s
    PASS  clocks       24 of 24 items passed, 359 s
    PASS  routing      6 of 6 items passed, 428 s
    PASS  ir           2 of 2 items passed, 496 s
    PASS  lvs          10 of 10 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1074 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yasso_mrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` took 36 minutes (2,146 s), and every own step and its bad
case passed except ``check-trunk``, which is open::

    PASS signoff-run (1081 s)
    PASS macro-hold (103 s)
    PASS power-groups (5 s)
    PASS power-groups-bad (1 s)
    PASS clock-buffers (6 s)
    PASS check-clock (83 s)
    FAIL check-trunk (9 s)
    PASS check-trunk-bad (14 s)
    PASS check-untouched (15 s)
    PASS check-untouched-bad (17 s)
    PASS sim-scan (84 s)
    PASS sim-mbist (56 s)
    PASS sim-four-state (1 s)
    PASS check-current (44 s)
    PASS views (408 s)
    PASS views-bad (22 s)

The floorplan steps and every other bad case passed too. ``make
views-margins`` then gave the port hold margins now in the integration
notes.

========================== ====================== ======================
Figure                     r13 (release 1.1)      r14 (release 1.2)
========================== ====================== ======================
Setup, func slow           +0.020 ns              +0.115 ns
Setup, shift slow          +4.638 ns              +2.425 ns
Hold, func fast            +0.048 ns              +0.066 ns
Hold, func slow            +0.141 ns              +0.200 ns
Hold, shift fast           +0.074 ns              +0.066 ns
Worst macro pin slew       0.593 ns (limit 0.595) 0.559 ns
Clock skew, slow           0.510 ns               0.527 ns
IR drop VDD / VSS          0.55% / 0.60%          0.55% / 0.60%
Trunk width                807 of 813             805 of 813
Instances without fill     38,776                 38,344
Antenna diodes             691                    264
========================== ====================== ======================

Setup and hold per mode and corner (ns), from sign-off:

======= ============= ============= =============
Mode    slow          typ           fast
======= ============= ============= =============
func    +0.115/+0.200 +2.509/+0.124 +3.084/+0.066
shift   +2.425/+0.279 +4.701/+0.142 +6.003/+0.066
mbist   +0.115/+0.200 +1.793/+0.124 +2.486/+0.066
======= ============= ============= =============

The worst setup path at slow is still ``u_reg_core/access_addr[1]`` to
``u_config/rule_enable[87]``, now with the flow's 0.1 ns. The worst setup in
shift at slow is the recovery check from ``rst_core_n`` (+2.425 ns, the
same as r12's +2.449 ns); in r13 it read +4.638 ns.

Slew, capacitance and fan-out have 0 pins over in every mode and corner.
The worst macro pin slew is 0.559 ns against 0.595 ns, capacitance
13.38 fF against 64 fF at ``A_DOUT``, fan-out 7 against 8. On sign-off's
slow parasitics with the flow's constraints, 101 pins read over the 0.75 ns
that the flow aims at before routing, up to 0.95 ns at the capture
registers of banks 9 and 10; the kit's limit is 2.5074 ns. DRC has 0
markers on 590 kit rules, LVS passes (575,159 instances, 39,425 nets, 554
ports), and there are 0 antenna nets and 0 router violations.

Hold at the macro pins
----------------------

``make macro-hold`` on sign-off's parasitics, func and mbist alike (ns):

============= ========= ========= ============
Group         slow      fast      r13 fast
============= ========= ========= ============
A_ADDR        +0.281    +0.101    +0.088
A_DIN         +0.288    +0.116    +0.124
A_BM          +0.440    +0.165    +0.141
A_MEN         +0.452    +0.147    +0.145
A_WEN         +0.377    +0.133    +0.099
A_REN         +0.316    +0.097    +0.094
A_BIST_ADDR   +0.200    +0.082    +0.048
A_BIST_DIN    +0.413    +0.100    +0.104
A_BIST_BM     +0.303    +0.101    +0.111
A_BIST_MEN    +0.844    +0.297    +0.282
A_BIST_WEN    +0.645    +0.247    +0.222
A_BIST_REN    +0.638    +0.239    +0.184
A_BIST_EN     untimed   untimed   untimed
============= ========= ========= ============

Every group keeps the flow's 0.08 ns at fast. ``A_BIST_EN`` is held by case
analysis in both modes.

Clock
-----

``make check-clock`` on sign-off's SPEFs: insertion 2.269 / 1.496 / 1.044
ns and skew 0.527 / 0.347 / 0.246 ns at slow / typ / fast. The macro pins
are 0.292 to 0.362 ns ahead of the registers' mean at slow and 0.163 to
0.174 ns at fast. ``clk_reg`` has 0.465 / 0.300 / 0.208 ns of insertion.

``make clock-buffers`` counts 1,890 cells in the two trees, the same as in
r13. By level of ``clk_core`` (level 1 is driven by the port):

====== ====== ========== ============ =========== ======
Level  Cells  buf_16     Delay cells  Clock gates Other
====== ====== ========== ============ =========== ======
1 to 3 9      9 (trunk)  0            0           0
4      18     5          13           0           0
5      23     13         10           0           0
6      64     47         13           0           4
7      154    16         128          10          0
8      165    152        0            13          0
9      280    157        0            118         5
10     257    240        0            0           17
11     386    369        0            0           17
12     399    379        0            0           20
13     104    8          0            0           96
====== ====== ========== ============ =========== ======

The trunk is the root, two centre buffers and six taps, and the other cells
are small buffers and inverters. 200 cells of the ``clk_core`` tree, of
several types, are dummy loads that the tree builder adds. ``clk_reg`` has
31 cells on four levels, 12 of them dummy loads. Of all 1,890 cells, 1,414
are ``sg13g2_buf_16``, 141 clock gates and 164 delay cells.

Clock trunk width
-----------------

The trunk stage on the router's database widened 656 of 669 tapered paths
and routed 137 nets again (116 taken up). ``make check-trunk`` passes 805
of 813 nets above the leaves (r13: 807). The eight left:
``clknet_2_3_0_clk_core_zone_east`` (put back to its routed wire for a gap
under the spacing), ``clknet_2_2_0_clk_core_zone_east``,
``clknet_leaf_1_clk_core_zone_east``, ``clknet_1_0_0_u_combine/match_clk``,
``u_config/g_mask[96].g_present.rule_clk`` and the delayed gate clocks of
``g_mask[2]``, ``g_mask[47]`` and ``g_mask[94]``. The stage kept 13 pieces
at the minimum width: 8 beside a neighbour that the router could not move,
2 beside a ``VSS`` via pad and 3 beside a piece of their own net.

Power
-----

``make power-groups`` on sign-off's power step, on the workload at the
typical corner:

==================== ========= ========== ========= =====
Group                Instances Total (mW) Internal  Share
==================== ========= ========== ========= =====
Macros               16        138.017    137.867   72.3%
Clock network        1,890     23.064     15.945    12.1%
Registers            5,208     18.677     17.456    9.8%
Combinational logic  30,966    11.260     3.851     5.9%
Fill and diodes      537,079   0.000      0.000     0.0%
Total                575,159   191.019    175.119   100%
==================== ========= ========== ========= =====

The clock network's figure includes the switching power of the clock wires
and the register clock pins, which the timer books to the driving cell.

Sign-off's IR check reads 0.55% (6.57 mV) on VDD and 0.60% (7.24 mV) on
VSS at 191.0 mW. ``make check-current`` reads the worst item at 0.924 of
the allowed density, the VDD Metal1 rail at (2233.55, 669.06) um, the only
item above 0.9; the ring openings' bridges carry 0.99 to 3.28 mA (ratio at
most 0.052) and their cuts at most 0.031.

Layout
------

The layout has 38,344 instances without fill (264 of them antenna diodes),
766,940 um2 of standard cells and 58.8% utilization after routing, on the
same outline as r13.

CI passed from a clean clone with an empty HOME at commit 7a7464f (6
passed, 0 failed, 524 s of steps on 8 threads), and again at 9ff3a0c
(6 passed, 0 failed, 433 s).

Rebuild from a fresh clone
--------------------------

``make gds NUM_CORES=8`` then ran in a second clone of commit 6bc29a3, with
an empty ``build/`` and an empty HOME, from synthesis on. It took 81
minutes (router's database 58, trunk stage 11, post-route repair 8) and
rebuilt the same layout: the router's, the trunk stage's, the repair's and
the final database and the final netlist have the same SHA-256 as in r14
(``6_final.odb`` b722f008aaa9...). The GDS files differ only in the date
fields of their library and cell headers, and compare equal with those
cleared. ``5_1_grt.odb`` differs in its bytes, with the same log apart from
run times, and the router's database read from it is the same. Sign-off
was not run again on the rebuilt layout.

Not run
-------

The kit's extra DRC rules and density were not run (sign-off leaves them
out at this size), and the SRAMs are black boxes in DRC and LVS. The timing
models were not used at a top. The rebuilt layout was compared by its files,
not signed off again.
