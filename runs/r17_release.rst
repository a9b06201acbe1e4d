r17: release 1.5 build, mbist_en timed
=======================================

Run r17 is the build of release 1.5 on 8 threads. It was built from
synthesis in a clean clone of commit 916813c with an empty ``build/`` and
an empty HOME, by ``make signoff NUM_CORES=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--release``. The RTL is that of commit 0ac22dc and the flow
that of commit a8f467f, as in release 1.4. Commit 916813c changes the mode
constraints: ``mbist`` leaves ``mbist_en`` free, so sign-off times the pin
at its 4.0 ns budget (design review F32), and the timing models are written
from the ``mbist`` constraints. The flow's own constraints changed only in
their comments on ``test_mode``, ``scan_en`` and ``mbist_en`` (F33), so
every stage ran as in release 1.4.

That first ``make signoff`` failed only sign-off's record check, on the two
figures that the constraints move (below). The figures were then recorded
in runs of their own in the same clone (``--only
bench,size,placement,routing,power,parasitics,slack,exceptions --record``,
8 passed, and ``--only constrained --record``, 1 passed, for the timed
endpoints), committed as 8481784, and ``make signoff NUM_CORES=8
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release`` was run again at 8481784 with every
flow stage up to date: SIGNOFF PASS yasso_mrc: 30 passed (not applicable:
frozen, rebuilt, levels, faults).

The layout
----------

r17 rebuilt release 1.4's layout. Its files against r16's and against the
fresh clone that rebuilt r16 (run record r16), by SHA-256:

======================== ========================== ==========================
File                     r16                        r17
======================== ========================== ==========================
``4_cts.odb``            d09b9b9c2433...            same
``5_2_route_drt.odb``    cd9e7cffd436...            same
``6_final.v``            2bbaf9bcf663...            same
``6_final.def``          af2b583dbb90...            same
``6_final.sdc``          e07017954ff5...            same
``6_final.odb``          8c6f5c02147c...            dd422792b121..., as r16's
                                                    rebuild from a fresh clone
======================== ========================== ==========================

The final database is the fresh clone's byte for byte, so it lacks the
dont_touch mark of ``clk_core_channel3`` that r16's trim stage left (run
record r16). The trim, trunk and repair logs give the same course as r16's:
the trim routed 21 nets again, the trunk stage left all 483 nets above the
leaves double width, and the repair's round 1 routed 112 nets in its fifth
attempt and round 2 four, with 22 held nets routed again, 0 of 38,686 and
0 of 38,639 other nets changed. On 8 threads, beside CI and two short
timing sessions for part of the time, synthesis to the global route took
20 minutes, the detailed route 38, the trim 12, the trunk stage 13, the
post-route repair 32 and the final steps 6: 1 hour 57 minutes (7,041 s).

``mbist_en`` in sign-off
------------------------

Before 916813c, ``func`` and ``mbist`` held ``mbist_en`` by case analysis,
and ``shift``, which leaves it free, timed it only at the 20 ns shift
budget, so no report gave a 4.0 ns path from the pin. With the
pin free in ``mbist``, sign-off's timing times it into every flop that
samples it. Worst slacks from the pin, sign-off ``slack`` (setup) and
``make views-margins`` (hold, on the views with sign-off's parasitics), in
ns:

=========== ====================================== =======================================
Corner      Setup                                  Hold
=========== ====================================== =======================================
slow        +0.288 (``u_bist/bist_addr[4]``)       +0.716 (``u_bist/bist_running``)
typ         +1.634 (``u_bist/bist_addr[4]``)       +0.418 (``u_bist/bist_running``)
fast        +2.397 (``u_update/write_row[2]``)     +0.241 (``u_bist/bist_running``)
=========== ====================================== =======================================

The typical row's hold is from sign-off's list of each endpoint's worst
path; ``make views-margins`` runs at slow and fast. The
slow setup path runs 0.28 ns through ``input27295`` and ``wire39465`` (a
``sg13g2_buf_8``) from the south-edge pin, then through the sequencer's
fan-out buffers to the address register; the ``hdr_ready`` flop follows at
+0.301 ns across about a millimetre of repeaters. The flow's constraints
give the pin the same 4.0 ns budget, so the flow's repair had already met
it, and no ECO was needed.

The timing models now carry the pin's arcs (rise / fall, ns): setup 1.513 /
1.516 at slow, 0.853 / 0.838 at typ, 0.487 / 0.468 at fast; hold 0.621 /
0.679, 0.449 / 0.474, 0.340 / 0.359. Each model reads 217 outputs and 331
inputs timed, none without an arc, against its corner's ``mbist`` SDC
view. ``make views-bad`` writes a fast model from the ``func`` SDC view
and the check fails on it: ``FAIL model_arcs: 217 outputs and 331 inputs
timed through the model, 2 without an arc ({mbist_en (max)} {mbist_en
(min)})``.

With the pin free, the ``mbist`` mode's registers' mean is that of
``func``, so the SDC views of every mode now take the same reference
arrivals (slow ``clk_core`` 1.7683 / 1.5999 ns), and the ``mbist`` port
hold margins equal ``func``'s (r16's ``mbist`` column differed from
``func``'s by up to 0.004 ns).

Sign-off figures
----------------

Sign-off with the release bars at 8481784, against r16:

=========== ============================= =============================
Mode        r16 setup / hold, slow typ     r17 setup / hold, slow typ
            fast (ns)                      fast (ns)
=========== ============================= =============================
``func``    +0.314 / +0.204, +2.471 /     the same
            +0.129, +2.927 / +0.081
``shift``   +1.623 / +0.273, +4.236 /     the same
            +0.155, +5.738 / +0.082
``mbist``   +0.314 / +0.204, +1.866 /     +0.288 / +0.204, +1.634 /
            +0.129, +2.537 / +0.081       +0.129, +2.397 / +0.081
=========== ============================= =============================

Setup counts recovery and hold removal, as sign-off's ``slack`` does; TNS
is 0 everywhere. Every ``mbist`` setup figure of r17 is a path from
``mbist_en``. The run took 18 minutes with 7 jobs: SIGNOFF PASS yasso_mrc:
30 passed (not applicable: frozen, rebuilt, levels, faults), the record
check's 20 items included.

Every figure of ``runs/signoff.csv`` other than the setup slack (0.314 to
0.288 ns, now ``mbist_en``), the timed endpoints (54,915 to 56,649) and the
exceptions (26 to 25, the case analysis that ``mbist`` no longer sets) is
r16's: power 174.786 mW, standard-cell area 713,097 um2, wire length
4,635,980 um, hold +0.081 ns.

The project's own steps of both ``make signoff`` runs gave r16's results
(the second's took 30 minutes after sign-off):
``make macro-hold`` (worst ``A_MEN`` +0.081 ns at fast), ``make
check-clock`` (skew 0.454 / 0.291 / 0.185 ns, insertion 1.856 / 1.197 /
0.811 ns), ``make check-trunk`` failing on ``clk_core_channel0`` (482 of
483), ``make slew-report`` failing at 104 pins against 86, and every other
step and bad case passing. ``make views`` built and read back every view,
and ``make views-margins`` ran in ``make signoff`` for the first time.
After the release, commit fc6bb03 put the model check's three calls in the
Makefile into one macro; ``make views`` (with the three model checks run
again) and ``make views-bad`` on r17 gave the same items.

Pictures: ``r17_routed.png`` (``make picture`` on ``6_final.odb``) and
``r17_clock_tree.png`` (``make clock-picture RUN=r17
CLOCK_PICTURE_ODB=.../6_final.odb``).

CI
--

``.ci/run`` passed from clean clones with an empty HOME at 7b6f732 (6
passed, 0 failed, 482 s of steps) and at fc6bb03 (6 passed, 0 failed,
476 s of steps).

What was not run
----------------

No ECO: the pin met its budget as laid out. ``make clock-estimate`` was not
run. The typical corner's hold from ``mbist_en`` was read from sign-off's
per-endpoint list, not with a report from the pin.
