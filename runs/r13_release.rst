r13: release 1.1 build
======================

Run r13 is the build of release 1.1, from a clean clone with an empty
``build/``, the RTL of commit 0ac22dc and 14 threads. The clone started at
commit e1072f0 and was brought forward to each commit below as faults
turned up. Content stamps decide which stages run again. Four changes went
into r13 on top of r12:

- both rails' supply pins reach the die edge on TopMetal2, with the outer
  VDD strap opened at each VSS tap and bridged on TopMetal1 (commit c67c149,
  design review F11),
- hold is repaired once more on the extracted detailed routes and the
  design routed again (``flow/route_hold.tcl``, commit e1072f0, F12),
- the trunk stage routes the neighbours of tapered clock pieces again while
  the clock nets are held (``flow/trunk_reroute.tcl``, commit e1072f0, F4),
- the timing models state their input transitions (commit 7df78ca, F13).

Faults found on the way
-----------------------

Four faults of our own stopped the build or its first sign-off, and each
was fixed before the stage ran again.

- ``flow/supply_pins.tcl`` read the core and the drawing grid from a
  procedure, and the flow sources its hooks inside a procedure of its own
  (``can't read "grid": no such variable``). The tap centres are now
  computed in the hook's own scope (commit f5c8118).
- The hold step extracts its routed database, which leaves properties in
  every wire and paths from junctions that start on a via. The trunk stage
  checks that every wire it decodes comes out identical when written back,
  and stopped on all 813 clock nets
  (``re-encoding clk_core unchanged gives another wire``). The check now
  leaves out the properties, and the encoder no longer writes a junction's
  point twice (commit 3fde78f). The round trip is exact on all 813 nets of
  r12's and r13's databases.
- Written after that extraction, the hold step's database made the trunk
  stage's neighbour route stop on wires that the router took for
  non-orthogonal, on nets that no step had touched::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2552.16, 1945.86) end=(2552.64, 1945.44), layer Metal2 on net reg_ack

  The hold step now writes its routed database ahead of its own report's
  extraction (commit 8afd963). This was also what stopped the incremental
  route in the first version of the hold step.
- The first record run failed sign-off's routing check on 12 Metal2
  spacing markers, all inside one clock net
  (``u_config/g_stage[2].u_value_gate/clk_core_delayed39554``), where
  widened pieces ended 0.02 and 0.08 um short of another piece of the net.
  A widened net that leaves a gap under the spacing between its own
  shapes, which its routed wire did not have, now goes back to its routed
  wire (commit 0962ca2). On r13's database this net was the only one.

Flow
----

The flow ran on 14 threads. Global route had no overflow, and the stages up
to it gave the same figures as r12::

    Total          3099530        652984           21.07%             0 /  0 /  0
    globalroute__timing__setup__ws   0.135675
    globalroute__timing__hold__ws    0.0794068

The router's detailed route took 29 minutes. The hold step then read the
router's database on its own extraction, repaired it and routed everything
again, with three antenna rounds (399, 28 and 1 diodes)::

    route_hold before, slow: hold 0.059 ns
    route_hold before, fast: hold 0.003 ns
    [INFO RSZ-0046] Found 36 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 30 hold buffers.
    route_hold routed, slow: hold 0.141 ns
    route_hold routed, fast: hold 0.048 ns

The trunk stage took about 14 minutes, most of it in two sessions of the
neighbour route::

    trunk_width: 137 nets to be routed again, 813 clock nets held as special wires
    trunk_reroute: 6 violations after routing
    trunk_width: 6 router markers, 6 clock pieces kept at the default width beside them
    trunk_reroute: 0 violations after routing
    trunk_width: 153 nets routed again and copied back
    trunk_width: 1 nets back to their routed wire for a gap under the spacing: u_config/g_stage\[2\].u_value_gate/clk_core_delayed39554
    trunk_width: 699 paths widened (66 beside nets to be routed again), 10 kept at the default width, 359 nets widened over every piece, 202 patches tried

The layout has 38,776 instances without fill (691 of them antenna diodes),
769,346 um2 of standard cells and 58.8% utilization after routing.

Sign-off
--------

The figures were recorded first with ``--only
bench,size,placement,routing,power,parasitics,slack,exceptions --record``
(8 passed, commit ddb56a6). ``make signoff NUM_CORES=14 SIGNOFF_JOBS=15
SIGNOFF_FLAGS=--release`` then ran in a second clone, started empty with an
empty HOME at commit 3fde78f and brought forward to ddb56a6 while its flow
ran. Its flow rebuilt the same ``6_final.odb`` as r13 (SHA-256
fab7e8005f132a42...) in 110 minutes, with r13's own stages sharing the
machine. That first ``make signoff`` was stopped by mistake during its
sign-off step, together with r13's, and was run again. The second run found
every flow stage up to date and ran every step::

    PASS  slack        60 of 60 items passed, 236 s
    PASS  electrical   28 of 28 items passed, 234 s
    PASS  clocks       24 of 24 items passed, 381 s
    PASS  routing      6 of 6 items passed, 500 s
    PASS  ir           2 of 2 items passed, 627 s
    PASS  lvs          10 of 10 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 1103 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yasso_mrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The second ``make signoff`` took 37 minutes (2,195 s), and every own step
and its bad case passed except ``check-trunk``, which is open::

    PASS signoff-run (1111 s)
    PASS macro-hold (99 s)
    PASS check-floorplan (5 s)
    PASS check-floorplan-bad (10 s)
    PASS check-clock (90 s)
    FAIL check-trunk (14 s)
    PASS check-trunk-bad (18 s)
    PASS sim-scan (105 s)
    PASS sim-mbist (47 s)
    PASS sim-four-state (1 s)
    PASS check-current (37 s)
    PASS views (458 s)
    PASS views-bad (24 s)

``check-floorplan-bad`` now also cuts one VSS pin back off the die edge and
must fail on ``supply_reach``, which it did. CI passed from a clean clone
with an empty HOME at commits 8afd963 and 26a7cad (6 passed, 0 failed,
about 10 minutes on 4 cores).

========================== ====================== ======================
Figure                     r12 (release 1.0)      r13 (release 1.1)
========================== ====================== ======================
Setup, func slow           +0.091 ns              +0.020 ns
Setup, shift slow          +2.449 ns              +4.638 ns
Hold, func fast            +0.001 ns              +0.048 ns
Hold, func slow            +0.031 ns              +0.141 ns
Hold, shift fast           +0.056 ns              +0.074 ns
Worst macro pin slew       0.580 ns               0.593 ns (limit 0.595)
Clock skew, slow           0.526 ns               0.510 ns
IR drop VDD / VSS          0.58% / 0.59%          0.55% / 0.60%
Trunk width                759 of 813             807 of 813
Instances without fill     38,301                 38,776
========================== ====================== ======================

Setup and hold per mode and corner (ns), from sign-off:

======= ============= ============= =============
Mode    slow          typ           fast
======= ============= ============= =============
func    +0.020/+0.141 +2.480/+0.079 +3.067/+0.048
shift   +4.638/+0.281 +6.039/+0.148 +6.783/+0.074
mbist   +0.020/+0.141 +1.799/+0.079 +2.480/+0.048
======= ============= ============= =============

The worst setup path at slow is ``u_reg_core/access_addr[1]`` to
``u_config/rule_enable[87]``, and the worst hold at fast is
``u_bist/bist_addr[14]`` to ``A_BIST_ADDR[5]`` of bank 11.

Hold at the macro pins
----------------------

``make macro-hold`` on sign-off's parasitics, func and mbist alike (ns):

============= ========= =========
Group         slow      fast
============= ========= =========
A_ADDR        +0.314    +0.088
A_DIN         +0.345    +0.124
A_BM          +0.406    +0.141
A_MEN         +0.445    +0.145
A_WEN         +0.318    +0.099
A_REN         +0.315    +0.094
A_BIST_ADDR   +0.141    +0.048
A_BIST_DIN    +0.399    +0.104
A_BIST_BM     +0.337    +0.111
A_BIST_MEN    +0.834    +0.282
A_BIST_WEN    +0.625    +0.222
A_BIST_REN    +0.554    +0.184
A_BIST_EN     untimed   untimed
============= ========= =========

The address pins keep the flow's 0.08 ns (r12: +0.001 ns at fast). The hold
step repairs on the extraction of the router's wires and then routes the
whole design again, and that second route moved the BIST address paths of
bank 11 below the margin (+0.048 ns), after the repair had left them above
it. Setup at slow lost 0.07 ns in the same reroute. A repair after the
second route would need a third one. ``A_BIST_EN`` is held by case analysis
in both modes.

Clock trunk width
-----------------

The fourth attempt was first judged on a scratch copy of r12's router
database, with 7 or 8 threads. For each of the 92 pieces that attempt 3
kept, the stage's shape index named the first shape within the spacing:

========================================= ======= ======
Blocking shape                            Pieces  Nets
========================================= ======= ======
Another net's wire (Metal2)               37      23
Another net's via pad (Metal2)            25      17
Supply via pad (``VSS``, Metal2)          2       1
Own via pad, diagonal or short facing run 16      13
Own wire, diagonal or short facing run    11      7
Own patch                                 1       1
========================================= ======= ======

No cell pin shape and no obstruction stopped a piece. So the stage now
works in three steps. Pieces are widened in place as before, with patches
that span the whole gap to a diagonal or short-facing piece of the same
net. Pieces still kept only by another signal net's wire or via are
widened anyway, and those nets are collected. ``flow/trunk_reroute.tcl``
then routes the collected nets again in an OpenROAD session of its own,
read from a DEF, in which every net with ``clock_double`` is a special net
whose shapes are special wires at their true width, so the router can
neither move nor taper them and sees their real width. Where the router
can't clear a neighbour, mostly a via on its own pin, the clock net beside
the marker goes back to its pieces widened in place and the router runs
once more.

On r12's router database this gave 806 of 813 nets, with the kit's metal
tables clean and func slack within 1 ps. On r13, with its own router and
hold step, the stage gives:

================================ ================== ==================
                                 r12 (attempt 3)    r13 (attempt 4)
================================ ================== ==================
``check-trunk`` pass             759 of 813         807 of 813
Tapered paths widened            544 of 636         699 of 709
Nets routed again                0                  153 (137 ripped up)
Router markers, holding session  not run            0
Sign-off routing and DRC         clean              clean
================================ ================== ==================

The six nets left keep a piece beside a neighbour's via or wire at its own
pin (``u_config/g_mask[96].g_present.rule_clk``,
``clknet_leaf_1_clk_core_zone_east``,
``u_config/g_mask[2].g_present.u_gate/clk_core_delayed39670``), beside a
``VSS`` via pad (``clknet_1_0_0_u_combine/match_clk``), beside a piece of
their own net that no patch joins without a notch
(``u_config/g_mask[47].g_present.u_gate/clk_core_delayed39627``), or went
back to the routed wire for a gap under the spacing
(``u_config/g_stage[2].u_value_gate/clk_core_delayed39554``). Widening those
would need the clock pin's access moved, or the piece drawn off its centre
line, and neither was tried.

Supply pins and current
-----------------------

Sign-off's IR check, with its sources at the new pin centres, reads 0.55%
(6.57 mV) on VDD and 0.60% (7.25 mV) on VSS at 191.0 mW, against 0.58%
and 0.59% on r12. ``make check-current`` reports the current through each
ring opening at 1.25 times the workload's current::

    check_current: VDD opening at (2746.175, 8.240): 3.119 mA across 10.0 um of TopMetal1 (ratio 0.050), 6.238 mA through 4 TopVia2 arrays of 100 cuts (worst cut ratio 0.018)
    check_current: VDD opening at (1602.625, 8.240): 1.000 mA across 10.0 um of TopMetal1 (ratio 0.016), 5.648 mA through 4 TopVia2 arrays of 100 cuts (worst cut ratio 0.031)
    check_current: VDD opening at (459.070, 1938.460): 3.278 mA across 10.0 um of TopMetal1 (ratio 0.052), 5.250 mA through 4 TopVia2 arrays of 100 cuts (worst cut ratio 0.018)

The ten bridges carry 0.99 to 3.28 mA, at most 0.052 of the allowed
density, and their cuts at most 0.031. The worst item of the grid is still
the VDD Metal1 rail at (2233.55, 669.06) um, at 0.926 (r12: 0.924), the one
item above 0.9. The report lines for an opening were seen to fail once, on
a copy of the current file with the TopMetal1 segments of one bridge taken
out::

    FAIL current/VDD/TopMetal1: ring opening at (459.070, 8.240) carries no solver current across its bridge or cuts

The kit's TopMetal1, TopVia2 and TopMetal2 tables were also run on r12's
layout with the new ring before the flow ran, and read no marker.

Timing models
-------------

Each corner was written twice more on r13, in sessions of their own, with
the func SDC as is and with an ideal edge at every input. The driving cell
adds 56 ps (slow), 33 to 34 ps (typ) and 20 ps (fast) to every
clock-to-output arc and moves setup by up to 60 ps. The stated transition
raises setup by up to 25 ps at slow against an ideal edge, and leaves the
clock arcs and hold unchanged. The table is in the integration notes.

Not run
-------

The kit's extra DRC rules and density were not run (sign-off leaves them
out at this size), and the SRAMs are black boxes in DRC and LVS. The
ECO stage did not run. The timing models were not used at a top. The trunk
attempt's first judgment on r12's database ran only the kit's metal tables;
on r13 the full sign-off deck read the layout.
