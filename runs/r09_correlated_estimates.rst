r09: correlated estimates and the pre-selected register read
============================================================

The layout rebuilt from synthesis with the RTL of commit 0ac22dc (register
read in partial words) and the flow of commit c35467d (per-corner estimates),
8 threads. Both changes answer the causes that r07's sign-off showed.

Correlation
-----------

On r07 the ECO read its worst register-read path at +0.167 ns and sign-off
read -0.308 ns on the same layout. Sign-off extracts once with the kit's
rules and the LEF's cut resistances, and reads the capacitance 1.12 times at
slow and 0.88 times at fast (``*C_UNIT 1.12 PF``). The flow's estimates
were nominal and gave each via 2 ohm instead of 20. ``flow/set_rc.tcl`` now
gives every estimate the same scaling and cuts, and ``flow/extract.tcl``
extracts a routed database as sign-off does.

On r07's database, ``make route-report`` (one session a mode and corner,
worst 20 setup and 20 hold endpoints) gave, with the flow's own extraction
and with sign-off's SPEFs, the same endpoints and slacks to 0.1 ps in all
nine modes and corners, equal to sign-off's figures:

======= ==================== ==================== ====================
Mode    slow setup / hold    typ setup / hold     fast setup / hold
======= ==================== ==================== ====================
func    -0.3084 / 0.1354     2.5724 / 0.0770      2.9896 / 0.0480
shift   2.5494 / 0.2506      4.7402 / 0.1407      5.9935 / 0.0480
mbist   -0.3084 / 0.1354     1.6628 / 0.0770      2.4131 / 0.0480
======= ==================== ==================== ====================

The same scaling moved the placement estimate on r05's tree database at
slow from -0.195 to -0.512 ns, and the slew violators from 130 to 1,469,
most of them right at the 0.75 ns limit. Those are what the repairs now
see. The clock check had the same fault (design review F10): its own
nominal extraction read r07's slow skew as 0.495 ns, where sign-off's
parasitics give 0.690 ns and macro pins 0.414 to 0.497 ns early.

Register read
-------------

Static registers are read into partial words in the pre-select cycle (see
the design review, F2). At placement the worst endpoint was one of the new
partial words, ``u_config/select_read_q[4]``, which reads the selectors in
the west zone from ``access_addr`` in the north-east corner in one cycle,
and the repairs closed it.

Flow
----

The clean build took 3 minutes for synthesis, about 12 to placement, 2 for
the tree, 5 for global route with its repair, 67 for detailed route with
four antenna rounds (134, 15, 1 and 1 nets), and 4 for the final report.
Global route (estimates with sign-off's scaling, slow corner)::

    Total   3097696   651440   21.03%   0 / 0 / 0        (overflow)
    globalroute__timing__setup__ws   0.105027
    globalroute__timing__hold__ws    0.0800894

Sign-off
--------

``signoff run signoff/yasso_mrc.toml --only
parasitics,slack,clocks,electrical,routing,antenna -D
layout=build/flow/results/ihp-sg13g2/yasso_mrc/base`` on r09, without the
ECO (the other checks, DRC, LVS, IR and the bench on the netlist among them,
were not run on r09)::

    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   28 of 29 items passed
            fail pending/*: nothing fails under the pending row yasso_mrc:electrical: remove the row
    FAIL  slack        60 of 61 items passed
            fail pending/*: nothing fails under the pending row yasso_mrc:slack: remove the row
    PASS  clocks       24 of 24 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=4.6553e+06 period_ns=8 setup_slack_ns=0.13912 hold_slack_ns=0.01563

The two failures are the pending rows that r07 needed and r09 no longer
does, so they were removed. The worst setup path is now the selector write
decode from ``access_addr[2]`` into ``u_config/select_flat[22]`` (+0.139 ns);
the register read is no longer among the worst. The flow's own final report
read +0.357 ns, because ORFS reads its nominal extraction at every corner;
``make route-report`` is the figure to compare.

======================================== ==================== ====================
Figure                                   r07 (ECO of r05)     r09 (no ECO)
======================================== ==================== ====================
Setup, slow, func and mbist              -0.308 ns, 7 ends    +0.139 ns
Setup, typ / fast (func)                 +2.572 / +2.990 ns   +2.631 / +3.054 ns
Hold, fast (func and mbist)              +0.048 ns            +0.016 ns
Hold, slow / typ (func)                  +0.135 / +0.077 ns   +0.061 / +0.030 ns
Slew misses at macro pins                19, up to 0.631 ns   0 (worst 0.537 ns)
Instances without fill                   36,463               38,290
Standard-cell area                       727,876 um2          766,152 um2
Utilization after routing                58.0%                58.7%
Antenna diodes                           1,013                258
Router violations, antenna nets          0, 0                 0, 0
======================================== ==================== ====================

Own checks on r09
-----------------

``make check-clock`` on sign-off's r09 parasitics (the check now fails a
routed database without them)::

    PASS clock_insertion/clk_core/slow: latest sink 2.275 ns
    FAIL clock_skew/clk_core/slow: 0.674 ns over 5155 sinks (32 macro pins), earliest 1.601 ns at g_bank[3] A_CLK, limit 0.6 ns
    FAIL macro_offset/slow: macro pins 0.411 to 0.500 ns ahead of the registers' mean, target 0.2 to 0.4
    PASS clock_skew/clk_core/typ: 0.475 ns
    PASS clock_skew/clk_core/fast: 0.349 ns
    PASS macro_offset/fast: macro pins 0.191 to 0.257 ns ahead of the registers' mean, target at least 0

The tree balance aimed the macro pairs 0.38 ns ahead on the scaled
estimates, which routed to 0.41 to 0.50 ns, and the early macro pins are
what makes the skew. The aim is now 0.25 ns (run r10).

``make check-trunk``: 294 of 795 clock nets above the leaves fail, each on
one Metal2 pin-access piece at the minimum width (r07: 343 of 801). No
attempt at this class was run.

``make macro-hold`` on sign-off's r09 parasitics, worst pin of each group
(func and mbist read the same):

============ ============ ============
Pins         slow         fast
============ ============ ============
A_ADDR       +0.061 ns    +0.016 ns
A_DIN        +0.418 ns    +0.153 ns
A_BM         +0.438 ns    +0.175 ns
A_WEN        +0.452 ns    +0.172 ns
A_BIST_ADDR  +0.262 ns    +0.113 ns
A_BIST_DIN   +0.198 ns    +0.103 ns
============ ============ ============

``make sim-scan`` passes on all eight chains of r09's netlist (5,208 scan
flops), and ``make sim-mbist`` passes in 11,268 edges with ``mbist_fail``
low. Not run on r09: current density (needs sign-off's IR run), the
four-state simulation, the views, the DRC deck and LVS.

Full sign-off, started
----------------------

``signoff run signoff/yasso_mrc.toml --record`` was started on r09 (7 cores)
and had not finished when the session stopped, so it gave no verdict. Its
log up to then, every check that ended::

    N/A rebuilt; N/A frozen; PASS lock; PASS size; PASS design; PASS structure;
    PASS equiv; PASS antenna; PASS placement; PASS crossings; PASS bench;
    PASS grid; PASS coverage; PASS macros; PASS parasitics; PASS electrical;
    PASS slack; PASS corners; PASS clocks; PASS constrained; PASS exceptions;
    PASS sdc; PASS power; PASS gatesim; PASS routing; PASS rtl; PASS ir;
    PASS mutants

DRC, LVS and the checks that follow them did not finish. Static IR drop on
r09 from that run: 7.19 mV on VDD (0.60%) and 7.03 mV on VSS (0.59%) at
0.191 W (the solver's total, typical corner). ``make check-current`` on its
currents passes with a worst ratio of 0.712 of the allowed density (Metal1
rail, VDD), no piece above 0.9.
