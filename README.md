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
from r05's sign-off run unless the row names a commit. The clock rows are on
sign-off's parasitics, read with `make check-clock` at commit 7843d99.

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
| Clock insertion / skew, slow | 3.0 ns / 0.6 ns | 2.174 / 0.690 ns on sign-off's parasitics (skew open) | r07, `make check-clock` (the check's former nominal extraction read 1.607 / 0.495 ns) |
| Macro clock pins early | 0.2 to 0.4 ns at slow, not late at fast | 0.414 to 0.497 ns at slow on sign-off's parasitics (open) | r07, `make check-clock` |
| Clock trunk width | twice the minimum over the whole length | 343 of 801 nets have Metal2 pin-access pieces at minimum width (open) | r07, `make check-trunk` |
| DRC (kit deck), LVS, antennas | clean | r05: 0 DRC markers, LVS pass, 0 antenna violations | r05 and r07 sign-off; r07: 0 DRC markers, LVS pass, 0 antenna violations |
| Power, peak workload | | 188.8 mW | r05 sign-off |
| Static IR drop | 1.6% at the workload's power | 0.58% VDD, 0.60% VSS | r05 sign-off |
| Current density | 70% of 60% of the DC limit at 1.25 times the current | worst 0.674 of the allowed density (Metal1 rail), no piece above 0.9 | r07, `make check-current` |
| Scan shift, eight chains, final netlist | every chain | 8 of 8 | r05, `make sim-scan` |
| Memory BIST, final netlist | passes; fails on a faulty macro | pass in 11,268 edges; the faulty model fails | r05, `make sim-mbist` |
| Outputs known after reset (Icarus) | no X or Z | 13 of 13 | `make sim-four-state` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% lines, 97.8% branches; 28 of 30 and 18 of 20 | bench of commit f448b26 |

Scan shift and BIST also pass on r07's netlist. The hold at the macro pins
(`make macro-hold`, design review R11) is in the r05 record: worst `A_ADDR`
+0.051 ns at slow and +0.009 ns at fast.

## What is closed and what is open

The design is not signed off. The last full sign-off ran on r07 and gave
SIGNOFF OPEN: every check but slack and electrical passed, and those two
are listed in `signoff/pending` with their figures. Run r09 rebuilds the
layout with the register-read change and the correlated estimates (commits
0ac22dc to f448b26); its record in `runs/` says how far it got.

Closed: the specification, interface and review table; the full RTL; the
testbench with its reference model (twelve runs, all passing); coverage and
mutants, with every surviving mutant argued in the design review; constraints
for `func`, `shift` and `mbist`; the flow to GDS with a database and make
target per stage; the flow's estimates and extraction correlated with
sign-off (on r07, the flow's extraction gives sign-off's worst 20 setup and
hold endpoints in every mode and corner to 0.1 ps); the timing ECO stage;
DRC with the kit's deck on r05 and r07 (no marker), LVS, antennas, routing,
IR drop; current density, with the per-cut reading of the via limits
settled from the kit's process specification (section 2.15, Maximum Current
Densities, which gives every via in mA per via); the hand-off views with
per-corner Liberty and SPEF and SDC that reads without the sign-off
command, each read back; scan shift, memory BIST and four-state
simulations; the CI.

Open, by class:

- Timing: setup -0.308 ns at slow on seven register-read endpoints into
  `u_reg_core/xfer_rdata` (r07). The RTL now reads the registers in the
  pre-select cycle (design review F2); r09 is its first layout.
- Electrical: slew on 19 macro input pins, up to 0.631 ns against the
  macro's 0.595 ns (r07). The flow's repair now sees sign-off's capacitance
  and aims 10% under each limit (F3).
- Clock: on sign-off's parasitics r07's slow skew is 0.690 ns (target 0.6)
  and its macro pins 0.414 to 0.497 ns early (0.2 to 0.4). The check's own
  nominal extraction had hidden this (F10). The double-width rule does not
  cover the Metal2 piece where the router reaches a clock buffer's pin (343
  of 801 nets above the leaves, own check, F4); no attempt at it has been
  run yet.
- Weaknesses: the bench cannot see a BIST controller that stops writing,
  because the kit's macro model answers a write-through read with the
  expected pattern; in RTL simulation from a random start with the reset
  already low at time zero, flops behind a closed clock gate keep their
  start value (seen with some Verilator seeds, not in sign-off's runs); the
  current-density figures rest on typical-corner power and on the SRAM
  abstract's supply pins, so they are estimates; the VSS supply pins lie
  inside the VDD ring on TopMetal2 and TopMetal1 and are reached from
  TopMetal1 through TopVia2 (see the grid note).

## RTL freeze

The RTL was frozen at commit 643cebc. Commit 0ac22dc changed
`mrc_config.sv` after the freeze, with r07's sign-off report as its written
reason (register read, design review F2), after a review of the change
against the specification. Any further RTL change needs such a reason in
its commit.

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
    make route-report            # the flow's worst setup and hold endpoints per mode and corner
    make views                   # GDS, LEF, Liberty, SPEF and SDC per corner, netlists, each read back
    make views-bad               # each view check on its bad input
    make signoff                 # gds, parasitics, eco, signoff run, every own check and its bad case, views
    signoff run signoff/yasso_mrc.toml --only design,bench

`make signoff` takes about four hours on 8 threads, most of it in detailed
routing (twice) and the DRC deck.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and reference model |
| `doc/` | specification, interface, design review, integration notes, grid and clock note |
| `constraints/` | SDC by mode, and the flow's SDC |
| `flow/` | ORFS settings, hook scripts and the ECO stage |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and `signoff.csv` |
| `tests/` | test inputs the project writes (`cases/`) and takes from elsewhere (`fixtures/`) |
