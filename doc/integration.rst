Yasso-MRC integration notes
===========================

``yasso_mrc`` is hardened as one flat block of 2919.36 x 1946.70 um on IHP
SG13G2, with routing on Metal1 to TopMetal2. The parser connects on the west
edge, the replicator on the east edge, the register port, clocks and resets
on the north edge and the test pins on the south edge. The supply enters at
ten TopMetal2 pins per rail along the north and south edges. This note
gives what a chip team needs to place, connect, time and test the block.
The views of release 1.6 are built from run r19, which adds an antenna
diode beside every SRAM input and every cell input that an SRAM output
drives to release 1.5's flow. The port budgets, port hold margins and
model arcs below are r19's, and the scan chain lengths r16's, which r19's
scan simulation repeats. The grid and the clock tree are
described in Yasso-MRC power grid and clock trunks, and the behaviour at
the ports in Yasso-MRC interface.

Pins
----

Signal pins are 1.0 um deep at the die edge, on the routing tracks, and
their positions are those of the LEF view. Buses run with the high bit
first from the top of the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 10 42 38

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - West
     - Metal3
     - ``hdr_data[255:128]``
     - y = 1906.38 down to 1038.24
   * - West
     - Metal3
     - ``hdr_valid``, ``hdr_ready``, ``hdr_meta[15:0]``
     - y = 1031.52 down to 915.18, level with the spine
   * - West
     - Metal3
     - ``hdr_data[127:0]``
     - y = 908.46 down to 40.32
   * - East
     - Metal3
     - ``res_match[63:0]`` (rules from the north row)
     - y = 1906.38 down to 1223.04
   * - East
     - Metal3
     - ``res_valid``, ``res_hit``, ``res_first``, ``res_count``,
       ``res_ports``, ``res_meta``
     - y = 1212.12 down to 734.58
   * - East
     - Metal3
     - ``res_match[127:64]`` (rules from the south row)
     - y = 723.66 down to 40.32
   * - North
     - Metal2
     - ``clk_core``, ``rst_core_n``
     - x = 1459.68 and 1469.76, over the clock trunk
   * - North
     - Metal2
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - x = 2534.88 to 2879.04, above the register port
   * - South
     - Metal2
     - ``test_mode``, ``scan_en``, ``mbist_done``, ``mbist_en``,
       ``mbist_fail``, ``mbist_start``
     - x = 1444.80 to 1475.04, under the BIST controller
   * - South
     - Metal2
     - ``scan_in[k]`` and ``scan_out[k]``, 6 um apart
     - pairs at x = 214, 653, 1176, 1738, 2261, 2587, 2699, 2811

The LEF obstructs Metal1 to Metal5 over the whole block except a cut-out of
one minimum spacing around each pin. On TopMetal1 and TopMetal2 it obstructs
the shapes that the block uses (grid stripes, ring, the 5 um keep-outs
beside wide TopMetal2 straps and the few signal wires there) and leaves the
rest open. We advise against routing chip signals over the block, because
the block's views do not include their coupling. Each input pin carries
the gate area behind it (``ANTENNAGATEAREA``) and each output pin its
driver's diffusion area (``ANTENNADIFFAREA``). The LEF does not give the
metal area inside the block on a pin's net.

Supply pins
-----------

``VDD`` and ``VSS`` each have ten pins on TopMetal2, five along the north
edge and five along the south edge, the two rails alternating, and the chip
must feed all of them. Every pin reaches the die edge, so a chip wire on
TopMetal2 meets it straight across the edge, and the LEF keeps each pin
free of obstructions out to the edge. Positions and sizes are given in
Yasso-MRC power grid and clock trunks. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` inside the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func, mbist)
     - Period (shift)
     - Uncertainty, setup / hold
   * - ``clk_core``
     - 8 ns (125 MHz)
     - 40 ns
     - 0.25 / 0.05 ns
   * - ``clk_reg``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 / 0.05 ns

The two clocks are asynchronous to each other. The block has its own
balanced tree behind each clock pin, and its timing models include that
insertion in their arcs, so the chip times up to the clock pins only. The
models take each clock pin as an ideal edge, and the chip must add the
effect of its own transition there (see Timing models). The insertion at
each corner is given in Yasso-MRC power grid and clock trunks.

Each reset is asserted asynchronously and released through its own
synchronizer, two edges of its clock after the pin rises. Both clocks must
run during a reset. Outside a reset either clock may stop, and the block
continues where it stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles (128 ns)
     - key pipeline, configuration, counters, update engine, BIST controller
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles (160 ns)
     - register side of the crossing, ``reg_ack``, ``reg_rdata``
   * - both, at power-up
     - 160 ns together
     -

The SDC bounds each reset pin to 8 ns with the clock latency ignored and
has no hold check on it. In scan shift ``test_mode`` bypasses both
synchronizers, so the resets must be held high through shift.

Port budgets
------------

The SDC views give every budget from the mean clock arrival at the block's
registers, as the specification does. Inputs are driven by ``sg13g2_buf_4``
and outputs see 20 fF in every mode. Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, mbist (max)
     - shift (max)
   * - ``hdr_valid``, ``hdr_data``, ``hdr_meta`` (in)
     - ``clk_core``
     - 3.6 ns
     - 20 ns
   * - ``hdr_ready``, ``res_*`` (out)
     - ``clk_core``
     - 4.0 ns
     - 20 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in)
     - ``clk_reg``
     - 9.0 ns
     - 20 ns
   * - ``reg_ack``, ``reg_rdata`` (out)
     - ``clk_reg``
     - 9.0 ns
     - 20 ns
   * - ``mbist_en``, ``mbist_start``, ``scan_in[6:0]`` (in)
     - ``clk_core``
     - 4.0 ns
     - 20 ns
   * - ``test_mode``, ``scan_en`` (in)
     - none
     - static, untimed
     - static, untimed
   * - ``mbist_done``, ``mbist_fail``, ``scan_out[6:0]`` (out)
     - ``clk_core``
     - 4.0 ns
     - 20 ns
   * - ``scan_in[7]`` (in), ``scan_out[7]`` (out)
     - ``clk_reg``
     - 10.0 ns
     - 20 ns
   * - ``rst_core_n``, ``rst_reg_n`` (in)
     - none
     - ``set_max_delay`` 8 ns
     - ``set_max_delay`` 8 ns

Every mode holds ``test_mode`` and ``scan_en`` by case analysis, at 0 in
``func`` and ``mbist`` and at 1 in ``shift``, so no mode times them (see
Test). ``func`` holds ``mbist_en`` at 0. ``mbist`` leaves it free and times
it at its 4.0 ns budget, in setup and hold, into every flop that samples
it, beside the paths of both its states. On r19 its worst setup slack is
+0.273 ns at slow (``u_update/write_row[2]``) and its worst hold slack
+0.251 ns at fast (``u_bist/bist_running``), from sign-off's timing and
``make views-margins``. ``shift`` leaves it free at the shift budget.

The source constraints find the mean arrival on the layout at run time
with a helper of the sign-off command, which a chip team does not have. The
SDC views have it resolved to numbers, one file per mode and corner. Each
budget counts from one reference register whose arrival is nearest the
mean, at its late arrival for a maximum delay and its early arrival for a
minimum delay. For r19 these are the same in every mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``, late / early
     - ``clk_reg``, late / early
   * - slow
     - 1.7418 / 1.5759 ns
     - 0.4317 / 0.3906 ns
   * - typ
     - 1.1245 / 1.0174 ns
     - 0.2664 / 0.2410 ns
   * - fast
     - 0.7689 / 0.6956 ns
     - 0.1737 / 0.1572 ns

For example, the parser's 3.6 ns becomes ``set_input_delay -max 5.3418``
on ``clk_core`` in ``yasso_mrc_func_slow.sdc``, and the replicator's 4.0 ns
becomes ``set_output_delay -max 2.2582``. Read on the timing netlist with the same corner's SPEF, every one
of the nine SDC views gives the source constraints' worst setup and hold
slack within 0.1 ps (``make views`` on r19).

Hold margin at the ports
------------------------

The table gives the worst hold slack of each port group at the fast corner
on r19, with sign-off's parasitics and the SDC views, so with the 0 ns
minimum delays and the 0.05 ns hold uncertainty already counted. An input
group with slack ``s`` still holds if its data changes up to ``s`` before
the mean clock arrival. An output group with slack ``s`` meets a receiver
that asks up to ``s`` of hold beyond the 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Port group
     - func
     - shift
     - mbist
     - Worst port
   * - parser inputs
     - 0.243 ns
     - 0.243 ns
     - 0.243 ns
     - ``hdr_data[223]``
   * - ``hdr_ready``
     - 0.296 ns
     - 0.296 ns
     - 0.296 ns
     -
   * - replicator outputs
     - 0.152 ns
     - 0.152 ns
     - 0.152 ns
     - ``res_count[3]``
   * - register inputs
     - 0.129 ns
     - 0.129 ns
     - 0.129 ns
     - ``reg_wdata[0]``
   * - register outputs
     - 0.211 ns
     - 0.211 ns
     - 0.211 ns
     - ``reg_ack``
   * - ``mbist_en``
     - held at 0
     - 0.251 ns
     - 0.251 ns
     - ``mbist_en``
   * - other test inputs
     - 0.100 ns
     - 0.100 ns
     - 0.100 ns
     - ``scan_in[3]``
   * - test outputs
     - 0.260 ns
     - 0.260 ns
     - 0.260 ns
     - ``scan_out[5]``

The resets, ``test_mode`` and ``scan_en`` have no hold check. ``make
views-margins`` writes this table at the slow and fast corners, with setup
too.

Test
----

Scan shift runs with ``test_mode`` and ``scan_en`` high, both resets high
and both clocks at 25 MHz. ``test_mode`` opens every clock gate, bypasses
the reset synchronizers and holds both macro enables low, so shifting never
writes an SRAM. There are eight chains from ``scan_in[k]`` to
``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (r16 netlist)
   * - 0
     - ``clk_core``
     - 731 flops
   * - 1 to 6
     - ``clk_core``
     - 732 flops
   * - 7
     - ``clk_reg``
     - 85 flops

One load therefore takes 732 shifts, 29.3 us at 40 ns. Only the shift is a
timed mode. A capture cycle (``scan_en`` low) has no constraints of its own
and should run at the shift rate. ``test_mode`` and ``scan_en`` are static
in every mode and untimed: change them at least one shift period (40 ns)
before the next edge of either clock.

Memory BIST runs March C- on all sixteen SRAMs at the functional clock:

1. Raise ``mbist_en`` and hold it for at least 16 ``clk_core`` edges.
   ``hdr_ready`` falls at the first edge that sees it high, and a rule
   write in progress is abandoned.
2. Raise ``mbist_start``. The block is ready 12 edges after ``T``, the first
   edge that sees ``mbist_en`` high. A rising edge seen at ``T`` or later is
   held until then. One seen before ``T`` is ignored.
3. ``mbist_done`` rises 11,268 edges after the start edge, and ``mbist_fail``
   shows whether any macro failed. ``BIST_STATUS`` has a fail bit per macro.
4. Lower ``mbist_en``. Within 12 edges ``RULE_ENABLE`` is cleared and
   ``hdr_ready`` rises. The tables are overwritten, so the host must write
   every rule again before enabling it.

The scan shift and BIST simulations pass on the r16 and r19 netlists (``make
sim-scan``, ``make sim-mbist``), and the BIST fails as it should with the
faulty SRAM model.

Views
-----

``make views`` writes the views into ``build/views`` from the flow's final
database, the one sign-off passed, and reads each one back. A view whose check fails stops the
target, and the check logs stay in ``build/views/checks``.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - File
     - Contents
     - Corner
   * - ``yasso_mrc.gds``
     - Layout with filler cells and the SRAM cells
     - all
   * - ``yasso_mrc.lef``
     - Abstract: pins, supply pins, obstructions, antenna areas
     - all
   * - ``yasso_mrc.v``
     - The flow's final netlist, without supplies, fill or antenna diodes
     - all
   * - ``yasso_mrc_pg.v``
     - Netlist with ``VDD`` and ``VSS`` on every cell, physical-only cells
       left out as in ``yasso_mrc.v``
     - all
   * - ``yasso_mrc_timing.v``
     - Netlist for timing with the SPEFs, with the 5,788 antenna diodes
       (r19)
     - all
   * - ``yasso_mrc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models of the block, each written with its corner's cells,
       SRAM view and SPEF alone, from the mbist SDC without its driving
       cell
     - 1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C
   * - ``yasso_mrc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Sign-off's extraction, capacitance scaled by 1.12, 1 and 0.88
     - as named
   * - ``yasso_mrc_MODE_CORNER.sdc``
     - Constraints of ``func``, ``shift`` and ``mbist`` with resolved budgets
     - as named

Use ``yasso_mrc_timing.v`` for flat timing. The SPEFs name the antenna
diodes, which load their nets, and with ``yasso_mrc.v`` some nets are left
partly annotated. On r07 that moved the worst hold at slow by 40 ps.

The fast corner's SRAM view is characterized at -55 C and the cells' at
-40 C. Sign-off and the views use them together as the fast corner.

Timing models
-------------

Each timing model is written by ``flow/views.tcl`` in an OpenROAD session
of its own, from its corner's mbist SDC with the ``set_driving_cell`` line
taken out. ``mbist_en`` is free in that SDC, so the models carry its setup
and hold arcs, and every other arc is the worse of the paths with
``mbist_en`` low and high. OpenROAD's ``write_timing_model`` puts a port's driving cell
into every arc of the model, and the chip's tree drives our clock pins, so
a buffer of ours must not sit in the clock arcs. The clock pins are an
ideal edge in every model. The SDC's OCV derates do not enter the models.

Clock-to-output delay and output transition are tables of output load from
1 to 300 fF. Setup, hold and the clock tree paths are single values with no
input-transition axis, so each is written at a stated transition. Setup
takes the largest transition that the SDC's ``sg13g2_buf_4`` gives at a
data pin of that corner, rounded up to 5 ps, and hold takes an ideal edge,
which is the pessimistic end for each.

.. list-table::
   :header-rows: 1

   * - Corner
     - Data input transition, setup
     - Data input transition, hold
     - ``sg13g2_buf_4`` at the data pins
   * - slow
     - 45 ps
     - 0 ps
     - 29 to 41 ps
   * - typ
     - 30 ps
     - 0 ps
     - 18 to 25 ps
   * - fast
     - 20 ps
     - 0 ps
     - 12 to 17 ps

The chip must allow for its own transitions at the pins. On r12, a slower
edge at a data pin raised setup and lowered hold by up to 6 ps per 10 ps at
slow and typical and 5 ps at fast, and a 100 ps edge at a clock pin made
every clock arc about 57 ps later at slow, 49 ps at typical and 38 ps at
fast. Clock-to-output and hold then grow by that amount and setup shrinks
by it.

The driving cell's effect was measured on r13 by writing each corner once
more with the func SDC as is, and once with an ideal edge at every input,
each in a session of its own. The table gives the model as handed off and,
in brackets, the change with the driving cell and the change that the
stated transition makes against an ideal edge, in ps. Clock-to-output is
at 23.4 fF, and each figure is the larger of rise and fall.

.. list-table::
   :header-rows: 1

   * - Arc (r13)
     - slow
     - typ
     - fast
   * - ``clk_core`` to ``res_valid``
     - 2874 (+56, 0)
     - 1861 (+33, 0)
     - 1288 (+20, 0)
   * - ``clk_core`` to ``res_match[0]``
     - 2576 (+56, 0)
     - 1690 (+33, 0)
     - 1179 (+20, 0)
   * - ``clk_reg`` to ``reg_ack``
     - 1051 (+57, 0)
     - 666 (+34, 0)
     - 449 (+20, 0)
   * - ``clk_reg`` to ``reg_rdata[0]``
     - 1197 (+57, 0)
     - 740 (+34, 0)
     - 486 (+20, 0)
   * - ``hdr_data[0]`` setup
     - -964 (-60, +25)
     - -681 (-37, +17)
     - -520 (-22, +10)
   * - ``hdr_data[0]`` hold
     - 1118 (+30, 0)
     - 777 (+19, 0)
     - 567 (+12, 0)
   * - ``reg_wdata[31]`` setup
     - 829 (-55, +24)
     - 458 (-33, +13)
     - 267 (-19, +7)
   * - ``reg_wdata[31]`` hold
     - -608 (+36, 0)
     - -340 (+22, 0)
     - -185 (+14, 0)
   * - ``scan_in[0]`` setup
     - -841 (-59, +25)
     - -617 (-37, +17)
     - -485 (-22, +10)
   * - ``scan_in[0]`` hold
     - 975 (+34, 0)
     - 700 (+18, 0)
     - 533 (+12, 0)

With the driving cell every output would read 56 ps late at slow, which a
chip would take as hold margin that is not there, and the setup arcs would
be up to 60 ps too small. ``test_mode`` and ``scan_en`` have no arcs,
because every mode holds them by case analysis. ``mbist_en`` has these arcs
on r19, rise / fall, in ns:

.. list-table::
   :header-rows: 1

   * - Arc (r19)
     - slow
     - typ
     - fast
   * - ``mbist_en`` setup
     - 1.558 / 1.550
     - 0.902 / 0.887
     - 0.529 / 0.508
   * - ``mbist_en`` hold
     - 0.610 / 0.666
     - 0.425 / 0.447
     - 0.314 / 0.331

``make views-bad`` writes a model from the func SDC and shows the model
check failing on it for want of these arcs.

What is estimated or open
-------------------------

These items come from run r19.

* The clock skew at slow is 0.457 ns over every sink, the macro pins
  included. The macro pins lead the registers' mean by 0.237 to 0.291 ns
  at slow, less than in release 1.3 (up to 0.395 ns).
* The clock trunk rule is not kept on one of the 483 nets above the
  leaves, ``clk_core_channel0``, on a Metal2 piece near a buffer pin.
* IR drop and current density rest on the SRAM's LEF abstract and on the
  typical corner's power, so they are estimates inside the macros. One
  Metal1 rail is at 0.693 of the allowed current density.
* The timing models give setup and hold at one stated transition per
  corner and take the clock pins as an ideal edge (see Timing models).
* The LEF gives no metal area inside the block for the antenna check at
  the chip.
