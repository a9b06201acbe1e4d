# Yasso-MRC

Yasso-MRC is the multi-match rule classifier of a 40-port industrial packet
broker. It takes a 256-bit normalized header window from the parser every two
cycles of its 125 MHz clock, builds a 128-bit key from sixteen selected bytes,
looks each byte up in its own chunk table held in sixteen 512x64 SRAMs, and
gives the replicator the match vector of up to 128 ternary rules, the first
match, the match count and the union of the matched rules' tool-port masks.
It is one flat block, `yasso_mrc`, on IHP SG13G2.

![Routed layout, run r16](runs/r16_routed.png)

## Release 1.4

Release 1.4 is the layout of run r16, signed off by `signoff run
signoff/yasso_mrc.toml --release` with SIGNOFF PASS (30 checks passed; not
applicable: frozen, rebuilt, levels and faults, which this block has none
of). The RTL is that of commit 0ac22dc, unchanged since release 1.0, and
the testbench is release 1.2's, which sign-off's lock check holds. Release 1.4
is commit cc4ca92, which adds the run's recorded figures to the flow of
commit a8f467f. Later commits change only documents and run records. The
releases, their commits and runs are listed in `runs/README.rst`.

What changed from 1.3, and why:

- Clock trunk width. Release 1.3 kept the double-width clock rule over the
  whole length of 432 of its 487 nets above the leaves, because the trunk
  stage's patch route left markers and then gave back every widening that
  had moved a neighbour. The stage now settles each marker by itself: the
  clock pieces widened next to it go back, or, where a signal net's via
  sits on its own pin there, that net keeps its wire and only the pieces
  that moved it go back. The pieces kept narrow are tried again after the
  route, and a piece that still can't be widened about its centre line is
  widened to one side by a patch over its whole length. Metal1 pieces are
  widened too. The stage left all 483 nets above the leaves of r16 double
  width over their whole length (design review F23 to F25), and the
  post-route repair then routed one of them again (see Open).
- Skew at slow. In release 1.3 the macro pairs' lead on the registers was
  set at the tree stage, and routing moved it by up to 0.05 ns, so channel
  1's pairs set the skew at 0.575 ns. A trim stage after the detailed route
  now sizes each pair buffer and the two delay cells ahead of it on the
  router's own extraction, for a lead of 0.27 ns. The skew at slow is
  0.454 ns (F26, F27).
- Post-route repair. A net that the repair's patch route could not route
  stayed dont_touch to the end of the stage, which left a scan input at
  +0.050 ns of hold in a trial; it is now kept as routed for its round
  only. A macro input over its slew limit on the extraction gets a buffer
  of its own, since `repair_design`, which times the nets that it repairs
  on placement estimates, left one at 0.6045 ns against the macro's
  0.5952 ns (F29, F30). A round has six attempts.
- Slew after the tree. The tree step moves the clock gates after the
  placement's repair, which left the header gate's enable at 0.996 ns of
  slew. The slew repair now runs again after the tree, and `make
  slew-report`, part of `make signoff`, counts the pins over the flow's
  0.75 ns aim (104 in r16, r15 86) and fails above release 1.3's
  count (F28), which it does on r16 (see Open).
- `make clock-picture` labels the picture with the run and the database's
  stage, not the build folder's path.

The release contains the GDS, the netlists, the abstract, the Liberty, SPEF
and SDC views per corner and mode (`make views`, every view read back), the
IR and current-density reports, the integration notes and the grid and
clock note in `doc/`.

## Targets and results

All figures come from run r16 (RTL 0ac22dc, flow a8f467f) and its sign-off
run with the release bars, unless the row names another source. The clock
rows are on sign-off's parasitics, read with `make check-clock`. Run record
r16 compares every bar with r15.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Key rate | 62.5 Mkeys/s | 62.5 Mkeys/s | r16 sign-off, test=workload |
| Latency | at most 10 cycles | 8 cycles | r16 sign-off, bench |
| Rule write, idle | at most 600 cycles | 534 cycles | r16 sign-off, bench |
| Outline | 1.5:1, 53% utilization, die at most 5,684,000 um2 | die 2919.36 x 1946.70 um (5,683,118 um2), core 2858.88 x 1886.22 um, 53.1% at floorplan (as r15), 57.8% after routing | r16 |
| Instances as placed | about 32,000 | 37,676 without fill (size limit 48,000) | r16 sign-off |
| Setup, all modes and corners | met | +0.314 ns at slow (func and mbist), +1.623 ns in shift; TNS 0 | r16 sign-off |
| Hold, all modes and corners | met | +0.081 ns at fast in func and mbist, +0.082 ns in shift, at the flow's 0.08 ns | r16 sign-off |
| Slew, capacitance, fan-out | within limits | 0 pins over; worst macro pin slew 0.517 ns against 0.595 | r16 sign-off |
| Slew over the flow's 0.75 ns aim, slow | no more than release 1.3's 86 pins | 104 pins on 31 nets (open) | r16, `make slew-report` |
| Clock insertion / skew, slow | 3.0 ns / 0.6 ns, skew at most r14's 0.527 ns, aim 0.50 ns | 1.856 / 0.454 ns; typ 1.197 / 0.291 ns, fast 0.811 / 0.185 ns | r16, `make check-clock` |
| Macro clock pins early | 0.2 to 0.4 ns at slow, not late at fast | 0.239 to 0.282 ns at slow, 0.096 to 0.126 ns at fast | r16, `make check-clock` |
| Macro input hold (design review R11) | at or above zero, and the flow's 0.08 ns | every group at or above 0.08 ns; worst `A_MEN` +0.081 ns at fast | r16, `make macro-hold` |
| Clock trunk width | twice the minimum over the whole length | 482 of 483 nets; `clk_core_channel0` keeps a Metal2 piece at the minimum width (open, F31) | r16, `make check-trunk` |
| Supply pins | five taps per rail on TopMetal2, north and south | 10 per rail, every pin reaching the die edge on TopMetal2 | r16, `make check-floorplan` |
| DRC (kit deck), LVS, antennas | clean | 0 markers, LVS pass, 0 antenna nets, 0 router violations | r16 sign-off |
| Power, peak workload | | 174.8 mW (typical): macros 138.0, registers 18.4, combinational logic 11.3, clock network 7.05 mW | r16 sign-off, `make power-groups` |
| Clock network power | at most 7.8 mW (release 1.3: 7.09 mW) | 7.05 mW | r16, `make power-groups` |
| Static IR drop | 1.6% at the workload's power | 0.47% VDD (5.68 mV), 0.53% VSS (6.32 mV) | r16 sign-off |
| Current density | 70% of 60% of the DC limit at 1.25 times the current, worst ratio at most 0.70 | worst 0.669 of the allowed density (VDD Metal1 rail) | r16, `make check-current` |
| Scan shift, eight chains, final netlist | every chain | 8 of 8, 5,208 flops | r16, `make sim-scan` |
| Memory BIST, final netlist | passes; fails on a faulty macro | pass in 11,268 edges; the faulty model fails | r16, `make sim-mbist` |
| Outputs known after reset (Icarus) | no X or Z | 14 of 14 checks | RTL of 0ac22dc, `make sim-four-state` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% lines, 97.8% branches; 28 of 30 and 18 of 20 | r16 sign-off |

## What is closed and what is open

The design is signed off: run r16 gives SIGNOFF PASS with the release bars.
Of release 1.4's own bars, the skew, the clock power, setup, hold, the
electrical limits, current density and IR drop are met. The trunk width is
met only in the release's fallback form of at most r14's eight nets, each
named with its cause: one of the 483 clock nets above the leaves keeps a
piece at the minimum width, so `make check-trunk` fails on it. The new slew
report counts 104 pins over the flow's 0.75 ns aim against its bound of 86,
so `make slew-report` fails too (see Open). Every other own check of `make
signoff` and its bad case passes. `make signoff NUM_CORES=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--release` in a clean clone of commit cc4ca92, with an empty
`build/` and HOME, rebuilt the same layout from synthesis on in 1 hour 40
minutes of flow: the netlist and DEF are equal, the GDS differs only in its
header dates, and the final database in one byte, a dont_touch mark that
r16's trim stage left with the scripts before a8f467f. Its sign-off gave
SIGNOFF PASS with the release bars, and its own checks the same results as
r16's, in 2 hours 11 minutes in all (run record r16).

Closed: the specification, interface and review table; the RTL; the
testbench with its reference model; coverage and mutants, with every
surviving mutant argued in the design review; constraints for `func`,
`shift` and `mbist`; the flow to GDS with a database and make target per
stage; leaf clock trees sized to their loads, with the clock network at
7.05 mW; the macro clock lead set on the router's extraction, and the skew
at slow under 0.5 ns; the trunk stage, which leaves every net above the
leaves double width; the flow's estimates and extraction correlated with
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

- Clock trunk width: `clk_core_channel0` keeps a Metal2 piece at the
  minimum width. The trunk stage left all 483 nets double width, but the
  post-route repair then put an antenna diode on that tap net and routed it
  again, and the router tapered the rule at a pin (design review F31). The
  row stays in `signoff/pending`. Running the trunk stage's widening again
  on the clock nets that the repair routes would close it.
- Slew over the flow's aim: `make slew-report` counts 104 pins over 0.75 ns
  at slow (r15: 86, by hand), inside the kit's 2.5074 ns. The header gate's
  enable, r15's worst, is no longer among them. The rise is two nets that
  the post-route repair split for fan-out, a count that includes antenna
  diodes, each behind an `sg13g2_buf_1` over about a millimetre (1.108 ns).
  The other 29 nets are r15's long channel nets. The item has a row in
  `signoff/pending`.
- Not checked: sign-off leaves out the kit's extra DRC rules and the
  density rules for a release of this size, and reads the SRAMs as black
  boxes in DRC and LVS.
- Weaknesses: the current-density and IR figures rest on typical power and
  on the SRAM abstract's supply pins, so they are estimates. The timing
  models give setup and hold at one stated input transition per corner,
  with no transition axis. The clock estimate reads the wire 13% to 35%
  heavy (r14), and the tree stage's macro lead moved by up to 0.09 ns by
  global route in r16, which is why the trim runs on the router's
  extraction. The bench cannot see a BIST controller that stops writing,
  because the kit's macro model answers a write-through read with the
  expected pattern. In RTL simulation from a random start with the reset
  already low at time zero, flops behind a closed clock gate keep their
  start value (seen with some Verilator seeds, not in sign-off's runs).
  The post-route repair needed five attempts for its first round in r16,
  27 minutes in all. The header line of each SDC view names the path of
  the database it was written from on the build machine, as the clock
  picture did before this release.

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
    make clock-picture RUN=r16   # picture of the clock trees (CLOCK_PICTURE_ODB), labelled with the run
    make slew-report             # pins over the flow's 0.75 ns slew aim at slow, on sign-off's parasitics
    make route-report            # the flow's worst setup and hold endpoints per mode and corner
    make views                   # GDS, LEF, Liberty, SPEF and SDC per corner, netlists, each read back
    make views-bad               # each view check on its bad input
    make signoff                 # gds, signoff run, every own check and its bad case, views
    signoff run signoff/yasso_mrc.toml --only design,bench

The route target runs the detailed route, the macro pair trim, the trunk
widening and the post-route repair as steps with a database each
(`5_2_route_drt.odb`, `5_2_route_trim.odb`, `5_2_route_trunk.odb`,
`5_2_route.odb`), and a change to a later step starts from its input. In
r16, on 8 threads, the tree stage took 3 minutes, the global route 3, the
detailed route 33, the trim 10, the trunk stage 11 (two patch routes), the
post-route repair 27 and about 9 went to filler cells, the final report
and the GDS. Synthesis to placement was not run again in r16 (r15 took 17
minutes from synthesis to the global route). The sign-off run with the
release bars took 14 minutes with 7 jobs. Results repeat exactly only at the same thread count, though the router's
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
