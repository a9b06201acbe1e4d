r05: placement buffers rebuilt, DRC fixes, full sign-off
=========================================================

The layout rebuilt from synthesis with the RTL of commit 643cebc and the flow
of commit 410bc1f (8 threads), followed by ``signoff run
signoff/yasso_mrc.toml --record`` in full. The clean build took 18 minutes to
placement, 2 for the tree, 4 for global route with its repair, 58 for
detailed route with three rounds of antenna repair, and 6 for the final
report and GDS.

Cause and fix
-------------

On r04 the worst setup paths ran from the update engine into ``A_DIN``
through strings of up to fifteen ``sg13g2_buf_1``. These were the buffers that
timing-driven global placement keeps from its last virtual repair, sized for
cells that had moved on. They are now taken out before the resize step and
the ports buffered again, so that repair builds the trees on the final
placement. The same path at placement (slow, ideal clocks)::

    before   5.881   data arrival time    15 buffers, A_DIN[63] of bank 3
    after    2.800   data arrival time     7 buffers, A_DIN[27] of bank 9

One pass of ``repair_design`` left 76 slew misses of up to 1.97 ns on the
per-channel BIST enable lines, and a second pass cleared them. The platform's
``MATCH_CELL_FOOTPRINT = 1`` is overridden so that repair can size a driver
up. The parser input registers are placed at their pins, which moved the
metadata registers from the middle of the die, where they were 0.2 ns late
on their gated tree, to the west edge.

For DRC, the TopMetal2 ring rails now stand 5 um apart (TM2.bR asks 5 um
beside lines wider than 5 um), signal wires keep 5 um from every wide
TopMetal2 shape, and the supply pins lie on the 5 nm grid. For the clock,
nets with more than eight loads are split (the ``clk_reg`` root drove 16),
and the macro pairs count in the balance target.

Results
-------

================================ ==================== ====================
Figure                           r04                  r05
================================ ==================== ====================
Instances without fill           33,103 (r03)         35,341
Standard-cell area               669,570 um2          715,017 um2
Utilization after routing                             57.8%
Global route overflow            0                    0
Router violations, antennas      0, 0                 0, 0
Setup, slow, func and mbist      -1.126 ns, 57 ends   -0.705 ns, 19 ends
TNS, slow, func                  -23.6 ns             -4.991 ns
Hold, all modes and corners      -0.016 ns (fast)     met
Slew misses (sign-off)           46 pins, 2.898 ns    195 macro pins, 0.678 ns
Clock slew at registers, typ     met                  8 pins, 0.255 ns
Static IR drop, VDD / VSS        0.568%               0.58% / 0.60%
LVS                              pass (r03)           pass
================================ ==================== ====================

The setup misses are on the register-read path from ``u_reg_core``'s access
address through the configuration read mux into ``xfer_rdata``. The slew
misses are on ``A_BIST_BM`` and ``A_BIST_DIN`` pins (limit 0.5952 ns from the
macro's Liberty). Sign-off reads the extraction rules' capacitance times
1.12 at its slow corner, and the flow's own final report read the same
path at -0.21 ns. The eight clock-slew misses at typ are the registers of two
leaf nets of the match register's gated tree, whose buffers stood 1.3 mm
from them with 16 antenna diodes on the wire.

The project's own checks on this run's final database: ``make check-clock``
passes at every corner (clk_core insertion 1.607 ns and skew 0.496 ns at
slow, macro pins 0.273 to 0.378 ns ahead; 0.698 ns and 0.216 ns at fast,
0.119 to 0.165 ns ahead); ``make check-trunk`` fails on 347 clock nets above
the leaves, each with Metal2 pin-access pieces at the minimum width; scan
shift passes on all eight chains, memory BIST passes in 11,268 edges, and
the four-state run shows no unknown output. ``make check-current`` passes
with a worst ratio of 0.673 of the allowed density (Metal1 rails).

Each check's bad case failed as it should. The scan case had to be redone
first: it cut chain 3 by editing ``.SCD(scan_in[3])``, but the port now
reaches the chain through an input buffer, so the edit matched nothing and
the case stopped before it ran. It now cuts the port's one connection,
whatever cell it reaches.

Hold at the macro pins (design review R11), from ``make macro-hold`` on this
run's database with sign-off's parasitics, worst pin of each group; ``func``
and ``mbist`` read the same:

============ ============ ============
Pins         slow         fast
============ ============ ============
A_ADDR       +0.051 ns    +0.009 ns
A_DIN        +0.496 ns    +0.167 ns
A_BM         +0.730 ns    +0.251 ns
A_WEN        +0.409 ns    +0.131 ns
A_BIST_ADDR  +0.237 ns    +0.095 ns
A_BIST_DIN   +0.444 ns    +0.138 ns
============ ============ ============

The earliest address arrives 2.399 ns after the clock edge at slow and
1.044 ns at fast, on ``A_ADDR[4]`` of bank 2, so the launch from the port
flops and the wire cover the macro's hold with little to spare at fast.

DRC with the kit's deck (sign-off, 5,632 s): no marker in any deck, so the
TM2.bR and off-grid findings of r03 are gone, and sign-off asked for the
pending DRC row to be removed. Sign-off's verdict was SIGNOFF FAIL: drc (on
the stale pending row only) and clocks failed, slack and electrical were open
on their rows, and the other 25 checks passed. Its figures are in
``runs/signoff.csv`` (power 188.8 mW, 54,897 timed endpoints).
