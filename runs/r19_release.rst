r19: release 1.6 build, antenna diodes at the SRAMs
===================================================

Release 1.5's GDS breaks the kit's antenna rule at SRAM inputs, although
sign-off's antenna check passed it: sign-off runs ``check_antennas`` on the
routed wires and sees an SRAM only through its LEF abstract, while the rule
counts the metal inside the SRAM on a pin's net and the gates behind the
pin, and a driver or diode protects a gate only from the metal layer that
joins them. This record covers three runs, all on 8 threads:

* r17b, a build of commit ab8945e (release 1.5's flow and layout) from
  synthesis in a clean clone with an empty ``build/`` and HOME (``make gds
  NUM_CORES=8``), to measure the fault;
* r18, commit 41b1dcc, which adds the diodes and the stricter check;
* r19, commit 695a64f, which adds one diode by a listed ECO pin; release
  1.6.

The stricter check
------------------

``make antenna-strict`` (``scripts/antenna_strict.py``) runs a copy of the
kit's antenna deck with three changes, each of which must apply exactly
once to the kit's deck: the deck's flag for a net with any diffusion is
held at 0, so the limit of 200 (Ant.b) applies to every net; the diffusion
layer joins each layer's evaluation; and a layer's ratio counts 0 where a
diffusion of more than 0.16 um2 is joined at or below that layer. The sum
over the layers is then the ratio of the metal that no driver or diode
protects. The check fails on any marker of any of the deck's 31 rules, on a
report that names fewer than 31 rules, on a KLayout exit other than 0 and on
a missing report, and names the SRAM whose outline holds a marker (from the
DEF). On the final GDS it takes about 21 minutes beside other work.

``make antenna-strict-bad`` builds two small layouts with
``scripts/antenna_case.py``: the SRAM with a 200 um Metal2 wire from its
``A_ADDR[5]`` pin and nothing else joined, on which the check must fail,
and the same wire ending on an ``sg13g2_antennanp`` through Via1, on which
it must pass. It gave: 12 markers on 2 gates, ``Ant.b_Metal2`` 329.5 (the
bad case fails as it must), and no marker with the diode. A 20 um wire
alone gave no marker, so the SRAM's own metal on that pin is well under
the limit by itself.

Before: release 1.5's layout (r17b)
-----------------------------------

r17b rebuilt release 1.5's layout: ``4_cts.odb``, ``5_2_route_drt.odb``,
``6_final.v``, ``6_final.def`` and ``6_final.odb`` equal r17's by SHA-256
(d09b9b9c2433..., cd9e7cffd436..., 2bbaf9bcf663..., af2b583dbb90...,
dd422792b121...). ``make antenna-strict`` on its GDS (the script of 41b1dcc
run by hand on r17b's files) found 88 markers on 20 gates, in nine groups
of equal ratio, every one inside an SRAM:

======================================= ======================= =========
SRAM                                    First rule over 200     Ratio
======================================= ======================= =========
``g_bank[15]`` (2 gates)                ``Ant.b_Metal2``        268.3
``g_bank[11]`` (4 gates)                ``Ant.b_Metal4``        212.2
``g_bank[10]``                          ``Ant.b_Metal4``        209.1
``g_bank[8]``                           ``Ant.b_Metal2``        204.2
``g_bank[8]``                           ``Ant.b_Metal4``        202.9
``g_bank[4]``                           ``Ant.b_Metal4``        201.6
``g_bank[6]``                           ``Ant.b_Metal4``        201.6
``g_bank[8]``                           ``Ant.b_Metal4``        200.2
``g_bank[9]``                           ``Ant.b_Metal4``        200.0
======================================= ======================= =========

The first row matches, in SRAM, layer and ratio, the net behind
``g_bank[15]``'s ``A_ADDR[5]``, which a measurement of release 1.5's GDS
outside this project put at 269 on Metal2. The check names the SRAM, not
the pin, and none of the nine groups was traced to its pin.

The fix
-------

``flow/macro_diodes.tcl``, at the end of ``flow/route_rules.tcl`` ahead of
the global route, puts an ``sg13g2_antennanp`` beside every SRAM input, just
outside the SRAM's halo in front of the pin, and beside every cell input
that an SRAM output drives, then legalizes with ``detailed_placement``. In
r18 and r19: 4,544 diodes at SRAM inputs and 1,024 at the cells that the
SRAM outputs drive; after legalization a diode's pin is 15.4 um from the pin
that it guards on average, at worst 55.8 um (``g_bank[7]``'s
``A_BIST_DIN[4]``), and 1,169 are more than 20 um away. The legalizer moved
cells by 0.9 um on average, at most 44.2 um.

The kit's Liberty gives the diode's pin the library's default fanout load
of 1, so each diode counts against the fanout limit of 8, and
``repair_design`` would split a net for its diodes alone. The flow reads
run-time copies of the three cell Liberty files in which that pin has a
fanout load of 0 (the Makefile writes them; nothing else in them changes).
Sign-off does not count the diodes: it reports 8 as the worst fan-out in
r19, on ``g_bank[15].u_bank/u_sram/fanout35558``, whose net also has 7
diodes. Synthesis in a clean clone of 41b1dcc, which reads the copies, gave
the same netlist, database and SDC as r17b's synthesis, and carried on to
the tree stage gave the same ``4_cts.odb`` (d09b9b9c2433...).

r18: the diodes
---------------

r18's build folder took synthesis to the tree stage from r17b (the same
inputs; equal databases, as above), and its global route and every later
stage ran at 41b1dcc. The global route's repair inserted 167 buffers for
slew (r17b: 76), and its antenna repair 278 jumpers and 58 diodes (r17b:
356 and 68); no overflow, 5,607,446 um of global wire (r17b: 5,534,532).
``make antenna-strict`` on r18's GDS found no SRAM gate over the limit, and
2 gates of one cell input: the scan input of ``g_bank[10]``'s
``capture_q[39]`` at 201.8 on TopMetal1 (design review F35). Its net runs
426 um from a ``sg13g2_buf_8`` across bank 10 on Metal5, with jumpers on
TopMetal1 and TopMetal2 from the global route's antenna repair, and
``check_antennas -verbose`` reads the pin at 199.30 on TopMetal1 against
200, so no repair saw it.

r19: one diode by list
----------------------

``flow/antenna_diodes.txt`` lists cell inputs that get an antenna diode in
the post-route repair's first round (``flow/route_repair_round.tcl``); the
round routes the diode's net again with its other changes. It lists that
one scan input. Because the repair's round script changed, the trim, trunk
and repair stages ran again from r18's router database, and the final
steps after them. The repair's round 1 added that diode and one from
``repair_antennas`` (on ``clk_core_channel0``, as in r16 and r17), routed
119 nets again in its third attempt, round 2 routed 2, and round 3 found
nothing (967 s); 0 of 38,727 nets that it did not touch changed. ``make
antenna-strict`` on r19's GDS: **0 markers**, all 31 rules run.

r19 has 5,788 antenna diodes: 5,568 beside the SRAMs, 1 from the list and
219 from the flow's antenna repairs (r17: 281).

Sign-off figures
----------------

Sign-off with the release bars (``make signoff NUM_CORES=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--release`` at 199dd29, after the figures were recorded at
695a64f with ``--only bench,size,placement,routing,power,parasitics,slack,exceptions
--record``): SIGNOFF PASS yasso_mrc: 30 passed (not applicable: frozen,
rebuilt, levels, faults), the record check's 20 items included, in 20 minutes
(1,198 s) with 7 jobs. The timed endpoint count, recorded by ``--only
constrained --record``, reached ``runs/signoff.csv`` only after 199dd29
(56,649 there, 56,643 measured, within the record check's bar).

=========== ============================= =============================
Mode        r17 setup / hold, slow typ     r19 setup / hold, slow typ
            fast (ns)                      fast (ns)
=========== ============================= =============================
``func``    +0.314 / +0.204, +2.471 /     +0.363 / +0.234, +2.791 /
            +0.129, +2.927 / +0.081       +0.134, +3.122 / +0.081
``shift``   +1.623 / +0.273, +4.236 /     +2.588 / +0.269, +4.786 /
            +0.155, +5.738 / +0.082       +0.154, +6.011 / +0.083
``mbist``   +0.288 / +0.204, +1.634 /     +0.273 / +0.234, +1.613 /
            +0.129, +2.397 / +0.081       +0.134, +2.377 / +0.081
=========== ============================= =============================

Setup counts recovery and hold removal; TNS is 0 everywhere. Other
figures, r17 to r19: standard-cell area 713,097 to 744,481 um2 (the 5,568
diodes are 30,308 um2); placed instances without fill 37,676 to 43,277;
utilization 57.8% to 58.3%; wire length 4,635,980 to 4,667,900 um; power
174.786 to 174.884 mW (clock network 7.050 to 7.077, registers 18.406,
macros 138.054, combinational logic 11.346); IR drop VDD 0.508% (6.10 mV),
VSS 0.527% (6.32 mV); worst macro input slew 0.548 ns at slow against
0.595; DRC with the kit's deck 0, LVS pass, 0 router violations, sign-off's
antenna check 0 nets.

The project's own steps of ``make signoff`` at 199dd29 (48
minutes after sign-off, ``make antenna-strict`` 20 of them): ``make
antenna-strict`` no marker and its bad case failing as it must; ``make
macro-hold`` every group at or above 0.08 ns at fast, worst ``A_ADDR``
+0.081 ns (``g_bank[9]``'s ``A_ADDR[3]``; r17: ``A_MEN`` +0.081 ns);
``make check-clock`` insertion 1.825 / 1.169 / 0.789 ns and skew 0.457 /
0.278 / 0.181 ns (slow / typ / fast; r17: 1.856 / 1.197 / 0.811 and 0.454
/ 0.291 / 0.185), macro pins 0.237 to 0.291 ns early at slow and 0.088 to
0.124 ns at fast, ``clk_reg`` skew 0.064 / 0.039 / 0.022 ns; ``make
clock-power`` 7.077 mW (``clk_core`` 7.026, 1,194 cells; ``clk_reg``
0.052); ``make check-trunk`` failing on ``clk_core_channel0`` (482 of 483,
as in r17: the repair's antenna diode ``ANTENNA_219`` on that net); ``make
slew-report`` failing at 92 pins on 29 nets against 86 (r17: 104; worst
0.992 ns at a clock gate enable in ``u_config``, and no pin behind the
``sg13g2_buf_1`` fan-out splits of r17); ``make check-current`` worst ratio
0.693 on the same VDD Metal1 rail as r17's 0.669 (bar 0.70); ``make
check-untouched``, ``make check-floorplan``, ``make sim-scan`` (8 of 8
chains), ``make sim-mbist`` (done 11,268 edges after the start, no fail),
``make sim-four-state`` and ``make power-groups`` passing, and every bad
case failing as it must. ``make views`` built and read back every view,
``make views-bad`` failed each view check on its bad input, and ``make
views-margins`` gave the port margins in the integration notes (``mbist_en``
setup +0.273 ns at slow, hold +0.251 ns at fast). The summary of ``make
signoff``: every step passed except ``slew-report`` and ``check-trunk``,
both rows of ``signoff/pending``.

CI
--

``.ci/run`` passed from clean clones with an empty HOME at 2bc1885 (6
passed, 0 failed, 688 s of steps) and at b6d3fd1 (6 passed, 0 failed).

Pictures: ``r19_routed.png`` (``make picture`` on ``6_final.odb``; the
diodes are cyan along the SRAMs' pin edges), ``r19_diodes.png`` (``make
picture PICTURE_WINDOW="2185 250 2345 356.7"``: the channel between banks
14 and 15, capture flops red, diodes cyan) and ``r19_clock_tree.png``
(``make clock-picture RUN=r19 CLOCK_PICTURE_ODB=.../6_final.odb``).

What was not run
----------------

r19 was not rebuilt from a fresh clone from synthesis: its stages from the
global route on ran at 41b1dcc and 695a64f from committed files, and the
stages before it were shown equal to a clean clone's (synthesis to the
tree stage at 41b1dcc). The kit's plain antenna deck was not run on any of
these layouts. The eight SRAM groups of r17b other than ``g_bank[15]``'s
were not traced to their pins. A full sign-off without the release bars
(which adds the kit's extra DRC rules) was started on r18 and stopped
during those rules, when r19 replaced that layout; its other results were
not read.
