r01: trial placement at 128 rules
=================================

The first full-size run, from the RTL at commit baf04be and the flow at
06229a5 (``make grt``, 8 threads, about 20 minutes). It was run to count the
cells, to check the floorplan and grid, and as the first global route that
tests review finding R8.

First synthesis
---------------

ORFS synthesis with the slang front end, hierarchy kept, the ABC area script.
ABC's 6,232 buffers are left out, as the flow removes them at the floorplan.

============== =========== ====== =========
Unit           Logic cells Flops  Area (um2)
============== =========== ====== =========
g_bank (16)    6,400       1,248  109,920
u_key          8,905       64     73,821
u_config       8,234       2,024  162,924
u_resolve      2,945       366    44,687
u_counters     1,734       384    32,604
u_combine      1,073       130    15,055
u_update       480         285    18,456
u_bist         249         57     4,885
u_reg_core     247         85     6,408
u_reg_port     244         83     6,084
u_input        87          310    15,933
u_rst_core/reg 8           4      276
total          30,606      5,040  491,054
============== =========== ====== =========

The plan's estimate was 23,000 cells and 4,500 flops. The key builder maps to
8,905 cells for sixteen 32-to-1 byte selects, where a plain yosys ``synth``
gives about 2,700 with 4-to-1 muxes, and the register file holds the 1,536
port-mask flops with their write decode and read mux.

Floorplan and placement
-----------------------

The core is 2876.64 x 1897.56 um at 53.0% from the synthesized area, and the
die 2937.12 x 1958.04 um (1.5:1). The strips stand in two rows flush with the
north and south core edges, with 120 um channels, 20 um back-to-back gaps, a
60 um middle gap and a 328.6 um spine. The west and east zones are 383 um
each. After scan replacement the database reads 54.6%.

Placement ended at 46,434 instances against the planned 32,000: 11,172
nand2, 8,702 buffers, 5,040 scan flops, 4,577 nand3, 4,212 inverters, 3,782
o21ai, 3,340 nor2 and 2,069 tie cells. The tie cells hold the reset pins of
flops written without a reset, since every flop of the kit has one.

Placed slack at the slow corner in ``func`` is +0.21 ns with ideal clocks.
The first placement missed by -0.35 ns on ``A_BM`` and ``A_BIST_DIN``, whose
broadcasts come from single flops that drive eight or sixteen macros across
the die. Legalizing right after global placement, so that sizing works on
legal positions, closed it. The read-capture path has 0.49 ns of slack at
placement, against the plan's 0.3 ns; all 1,024 capture gates and flops lie
at their ``A_DOUT`` pins (21.9 um away on average).

First global route (R8)
-----------------------

With the stock clock tree and no repair after it, global routing finished
with no overflow after FastRoute's extra iterations. Before those, 18 tiles in
the spine over the register file and the resolution were one or two tracks
over, all horizontal. None was in a channel.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          291173        118623           40.74%             0 /  0 /  0
    Metal3          524152        166110           31.69%             0 /  0 /  0
    Metal4          695527        184381           26.51%             0 /  0 /  0
    Metal5         1276476        249260           19.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6443784 um

Slack at global route was -0.18 ns (TNS -0.32 ns) on ``u_counters``, and
hold after the stock tree, unrepaired, -0.47 ns on the ``meta_q`` inputs. The
stock tree clocks the macros late: read-capture slack falls from +0.49 to
-0.04 ns once it is built, which is why the plan asks for the macro clock
pins 0.2 to 0.4 ns early. 71 antenna faults were left after repair.

What followed
-------------

* The instance count is 45% over the plan. The key builder's mapping, the
  tie cells and the broadcast flops go back to the RTL before ``NUM_RULES``
  is chosen (run r02).
* The clock tree, repair after it and the router are the next stage of the
  flow.

Not checked in this run: detailed routing, DRC, antennas after routing,
hold repair, the fast corner beyond the flow's own report.
