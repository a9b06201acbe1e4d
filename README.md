# Yasso-MRC

Yasso-MRC is the multi-match rule classifier of a 40-port industrial packet
broker. It takes a 256-bit normalized header window from the parser every two
cycles of its 125 MHz clock, builds a 128-bit key from sixteen selected bytes,
looks each byte up in its own chunk table held in sixteen 512x64 SRAMs, and
gives the replicator the match vector of up to 128 ternary rules, the first
match, the match count and the union of the matched rules' tool-port masks.
It is one flat block, `yasso_mrc`, on IHP SG13G2.

![Routed layout, run r05](runs/r05_routed.png)

## Targets and results

The layout figures come from run r05 (RTL at commit 643cebc, flow at commit
410bc1f) and its full sign-off run, unless the row names run r07, the timing
ECO on r05's routed database (ECO script at commit a195d19), which is the
layout that the sign-off configuration now points at. The bench figures come
from r05's sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Key rate | 62.5 Mkeys/s | 62.5 Mkeys/s | r05 sign-off, test=workload |
| Latency | at most 10 cycles | 8 cycles | r05 sign-off |
| Rule write, idle | at most 600 cycles | 534 cycles | r05 sign-off |
| Outline | 1.5:1, 53% utilization | die 2919.36 x 1946.70 um (5.683 mm2), core 2858.88 x 1886.22 um (5.392 mm2), 53.0% at floorplan, 57.8% after routing | r05 |
| Instances as placed | about 32,000 | 35,341 without fill (size limit 48,000) | r05 |
| Setup, all modes, slow | met | -0.308 ns in func and mbist, 7 endpoints (open) | r07 sign-off (r05: -0.705 ns, 19 endpoints) |
| Hold, all modes and corners | met | met | r07 sign-off (r05: met, worst +0.009 ns at fast) |
| Slew, capacitance, fan-out | within limits | 19 macro pins up to 0.631 ns against 0.595 (open); capacitance and fan-out met | r07 sign-off (r05: 195 macro pins up to 0.678 ns against 0.595) |
| Clock insertion / skew, slow | 3.0 ns / 0.6 ns | 1.607 / 0.495 ns; typ 1.028 / 0.321; fast 0.698 / 0.216 | r07, `make check-clock` (r05: 1.607 / 0.496 ns) |
| Macro clock pins early | 0.2 to 0.4 ns at slow, not late at fast | 0.274 to 0.378 ns at slow, 0.120 to 0.165 ns at fast | r07 (r05: 0.273 to 0.378 ns slow, 0.119 to 0.165 fast) |
| Clock trunk width | twice the minimum over the whole length | 343 of 801 nets have Metal2 pin-access pieces at minimum width (open) | r07, `make check-trunk` |
| DRC (kit deck), LVS, antennas | clean | r05: 0 DRC markers, LVS pass, 0 antenna violations | r05 and r07 sign-off; r07: 0 DRC markers, LVS pass, 0 antenna violations |
| Power, peak workload | | 188.8 mW | r05 sign-off |
| Static IR drop | 1.6% at the workload's power | 0.58% VDD, 0.60% VSS | r05 sign-off |
| Current density | 70% of 60% of the DC limit at 1.25 times the current | worst 0.673 of the allowed density (Metal1 rail) | r05, `make check-current` |
| Scan shift, eight chains, final netlist | every chain | 8 of 8 | r05, `make sim-scan` |
| Memory BIST, final netlist | passes; fails on a faulty macro | pass in 11,268 edges; the faulty model fails | r05, `make sim-mbist` |
| Outputs known after reset (Icarus) | no X or Z | 13 of 13 | `make sim-four-state` |
| Coverage, mutants | 90% lines and branches | pass | r05 sign-off |

Scan shift and BIST also pass on r07's netlist. The hold at the macro pins
(`make macro-hold`, design review R11) is in the r05 record: worst `A_ADDR`
+0.051 ns at slow and +0.009 ns at fast.

## What is closed and what is open

The design is not signed off. Sign-off on r07 gives SIGNOFF OPEN at best:
every check but slack and electrical passes, and those two are listed in
`signoff/pending` with their figures.

Closed: the specification, interface and review table; the full RTL; the
testbench with its reference model (twelve runs, all passing); coverage and
mutants; constraints for `func`, `shift` and `mbist`; the flow to GDS with a
database and make target per stage; the timing ECO stage; the clock tree
within its insertion, skew and macro-offset targets at every corner; DRC with
the kit's deck on r05 (no marker), LVS, antennas, routing, IR drop and current
density, DRC with the kit's deck also on r07; scan shift, memory BIST and four-state simulations; the CI.

Open, by class:

- Timing: setup -0.308 ns at slow on seven register-read endpoints into
  `u_reg_core/xfer_rdata` (r07). A second ECO with more margin (r08) met
  its targets on the estimates but stopped after routing with one antenna
  net left, so it has no database yet.
- Electrical: slew on 19 macro input pins, up to 0.631 ns against the
  macro's 0.595 ns (r07).
- Clock: the double-width rule does not cover the Metal2 pieces where the
  router reaches a clock buffer's pin (343 of 801 nets above the leaves, own
  check). The router draws pin access at the minimum width.
- Current density reads the kit's cut figures per cut. Read per square
  micron of cut area, as the LEF syntax suggests, Via1 to Via4 and TopVia1
  would be over the limit (see the specification, section Current density).
- The hand-off SDC sources the sign-off command's own SDC helpers
  (`at_mean_arrival`), so it reads only where that command is installed.
  The views carry one nominal SPEF, since the kit's extraction rules hold one
  model. `make views` wrote all eight views from r07's database (LEF,
  Liberty at slow, typ and fast each in its own session, netlist, SPEF, SDC,
  GDS); it reruns the ECO when the ECO's inputs have changed since.

## RTL freeze

The RTL is frozen at commit 643cebc, the last commit that changed `rtl/`;
the layouts from r03 on are built from it. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Building

The tools are those installed on the build machine: OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit under `$PDK_ROOT`. The project also needs `signoff`, the sign-off
command installed on the machine; only its SIGNOFF PASS counts as signed off.

    bash .ci/run                 # the test command: bench, flow to global placement, checks
    make gds NUM_CORES=8         # every stage to GDS; make synth, floorplan, place, cts, grt, route, final
    make eco NUM_CORES=8         # timing ECO on the routed database, from sign-off's parasitics
    make check-clock check-trunk # the project's clock checks on the signed layout
    make check-current           # supply current density from sign-off's IR currents
    make macro-hold              # hold at the macro pins, slow and fast
    make views                   # GDS, LEF, Liberty a corner, netlist, SPEF and SDC in build/views
    make signoff                 # gds, parasitics, eco, signoff run, every own check and its bad case, views
    signoff run signoff/yasso_mrc.toml --only design,bench

`make signoff` takes about four hours on 8 threads, most of it in detailed
routing (twice) and the DRC deck.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and reference model |
| `doc/` | specification, interface, design review |
| `constraints/` | SDC by mode, and the flow's SDC |
| `flow/` | ORFS settings, hook scripts and the ECO stage |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and `signoff.csv` |
| `tests/` | test inputs the project writes (`cases/`) and takes from elsewhere (`fixtures/`) |
