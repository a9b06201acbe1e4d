# Yasso-MRC

Yasso-MRC is the multi-match rule classifier of a 40-port industrial packet
broker. It takes a 256-bit normalized header window from the parser every two
cycles of its 125 MHz clock, builds a 128-bit key from sixteen selected bytes,
looks each byte up in its own chunk table held in sixteen 512x64 SRAMs, and
gives the replicator the match vector of up to 128 ternary rules, the first
match, the match count and the union of the matched rules' tool-port masks.
It is one flat block, `yasso_mrc`, on IHP SG13G2.

![Routed layout, run r09](runs/r09_routed.png)

## Targets and results

The layout figures come from run r09 (RTL at commit 0ac22dc, flow at commit
c35467d, no ECO), which the sign-off configuration points at, and from its
sign-off run of the timing, electrical, clock, routing and antenna checks.
Rows that r09 has not measured name the earlier run: r05 (RTL 643cebc, flow
410bc1f, full sign-off) or r07 (the ECO of r05, full sign-off). The bench
figures come from r05's sign-off run unless the row names a commit. The
clock rows are on sign-off's parasitics, read with `make check-clock`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Key rate | 62.5 Mkeys/s | 62.5 Mkeys/s | r05 sign-off, test=workload; bench of commit f448b26 |
| Latency | at most 10 cycles | 8 cycles | bench of commit f448b26 |
| Rule write, idle | at most 600 cycles | 534 cycles | r05 sign-off |
| Outline | 1.5:1, 53% utilization | die 2919.36 x 1946.70 um (5.683 mm2), core 2858.88 x 1886.22 um (5.392 mm2), 53.0% at floorplan, 58.7% after routing | r09 |
| Instances as placed | about 32,000 | 38,290 without fill (size limit 48,000) | r09 |
| Setup, all modes and corners | met | +0.139 ns at slow (func and mbist), +2.320 ns in shift | r09 sign-off (r07: -0.308 ns) |
| Hold, all modes and corners | met | +0.016 ns at fast (func and mbist) | r09 sign-off |
| Slew, capacitance, fan-out | within limits | met; worst macro pin 0.537 ns against 0.595 | r09 sign-off (r07: 19 macro pins up to 0.631 ns) |
| Clock insertion / skew, slow | 3.0 ns / 0.6 ns | 2.275 / 0.674 ns (skew open); typ 0.475 ns skew, fast 0.349 ns | r09, `make check-clock` |
| Macro clock pins early | 0.2 to 0.4 ns at slow, not late at fast | 0.411 to 0.500 ns at slow (open), 0.191 to 0.257 ns at fast | r09, `make check-clock` |
| Macro input hold (design review R11) | at or above zero | `A_ADDR` +0.061 ns slow, +0.016 ns fast; every group met | r09, `make macro-hold` |
| Clock trunk width | twice the minimum over the whole length | 294 of 795 nets have one Metal2 pin-access piece at minimum width (open) | r09, `make check-trunk` |
| DRC (kit deck), LVS, antennas | clean | 0 DRC markers and LVS pass on r05 and r07; 0 antenna nets and 0 router violations on r09 | r05, r07 and r09 sign-off |
| Power, peak workload | | 191 mW (IR solver's total, typical) | r09 sign-off, power and ir checks |
| Static IR drop | 1.6% at the workload's power | 0.60% VDD, 0.59% VSS | r09 sign-off |
| Current density | 70% of 60% of the DC limit at 1.25 times the current | worst 0.712 of the allowed density (Metal1 rail), no piece above 0.9 | r09, `make check-current` |
| Scan shift, eight chains, final netlist | every chain | 8 of 8 | r09, `make sim-scan` |
| Memory BIST, final netlist | passes; fails on a faulty macro | pass in 11,268 edges | r09, `make sim-mbist` (faulty model: r05) |
| Outputs known after reset (Icarus) | no X or Z | 13 of 13 | `make sim-four-state` (r05) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% lines, 97.8% branches; 28 of 30 and 18 of 20 | bench of commit f448b26 |

## What is closed and what is open

The design is not signed off. Run r09 (the flow's own layout, no ECO)
passes sign-off's timing, electrical, clock, routing and antenna checks in
every mode and corner. A full sign-off run on r09 had passed 26 checks
(among them slack, electrical, clocks, power, ir, equiv, gatesim, mutants
and coverage) when the session stopped, before DRC and LVS finished, so
r09 has no verdict; the last completed full run is r07's. The project's own clock
check fails on r09 at the slow corner (skew and macro offset), and the
trunk width stays open. Run r10 rebuilds from the tree with the macro
offset aimed lower; its record says how far it got.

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

- Timing and electrical: closed on r09 by the register-read change (F2)
  and the correlated estimates (F1, F3), to be confirmed by a full sign-off
  run.
- Clock: on sign-off's parasitics r09's slow skew is 0.674 ns (target 0.6)
  and its macro pins 0.411 to 0.500 ns early (0.2 to 0.4); r07 read 0.690 ns
  and 0.414 to 0.497 ns. The check's own nominal extraction had hidden this
  (F10). The double-width rule does not cover the Metal2 piece where the
  router reaches a clock buffer's pin (294 of 795 nets above the leaves on
  r09, F4); no attempt at it has been run yet.
- The ECO stage now reads the per-corner estimates, extracts as sign-off
  does and places antenna diodes with margin (F1, F6), but it has not run
  since those changes, and it is no longer in the sign-off chain because
  r09 met timing without it.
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
    make eco NUM_CORES=8         # timing ECO on the routed database, for misses left after routing
    make check-clock check-trunk # the project's clock checks on the signed layout
    make check-current           # supply current density from sign-off's IR currents
    make macro-hold              # hold at the macro pins, slow and fast
    make route-report            # the flow's worst setup and hold endpoints per mode and corner
    make views                   # GDS, LEF, Liberty, SPEF and SDC per corner, netlists, each read back
    make views-bad               # each view check on its bad input
    make signoff                 # gds, signoff run, every own check and its bad case, views
    signoff run signoff/yasso_mrc.toml --only design,bench

`make signoff` has not been run end to end since the ECO left its chain. Its
parts take about 1.5 hours to GDS on 8 threads (r09), most of it in detailed
routing, and the full sign-off about 1.5 hours more, most of it in the DRC
deck (r07).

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
