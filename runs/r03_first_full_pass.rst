r03: first pass to GDS and the first sign-off run
=================================================

The first run through the clock tree, routing, fill and GDS, from the RTL of
commit 643cebc and the flow of commit 1dad39c (``make gds``, 4 threads). The
clock tree took 2 minutes, global route 4, detailed route 74 and the final
report 4. It was followed by ``signoff run signoff/yasso_mrc.toml`` in full
(4 threads), which was still in its DRC step when this record was written.

Layout
------

The routed database holds 33,103 instances without fill (563,275 fill
cells). Global routing had no overflow (5.60 m of wire), and the detailed
router ended with no violations after antenna repair::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Clock tree, from the project's clock check (``make check-clock``), each
corner in a session of its own, over all sinks with the 32 macro clock pins:

======== =========== ======= =========================================
Corner   Insertion   Skew    Macro pins ahead of the registers' mean
======== =========== ======= =========================================
slow     1.500 ns    0.382   0.178 to 0.279 ns (target 0.2 to 0.4)
fast     0.651 ns    0.166   0.080 to 0.123 ns (target at least 0)
======== =========== ======= =========================================

``clk_reg`` has 0.344 ns of insertion at slow over its 85 sinks. The macro
offset falls 22 ps short at slow on bank 12. The trunk-width check finds 306
of 662 clock nets above the leaves with segments at the minimum width, all
short Metal2 pieces at pin access, although the non-default rule asks for
twice the width.

Sign-off, as far as it had run
------------------------------

Passed: lock, size, design, bench, coverage, placement, antenna, grid,
corners, routing (no marker, open or short), clocks (24 items), constrained,
exceptions, sdc, macros, and LVS (10 items; the SRAM is a black box there).

Failed or could not run:

* rtl, structure, equiv, crossings, gatesim on the final netlist, power and
  IR could not read the final netlist::

      ERROR: Cannot add cell `\clk_core_delay21043' because a signal with the
      same name was already created

  ``insert_buffer`` names the nets of the clock-balance delay cells from the
  buffer's name, so one net took another cell's name. The balance step now
  renames its nets (commit after 1dad39c); the layout must be rebuilt from the
  clock tree for these checks to run.
* The power workload had been named ``test=workload``; the run is called
  ``test=workload,seed=1``. Fixed in the configuration.
* parasitics: 15 of 33,812 loaded nets have no or partial parasitics, among
  them the eight macro clock nets ``clk_core_macro_*``, which are routed and
  each drive the ``A_CLK`` and ``A_BIST_CLK`` pins of two macros. Not yet
  explained.
* slack: setup -1.234 ns in ``func`` and ``mbist`` at slow, 70 endpoints, on
  ``u_update/write_data[5]`` to ``A_DIN[56]`` of bank 13, the path that r02
  showed as a string of nine ``sg13g2_buf_1`` from placement repair; hold
  -0.031 ns at fast in all three modes, 15 endpoints, on parser inputs such
  as ``hdr_data[201]`` into ``u_input``.
* electrical: slew on 45 pins at slow (worst 2.764 ns against 2.507 on
  ``A_BM`` decode gates of bank 8), capacitance on two repeater outputs in
  banks 4 and 12 (366.5 fF against 300), and fan-out 16 on the root buffer of
  ``clk_reg``.

The project's own simulations ran on this run's final netlist, in Icarus,
with the clashing instance names renamed in a copy: the scan shift passes on
all eight chains (718 or 719 flops on ``clk_core``, 85 on ``clk_reg``), a full
memory BIST run ends 11,268 edges after its start with ``mbist_fail`` low, and
the four-state RTL run shows no unknown output after reset.

Not run yet when this was recorded: DRC.
