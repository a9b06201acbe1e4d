r06: first timing ECO on the routed database, left open nets
============================================================

The scripted ECO (``make eco``, ``flow/eco.tcl`` with ``flow/eco_clock.tcl``)
ran on r05's final database with the parasitics that r05's sign-off had
extracted, 8 threads. It read the same figures as sign-off before it started::

    ECO before, slow: setup -0.705 ns, hold 0.051 ns
    ECO before, fast: setup 2.417 ns, hold 0.009 ns

It put a clock buffer at the registers of 15 clock nets whose driver stood
more than 200 um from them, repaired slew, setup and hold (479 cells added,
520 resized), legalized with the untouched cells locked, and routed the 2,268
changed nets again on incremental guides. The router ended with no violations
after two rounds of antenna repair, in 38 minutes.

Sign-off of the result (``--only parasitics,slack,electrical,clocks``):

================================ ==================== ====================
Figure                           r05                  r06
================================ ==================== ====================
Setup, slow, func and mbist      -0.705 ns, 19 ends   -0.189 ns, 1 end
Hold, slow / typ / fast          met                  -0.103 / -0.091 / -0.073 ns
Slew misses                      195 pins, 0.678 ns   1 pin, 0.619 ns
Clock slew at registers, typ     8 pins, 0.255 ns     met
Nets without full parasitics     none                 239
================================ ==================== ====================

The router, given incremental guides, had rerouted parts of 239 nets that
the repair never touched, most of them clock nets with the double-width rule,
and left them open. On ``u_config/g_mask[105].g_present.rule_clk``, for
example, the Metal4 wire from the clock gate's via stack no longer reaches
the rest of the route. The hold misses are on ``A_ADDR[6]`` of bank 3, where
the slew repair put a ``sg13g2_buf_8`` into the address wire and took 0.27 ns
off a path that the estimate had shown with 0.14 ns of hold to spare.

This layout was not adopted. The ECO now takes up every signal wire after the
repair and routes the whole design again from a fresh global route, as the
flow's route stage does (``ECO_REROUTE_ALL``), which r07 tries.
