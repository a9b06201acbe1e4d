r02: cell count and the choice of NUM_RULES
===========================================

Run r01 placed 46,434 instances against the planned 32,000. Before choosing
``NUM_RULES`` we took out what served no function, then placed the design at
128 and at 96 rules from the same flow (flow at commit 06229a5, the RTL of
commit 643cebc, ``make place`` at 4 threads each, side by side).

What inflated the count
-----------------------

* The area script maps every inferred multiplexer to nand trees, so the
  sixteen 32-to-1 byte selects became 8,905 cells. They are now trees of the
  kit's mux4 and mux2 cells (1,408 cells).
* Every flop of the kit has a reset pin, and 2,069 flops written without a
  reset each took a tie cell. The datapath flops now take the core reset. The
  101 tie cells left belong to the flops that the crossing must not reset, the
  ``A_DLY`` pins and four constant inputs.
* The 1,536 port-mask flops each had a hold multiplexer under a clock gate per
  group of eight rules. One gate per rule removes them.
* The rule-bit and BIST broadcasts came from single flops that drove all
  sixteen macros. Each channel now has its own copy, loaded at the same edge.

Results
-------

=================== ============ ============ ============
Figure              r01 (128)    r02 at 128   r02 at 96
=================== ============ ============ ============
Logic cells, synth  30,606       17,841       16,532
Flops               5,040        5,116        4,644
Std-cell area, um2  491,054      454,960
Placed instances    46,434       31,172       28,971
Tie cells           2,069        101          124
Buffers             8,702        8,097        7,646
=================== ============ ============ ============

At 128 rules the placed count is 828 under the plan, and at 96 it is 3,029
under, so ``NUM_RULES`` stays at 128.

The core is now 2858.88 x 1886.22 um at 53.0% and the die 2919.36 x 1946.70
um. Placed slack at the slow corner in ``func``, with ideal clocks and the
sign-off SDC, is +0.152 ns with no failing endpoint. The worst path is the
rule-write data bit ``u_update/write_data[5]`` to ``A_DIN`` of bank 13 through
a string of nine ``sg13g2_buf_1`` repeaters from placement repair, which the
macro's setup time still covers. The read capture keeps 0.49 ns at slow
(``g_bank[1].u_bank/capture_q[50]``), with ``A_DOUT`` driving one o21ai gate
into each capture flop.

::

    wns max 0.000
    tns max 0.000
    worst slack max 0.152

Buffers are still a quarter of the instances. The reset and scan-enable trees
take about 1,900 of them because of the kit's fan-out limit of 8, and about
1,024 sit between the ``A_BM`` decode gates and their pins, because the gates
are placed away from the pin edge. Placing those gates at their pins, as the
capture gates are, is a flow change still to be made.

Not checked in this run: global routing of this netlist, hold, the fast
corner. The bench, coverage and mutants pass on this RTL (commit e78e691).
