# Yasso-MRC

Yasso-MRC is the multi-match rule classifier of a 40-port industrial packet
broker. It takes a 256-bit normalized header window from the parser every two
cycles of its 125 MHz clock, builds a 128-bit key from sixteen selected bytes,
looks each byte up in its own chunk table held in sixteen 512x64 SRAMs, and
gives the replicator the match vector of up to 128 ternary rules, the first
match, the match count and the union of the matched rules' tool-port masks.
It is one flat block, `yasso_mrc`, on IHP SG13G2.

![Routed layout, run r13](runs/r13_routed.png)

## Release 1.1

Release 1.1 is the layout of run r13, signed off by `signoff run
signoff/yasso_mrc.toml --release` with SIGNOFF PASS (30 checks passed; not
applicable: frozen, rebuilt, levels and faults, which this block has none
of). The RTL is
that of commit 0ac22dc, unchanged since release 1.0, and the flow that of
commit 0962ca2. Release 1.1 is commit 2ae51db, tagged `release-1.1`; later commits change
only documents and run records.
Release 1.0 (run r12, commit a487c0d) stays tagged as `release-1.0`.

What changed from 1.0, and why:

- Supply pins. In 1.0 the VSS pins sat on the inner ring strap, which the
  VDD ring enclosed on TopMetal2 and TopMetal1, so the chip could reach them
  only from TopMetal1 through TopVia2. The two rails' taps now alternate along
  each edge, every pin runs from the die edge across its strap, and the outer
  VDD strap is opened at each VSS tap and carried across on a TopMetal1
  bridge. All ten pins of each rail are reached on TopMetal2 straight across
  the die edge, as the specification asks (design review F11).
- Hold at the macro inputs. The flow repaired hold to its 0.08 ns margin last
  at global route, on estimates that read the SRAM address pins up to 0.1 ns
  better than the routed layout (r12: +0.001 ns at fast). Hold is now
  repaired once more on the extracted detailed routes, and the design is
  routed again (F12).
- Clock trunk width. The trunk stage now also widens pieces that another
  net's wire blocks, and routes that net again while the clock nets are
  held at their true width. 807 of 813 nets pass, against 759 in 1.0 (F4).
- Timing models. They keep the clock pins as an ideal edge, as in 1.0, and
  now state the data inputs' transition for setup. The integration notes had
  said that the driving cell was in the models; it was not, and its effect
  is now measured and given there (F13).

The release contains the GDS, the netlists, the abstract, the Liberty, SPEF
and SDC views per corner and mode (`make views`, every view read back), the
IR and current-density reports, the integration notes and the grid and
clock note in `doc/`.

## Targets and results

All figures come from run r13 (RTL 0ac22dc, flow 0962ca2) and its sign-off
run with the release bars, unless the row names another source. The clock
rows are on sign-off's parasitics, read with `make check-clock`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Key rate | 62.5 Mkeys/s | 62.5 Mkeys/s | r13 sign-off, test=workload |
| Latency | at most 10 cycles | 8 cycles | r13 sign-off, bench |
| Rule write, idle | at most 600 cycles | 534 cycles | r13 sign-off, bench |
| Outline | 1.5:1, 53% utilization, die at most 5,684,000 um2 | die 2919.36 x 1946.70 um (5,683,118 um2), core 2858.88 x 1886.22 um, 53.1% at floorplan, 58.8% after routing | r13 |
| Instances as placed | about 32,000 | 38,776 without fill (size limit 48,000) | r13 |
| Setup, all modes and corners | met | +0.020 ns at slow (func and mbist), +4.638 ns in shift; TNS 0 | r13 sign-off |
| Hold, all modes and corners | met | +0.048 ns at fast (func and mbist), +0.074 ns in shift | r13 sign-off |
| Slew, capacitance, fan-out | within limits | 0 pins over; worst macro pin slew 0.593 ns against 0.595 | r13 sign-off |
| Clock insertion / skew, slow | 3.0 ns / 0.6 ns | 2.247 / 0.510 ns; typ 1.482 / 0.341 ns, fast 1.035 / 0.242 ns | r13, `make check-clock` |
| Macro clock pins early | 0.2 to 0.4 ns at slow, not late at fast | 0.287 to 0.358 ns at slow, 0.151 to 0.170 ns at fast | r13, `make check-clock` |
| Macro input hold (design review R11) | at or above zero, and the flow's 0.08 ns | every group met; `A_ADDR` +0.314 ns slow, +0.088 ns fast; `A_BIST_ADDR` +0.048 ns fast, under the flow's margin | r13, `make macro-hold` |
| Clock trunk width | twice the minimum over the whole length | 807 of 813 nets; 6 keep one Metal2 piece at the minimum width (open) | r13, `make check-trunk` |
| Supply pins | five taps per rail on TopMetal2, north and south | 10 per rail, every pin reaching the die edge on TopMetal2 | r13, `make check-floorplan` |
| DRC (kit deck), LVS, antennas | clean | 0 markers (590 rules), LVS pass, 0 antenna nets, 0 router violations | r13 sign-off |
| Power, peak workload | | 191.0 mW (typical) | r13 sign-off |
| Static IR drop | 1.6% at the workload's power | 0.55% VDD (6.57 mV), 0.60% VSS (7.25 mV) | r13 sign-off |
| Current density | 70% of 60% of the DC limit at 1.25 times the current | worst 0.926 of the allowed density (VDD Metal1 rail), one item above 0.9; the ring openings' TopMetal1 bridges at most 0.052, their TopVia2 cuts 0.031 | r13, `make check-current` |
| Scan shift, eight chains, final netlist | every chain | 8 of 8, 5,208 flops | r13, `make sim-scan` |
| Memory BIST, final netlist | passes; fails on a faulty macro | pass in 11,268 edges; the faulty model fails | r13, `make sim-mbist` |
| Outputs known after reset (Icarus) | no X or Z | 14 of 14 checks | RTL of 0ac22dc, `make sim-four-state` in release 1.1's `make signoff` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% lines, 97.8% branches; 28 of 30 and 18 of 20 | r13 sign-off |

## What is closed and what is open

The design is signed off: run r13 gives SIGNOFF PASS with the release bars,
and every own check of `make signoff` passes apart from the trunk width,
which stays open. `make signoff NUM_CORES=14 SIGNOFF_JOBS=15
SIGNOFF_FLAGS=--release` rebuilt the layout from a fresh clone with an empty
`build/` and an empty HOME, to the same `6_final.odb` as r13 (run record r13).

Closed: the specification, interface and review table; the RTL; the
testbench with its reference model; coverage and mutants, with every
surviving mutant argued in the design review; constraints for `func`,
`shift` and `mbist`; the flow to GDS with a database and make target per
stage; the flow's estimates and extraction correlated with sign-off; setup,
hold, slew, capacitance and fan-out in every mode and corner; hold repair on
the extracted routes; the clock skew, insertion and macro offset at every
corner; supply pins of both rails on TopMetal2 at the die edge; DRC with the
kit's deck, LVS, antennas, routing, IR drop; current density, with the
per-cut reading of the via limits settled from the kit's process
specification (section 2.15, Maximum Current Densities); the hand-off views,
each read back and each check failing on its bad input, and timing models
whose notes say how they were written; scan shift, memory BIST and
four-state simulations; the CI.

Open:

- Clock trunk width: 6 of 813 clock nets above the leaves keep one Metal2
  piece at the minimum width near a buffer pin. Three face a neighbour's via
  or wire at its own pin, which routing the neighbour again did not move, one
  a VSS via pad, one a piece of its own net that no patch joins without a
  notch, and one was put back to its routed wire because its widening left a
  gap under the spacing. Four attempts are recorded (r11, r13), and the row
  stays in `signoff/pending`.
- The ECO stage has not run since its per-corner estimates and antenna
  margins went in. r13 met timing without it, so it is not in the sign-off
  chain (design review F6).
- Not checked: sign-off leaves out the kit's extra DRC rules and the
  density rules for a release of this size, and reads the SRAMs as black
  boxes in DRC and LVS.
- Weaknesses: hold at the SRAM BIST address pins is +0.048 ns at fast, under
  the flow's 0.08 ns margin, because the hold step's full reroute moves the
  paths that its repair saw; the `A_ADDR` pins keep the margin (+0.088 ns).
  Setup at slow fell from +0.091 ns in r12 to +0.020 ns after that reroute.
  One Metal1 rail is at 0.926 of the allowed current density; the current-density and IR figures rest
  on typical power and on the SRAM abstract's supply pins, so they are
  estimates; the timing models give setup and hold at one stated input
  transition per corner, with no transition axis; the bench cannot see a
  BIST controller that stops writing, because the kit's macro model answers
  a write-through read with the expected pattern; in RTL simulation from a
  random start with the reset already low at time zero, flops behind a
  closed clock gate keep their start value (seen with some Verilator seeds,
  not in sign-off's runs).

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
fresh clone (run record r13), with SIGNOFF PASS and every own check passing
except `check-trunk`, which is open. On 14 threads the flow takes about an
hour and a half to two hours to GDS (110 minutes in the fresh clone, which
shared the machine with r13), most of it in the two detailed routes (the
router's and the hold step's) and the trunk stage's neighbour route, and the
sign-off run about 18 minutes with 15 jobs. Results repeat exactly only at the same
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
