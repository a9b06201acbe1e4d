r12: release build, signed off
==============================

The release build comes from a clean clone with an empty ``build/``, with
the RTL of commit 0ac22dc and 14 threads. The clone started at commit
74f95e3 and was brought forward to each commit below as the work went on.
Content stamps decide which stages run again. Three changes went into r12
on top of r09:

- the macro clock offset aimed at 0.25 ns from the tree (commit e79e499,
  judged on r10 at global route),
- the trunk stage after the detailed route (commit 88cb27b, run record
  r11),
- the outline kept as frozen at RTL freeze (commit d4842a9). Sized from
  the synthesized area, the die had grown to 2921.76 x 1946.70 um after the
  register-read change, which is 5,687,790 um2 against the goal of at most
  5,684,000 um2. r09's die was that size as well.

The flow ran from the floorplan on commit d4842a9. The figures were
recorded with ``--only bench,size,placement,routing,power,parasitics,slack,exceptions
--record`` (commit 4d5bbd5), and then ``make signoff NUM_CORES=14
SIGNOFF_JOBS=15 SIGNOFF_FLAGS=--release`` ran every step.

Two faults of our own turned up on the way. ``--record`` can't be combined
with ``--release`` (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), so the figures are recorded
in a run of their own first. The ``signoff-run`` step compared the whole
last line with ``SIGNOFF PASS``, and the verdict line carries the design's
name and counts after it. The step therefore failed on a passing run, and
commit 1fc14de matches the start of the line instead.

Flow
----

Floorplan to GDS took 56 minutes on 14 threads, 34 of them in detailed
routing with three antenna rounds (131, 12 and 3 nets, 199 diodes)::

    Total   3099710   652962   21.07%   0 / 0 / 0        (global route overflow)
    globalroute__timing__setup__ws   0.121313
    globalroute__timing__hold__ws    0.0769251
    trunk_width: 339 clock nets with tapered pieces, 636 tapered paths with wire segments
    trunk_width: 544 paths widened, 92 kept at the default width, 285 nets widened over every piece, 83 patches tried

Sign-off
--------

``signoff run signoff/yasso_mrc.toml -j 15 --release``, 18 minutes::

    PASS  slack        60 of 60 items passed, 204 s
    PASS  electrical   28 of 28 items passed, 198 s
    PASS  clocks       24 of 24 items passed, 320 s
    PASS  ir           2 of 2 items passed, 510 s
    PASS  lvs          10 of 10 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 1094 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yasso_mrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst slack per mode and corner (ns):

======= ================= ================= =================
Mode    slow setup / hold typ setup / hold  fast setup / hold
======= ================= ================= =================
func    +0.091 / +0.031   +2.482 / +0.016   +3.085 / +0.001
shift   +2.449 / +0.265   +4.710 / +0.139   +6.005 / +0.056
mbist   +0.091 / +0.031   +1.843 / +0.016   +2.512 / +0.001
======= ================= ================= =================

TNS is 0 in every mode and corner. Slew, capacitance and fan-out: 0 pins
over in every mode and corner. The worst slew is at a macro pin,
``g_bank[11]`` ``A_BM[61]``, with 0.580 ns against 0.595 ns. The worst
capacitance is 12.45 fF against 64 fF, and the worst fan-out 7 against 8.
The kit's deck gives 0 DRC markers (590 rules). LVS passes on 575,238
instances, 39,397 nets and 554 ports, with 0 routing violations, 0 opens
and 0 antenna nets. Static IR drop at 191.0 mW (typical, workload window
556,556 to 748,556 ns) is 0.580% on VDD (6.96 mV) and 0.594% on VSS
(7.12 mV), against 1.6% (2% at 1.25 times the power). The clock latency
is 2.105 ns, and the port skew 0.102 ns against 0.5 ns.

The hold slack at fast, +0.001 ns, is at the macro address pins
(``g_bank[0]`` ``A_ADDR[8]``). The lower macro clock offset moved those
clocks later, which took hold from r09's +0.016 ns.

Own checks
----------

=============================== ======================================================
Check                           r12
=============================== ======================================================
``make check-clock``, slow      insertion 2.267 ns, skew 0.526 ns, macro pins 0.292 to 0.364 ns early
``make check-clock``, typ       insertion 1.494 ns, skew 0.347 ns
``make check-clock``, fast      insertion 1.043 ns, skew 0.244 ns, macro pins 0.164 to 0.173 ns early
``make macro-hold``             every group at or above zero; ``A_ADDR`` +0.031 ns slow, +0.001 ns fast
``make check-trunk``            759 of 813 pass, 54 fail (open, run record r11)
``make sim-scan``               8 of 8 chains, 5,208 flops
``make sim-mbist``              pass, ``mbist_done`` after 11,268 edges; the faulty model fails
``make sim-four-state``         13 of 13 outputs known after reset
``make check-current``          pass; worst 0.924 of the allowed density (VDD, Metal1 rail at 2233.55, 669.06 um), one item over 0.9
``make views``, ``views-bad``   every view read back; every bad case fails on its item
=============================== ======================================================

Each check's bad case failed as it should. The clock figures are on
sign-off's parasitics (r09: slow skew 0.674 ns, macro pins 0.411 to
0.500 ns early).

Current density excerpt (``build/own/current_density.rpt``, currents times
1.25 against 0.42 of the LEF's DC limit)::

    Layer         LEF  Allowed Unit      Items  >0.9 Fails  Ratio Net     x (um)    y (um) Basis    Off SRAM
    Metal1          1   0.4200 mA/um      3055     1     0  0.924 VDD   2233.550   669.060 layout      0.924
    Via1          0.4   0.1680 mA/cut     7748     0     0  0.124 VSS   2293.640   665.280 layout      0.124

The Metal1 item is a rail between two straps under the channel-3 register
tree's buffers, where the IR drop also peaks (``clkbuf_2_0_0_clk_core_channel3_regs``).
It has 8% left, against 29% on r09 (0.712).

Before and after
----------------

=========================== ==================== ====================
Figure                      r09                  r12
=========================== ==================== ====================
Sign-off verdict            not reached          SIGNOFF PASS (release)
Setup, slow                 +0.139 ns            +0.091 ns
Hold, fast                  +0.016 ns            +0.001 ns
Clock skew, slow (own)      0.674 ns             0.526 ns
Macro pins early, slow      0.411 to 0.500 ns    0.292 to 0.364 ns
Trunk width (own)           501 of 795           759 of 813
Die                         2921.76 x 1946.70 um 2919.36 x 1946.70 um
Instances without fill      38,290               38,301
Std-cell area               766,152 um2          766,493 um2
Utilization after routing   58.7%                58.8%
Worst current density       0.712                0.924
=========================== ==================== ====================

Not checked: the kit's extra DRC rules and density, which sign-off leaves
out for a release of this size, and the inside of the SRAM macros, which
DRC and LVS read as black boxes.

Rebuild from a fresh clone
--------------------------

``make signoff NUM_CORES=14 SIGNOFF_JOBS=15 SIGNOFF_FLAGS=--release`` then
ran in a fresh clone of commit 7c4b1a1 with an empty ``build/``, from
synthesis on. It rebuilt the same layout. The router's database, the
widened database, the final database and the final netlist have the same
SHA-256 as in the build above (``6_final.odb`` 0443be7bedc9...). The flow took
59 minutes to GDS (detailed route 35 minutes).

The sign-off run gave the same verdict and figures, ``SIGNOFF PASS
yasso_mrc: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(setup +0.091193 ns, hold +0.000958 ns). ``make signoff`` then printed,
in 95 minutes in all::

    PASS gds (3461 s)
    PASS signoff-run (1123 s)
    PASS macro-hold (100 s)
    PASS check-floorplan (4 s)
    PASS check-floorplan-bad (3 s)
    PASS check-clock (93 s)
    PASS check-clock-bad (11 s)
    FAIL check-trunk (11 s)
    PASS check-trunk-bad (14 s)
    PASS sim-scan (132 s)
    PASS sim-scan-bad (100 s)
    PASS sim-mbist (55 s)
    PASS sim-mbist-bad (41 s)
    PASS sim-four-state (1 s)
    PASS sim-four-state-bad (1 s)
    PASS check-current (45 s)
    PASS check-current-bad (49 s)
    PASS views (415 s)
    PASS views-bad (24 s)

``check-trunk`` fails on the 54 nets of the open row (759 of 813 pass),
and the make target exits non-zero for that reason alone.

The views, with their sizes in bytes: ``yasso_mrc.gds`` 88,943,648,
``yasso_mrc.lef`` 210,477, ``yasso_mrc.v`` 7,015,420, ``yasso_mrc_pg.v``
8,157,486, ``yasso_mrc_timing.v`` 7,030,251, the Liberty files about
415,500 each, the SPEFs 57,594,440 each, and nine SDC files of 3.3 to 4.2
kB. Each one was read back: the GDS by KLayout against the LEF, the LEF
into OpenROAD against the database, each Liberty into OpenROAD with the LEF
and its SDC, the netlists and every SDC into OpenSTA with the corner's
SPEF. Every SDC gives the source constraints' worst setup and hold slack
0.00 ps apart.
