# Yasso-MRC

Yasso-MRC is the multi-match rule classifier of a 40-port industrial packet
broker. It takes a 256-bit normalized header window from the parser every two
cycles of its 125 MHz clock, builds a 128-bit key from sixteen selected bytes,
looks each byte up in its own chunk table held in sixteen 512x64 SRAMs, and
gives the replicator the match vector of up to 128 ternary rules, the first
match, the match count and the union of the matched rules' tool-port masks.
It is one flat block, `yasso_mrc`, on IHP SG13G2.

![Routed layout, run r14](runs/r14_routed.png)

## Release 1.2

Release 1.2 is the layout of run r14, signed off by `signoff run
signoff/yasso_mrc.toml --release` with SIGNOFF PASS (30 checks
passed; not applicable: frozen, rebuilt, levels and faults, which this block
has none of). The RTL is that of commit 0ac22dc, unchanged since release
1.0, and the flow that of commit f7bd47f. Release 1.2 is commit 7a7464f.
Later commits change only documents, run records and one comment in
`flow/config.mk`, which now names the post-route repair in place of the
removed hold step. The content stamps read that comment, so a build folder
of release 1.2 runs every stage again at a later commit. The releases,
their commits and runs are listed in `runs/README.rst`.

What changed from 1.1, and why:

- Post-route repair. In 1.1 the hold step repaired hold on the extracted
  routes and then routed the whole design again, which moved the paths it
  had repaired: setup at slow fell from +0.091 ns to +0.020 ns and the SRAM
  BIST address pins ended at +0.048 ns of hold (design review F14). One
  post-route repair now replaces the hold step and the ECO stage. It runs
  after the trunk widening, repairs on parasitics that a session of its own
  extracts as sign-off does, and routes again only the nets whose pins or
  cells it changed, with every other net held. In r14 that was 56 nets, and
  a check of the route step fails if any other net's wire has changed
  (`make check-untouched`, with its bad case). Setup at slow is now
  +0.115 ns and every macro pin group keeps the flow's 0.08 ns of hold.
- Routing layers in the patch routes. The sessions that route nets again
  from a DEF (the trunk stage's neighbours and the repair's nets) could not
  use Metal1, because a DEF carries no routing layers (F15).
- New cells off routed Metal1. The repair's delay cells are placed clear of
  the Metal1 wires that keep their routes (F18).
- Records. Power by group and the clock cells by level are reported in
  every `make signoff` (`make power-groups`, `make clock-buffers`), and the
  releases are named by commit in a table.

The release contains the GDS, the netlists, the abstract, the Liberty, SPEF
and SDC views per corner and mode (`make views`, every view read back), the
IR and current-density reports, the integration notes and the grid and
clock note in `doc/`.

## Targets and results

All figures come from run r14 (RTL 0ac22dc, flow f7bd47f) and its sign-off
run with the release bars, unless the row names another source. The clock
rows are on sign-off's parasitics, read with `make check-clock`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Key rate | 62.5 Mkeys/s | 62.5 Mkeys/s | r14 sign-off, test=workload |
| Latency | at most 10 cycles | 8 cycles | r14 sign-off, bench |
| Rule write, idle | at most 600 cycles | 534 cycles | r14 sign-off, bench |
| Outline | 1.5:1, 53% utilization, die at most 5,684,000 um2 | die 2919.36 x 1946.70 um (5,683,118 um2), core 2858.88 x 1886.22 um, 53.1% at floorplan, 58.8% after routing | r14 |
| Instances as placed | about 32,000 | 38,344 without fill, 264 of them antenna diodes without fill (size limit 48,000) | r14 |
| Setup, all modes and corners | met | +0.115 ns at slow (func and mbist), +2.425 ns in shift; TNS 0 | r14 sign-off |
| Hold, all modes and corners | met | +0.066 ns at fast in every mode, at five scan-shift inputs under the flow's 0.08 ns (open, F17) | r14 sign-off |
| Slew, capacitance, fan-out | within limits | 0 pins over; worst macro pin slew 0.559 ns against 0.595 | r14 sign-off |
| Clock insertion / skew, slow | 3.0 ns / 0.6 ns | 2.269 / 0.527 ns; typ 1.496 / 0.347 ns, fast 1.044 / 0.246 ns | r14, `make check-clock` |
| Macro clock pins early | 0.2 to 0.4 ns at slow, not late at fast | 0.292 to 0.362 ns at slow, 0.163 to 0.174 ns at fast | r14, `make check-clock` |
| Macro input hold (design review R11) | at or above zero, and the flow's 0.08 ns | every group at or above 0.08 ns; worst `A_BIST_ADDR` +0.082 ns, `A_REN` +0.097 ns, `A_ADDR` +0.101 ns at fast | r14, `make macro-hold` |
| Clock trunk width | twice the minimum over the whole length | 805 of 813 nets; 8 keep one Metal2 piece at the minimum width (open) | r14, `make check-trunk` |
| Supply pins | five taps per rail on TopMetal2, north and south | 10 per rail, every pin reaching the die edge on TopMetal2 | r14, `make check-floorplan` |
| DRC (kit deck), LVS, antennas | clean | 0 markers (590 rules), LVS pass, 0 antenna nets, 0 router violations | r14 sign-off |
| Power, peak workload | | 191.0 mW (typical): macros 138.0, clock network 23.1, registers 18.7, combinational logic 11.3 mW | r14 sign-off, `make power-groups` |
| Static IR drop | 1.6% at the workload's power | 0.55% VDD (6.57 mV), 0.60% VSS (7.24 mV) | r14 sign-off |
| Current density | 70% of 60% of the DC limit at 1.25 times the current | worst 0.924 of the allowed density (VDD Metal1 rail), one item above 0.9; the ring openings' TopMetal1 bridges at most 0.052, their TopVia2 cuts 0.031 | r14, `make check-current` |
| Scan shift, eight chains, final netlist | every chain | 8 of 8, 5,208 flops | r14, `make sim-scan` |
| Memory BIST, final netlist | passes; fails on a faulty macro | pass in 11,268 edges; the faulty model fails | r14, `make sim-mbist` |
| Outputs known after reset (Icarus) | no X or Z | 14 of 14 checks | RTL of 0ac22dc, `make sim-four-state` in release 1.2's `make signoff` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% lines, 97.8% branches; 28 of 30 and 18 of 20 | r14 sign-off |

## What is closed and what is open

The design is signed off: run r14 gives SIGNOFF PASS with the release bars,
and every own check of `make signoff` and its bad case passes apart from
the trunk width, which stays open. Hold at five scan inputs is under the
flow's 0.08 ns margin, though above sign-off's limit (see Open). `make
signoff NUM_CORES=8 SIGNOFF_JOBS=15 SIGNOFF_FLAGS=--release` built release
1.2 in a clone of main with an empty `build/` and an empty HOME, brought
forward to the post-route commits while its first stages ran. `make gds
NUM_CORES=8` in a second fresh clone, of commit 6bc29a3, rebuilt the same
`6_final.odb` from synthesis on in 81 minutes (run record r14).

Closed: the specification, interface and review table; the RTL; the
testbench with its reference model; coverage and mutants, with every
surviving mutant argued in the design review; constraints for `func`,
`shift` and `mbist`; the flow to GDS with a database and make target per
stage; the flow's estimates and extraction correlated with sign-off; setup,
slew, capacitance and fan-out in every mode and corner, with the flow's
margins; a post-route repair that routes again only what it changes, with a
check that every other net keeps its wire; hold at every macro pin group
with the flow's margin; the clock skew, insertion and macro offset at every
corner; supply pins of both rails on TopMetal2 at the die edge; DRC with the
kit's deck, LVS, antennas, routing, IR drop; current density, with the
per-cut reading of the via limits settled from the kit's process
specification (section 2.15, Maximum Current Densities); the hand-off views,
each read back and each check failing on its bad input, and timing models
whose notes say how they were written; scan shift, memory BIST and
four-state simulations; the CI.

Open:

- Hold at five scan inputs. The repair could not route again five mask
  registers' output nets (`port_mask_flat` 673, 674, 1093, 1168 and 1169)
  without moving a neighbour that it must keep, so it keeps them as routed
  (design review F17). Each runs straight into the next register's `SCD`
  pin, so no delay cell can go elsewhere on those shift paths, and their
  hold at fast is +0.066 to +0.078 ns in every mode, under the flow's
  0.08 ns (worst `u_config/g_mask[58]` `mask_q[1]`). The SDC's 0.05 ns of
  hold uncertainty is inside these figures.
- Clock trunk width: 8 of 813 clock nets above the leaves keep one Metal2
  piece at the minimum width near a buffer pin (r13: 6). The trunk stage
  now runs on the router's database instead of the hold step's rerouted
  one. The row stays in `signoff/pending`.
- Not checked: sign-off leaves out the kit's extra DRC rules and the
  density rules for a release of this size, and reads the SRAMs as black
  boxes in DRC and LVS.
- Weaknesses: 101 pins read 0.75 to 0.95 ns of slew at slow on sign-off's
  parasitics, over the 0.75 ns that the flow aims at ahead of routing but
  inside the kit's 2.5074 ns, which the post-route repair holds. One Metal1
  rail is at 0.924 of the allowed current density; the current-density and
  IR figures rest on typical power and on the SRAM abstract's supply pins,
  so they are estimates. The integration notes' port budgets and port hold
  margins were measured on r12 and not again since. The timing models give
  setup and hold at one stated input transition per corner, with no
  transition axis. The bench cannot see a BIST controller that stops
  writing, because the kit's macro model answers a write-through read with
  the expected pattern. In RTL simulation from a random start with the
  reset already low at time zero, flops behind a closed clock gate keep
  their start value (seen with some Verilator seeds, not in sign-off's
  runs).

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
    make route-report            # the flow's worst setup and hold endpoints per mode and corner
    make views                   # GDS, LEF, Liberty, SPEF and SDC per corner, netlists, each read back
    make views-bad               # each view check on its bad input
    make signoff                 # gds, signoff run, every own check and its bad case, views
    signoff run signoff/yasso_mrc.toml --only design,bench

The route target runs the detailed route, the trunk widening and the
post-route repair as steps with a database each (`5_2_route_drt.odb`,
`5_2_route_trunk.odb`, `5_2_route.odb`), and a change to a later step
starts from its input. In r14, on 8 threads, the stages took 56 minutes up
to the router's database (detailed route 23 minutes), 23 minutes for the
trunk stage, 10 for the post-route repair and about 7 for filler cells, the
final report and the GDS. The sign-off run took 18 minutes with 15 jobs.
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
