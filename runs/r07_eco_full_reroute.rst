r07: timing ECO with the whole design routed again
===================================================

The ECO of r06 with one change: after the repair and the legalization every
signal wire is taken up and the design is routed from a fresh global route
(``ECO_REROUTE_ALL``), because incremental guides had left 239 nets open. It
ran on r05's final database with r05's sign-off parasitics, 8 threads, with
0.1 ns of setup margin and 10% of slew margin. The repair was the same as in
r06 (15 clock buffers at far registers, 479 cells added, 520 resized). The
detailed route took 25 minutes and three antenna rounds 26 more, ending with
no router violation and no antenna net; the stage took 51 minutes.

Its own figures, on the flow's nominal extraction after the route::

    ECO routed, slow: setup 0.167 ns, hold 0.095 ns
    ECO routed, fast: setup 2.335 ns, hold 0.051 ns

Sign-off (``signoff run signoff/yasso_mrc.toml --record``, 8 threads):

================================ ==================== ====================
Figure                           r05                  r07
================================ ==================== ====================
Instances without fill           35,341               36,463 (1,013 diodes)
Standard-cell area               715,017 um2          727,876 um2
Utilization after routing        57.8%                58.0%
Setup, slow, func and mbist      -0.705 ns, 19 ends   -0.308 ns, 7 ends
TNS, slow, func                  -4.99 ns             -1.27 ns
Hold, all modes and corners      met                  met
Slew misses                      195 pins, 0.678 ns   19 pins, 0.631 ns
Clock slew at registers          8 pins at typ        met
Nets without parasitics          none                 none
Routing, LVS                     pass                 pass
DRC, kit deck                    0 markers            0 markers (4,594 s)
================================ ==================== ====================

The remaining setup misses are the same register-read paths into
``u_reg_core/xfer_rdata``, and the slew misses are macro ``A_ADDR`` and
``A_BIST_BM`` pins. The route from scratch lost 0.47 ns on those paths
against the repair's estimate, because sign-off reads the extraction rules'
capacitance times 1.12 at slow and the new wires differ from the old. The ECO
margins were raised to 0.4 ns of setup and 15% of slew for the next run.

Own checks on this database: ``make check-clock`` passes at every corner
(clk_core 1.607 ns insertion and 0.495 ns skew at slow, macro pins 0.274 to
0.378 ns ahead; clk_reg skew 0.095 ns), ``make check-trunk`` fails on 343 of
801 nets above the leaves (Metal2 pin access), and the scan shift (8 of 8
chains) and memory BIST (11,268 edges) simulations pass on its netlist.

The run's verdict was SIGNOFF FAIL on one item only: the clocks check passed
and asked for its stale pending row to be removed, which was done. Slack and
electrical were open on their rows, and the other 26 checks passed. Its
figures replaced r05's in ``runs/signoff.csv``.
