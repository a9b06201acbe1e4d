# Yasso-MRC

Yasso-MRC is the multi-match rule classifier of a 40-port industrial packet
broker. It takes a 256-bit normalized header window from the parser every two
cycles of its 125 MHz clock, builds a 128-bit key from sixteen selected bytes,
looks each byte up in its own chunk table held in sixteen 512x64 SRAMs, and
gives the replicator the match vector of up to 128 ternary rules, the first
match, the match count and the union of the matched rules' tool-port masks.
It is one flat block, `yasso_mrc`, on IHP SG13G2.

![Routed layout, run r12](runs/r12_routed.png)

## Release 1.0

Release 1.0 is the layout of run r12, signed off by `signoff run
signoff/yasso_mrc.toml --release` with SIGNOFF PASS (30 checks passed; not
applicable: frozen, rebuilt, levels and faults, which this block has
none of). The RTL is that of commit 0ac22dc and the flow that of commit
d4842a9. The run's record, with the tool's lines, is in `runs/`. The
release contains the GDS, the netlists, the abstract, the Liberty, SPEF and SDC
views per corner and mode (`make views`, every view read back), the IR and
current-density reports, the integration notes and the grid and clock note
in `doc/`. What stays open is listed below. Release 1.0 is commit a487c0d,
tagged `release-1.0`; later commits change only documents and records.

## Targets and results

All figures come from run r12 (RTL 0ac22dc, flow d4842a9) and its sign-off
run with the release bars, unless the row names another source. The clock
rows are on sign-off's parasitics, read with `make check-clock`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Key rate | 62.5 Mkeys/s | 62.5 Mkeys/s | r12 sign-off, test=workload |
| Latency | at most 10 cycles | 8 cycles | r12 sign-off, bench |
| Rule write, idle | at most 600 cycles | 534 cycles | r12 sign-off, bench |
| Outline | 1.5:1, 53% utilization, die at most 5,684,000 um2 | die 2919.36 x 1946.70 um (5,683,118 um2), core 2858.88 x 1886.22 um, 53.1% at floorplan, 58.8% after routing | r12 |
| Instances as placed | about 32,000 | 38,301 without fill (size limit 48,000) | r12 |
| Setup, all modes and corners | met | +0.091 ns at slow (func and mbist), +2.449 ns in shift; TNS 0 | r12 sign-off |
| Hold, all modes and corners | met | +0.001 ns at fast (func and mbist), +0.056 ns in shift | r12 sign-off |
| Slew, capacitance, fan-out | within limits | 0 pins over; worst macro pin slew 0.580 ns against 0.595 | r12 sign-off |
| Clock insertion / skew, slow | 3.0 ns / 0.6 ns | 2.267 / 0.526 ns; typ 1.494 / 0.347 ns, fast 1.043 / 0.244 ns | r12, `make check-clock` |
| Macro clock pins early | 0.2 to 0.4 ns at slow, not late at fast | 0.292 to 0.364 ns at slow, 0.164 to 0.173 ns at fast | r12, `make check-clock` |
| Macro input hold (design review R11) | at or above zero | `A_ADDR` +0.031 ns slow, +0.001 ns fast; every group met | r12, `make macro-hold` |
| Clock trunk width | twice the minimum over the whole length | 759 of 813 nets; 54 keep one Metal2 piece at the minimum width (open) | r12, `make check-trunk` |
| DRC (kit deck), LVS, antennas | clean | 0 markers (590 rules), LVS pass, 0 antenna nets, 0 router violations | r12 sign-off |
| Power, peak workload | | 191.0 mW (typical), 138.0 mW of it in the SRAMs | r12 sign-off |
| Static IR drop | 1.6% at the workload's power | 0.58% VDD (6.96 mV), 0.59% VSS (7.12 mV) | r12 sign-off |
| Current density | 70% of 60% of the DC limit at 1.25 times the current | worst 0.924 of the allowed density (VDD Metal1 rail), one item above 0.9 | r12, `make check-current` |
| Scan shift, eight chains, final netlist | every chain | 8 of 8, 5,208 flops | r12, `make sim-scan` |
| Memory BIST, final netlist | passes; fails on a faulty macro | pass in 11,268 edges; the faulty model fails | r12, `make sim-mbist` |
| Outputs known after reset (Icarus) | no X or Z | 13 of 13 | RTL of 0ac22dc, `make sim-four-state` in r12's `make signoff` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% lines, 97.8% branches; 28 of 30 and 18 of 20 | r12 sign-off |

## What is closed and what is open

The design is signed off: run r12 gives SIGNOFF PASS with the release bars,
and every own check of `make signoff` passes apart from the trunk width,
which stays open. `make signoff` ran from a fresh clone of commit 7c4b1a1
with an empty `build/` (run record r12).

Closed: the specification, interface and review table; the RTL; the
testbench with its reference model; coverage and mutants, with every
surviving mutant argued in the design review; constraints for `func`,
`shift` and `mbist`; the flow to GDS with a database and make target per
stage; the flow's estimates and extraction correlated with sign-off; setup,
hold, slew, capacitance and fan-out in every mode and corner; the clock
skew, insertion and macro offset at every corner; DRC with the kit's deck,
LVS, antennas, routing, IR drop; current density, with the per-cut reading
of the via limits settled from the kit's process specification (section
2.15, Maximum Current Densities); the hand-off views, each read back and
each check failing on its bad input; scan shift, memory BIST and
four-state simulations; the CI.

Open:

- Clock trunk width: 54 of 813 clock nets above the leaves keep one Metal2
  piece at the minimum width near a buffer pin. The router tapers the rule
  at every pin and has no option against it; the trunk stage widens the
  tapered pieces where the kit's spacing holds, and these 54 face a
  neighbour within it. Three attempts are recorded (r11), and the row
  stays in `signoff/pending`.
- The ECO stage reads the per-corner estimates and places antenna diodes
  with margin, but it has not run since those changes. r12 met timing
  without it, so it is not in the sign-off chain.
- Not checked: sign-off leaves out the kit's extra DRC rules and the
  density rules for a release of this size, and reads the SRAMs as black
  boxes in DRC and LVS.
- Weaknesses: hold at the SRAM address pins is +0.001 ns at fast, with no
  margin beyond sign-off's OCV and uncertainty; one Metal1 rail is at 0.924
  of the allowed current density; the current-density and IR figures rest
  on typical power and on the SRAM abstract's supply pins, so they are
  estimates; the timing models were written with the SDC's driving cell on
  the clock ports too, which may add its delay to the clock arcs (not
  measured); the bench cannot see a BIST controller that stops writing,
  because the kit's macro model answers a write-through read with the
  expected pattern; in RTL simulation from a random start with the reset
  already low at time zero, flops behind a closed clock gate keep their
  start value (seen with some Verilator seeds, not in sign-off's runs); the
  VSS supply pins lie inside the VDD ring on TopMetal2 and TopMetal1 and
  are reached from TopMetal1 through TopVia2 (see the grid note).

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
    make eco NUM_CORES=8         # timing ECO on the routed database, for misses left after routing
    make check-clock check-trunk # the project's clock checks on the signed layout
    make check-current           # supply current density from sign-off's IR currents
    make macro-hold              # hold at the macro pins, slow and fast
    make route-report            # the flow's worst setup and hold endpoints per mode and corner
    make views                   # GDS, LEF, Liberty, SPEF and SDC per corner, netlists, each read back
    make views-bad               # each view check on its bad input
    make signoff                 # gds, signoff run, every own check and its bad case, views
    signoff run signoff/yasso_mrc.toml --only design,bench

`make signoff NUM_CORES=14 SIGNOFF_JOBS=15 SIGNOFF_FLAGS=--release` ran from a
fresh clone in 95 minutes (run record r12), with SIGNOFF PASS and every own
check passing except `check-trunk`, which is open. On 14 threads the flow takes
about an hour to GDS, most of it in detailed routing, and the sign-off run
about 18 minutes with 15 jobs. Results repeat exactly only at the same
thread count. A change that moves the main figures needs a run with
`--record` of its own (the command refuses it together with `--release`),
and the new `runs/signoff.csv` committed.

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
