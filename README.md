# Yasso-MRC

Yasso-MRC is the multi-match rule classifier of a 40-port industrial packet
broker. It takes a 256-bit normalized header window from the parser every two
cycles of its 125 MHz clock, builds a 128-bit key from sixteen selected bytes,
looks each byte up in its own chunk table held in sixteen 512x64 SRAMs, and
gives the replicator the match vector of up to 128 ternary rules, the first
match, the match count and the union of the matched rules' tool-port masks.
It is one flat block, `yasso_mrc`, on IHP SG13G2.

![Routed layout, run r19](runs/r19_routed.png)

## Release 1.6

Release 1.6 is the layout of run r19, which passed `signoff run
signoff/yasso_mrc.toml --release` with SIGNOFF PASS (30 checks passed; not
applicable: frozen, rebuilt, levels and faults, which this block has none
of). It is not signed off, because one target of the requirements is
missed (see What is closed and what is open). The RTL is that of commit
0ac22dc, unchanged since release 1.0, and the testbench is release 1.2's,
which sign-off's lock check holds. Release 1.6 is commit 199dd29, at which
`make signoff` with the release bars ran. Later commits change documents,
run records, `signoff/pending`, and in `runs/signoff.csv` the timed
endpoint count, which was recorded after 199dd29 (56,643 against the
56,649 there, inside the record check's bar). Commit eabaf7c
changes a comment of `flow/macro_diodes.tcl` (the SRAM's own wire as its
LEF gives it), which is a global route input, so on a build folder of
199dd29 the content stamps run the global route and every later stage
again; that rerun was not made. The releases, their commits
and runs are listed in `runs/README.rst`.

What changed from 1.5, and why:

- Release 1.5's GDS breaks the kit's antenna rule at SRAM inputs: 20 gates
  behind nine SRAM pins' nets, the worst inside `g_bank[15]` at 268.3 on
  Metal2 against 200 (run r17b, release 1.5's layout rebuilt).
  Sign-off's antenna check passed it, because it runs `check_antennas` on
  the routed wires and sees an SRAM only through its LEF abstract, without
  the SRAM's own metal on the pin's net; and a driver or diode protects a
  gate only from the metal layer that joins them (design review F34).
- The flow puts an antenna diode beside every SRAM input (4,544) and beside
  every cell input that an SRAM output drives (1,024) before the global
  route (`flow/macro_diodes.tcl`). It reads cell Liberty copies in which
  the diode's pin has a fanout load of 0, as sign-off counts fan-out, so
  that no net is buffered for its diodes.
- `make antenna-strict` runs a stricter copy of the kit's antenna deck on
  the GDS with the SRAM layouts (a driver or diode counts only from the
  layer that joins it) and is part of `make signoff`; `make
  antenna-strict-bad` shows it failing on an SRAM pin with a lone 200 um
  Metal2 wire and passing once a diode ends the wire. It stands in for
  sign-off on these antennas (a `tool:` row in `signoff/pending`).
- With the SRAM diodes in (run r18), the check found one cell input over
  the limit, a scan input at 201.8 on TopMetal1 that `check_antennas` reads
  at 199.30 (F35). `flow/antenna_diodes.txt` lists it, and the post-route
  repair gives it a diode. r19 has no marker.
- Cell area rose by 31,384 um2 (the 5,568 diodes are 30,308 um2) and the
  placed instances by 5,601; setup at slow moved from +0.288 to +0.273 ns (`mbist`, from `mbist_en`),
  hold stays at +0.081 ns at fast, and power from 174.786 to 174.884 mW.

The release contains the GDS, the netlists, the abstract, the Liberty, SPEF
and SDC views per corner and mode (`make views`, every view read back), the
IR and current-density reports, the integration notes and the grid and
clock note in `doc/`.

## Targets and results

All figures come from run r19 (RTL 0ac22dc, flow 695a64f, constraints of
commit 916813c) and its sign-off run with the release bars at commit
199dd29, unless the row names another source. The clock rows are on
sign-off's parasitics, read with `make check-clock`. Run record r16
compares every bar with r15, run record r17 compares r17 with r16, and run
record r19 compares r19 with r17.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Key rate | 62.5 Mkeys/s | 62.5 Mkeys/s | r19 sign-off, test=workload |
| Latency | at most 10 cycles | 8 cycles | r19 sign-off, bench |
| Rule write, idle | at most 600 cycles | 534 cycles | r19 sign-off, bench |
| Outline | 1.5:1, 53% utilization, die at most 5,684,000 um2 | die 2919.36 x 1946.70 um (5,683,118 um2), core 2858.88 x 1886.22 um, 53.1% at floorplan (as r15), 58.3% after routing | r19 |
| Instances as placed | about 32,000 | 43,277 without fill, 5,788 of them antenna diodes (size limit 48,000, on the synthesized netlist) | r19 sign-off |
| Setup, all modes and corners | met | +0.273 ns at slow (mbist, from `mbist_en`), +0.363 ns in func, +2.588 ns in shift; TNS 0 | r19 sign-off |
| Hold, all modes and corners | met | +0.081 ns at fast in func and mbist, +0.083 ns in shift, at the flow's 0.08 ns | r19 sign-off |
| `mbist_en` at its 4.0 ns budget | setup and hold met in every corner | +0.273 ns setup at slow (`u_update/write_row[2]`), +0.251 ns hold at fast (`u_bist/bist_running`); models carry its arcs | r19 sign-off `mbist`, `make views-margins` |
| Slew, capacitance, fan-out | within limits | 0 pins over; worst macro pin slew 0.548 ns against 0.595 | r19 sign-off |
| Slew over the flow's 0.75 ns aim, slow | no more than release 1.3's 86 pins | 92 pins on 29 nets (open) | r19, `make slew-report` |
| Clock insertion / skew, slow | 3.0 ns / 0.6 ns, skew at most r14's 0.527 ns, aim 0.50 ns | 1.825 / 0.457 ns; typ 1.169 / 0.278 ns, fast 0.789 / 0.181 ns | r19, `make check-clock` |
| Macro clock pins early | 0.2 to 0.4 ns at slow, not late at fast | 0.237 to 0.291 ns at slow, 0.088 to 0.124 ns at fast | r19, `make check-clock` |
| Macro input hold (design review R11) | at or above zero, and the flow's 0.08 ns | every group at or above 0.08 ns; worst `A_ADDR` +0.081 ns at fast | r19, `make macro-hold` |
| Clock trunk width | twice the minimum over the whole length | 482 of 483 nets; `clk_core_channel0` keeps a Metal2 piece at the minimum width (open, F31) | r19, `make check-trunk` |
| Supply pins | five taps per rail on TopMetal2, north and south | 10 per rail, every pin reaching the die edge on TopMetal2 | r19, `make check-floorplan` |
| DRC (kit deck), LVS, antennas | clean | 0 markers, LVS pass, 0 antenna nets, 0 router violations | r19 sign-off |
| Antennas on the GDS with the SRAMs' own metal | no gate over the kit's limit of 200, a driver or diode counted only from the layer that joins it | 0 markers (release 1.5's layout: 20 gates, worst 268.3 on Metal2) | r19, `make antenna-strict` |
| Power, peak workload | | 174.9 mW (typical): macros 138.1, registers 18.4, combinational logic 11.3, clock network 7.08 mW | r19 sign-off, `make power-groups` |
| Clock network power | at most 7.8 mW (release 1.3: 7.09 mW) | 7.08 mW | r19, `make power-groups` |
| Static IR drop | 1.6% at the workload's power | 0.51% VDD (6.10 mV), 0.53% VSS (6.32 mV) | r19 sign-off |
| Current density | 70% of 60% of the DC limit at 1.25 times the current, worst ratio at most 0.70 | worst 0.693 of the allowed density (VDD Metal1 rail; r17: 0.669) | r19, `make check-current` |
| Scan shift, eight chains, final netlist | every chain | 8 of 8, 5,208 flops | r19, `make sim-scan` |
| Memory BIST, final netlist | passes; fails on a faulty macro | pass in 11,268 edges; the faulty model fails | r19, `make sim-mbist` |
| Outputs known after reset (Icarus) | no X or Z | 14 of 14 checks | RTL of 0ac22dc, `make sim-four-state` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.3% lines, 97.8% branches; 28 of 30 and 18 of 20 | r19 sign-off |

## What is closed and what is open

The design is not signed off. Run r19 gives SIGNOFF PASS with the release
bars, but the requirements call a design signed off only when the
project's own scripts for their targets pass too, and one target, clock
trunks wider than the minimum over their whole length, is missed on one
net: `make check-trunk` finds 482 of the 483 clock nets above the leaves
double width, and `clk_core_channel0` keeps a Metal2 piece at the minimum
width. The slew report counts 92 pins over the flow's 0.75 ns aim against
its bound of 86, so `make slew-report` fails too (see Open). The antenna
rule with the SRAMs' own metal (`make antenna-strict`), skew, clock power,
setup and hold (with `mbist_en` timed), the electrical limits, current
density and IR drop are met, and every other own check of `make signoff`
and its bad case passes. Run r19's stages from the global route on ran in
the main checkout at commits 41b1dcc (diodes) and 695a64f (one listed
diode) on 8 threads; synthesis to the tree stage came from r17b, a clean
clone's build of release 1.5, and a clean clone of 41b1dcc gave the same
databases up to the tree stage. After its figures were recorded (commit
199dd29), `make signoff NUM_CORES=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS with the release bars (run record r19). r19 was not
rebuilt from a fresh clone from synthesis.

Closed: the specification, interface and review table; the RTL; the
testbench with its reference model; coverage and mutants, with every
surviving mutant argued in the design review; constraints for `func`,
`shift` and `mbist`, with `mbist_en` timed at its budget and `test_mode`
and `scan_en` static; the flow to GDS with a database and make target per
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
deck, LVS, antennas, routing, IR drop; the antenna rule on the GDS with
the SRAMs' own metal, with a diode beside every SRAM input and every cell
input that an SRAM output drives; current density, with the per-cut
reading of the via limits settled from the kit's process specification
(section 2.15, Maximum Current Densities); the hand-off views, each read
back and each check failing on its bad input, and timing models whose notes
say how they were written; scan shift, memory BIST and four-state
simulations; the CI.

Open:

- Clock trunk width: `clk_core_channel0` keeps a Metal2 piece at the
  minimum width. The trunk stage left all 483 nets double width, but the
  post-route repair then put an antenna diode on that tap net and routed it
  again, and the router tapered the rule at a pin (design review F31; r16,
  r17 and r19 alike). The
  row stays in `signoff/pending`. Running the trunk stage's widening again
  on the clock nets that the repair routes would close it.
- Slew over the flow's aim: `make slew-report` counts 92 pins on 29 nets
  over 0.75 ns at slow (r15: 86, by hand; r17: 104), inside the kit's
  2.5074 ns. The worst, 0.992 ns, is the enable of a clock gate in
  `u_config` on an `sg13g2_nor2_1`, then capture flop outputs that run to
  the next bank's scan inputs. The two nets behind an `sg13g2_buf_1`
  (1.108 ns) that made r17's rise are gone, as the flow no longer counts
  antenna diodes against the fanout limit. The item has a row in
  `signoff/pending`.
- Not checked: sign-off leaves out the kit's extra DRC rules and the
  density rules for a release of this size, and reads the SRAMs as black
  boxes in DRC and LVS.
- Antennas: `flow/antenna_diodes.txt` names pins of this layout; a change
  to an earlier stage can bring other nets that `check_antennas` reads
  within about 1% under the limit over it in the GDS, so `make
  antenna-strict` must pass on every new layout and the list follows it.
  The SRAM diodes are legal up to 55.8 um from their pins (1,169 of 5,568
  over 20 um), and a diode protects only from the layer where the router
  joins it, which the check, not the flow, proves. The check names the
  SRAM or the gate's place, not the pin, and takes about 21 minutes.
- Weaknesses: the current-density and IR figures rest on typical power and
  on the SRAM abstract's supply pins, so they are estimates; the worst
  Metal1 rail rose from 0.669 (r17) to 0.693 of its allowed density in
  r19, at the same place, against a bar of 0.70, and the cause was not
  traced. The timing
  models give setup and hold at one stated input transition per corner,
  with no transition axis. The clock estimate reads the wire 13% to 35%
  heavy (r14), and the tree stage's macro lead moved by up to 0.09 ns by
  global route in r16, which is why the trim runs on the router's
  extraction. The bench cannot see a BIST controller that stops writing,
  because the kit's macro model answers a write-through read with the
  expected pattern. In RTL simulation from a random start with the reset
  already low at time zero, flops behind a closed clock gate keep their
  start value (seen with some Verilator seeds, not in sign-off's runs).
  The post-route repair needed five attempts for its first round in r16
  and r17 (27 and 32 minutes in all) and three in r19 (16 minutes). `test_mode` and `scan_en` are untimed
  in every mode, so the chip's tester must keep them static as the
  integration notes ask. The timing models' arcs for the ports other than
  `mbist_en` are the worse of its two states. The header line of each SDC view names the path of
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
    make check-clock check-trunk # the project's clock checks on the final layout
    make check-untouched         # nets that the post-route repair did not touch kept their wires
    make check-current           # supply current density from sign-off's IR currents
    make macro-hold              # hold at the macro pins, slow and fast
    make power-groups            # the workload's power by group, from sign-off's power step
    make clock-buffers           # clock cells by clock, level and cell type
    make clock-power             # clock power by level, cell type and net, from sign-off's power step
    make clock-estimate          # the same on estimates at the tree stage (CLOCK_ESTIMATE_ODB, _PARASITICS for global route)
    make clock-picture RUN=r19   # picture of the clock trees (CLOCK_PICTURE_ODB), labelled with the run
    make slew-report             # pins over the flow's 0.75 ns slew aim at slow, on sign-off's parasitics
    make route-report            # the flow's worst setup and hold endpoints per mode and corner
    make antenna-strict          # antenna rule on the GDS with the SRAMs' own metal (about 21 minutes)
    make antenna-strict-bad      # the same check on an SRAM pin with a lone long wire, and with a diode
    make views                   # GDS, LEF, Liberty, SPEF and SDC per corner, netlists, each read back
    make views-bad               # each view check on its bad input
    make views-margins           # worst setup and hold per port group, mode and corner, on the views
    make signoff                 # gds, signoff run, every own check and its bad case, views
    signoff run signoff/yasso_mrc.toml --only design,bench

The route target runs the detailed route, the macro pair trim, the trunk
widening and the post-route repair as steps with a database each
(`5_2_route_drt.odb`, `5_2_route_trim.odb`, `5_2_route_trunk.odb`,
`5_2_route.odb`), and a change to a later step starts from its input. In
r19, on 8 threads with other work beside it, the global route took 4
minutes, the detailed route 52, the post-route repair 16 and the final
steps 6 (r17: synthesis to the global route 20 minutes, detailed route 38,
trim 12, trunk stage 13, repair 32). The sign-off run with the release
bars took about 20 minutes with 7 jobs, and the project's own steps of
`make signoff` 48 more, 20 of them `make antenna-strict`. Results repeat exactly only at the same thread count, though the router's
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
