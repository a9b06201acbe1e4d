Yasso-MRC design review
=======================

The plan was reviewed before any design work, against the customer's
requirements alone. Each finding was shown with a concrete failing case
(area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards), checked
against the kit's files, and fixed in the plan without easing a requirement.
A second review of the reset and BIST ordering added S1 to S4.

Severity is high where normal use gives a wrong result or breaks a protocol,
and medium where the fault needs a corner case, or where a check could pass a
bad design. The last column stays at planned until the named test or run has
passed on the current design, and then names it: the bench runs and RTL
assertions passed at commit d925a1e, the first global route is run r01, and
the size check passed on that run's synthesized netlist (38,807 cells, 30,606
logic cells without buffers, against a ceiling of 48,000). Tests are runs of the top-level testbench
(``+test=NAME``), and the RTL assertions run in every one of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The host commits rule 17 and a core reset of a few cycles hits the
       transfer. The core's acknowledge clears while the request is still
       high, so the commit runs again on cleared staging (mask 0), and rule 17
       then matches every key.
     - high
     - The core acts only on a rising edge of the synchronized request, and
       its edge detector resets to the requesting state. A transfer pending
       across a core reset is acknowledged without effect and flagged.
     - ``test=reset_core``, ``test=reset_both``
     - passes
   * - R2
     - BIST is entered at row 300 of a rule write. The engine keeps writing in
       the cycles next to the ``A_BIST_EN`` change, which the macro does not
       allow, and a stalled write would finish on tables that BIST has
       overwritten.
     - high
     - The write is abandoned at entry and flagged. The macro ports idle
       around every ``A_BIST_EN`` change, commits are refused in BIST, and
       exit clears ``RULE_ENABLE``.
     - ``test=bist_entry``, and the assertion that both macro ports are idle
       the edge before and after every ``A_BIST_EN`` change
     - passes
   * - R3
     - The host stages rule 10 while rule 9 is still written from the staging
       registers, so rule 9 goes live with rule 10's chunks in its later rows.
     - high
     - The engine copies index, values and masks into its own registers at
       commit.
     - ``test=rule_write_traffic``
     - passes
   * - R4
     - Host and engine both wrote ``RULE_ENABLE``. An enable word written back
       from an old read turns on a half-written rule, or the engine enables a
       rule that the host has just retired.
     - high
     - Only the host writes ``RULE_ENABLE``. The engine masks the rule under
       write at S5 until every key that read a bank during the write has
       passed S5.
     - ``test=rule_write_traffic``
     - passes
   * - R5
     - The core's first synchronizer stage has caught a request when
       ``rst_reg_n`` clears the request and the hold flops, and the core
       carries out a write of the reset data to address 0.
     - medium
     - The address, direction and data hold flops are not cleared by
       ``rst_reg_n`` and load only at launch. The core does the host's
       transfer or nothing.
     - ``test=reset_reg``
     - passes
   * - R6
     - The plan held ``hdr_ready`` low in the register-port reset in one place
       and let keys flow in another, so a testbench written from either fails
       the other.
     - medium
     - ``hdr_ready`` falls only in the core reset, after an acceptance and in
       BIST. The register-port reset never reaches the key path.
     - ``test=reset_reg`` (long register-port reset under the peak workload)
     - passes
   * - R7
     - Trial synthesis settles at 112 rules and ``res_match`` shrinks to 112
       bits, while the replicator expects 128.
     - medium
     - ``res_match`` is 128 bits at every ``NUM_RULES``, and the bits from
       ``NUM_RULES`` up are held at 0.
     - Port table of Yasso-MRC interface, and the assertion on those bits
     - passes
   * - R8
     - With the write-side pins driven as buses from the spine, a channel needs
       over 600 north-south wires against about 330 usable tracks, and 4,096
       wires leave the spine's centre against about 1,000 tracks.
     - high
     - The update engine and BIST controller broadcast a few narrow fields,
       which are decoded beside each macro's pins. Each macro's BIST compare
       is done in its channel and returns one fail bit.
     - First global route, with a congestion map that shows no overflow in
       the channels or the spine
     - passes (r01)
   * - R9
     - ``cells`` at twice the estimate lets synthesis hold three times the
       planned logic and still pass the size check.
     - medium
     - ``cells`` is the planned 32,000, so the check's ceiling of 48,000 is
       about twice the logic expected at synthesis.
     - Size check of every sign-off run
     - passes
   * - R10
     - The macro clock offset is buffer delay, which halves from the slow to
       the fast corner, so a 0.2 to 0.4 ns window cannot hold at every corner.
     - medium
     - The macro pins are 0.2 to 0.4 ns early at the slow corner, where the
       read path binds, and no later than the registers at the fast corner.
     - Clock insertion and skew script, at every corner
     - passes, run r05 (0.273 to 0.378 ns at slow, 0.119 to 0.165 ns at
       fast)
   * - R11
     - The macro input hold was taken at minimum slews. At real slews it is
       about 1.0 ns on ``A_ADDR`` and 1.1 ns on ``A_DIN`` and ``A_BM`` at the
       slow corner, and an address launched beside the pins misses by about
       0.6 ns.
     - medium
     - Every macro input is launched from the spine, so the wire covers most
       of the hold. Any padding goes on the shared net ahead of its fan-out.
     - Hold at the macro pins at the slow and fast corners, in the first
       timed placement and every sign-off run (``make macro-hold``)
     - passes, run r05 (worst ``A_ADDR`` +0.051 ns at slow, +0.009 ns at
       fast)
   * - S1
     - A core reset during a rule write corrupts other rules, because rows
       and the engine's flops clear at different times inside the macro's
       hold window.
     - high
     - A core reset leaves every table undefined, and the host must rewrite
       each rule before it enables it, as after BIST.
     - The reference model marks every table undefined at a core reset and
       fails the run when a key meets an enabled rule that was not rewritten
       (``test=reset_core``). The testbench cannot scramble the arrays at the
       reset, because the sign-off bench may not reach inside the design, so
       the corruption itself is not simulated.
     - passes
   * - S2
     - A register write raised during a core reset is acknowledged and lost.
     - high
     - The core's reset state is synchronized into ``clk_reg``, and no request
       is launched until it shows the core released. Only transfers launched
       before the reset is seen are dropped, with the flag. The core reset's
       minimum length covers this.
     - ``test=reset_core``
     - passes
   * - S3
     - A rule write abandoned at BIST entry gives a false match to the last
       key accepted before entry.
     - medium
     - The abandoned rule stays masked until BIST exit has cleared
       ``RULE_ENABLE``.
     - ``test=bist_entry``, with a key accepted at the edge where
       ``mbist_en`` is first sampled high
     - passes
   * - S4
     - The edge detector's reset value alone does not stop a pending write. A
       request synchronizer cleared by the core reset rises again after the
       release, and the write runs on the reset state.
     - high
     - The core reset does not clear the request synchronizer, and the core
       reset's minimum length lets it settle to the request's real level.
     - ``test=reset_core``, ``test=reset_both``
     - passes

Closure review of the first full pass
-------------------------------------

Run r07 (the timing ECO on r05, with a full sign-off run) left setup, macro-pin slew
and the trunk width open. Its records, scripts and reports were then read
for causes, which gave F1 to F9. The register-read change of F2 was also
reviewed against the specification alone before it was built, by working
every address block, BIST exit, commits, sticky sets, counters, core resets
and back-to-back transfers through it cycle by cycle, and no fault was
found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - r07's repair read its worst paths at +0.167 ns and sign-off read
       -0.308 ns on the same layout. Sign-off extracts with the kit's rules,
       reads the capacitance 1.12 times at slow and 0.88 times at fast, and
       takes the LEF's 20 ohm cuts. The flow's estimates were nominal with
       2 ohm cuts.
     - high
     - ``flow/set_rc.tcl`` gives every estimate the per-corner scaling and
       the LEF's cuts, and ``flow/extract.tcl`` extracts a routed database as
       sign-off does, one SPEF a corner.
     - ``make route-report`` on r07 with the flow's extraction gives
       sign-off's worst 20 setup and hold endpoints in all nine modes and
       corners to 0.1 ps (runs/r09)
     - closed
   * - F2
     - The register read ran from ``access_addr`` through the whole
       configuration read mux into ``xfer_rdata`` in one cycle, across about
       2,000 flops over the die: -0.308 ns at slow on r07.
     - high
     - Static registers are read into partial words in the pre-select cycle,
       and the last stage is an OR of registered words with the live status
       and counters. Port timing is unchanged.
     - bench, all runs; sign-off slack on r09, +0.139 ns at slow
     - closed
   * - F3
     - 19 macro input pins were up to 0.631 ns against 0.595 ns on r07,
       driven by ``sg13g2_buf_1`` fan-out buffers (70 fF over 120 um of
       ``A_BIST_BM`` and ``A_BIST_DIN`` pins) and by an ``sdfrbpq_1`` address
       flop 260 um from ``A_ADDR[1]`` of bank 12. Repair had seen these nets
       at nominal capacitance.
     - medium
     - The flow's electrical repair sees sign-off's capacitance (F1) and
       aims 10% under each limit before routing.
     - sign-off ``electrical`` on r09, worst macro pin 0.537 ns
     - closed
   * - F4
     - 343 of 801 clock nets above the leaves have one Metal2 piece at the
       minimum width. On ``clk_core_zone_east`` it is a 1.9 um jog from the
       via stack down to the ``Via1`` on the buffer's pin, which the router
       draws at the default width although the net carries the double rule.
     - medium
     - The router tapers a rule to the default width near every pin and
       has no option against it. The trunk stage after the detailed route
       (``flow/trunk_width.tcl``) widens each tapered piece where the
       kit's spacing holds and joins close pieces of one net by a patch.
       Widening every piece broke ``M2.b`` 89 times, since the router's
       checker can't see these widths (run record r11). On r12,
       54 of 813 nets kept a narrow piece that faces a neighbour within the
       spacing. Where only another signal net's wire or via stands in the
       way, the piece is now widened as well and that net is routed again
       (``flow/patch_route.tcl``) while every clock net with the rule is
       held as special wiring at its true width (run record r13).
       On r13, 807 of 813 nets passed. Since release 1.2 the stage runs on
       the router's database, ahead of the post-route repair, and on r14
       805 of 813 pass. The eight left keep a narrow piece beside a
       neighbour's via or wire at its own pin, a VSS via pad or a piece of
       their own net, or were put back to the routed wire for a gap under
       the spacing (``clknet_2_3_0_clk_core_zone_east``). Left open after
       four attempts.
     - ``make check-trunk``, the kit's deck at sign-off
     - open
   * - F5
     - The constraints source the sign-off command's helper for the mean
       clock arrival, so an integrator without that command can't read
       them.
     - medium
     - ``make views`` writes each mode's SDC with the budgets resolved to
       numbers, and reads it back in plain OpenSTA against the source SDC.
     - ``make views`` read-back checks; on r12 every SDC view gives the
       source's worst setup and hold 0.00 ps apart
     - closed
   * - F6
     - The ECO of r08 stopped after five antenna rounds on one clock leaf
       net at a ratio of 200.6 against 200, because each round's reroute
       moved its wires again.
     - medium
     - The ECO places diodes with 30% margin on the ratio, and still fails
       plainly if a net is left after the rounds. Since release 1.2 the ECO
       is part of the post-route repair (F14), which repairs antennas first
       in each round with the same margin.
     - r14: the repair's first round left one antenna net
       (``g_bank[0].u_bank/addr_q[8]``), and its second round placed one
       diode and routed that net again; 0 antenna nets after the third
       round and at sign-off
     - closed
   * - F7
     - The surviving mutants were argued invisible only in a closing note.
       "BIST write enable inverted" looked observable through ``mbist_fail``.
     - medium
     - Each survivor is listed below with its argument, and the bench gained
       checks where a port sequence shows one. ``wen_d`` inverted turns every
       BIST read into a write-through, which the kit's fault-free macro
       model answers with the expected pattern, so no port sequence shows it.
     - ``signoff run --only mutants`` (default draw and seeds 2 and 3)
     - closed
   * - F8
     - Hold at the macro address pins was +0.009 ns at fast on r05 (R11).
     - medium
     - ``make macro-hold`` is reported in every run record and every group
       must stay at or above zero.
     - ``make macro-hold``, r13: ``A_ADDR`` +0.314 ns slow, +0.088 ns fast,
       ``A_BIST_ADDR`` +0.048 ns fast (r12: ``A_ADDR`` +0.031 and +0.001 ns)
     - passes
   * - F9
     - The current-density check reads each cut's LEF figure per cut, and a
       per-area reading would fail Via1 to Via4 and TopVia1.
     - medium
     - Settled from the kit's process specification (section 2.15, Maximum
       Current Densities), which gives every via in mA per via. See the
       specification's current-density section.
     - ``make check-current``
     - closed
   * - F10
     - ``make check-clock`` extracted the routed layout itself at nominal,
       with the database's 2 ohm cuts. On r07 it read the slow skew as
       0.495 ns and the macro pins 0.274 to 0.378 ns early, where sign-off's
       parasitics give 0.690 ns and 0.414 to 0.497 ns, both outside their
       targets.
     - high
     - The check now times a routed database on sign-off's per-corner SPEF
       and fails without one. The tree is balanced on the scaled estimates
       of F1.
     - ``make check-clock``; with the aim lowered to 0.25 ns, r12 reads
       0.526 ns and 0.292 to 0.364 ns at slow (r09: 0.674 ns and 0.411 to
       0.500 ns)
     - closed

Hand-off review of release 1.0
------------------------------

Release 1.0 (run r12) was rebuilt from a fresh clone and its records,
scripts, views and notes were read as a chip team would before tape-in.
That gave F11 to F13 and brought F4 up to date. F11 falls short of the
specification as written, like F4, and F12 and F13 weaken the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F11
     - The VSS pins sat on the inner ring strap, which the VDD ring
       enclosed on TopMetal2 and TopMetal1, so a chip wire on TopMetal2
       could not reach them. The chip's VSS had to drop to TopMetal1 under
       the VDD strap and rise through TopVia2, at one pin through a window
       of about 12 um, which put the block's whole return current through
       the thinner layer and single via arrays.
     - high
     - The two rails' taps alternate along each edge and every pin runs
       from the die edge across its strap (``flow/supply_pins.tcl``). The
       outer VDD strap is opened 30 um wide at each VSS tap, keeping the
       5 um of TM2.bR, and VDD crosses on a TopMetal1 bridge joined by two
       5 x 5 TopVia2 arrays a side. Sign-off's sources sit at the new pin
       centres.
     - ``make check-floorplan`` (``supply_reach``, which fails on a VSS pin
       cut back off the edge); sign-off ``ir`` and ``drc``;
       ``make check-current``, which reports each opening. On r13 sign-off
       reads 0.55% and 0.60% of drop, and the ten bridges carry 1.0 to
       3.3 mA at 1.25 times the workload's current, 0.052 of the allowed
       density at most, their cuts 0.031
     - closed
   * - F12
     - On r12 the hold repairs after the tree and at global route left
       every ``A_ADDR`` pin at 0.08 ns or more on their estimates, but
       sign-off read ``g_bank[0]`` ``A_ADDR[8]`` at +0.001 ns at fast, with
       11 address pins under the flow's margin (r09: +0.016 ns, 34 pins).
       At fast the global-route estimates read the wires about 1.9 times as
       resistive and 1.25 times as capacitive as the extraction, and the
       channel-0 address registers sit on longer clock branches than their
       macro pair, so the estimates showed up to 0.1 ns more hold there
       than the routed layout has. No repair ran after routing.
     - medium
     - Hold is repaired once more to the same margin on the extracted
       detailed routes. In release 1.1 a hold step did so and routed the
       whole design again, which moved the repaired paths (F14). Since
       release 1.2 the post-route repair does so after the trunk widening,
       and routes again only the nets that it changed.
     - ``make macro-hold`` in every run record. On r13 ``A_BIST_ADDR`` was
       +0.048 ns at fast. On r14 the repair added 28 delay cells and every
       group keeps the margin at fast: ``A_BIST_ADDR`` +0.082 ns,
       ``A_REN`` +0.097 ns, ``A_ADDR`` +0.101 ns
     - closed
   * - F13
     - The integration notes said that the timing models carried the SDC's
       ``sg13g2_buf_4`` on every input, clock pins included, and that its
       effect was not measured. ``flow/views.tcl`` had taken it out, so
       the r12 models had no driver and every data pin saw an ideal edge.
       Written with the driver, ``clk_core`` to ``res_valid`` reads 56 ps
       later at slow, which a chip would take as hold margin at its
       receivers, and the setup arcs read up to 37 ps smaller.
     - medium
     - The script keeps the driving cell out, so the clock pins are an
       ideal edge, and states the data inputs' transition: setup at 45, 30
       and 20 ps (slow, typ, fast), which covers ``sg13g2_buf_4`` at every
       data pin, and hold at an ideal edge. The integration notes give
       both and the measured effect of the driving cell.
     - ``make views`` and its read-back checks; each corner written with
       and without the driving cell in sessions of its own on r12
     - closed

Post-route repair of release 1.2
--------------------------------

Release 1.1's records were read again for what its two late steps did to
the timing they repaired. That gave F14, and building the repair that
replaces them gave F15 to F18.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F14
     - The hold step repaired hold on the extracted routes and then took up
       every signal wire and routed the design again from a fresh global
       route, as the ECO stage did. That route moved the paths that the
       repair had timed. On r13 setup at slow fell from +0.091 ns (r12) to
       +0.020 ns, and ``A_BIST_ADDR[5]`` of bank 11 ended at +0.048 ns at
       fast, under the flow's 0.08 ns.
     - high
     - One post-route repair stage (``flow/route_repair.tcl``) replaces the
       hold step and the ECO stage. It runs after the trunk widening, so it
       sees the final wires, in rounds of extraction in a session of its
       own and repair on those SPEFs. Each round routes again only the nets
       whose pins or cells changed, from an incremental global route, in a
       session from the DEF in which every other net is held as special
       wiring. ``scripts/check_untouched.tcl`` then compares every net's
       wire with the trunk stage's database and fails the step on any net
       that the repair did not touch.
     - the untouched-net check in the route step, and ``make
       check-untouched-bad``, which moves one such wire and must fail. On
       r14 the repair routed 56 nets again in three rounds (one of them
       twice, for an antenna diode), 0 of 39,155 untouched nets changed,
       and setup at slow is +0.115 ns
     - closed
   * - F15
     - A DEF carries no routing layers, and the sessions that route nets
       again from one (the trunk stage's neighbours, the repair's changed
       nets) left Metal1 out: the first patch route, a trial on r13's
       router database, drew 0 um of Metal1, against 115 mm in the detailed
       route, and left 24 markers.
     - medium
     - ``flow/patch_route.tcl`` sets the flow's routing layers before it
       routes.
     - the patch route's wire length per layer in its log; on r14's
       changed nets 12 markers were left, at the places of F17
     - closed
   * - F16
     - A move that the resizer tries and takes back leaves a net's pins as
       they were but takes up its wire. In r14's first round one bank
       address net lost its wire so, and the patch route would have routed
       it as an untouched net.
     - medium
     - The repair copies such a wire back from its input database before
       the patch route.
     - the untouched-net check; in r14's first round one wire was copied
       back
     - closed
   * - F17
     - With every other net held, the router could not join seven changed
       nets at pins that the repair had not changed, each next to a held
       wire or via on the same cell, a VDD rail or an SRAM pin (12 markers).
       The router picks those pins' access afresh, and it found no legal
       one beside the held shapes, although the routed wires had one.
     - medium
     - The held signal nets at the markers are routed again with the
       changed nets in the next attempt, and the untouched-net check counts
       them as touched from the list that the repair writes. Only from the
       last two attempts on, or where a marker has no held signal net (a
       supply rail, a cell), are the changed nets there kept as routed.
       Before that, moving the cell of the blocked pin and leaving the
       changed nets their wires were tried on r14's database, and both met
       the same markers again. Five of r14's kept nets (``port_mask_flat``
       673, 674, 1093, 1168 and 1169) run from a mask register's output
       straight into the next register's scan input (``SCD``), so no delay
       cell can go on those shift paths while they are kept. On a copy of
       r14's trunk database the new repair routed 6 held nets again, kept 2
       nets at a VDD short and at a cell, and left one of the five,
       ``g_mask[85]`` ``mask_q[1]`` at +0.078 ns.
     - the untouched-net check, which counts the neighbours; sign-off
       ``slack`` on r15: 4 held nets routed again, none kept as routed, and
       hold at fast +0.082 ns in every mode (r14: +0.066 ns at
       ``u_config/g_mask[58]`` ``mask_q[1]`` ``SCD``)
     - closed
   * - F18
     - The first record run of r14 failed sign-off's routing check on 83
       markers, all at the 29 new delay cells and one antenna diode. The
       legalizer had placed them on Metal1 wires of nets that keep their
       routes, which shorted their pins and rails. The patch route does not
       report these, since both sides are fixed there.
     - high
     - The rows under the Metal1 wire shapes near each new or resized cell
       are blocked, to the spacing, while the legalizer places them, and
       the round stops if a new cell still sits on a Metal1 wire.
     - sign-off ``routing`` on r14
     - closed

Mutant survivors
----------------

The default draw of ``signoff run signoff/yasso_mrc.toml --only mutants`` leaves
the first four mutants below, and none of them changes an output under a legal
port sequence. The draws with ``--seed 2`` and ``--seed 3`` were run as well to
look for weak spots in the testbench. The mutants they showed that a port
sequence can reach are now caught by the run named in the last column. The
others need more than 2^27 results, or a faulty macro, which the testbench
cannot have because it uses the kit's fault-free SRAM model and may not reach
inside the design.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Mutant
     - Effect
     - Why it is not seen at the ports, or which test catches it
   * - ``rtl/mrc_input_stage.sv:65``, ``header_q`` never reset (default draw)
     - After a core reset the header register keeps the last window instead
       of 0.
     - ``header_q`` feeds only the key builder, whose bytes reach the bank
       address flops at edges 1 and 2 of a key. The acceptance that starts a
       key reloads ``header_q`` first, so no key ever reads the stale window.
   * - ``rtl/mrc_reg_core.sv:94``, ``!access_write`` stuck at 1 (default draw)
     - ``xfer_rdata`` also takes the addressed register's value on writes.
     - The register side loads ``reg_rdata`` only when its held direction is a
       read, and that is the transfer the core carried out, because the hold
       flops load only at launch and a launch waits until the core's
       acknowledge is seen low. The minimum ``rst_reg_n`` length lets a
       transfer in flight finish first, so ``reg_rdata`` keeps the last read
       data in both designs.
   * - ``rtl/mrc_resolution.sv:105``, ``match_valid`` inverted as the load
       condition of ``meta_q`` (default draw)
     - ``meta_q`` loads at every edge without ``match_valid`` instead of at
       edge 6 of a key.
     - The metadata copy behind it loads at edge 4 of a key and changes next
       at edge 4 of the following key, which is edge 6 of this one at the
       earliest, because keys are at least two edges apart. The mutant takes
       it at edge 5 and holds it at edge 6, so ``res_meta`` gets the same value
       at edge 7.
   * - ``rtl/mrc_bist_ctrl.sv:302``, ``wen_d`` inverted (default draw)
     - ``A_BIST_WEN`` is low on BIST writes and high on BIST reads, so the
       writes do nothing and every read becomes a write-through of the
       expected pattern.
     - The kit's model returns the written word on a write-through (``A_WEN``
       and ``A_REN`` high), so every compare passes, the run still takes
       11,268 edges and the arrays end with the same contents. The testbench
       checks ``mbist_fail`` at every edge and ``mbist_done`` at its exact
       edge, but its macros have no fault to find. With a model whose storage
       cell (word 37, bit 5) is stuck at 0, ``test=bist_full`` fails on the
       design and passes on the mutant.
   * - ``rtl/mrc_bist_ctrl.sv:134``, ``element_q[1]`` stuck at 0 in
       ``element_q == 3'd3`` (earlier draw)
     - March element 3 runs upward instead of downward.
     - Each word still sees the same reads and writes with the same data, and
       the run has the same length. The address order matters only for
       coupling faults, which a fault-free macro model does not have.
   * - ``rtl/mrc_bist_ctrl.sv:384``, ``clear_q`` inverted as the condition of
       ``fail_q <= 1'b0`` (``--seed 3``)
     - ``fail_q`` is 0 except in the cycle after a start, where it takes the
       banks' fail bits.
     - With fault-free macros every bank fail bit stays 0, so ``mbist_fail``
       and ``BIST_STATUS.FAIL`` read 0 in both designs. Like ``wen_d`` it needs
       a faulty macro.
   * - ``rtl/mrc_reg_core.sv:83``, ``start`` stuck at 1 as the load condition
       of ``access_addr`` (``--seed 3``)
     - ``access_addr`` follows the address hold flop at every edge.
     - The hold flop loads only at launch and the next launch waits for this
       transfer's acknowledge, so at every edge that reads ``access_addr`` it
       equals the value captured at ``start``.
   * - ``rtl/mrc_reg_core.sv:83``, ``start`` inverted as the load condition of
       ``access_wdata`` (``--seed 3``)
     - ``access_wdata`` loads at every edge except the start edge.
     - It takes the held write data at the edge after ``start``, still before
       the access edge, and the hold flop does not change until the
       acknowledge, so the write uses the same data.
   * - ``rtl/mrc_config.sv:363``, ``access_addr[1]`` inverted at the counter
       select of bit 27 (``--seed 2``)
     - Reads of ``PORT_COUNT0`` to ``3`` take bit 27 from another counter.
     - It shows only once a counter passes 2^27 results, about 2.1 s of
       traffic at the peak rate, which no bench run can reach. The counters
       have no write access to preset them.
   * - ``rtl/mrc_counters.sv:21``, ``count_q[27]`` of port 5 stuck at 0 in the
       increment (``--seed 3``)
     - Bit 27 of ``PORT_COUNT5`` never sets.
     - As above, it needs 2^27 counted results.
   * - ``rtl/mrc_sram.sv:21``, ``A_BM[20]`` of bank 1 stuck at 0
       (``--seed 2``)
     - Rule 20 is never written in chunks 2 and 3, and keeps what bank 1
       held before.
     - Caught by ``test=workload``. Every rule is rewritten to compare all
       sixteen chunks and is then met by a key that matches it and by sixteen
       keys that each miss it in one chunk alone.
   * - ``rtl/mrc_match_combine.sv:54``, bit 114 of
       ``write_mask[mask_rule] = mask_active`` inverted (``--seed 3``)
     - Rule 114 is masked while the engine is idle after writing it.
     - Caught by ``test=workload``. The same sweep sends each rule's keys
       right after its own write and again while the next rule is written.
   * - ``rtl/mrc_update_engine.sv:67``, ``bist_mode`` stuck at 0 in
       ``mbist_en | bist_mode`` (``--seed 2``)
     - A commit in the exit edges of BIST, with ``mbist_en`` already low, is
       taken instead of refused.
     - Caught by ``test=bist_entry``. A commit is placed so that its access
       edge is the edge that first samples ``mbist_en`` low, and ``STATUS``
       must then show ``COMMIT_BIST`` and the old ``UPDATE_RULE``.
   * - ``rtl/mrc_input_stage.sv:49``, ``~bist_mode`` stuck at 1 in
       ``ready_q`` (``--seed 3``)
     - ``hdr_ready`` rises the edge after ``mbist_en`` is sampled low, about
       four edges before exit completes.
     - Caught by ``test=bist_entry``. ``STATUS`` is read two edges into the
       exit, and while it shows ``BIST_MODE`` set, ``hdr_ready`` must have
       stayed low. The RTL assertion on the macro ports also fires, but the
       mutant runs leave assertions out.
   * - ``rtl/mrc_config.sv:187``, ``mask_block`` stuck at 1 in the write of
       ``PORT_MASK99`` (``--seed 3``)
     - Any write whose address ends in 0x63 writes ``PORT_MASK99``.
     - Caught by ``test=config``. It writes every unmapped address up to
       0x1FF and every mapped one with bit 9, 10 or 11 added, then reads back
       the whole map.

Leaf clock trees of release 1.3
-------------------------------

Release 1.3 builds the trees below the taps with its own script
(``flow/leaf_trees.tcl``) to cut the clock network's power. The trial runs
at the tree stage on r14's placement gave F19 to F22.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F19
     - The first trees were built below each clock gate with no limit on
       the gate's own load. ``u_input/u_header_gate`` then drove five
       ``sg13g2_buf_8`` across its 272 registers, its output slew was
       1.79 ns at slow, and its branch came 1.5 ns late. The balance took
       that branch as its target and added 509 delay cells.
     - high
     - A tree is grouped further until its root can drive what is left at
       the same load per unit of drive as the tree's buffers, with a clock
       gate counted as the smallest buffer and the ``clk_reg`` port as its
       ``sg13g2_buf_4`` driver.
     - the tree stage's log and sign-off ``electrical`` and ``clocks`` on
       r15
     - closed
   * - F20
     - The balance of release 1.2 put a delay cell at the root of every
       branch that held registers alone. In the new trees the clock gates
       sit inside every tap's tree, so each leaf buffer became such a
       branch, and one early tap would take one cell for each of its leaves.
     - medium
     - A branch whose sinks arrive within 0.1 ns of each other is balanced
       as a whole, and only a wider one is split into its loads.
     - the tree stage's log (108 delay cells on r14's placement, against
       288 in r14)
     - closed
   * - F21
     - The balance's delay figures were measured ahead of a clock gate. Ahead
       of a macro pair's ``sg13g2_buf_16``, with 17 fF of input, the cells
       ran about 0.1 ns slower, and the pairs' lead on the registers' mean
       came out 0.18 to 0.36 ns at slow, under the 0.2 ns of the target.
     - medium
     - The pair buffer is a ``sg13g2_buf_4``, sized to its four pins, and
       the delay cell just ahead of each pair takes the type that brings
       the pair closest to a 0.30 ns lead.
     - ``make check-clock`` on sign-off's parasitics of r15
     - closed
   * - F22
     - The flow's tree step always runs, and given the trunk net it took the
       two centre buffers as sinks and buffered the trunk again.
     - medium
     - It is given a net of its own without loads, which it skips, and the
       step after the tree removes that net.
     - the tree stage's log (CTS-0083) and ``make clock-buffers`` (9 trunk
       cells)
     - closed


Trunk width and skew of release 1.4
-----------------------------------

Release 1.3 left two of its own bars open, the trunk width on the new
trees and the skew at slow. Trials of the trunk stage on r15's router
database, of a trim on the router's extraction and the build of r16 gave
F23 to F31.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F23
     - When the trunk stage's patch route left a marker after its last
       try, every neighbour kept its old wire and only the pieces widened
       in place stayed. In r15 three markers were left, between a signal
       net's via on its own pin and a clock piece widened in place, so 125
       pieces on 55 nets stayed at the minimum width.
     - medium
     - Each marker is settled by itself. The clock pieces that the ripping
       pass widened next to it go back to the default width, or, where
       there are none, the signal net keeps its routed wire and is held
       and the pieces whose widening moved it go back. After the route the
       pieces kept narrow are tried again in place, and a piece that still
       can't be widened about its centre line is widened to one side by a
       patch over its whole length.
     - ``make check-trunk`` on r16 (0 of 483 nets narrow) and the trunk
       stage's log
     - closed
   * - F24
     - The trunk stage widened Metal2 to Metal5 only, and the router drew
       some clock pieces on Metal1 (``clk_core_l4_879_clk`` in r15).
     - low
     - Metal1 pieces are widened too, with the clock rule's 0.32 um.
     - ``make check-trunk`` on r16
     - closed
   * - F25
     - A trial's new shapes were checked against the database and not
       against each other, so two pieces of one trial could leave a gap
       under the spacing. The stage then put the whole net back to its
       routed wire (``clk_core_l3_878_clk`` in one trial on r15's router
       database).
     - low
     - The new shapes of a trial are checked against each other, and a gap
       between them gets a patch like any other.
     - the trunk stage's log on r16 (no net put back)
     - closed
   * - F26
     - The tree stage sets the macro pairs' lead on placement estimates,
       and routing moved it. On r15 the leads moved by -0.025 to +0.046 ns
       from the tree stage to sign-off, and channel 1's pairs set the skew
       at 0.575 ns. With the pair buffer sized at the tree stage as well,
       the leads moved by up to 0.09 ns by global route.
     - medium
     - A trim stage after the detailed route sizes each pair buffer and the
       two delay cells ahead of it on the router's own extraction, for a
       lead of 0.27 ns.
     - ``make check-clock`` on r16
     - closed
   * - F27
     - The end of the incremental global route takes the detailed wire of
       a net whose cell changed type and changed back, as the trim's trials
       do. The patch route then routed those nets, which were not among the
       changed ones, and the round stopped.
     - medium
     - The repair round copies such wires back from its input after the
       incremental global route has ended.
     - the trim stage's log on r16
     - closed
   * - F28
     - The tree step moves every clock gate to the centre of its registers
       after the placement's repair, so enable nets grew long behind small
       drivers. ``u_input/u_header_gate``'s enable ran 658 um from an
       ``sg13g2_inv_1`` and read 0.996 ns of slew at r15's sign-off.
     - low
     - ``repair_design`` runs again after the tree.
     - ``make slew-report`` on r16
     - closed
   * - F29
     - The post-route repair keeps a net that its patch route could not
       route as routed by marking it dont_touch, and the mark stayed in the
       round's database. In a trial of this release
       ``g_bank[10].u_bank/men_q`` was kept so in round 1, no later round
       could buffer it, and the scan input that it drives stayed at
       +0.050 ns of hold at fast. Four attempts had also left one marker
       between a held net routed again and a net kept as routed in the
       attempt before.
     - medium
     - The mark is taken off before the round writes its database, so a
       net is kept as routed for its round only. A round has six attempts,
       and a register input that ``repair_timing`` leaves under the hold
       margin, with 0.5 ns of setup to spare, gets a delay cell of its own.
     - the repair's log and sign-off ``slack`` on r16
     - closed
   * - F30
     - ``repair_design`` times the nets that it repairs on placement
       estimates, which read the longest macro input nets lighter than the
       extraction. In the same trial ``g_bank[11]``'s ``A_BM[61]`` read
       0.6045 ns at sign-off against its 0.5952 ns limit, and the repair had
       seen the violation and left it.
     - high
     - A macro input over its slew limit on the extraction gets a
       ``sg13g2_buf_4`` of its own in the repair round.
     - sign-off ``electrical`` on r16
     - closed
   * - F31
     - The post-route repair runs after the trunk stage, and an antenna
       diode that it adds to a clock net above the leaves makes it route
       that net again, which the router tapers at a pin. In r16 it put
       ``ANTENNA_280`` on ``clk_core_channel0``, which is the one net of 483
       left with a piece at the minimum width.
     - low
     - None in this release. The trunk stage's widening could be run again
       on the clock nets that the repair routes, or the diodes placed ahead
       of the trunk stage.
     - ``make check-trunk`` on r16 and ``signoff/pending``
     - open


Test pins in sign-off, release 1.5
----------------------------------

Release 1.4's sign-off modes held every test control by case analysis, so
two ports that the interface makes synchronous were budgeted in the
integration notes but timed in no mode. Release 1.5 times ``mbist_en`` and
states the other two as static. The figures are run r17's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F32
     - ``func`` held ``mbist_en`` at 0 and ``mbist`` at 1, so no mode timed
       the pin at its 4.0 ns budget (``shift`` leaves it free, and timed it
       only at the 20 ns shift budget) into the flops that decide entry at
       ``T``: the
       ``hdr_ready`` flop, the commit refuse decode, the abandon and the
       private copy's clock gate in the update engine, the sticky bits and
       the BIST sequencer with its channel copies. Flops that disagree on
       ``T`` could take a key at ``T + 1`` with ``BIST_MODE`` set, or write
       a refused rule, and the timing models had no arc for the pin.
     - high
     - ``mbist`` leaves ``mbist_en`` free at its 4.0 ns budget, so it times
       the pin in setup and hold at every corner beside both of its
       states' paths, and the timing models are written from that mode's
       SDC. The layout was already repaired against the same budget in the
       flow's SDC, and r17 (the same layout as r16) meets it: +0.288 ns of
       setup at slow, +0.241 ns of hold at fast.
     - sign-off ``slack`` in ``mbist`` and ``make views-margins`` on r17;
       the model check's arc item on ``mbist_en``
     - closed
   * - F33
     - The flow SDC's comment said that sign-off times ``test_mode`` and
       ``scan_en`` in shift at half the shift period, and the integration
       notes gave them 4.0 ns and 20 ns, but every mode holds both by case
       analysis.
     - low
     - Both are stated static and untimed in every mode, in the SDCs, the
       port table and the test section, which asks the tester to change
       them a full shift period before the next clock edge. The flow still
       leaves them free, so that repair sees the shift paths.
     - the integration notes' port table
     - closed

Antennas inside the SRAMs, release 1.6
--------------------------------------

Sign-off's antenna check runs ``check_antennas`` on the routed wires, and of
an SRAM it sees only the LEF abstract of each pin. The kit's rule counts the
metal inside the SRAM that joins the pin and the gates behind it, and a
driver or diode protects a gate only from the metal layer that joins them.
``make antenna-strict`` runs a copy of the kit's antenna deck that reads the
rule so (a diode or driver counts only on the layers at and above the one
that joins it) on the GDS with the SRAM layouts. The figures are from runs
r17b (release 1.5's layout, rebuilt), r18 and r19.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F34
     - Release 1.5's GDS breaks the antenna rule at SRAM inputs that sign-off
       and ``check_antennas`` pass: on r17b, 20 gates inside nine SRAM pins'
       nets, the worst inside g_bank[15] at 268.3 on Metal2 and
       the others 200.0 to 212.2 on Metal2 or Metal4 (limit 200). The SRAM's
       LEF gives its own wire on an input pin a ratio of up to 70.2 (35%
       of the limit), and on these nets the driver joins the pin's wire
       only on a higher layer.
     - high
     - The flow puts an ``sg13g2_antennanp`` beside every SRAM input (4,544)
       and beside every cell input that an SRAM output drives (1,024) before
       the global route (``flow/macro_diodes.tcl``), then legalizes. The
       flow reads cell Liberty copies in which the diode's pin has a fanout
       load of 0, as sign-off counts fan-out, so that ``repair_design`` does
       not buffer a net for its diodes.
     - ``make antenna-strict`` on the final GDS (r18: no SRAM gate over the
       limit); ``make antenna-strict-bad`` fails on an SRAM pin with a lone
       200 um Metal2 wire (329.5) and passes with a diode at its end
     - closed
   * - F35
     - With the SRAM diodes in, the stricter check found one cell input over
       the limit on r18: the scan input of g_bank[10]'s ``capture_q[39]`` at
       201.8 on TopMetal1, a 426 um net over bank 10 with jumpers on
       TopMetal1 and TopMetal2, which ``check_antennas`` reads at 199.30.
       The two readings differ by about 1% (gate area from the LEF against
       the drawn gates, merged shapes), so a net just under the limit in
       the flow can be over it in the GDS.
     - medium
     - ``flow/antenna_diodes.txt`` lists cell inputs that get a diode in
       the post-route repair's first round, routed again with the round's
       other changes; it lists that one pin, with the figures that put it
       there.
     - ``make antenna-strict`` on r19: no marker
     - closed
