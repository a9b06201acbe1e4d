r04: rebuild from the clock tree with clean net names
=====================================================

The layout of r03 rebuilt from the clock tree with the flow of commit
a665bc4 (8 threads), so that the final netlist reads. Sign-off was run on it
without the decks (``--only`` every function, logic, timing and layout check
but bench, coverage and mutants, which had passed on this RTL).

Now passing: equivalence, RTL match, structure, crossings, gate simulation
on both netlists, parasitics, power and IR, besides placement, macros, grid,
routing, antenna, corners, clocks, constrained, exceptions and sdc.

=========================== ===================================
Figure                      r04
=========================== ===================================
Power at the peak workload  183.7 mW (macros 138.0, clock 18.9)
Static IR drop              0.568% (6.82 mV), limit 1.6%
Setup, slow, func and mbist -1.126 ns, 57 endpoints, TNS -23.6 ns
Hold, fast, all modes       -0.016 ns, 2 endpoints
Cell area                   669,570 um2
Wire length                 4.78 m
=========================== ===================================

Still open: setup on the rule-write data into ``A_DIN`` through a string of
``sg13g2_buf_1`` repeaters, two hold endpoints on ``scan_in[6]``, slew on the
``A_BM`` decode of bank 8, one repeater over its capacitance, and fan-out 16
on the ``clk_reg`` root buffer. DRC was not run on r04. On r03 the kit's deck
found TM2.bR spacing between wide TopMetal2 shapes (21) and the TopMetal2
supply pins off the 5 nm grid (64). Current density has not been checked.
