# Yasso-MRC

Yasso-MRC is the multi-match rule classifier of a 40-port industrial packet
broker. It takes a 256-bit normalized header window from the parser every two
cycles of its 125 MHz clock, builds a 128-bit key from sixteen selected bytes,
looks each byte up in its own chunk table held in sixteen 512x64 SRAMs, and
gives the replicator the match vector of up to 128 ternary rules, the first
match, the match count and the union of the matched rules' tool-port masks.
It is one flat block, `yasso_mrc`, on IHP SG13G2.

![Routed layout, run r15](runs/r15_routed.png)

## Release 1.3

Release 1.3 is the layout of run r15, signed off by `signoff run
signoff/yasso_mrc.toml --release` with SIGNOFF PASS (30 checks passed; not
applicable: frozen, rebuilt, levels and faults, which this block has none
of). The RTL is that of commit 0ac22dc, unchanged since release 1.0, and
the testbench is release 1.2's, which sign-off's lock check holds. The flow
is that of commit b4e2b96, and release 1.3 is commit 6810947, which adds
the run's recorded figures. Later commits change only documents and run
records. The releases, their commits and runs are listed in
`runs/README.rst`.

What changed from 1.2, and why:

- Leaf clock trees built for power. In 1.2 the flow's tree builder made
  the trees below the six taps out of 1,414 `sg13g2_buf_16`, with 212
  dummy loads, and the clock network took 23.06 mW of the workload's
  191.0 mW. `flow/leaf_trees.tcl` now builds them ahead of the flow's tree
  step: sinks grouped in eights by position within the fanout limit, each
  buffer sized to its load from `sg13g2_buf_1` to `buf_16`, the clock
  gates joining the level that their own branch's delay matches, and no
  dummy loads. The balance after the tree puts one delay cell on a whole
  early branch rather than one per leaf, and trims the cell ahead of each
  macro pair buffer. The clock network now takes 7.09 mW (-69%), and the
  tree has 1,211 cells, 9 levels deep (design review F19 to F22; the grid
  and clock note describes the trees).
- Clock power reports. `make clock-power` splits sign-off's clock power by
  level, cell type and net, and `make clock-estimate` gives the same split
  at the tree stage or at global route on the workload's clock gate
  activity (`flow/clock_activity.tsv`), within 4% of sign-off's total on
  r14. `make clock-picture` draws the tree.
- Scan-input hold. Where the post-route repair's patch route leaves a
  marker beside a held signal net, that net is now routed again with the
  changed nets, and the untouched-net check counts it as touched (F17).
  In r15 four such nets were routed again, none was kept as routed, and
  hold at fast is +0.082 ns in every mode.
- The trunk stage repeats its patch route with the clock pieces at the
  markers narrowed, up to three more times.

The release contains the GDS, the netlists, the abstract, the Liberty, SPEF
and SDC views per corner and mode (`make views`, every view read back), the
IR and current-density reports, the integration notes and the grid and
clock note in `doc/`.

## Targets and results

All figures come from run r15 (RTL 0ac22dc, flow b4e2b96) and its sign-off
run with the release bars, unless the row names another source. The clock
rows are on sign-off's parasitics, read with `make check-clock`. Run record
r15 compares every bar with r14.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Key rate | 62.5 Mkeys/s | 62.5 Mkeys/s | r15 sign-off, test=workload |
| Latency | at most 10 cycles | 8 cycles | r15 sign-off, bench |
| Rule write, idle | at most 600 cycles | 534 cycles | r15 sign-off, bench |
| Outline | 1.5:1, 53% utilization, die at most 5,684,000 um2 | die 2919.36 x 1946.70 um (5,683,118 um2), core 2858.88 x 1886.22 um, 53.1% at floorplan (as r14), 57.7% after routing | r15 |
| Instances as placed | about 32,000 | 37,601 without fill (size limit 48,000) | r15 sign-off |
| Setup, all modes and corners | met | +0.227 ns at slow (func and mbist), +2.439 ns in shift; TNS 0 | r15 sign-off |
| Hold, all modes and corners | met | +0.082 ns at fast in every mode, above the flow's 0.08 ns | r15 sign-off |
| Slew, capacitance, fan-out | within limits | 0 pins over; worst macro pin slew 0.560 ns against 0.595 | r15 sign-off |
| Clock insertion / skew, slow | 3.0 ns / 0.6 ns, skew no larger than r14's 0.527 ns | 1.850 / 0.575 ns (0.048 ns over r14's skew, open); typ 1.192 / 0.368 ns, fast 0.813 / 0.246 ns | r15, `make check-clock` |
| Macro clock pins early | 0.2 to 0.4 ns at slow, not late at fast | 0.259 to 0.395 ns at slow, 0.082 to 0.173 ns at fast | r15, `make check-clock` |
| Macro input hold (design review R11) | at or above zero, and the flow's 0.08 ns | every group at or above 0.08 ns; worst `A_WEN` and `A_REN` +0.082 ns at fast | r15, `make macro-hold` |
| Clock trunk width | twice the minimum over the whole length | 432 of 487 nets (88.7%; r14 805 of 813, 99.0%), 55 keep a Metal2 piece at the minimum width (open) | r15, `make check-trunk` |
| Supply pins | five taps per rail on TopMetal2, north and south | 10 per rail, every pin reaching the die edge on TopMetal2 | r15, `make check-floorplan` |
| DRC (kit deck), LVS, antennas | clean | 0 markers, LVS pass, 0 antenna nets, 0 router violations | r15 sign-off |
| Power, peak workload | | 174.8 mW (typical): macros 138.0, registers 18.4, combinational logic 11.3, clock network 7.1 mW (r14: 23.1) | r15 sign-off, `make power-groups` |
| Clock network power | at most 13.8 mW, aim 11.5 mW | 7.09 mW | r15, `make power-groups` |
| Static IR drop | 1.6% at the workload's power | 0.52% VDD (6.21 mV), 0.53% VSS (6.32 mV) | r15 sign-off |
| Current density | 70% of 60% of the DC limit at 1.25 times the current, no worse than r14's 0.924 | worst 0.677 of the allowed density (VDD Metal1 rail) | r15, `make check-current` |
| Scan shift, eight chains, final netlist | every chain | 8 of 8, 5,208 flops | r15, `make sim-scan` |
| Memory BIST, final netlist | passes; fails on a faulty macro | pass in 11,268 edges; the faulty model fails | r15, `make sim-mbist` |
| Outputs known after reset (Icarus) | no X or Z | 14 of 14 checks | RTL of 0ac22dc, `make sim-four-state` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% lines, 97.8% branches; 28 of 30 and 18 of 20 | r15 sign-off |

## What is closed and what is open

The design is signed off: run r15 gives SIGNOFF PASS with the release bars.
Two bars of release 1.3 are not met, the clock skew at slow against r14's
figure and the trunk width (see Open). Every own check of `make signoff`
and its bad case passes apart from the trunk width. `make signoff NUM_CORES=8
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release` built release 1.3 in a clone of
main with an empty `build/` and an empty HOME, brought forward once to the
trunk stage's commit. `make signoff NUM_CORES=8 SIGNOFF_JOBS=7` in a
second clean clone of commit 6810947, with an empty `build/` and HOME,
rebuilt the same `6_final.odb` and netlist from synthesis on in 1 hour 42
minutes of flow; the GDS differs only in its header dates. Its sign-off
gave SIGNOFF PASS, and its own checks the same results as release 1.3's,
in 3 hours 7 minutes in all (run record r15).

Closed: the specification, interface and review table; the RTL; the
testbench with its reference model; coverage and mutants, with every
surviving mutant argued in the design review; constraints for `func`,
`shift` and `mbist`; the flow to GDS with a database and make target per
stage; leaf clock trees sized to their loads, with the clock network's
power cut by 69%; the flow's estimates and extraction correlated with
sign-off; setup, hold, slew, capacitance and fan-out in every mode and
corner, with the flow's margins; a post-route repair that routes again only
what it changes and the held neighbours at its markers, with a check that
every other net keeps its wire; hold at every macro pin group with the
flow's margin; the clock insertion and macro offset at every corner;
supply pins of both rails on TopMetal2 at the die edge; DRC with the kit's
deck, LVS, antennas, routing, IR drop; current density, with the per-cut
reading of the via limits settled from the kit's process specification
(section 2.15, Maximum Current Densities); the hand-off views, each read
back and each check failing on its bad input, and timing models whose notes
say how they were written; scan shift, memory BIST and four-state
simulations; the CI.

Open:

- Clock skew at slow: 0.575 ns, within sign-off's 0.6 ns but 0.048 ns over
  r14's 0.527 ns, which this release was to keep. It runs from channel 1's
  macro clock pins, 0.395 ns ahead of the registers' mean, to the latest
  register. The trim ahead of each macro pair picks one of five delay cell
  types, and the nearest left channel 1's pairs 0.05 ns further ahead than
  the others (run record r15).
- Clock trunk width: 55 of the 487 clock nets above the leaves keep a
  Metal2 piece at the minimum width. The trunk stage's patch route left 3
  markers after four tries, so every neighbour kept its old wire and only
  the pieces widened in place stayed. The row stays in `signoff/pending`.
- Not checked: sign-off leaves out the kit's extra DRC rules and the
  density rules for a release of this size, and reads the SRAMs as black
  boxes in DRC and LVS.
- Weaknesses: 86 pins read 0.75 to 1.00 ns of slew at slow on sign-off's
  parasitics (r14: 101), over the 0.75 ns that the flow aims at ahead of
  routing but inside the kit's 2.5074 ns, which the post-route repair
  holds. The worst is the header clock gate's enable input. The current-density and IR figures rest
  on typical power and on the SRAM abstract's supply pins, so they are
  estimates. The timing models give setup and hold at one stated input
  transition per corner, with no transition axis. The clock estimate reads
  the wire 13% to 35% heavy (r14). The bench cannot see a BIST controller
  that stops writing, because the kit's macro model answers a write-through
  read with the expected pattern. In RTL simulation from a random start
  with the reset already low at time zero, flops behind a closed clock gate
  keep their start value (seen with some Verilator seeds, not in sign-off's
  runs). The trunk stage's fourth patch route repeats the third when
  nothing was left to narrow.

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
    make check-clock check-trunk # the project's clock checks on the signed layout
    make check-untouched         # nets that the post-route repair did not touch kept their wires
    make check-current           # supply current density from sign-off's IR currents
    make macro-hold              # hold at the macro pins, slow and fast
    make power-groups            # the workload's power by group, from sign-off's power step
    make clock-buffers           # clock cells by clock, level and cell type
    make clock-power             # clock power by level, cell type and net, from sign-off's power step
    make clock-estimate          # the same on estimates at the tree stage (CLOCK_ESTIMATE_ODB, _PARASITICS for global route)
    make clock-picture           # picture of the clock trees (CLOCK_PICTURE_ODB)
    make route-report            # the flow's worst setup and hold endpoints per mode and corner
    make views                   # GDS, LEF, Liberty, SPEF and SDC per corner, netlists, each read back
    make views-bad               # each view check on its bad input
    make signoff                 # gds, signoff run, every own check and its bad case, views
    signoff run signoff/yasso_mrc.toml --only design,bench

The route target runs the detailed route, the trunk widening and the
post-route repair as steps with a database each (`5_2_route_drt.odb`,
`5_2_route_trunk.odb`, `5_2_route.odb`), and a change to a later step
starts from its input. In r15, on 8 threads, the stages took 17 minutes
from synthesis to the global route, 42 for the detailed route, 42 for the
trunk stage (four patch routes), 6 for the post-route repair and about 7
for filler cells, the final report and the GDS. The sign-off run with the
release bars took 14 minutes with 7 jobs, and all of `make signoff` 32.
Results repeat exactly only at the same thread count, though the router's
database of r14 on 8 threads was the same as r13's on 14. A change that
moves the main figures needs a run with `--record` of its own (the command
refuses it together with `--release`), and the new `runs/signoff.csv`
committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and reference model |
| `doc/` | specification, interface, design review, integration notes, grid and clock note |
| `constraints/` | SDC by mode, and the flow's SDC |
| `flow/` | ORFS settings, hook scripts, the trunk stage and the post-route repair |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and `signoff.csv` |
| `tests/` | test inputs the project writes (`cases/`) and takes from elsewhere (`fixtures/`) |
