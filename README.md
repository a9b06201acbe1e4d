# Yasso-MRC

Yasso-MRC is the multi-match rule classifier of a 40-port industrial packet
broker. It takes a 256-bit normalized header window from the parser every two
cycles of its 125 MHz clock, builds a 128-bit key from sixteen selected bytes,
looks each byte up in its own chunk table held in sixteen 512x64 SRAMs, and
gives the replicator the match vector of up to 128 ternary rules, the first
match, the match count and the union of the matched rules' tool-port masks.
It is one flat block, `yasso_mrc`, on IHP SG13G2.

![Placed layout, run r02](runs/r02_placed.png)

## Targets and results

Figures come from the runs named. The layout figures are from run r02 (RTL at
commit 643cebc, flow at 06229a5) unless the row names r01; the bench figures
are from commit e78e691. Routed figures are from run r03 (RTL 643cebc, flow 1dad39c).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Key rate | 62.5 Mkeys/s | 62.5 Mkeys/s | bench, test=workload |
| Latency | at most 10 cycles | 8 cycles | bench, every run |
| Rule write, idle | at most 600 cycles | 534 cycles | bench, test=rule_write_idle |
| Outline | 1.5:1, 53% utilization | die 2919.36 x 1946.70 um, core 2858.88 x 1886.22 um at 53.0% | r02 |
| Placed slack, slow, func | no worse than -0.4 ns | +0.15 ns | r02 |
| Read capture slack at placement | 0.3 ns | 0.49 ns | r02 |
| First global route overflow | none in channels or spine | 0 | r01 |
| Instances as placed | about 32,000 | 31,172 at 128 rules | r02 |
| Scan shift, eight chains, final netlist | every chain | 8 of 8 pass | r03, `make sim-scan` |
| Memory BIST, final netlist | passes; fails on a faulty macro | pass, 11,268 edges; faulty model fails | r03, `make sim-mbist` |
| Outputs known after reset (Icarus) | no X or Z | 13 of 13 | `make sim-four-state` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | bench, e78e691 |
| Setup and hold, all modes and corners | met after routing | setup -1.126 ns (slow), hold -0.016 ns (fast) | r04, sign-off |
| Router DRC, LVS, antennas | clean | 0 markers, LVS pass, 0 antennas | r03, sign-off |
| Clock insertion / skew | 3.0 ns / 0.6 ns | 1.500 / 0.382 ns slow, 0.651 / 0.166 ns fast | r03 |
| Macro clock pins early | 0.2 to 0.4 ns at slow | 0.178 to 0.279 ns | r03 |
| Power, peak workload | | 183.7 mW | r04, sign-off |
| Static IR drop | 1.6% at the workload's power | 0.568% | r04, sign-off |
| Current density | 70% of 60% of the DC limit | not run yet | |

## What is closed and what is open

Closed: the specification, interface and review table; the full RTL; the
testbench with its reference model (twelve runs, all passing); constraints for
`func`, `shift` and `mbist`; the flow through placement and a first global
route; the CI.

`NUM_RULES` is 128, which places nearest the planned 32,000 instances (run
r02).

The first pass to GDS (run r03) routed with no router violations, no
antenna faults and a passing LVS, and its clock tree meets the insertion and
skew limits at both corners.

Open: setup and hold after routing, slew and capacitance, the slow-corner
macro clock offset, clock trunk width at pin access, DRC (TopMetal2 spacing and off-grid supply pins on r03), and the current
density check. Run r04 rebuilt the layout from the tree with clean net names,
and the checks that read the final netlist (equivalence, RTL match,
structure, crossings, gate simulation, power, IR) then passed. The design is not
signed off; `signoff/pending` lists every open item with its figure.

## Building

The tools are those installed on the build machine: OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit under `$PDK_ROOT`. The project also needs `signoff`, the sign-off
command installed on the machine; only its SIGNOFF PASS counts as signed off.

    bash .ci/run                 # the test command: bench, flow to global placement, checks
    make gds NUM_CORES=8         # every stage to GDS; make synth, floorplan, place, cts, grt, route, final
    make check-clock check-trunk # the project's clock checks on the final database
    make cells                   # cells by unit at synthesis
    make views                   # GDS, LEF, Liberty a corner, netlist, SPEF and SDC in build/views
    make signoff                 # make gds, signoff run, every own check and its bad case, make views
    signoff run signoff/yasso_mrc.toml --only design,bench

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and reference model |
| `doc/` | specification, interface, design review |
| `constraints/` | SDC by mode, and the flow's SDC |
| `flow/` | ORFS settings and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `tests/` | test inputs the project writes (`cases/`) and takes from elsewhere (`fixtures/`) |
