Runs
====

Releases
--------

Each release is named by its commit and the run whose layout it carries.
The repository holds no tags.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Sign-off
     - Rebuilt from a fresh clone
   * - 1.0
     - a487c0d
     - r12
     - SIGNOFF PASS with the release bars
     - same ``6_final.odb`` (run record r12)
   * - 1.1
     - 2ae51db
     - r13
     - SIGNOFF PASS with the release bars
     - same ``6_final.odb`` (run record r13)
   * - 1.2
     - 7a7464f
     - r14
     - SIGNOFF PASS with the release bars
     - same ``6_final.odb`` (run record r14)
   * - 1.3
     - 6810947
     - r15
     - SIGNOFF PASS with the release bars
     - same ``6_final.odb`` (run record r15)
   * - 1.4
     - cc4ca92
     - r16
     - SIGNOFF PASS with the release bars
     - same layout: ``6_final.v`` and DEF equal, ``6_final.odb`` one byte apart; SIGNOFF PASS (run record r16)
   * - 1.5
     - 8481784
     - r17
     - SIGNOFF PASS with the release bars; not signed off, as ``make check-trunk`` fails on one net
     - r17 was itself built in a clean clone from synthesis: the same layout as r16 (run record r17)
   * - 1.6
     - 199dd29
     - r19
     - SIGNOFF PASS with the release bars; not signed off, as ``make check-trunk`` fails on one net
     - no; its stages from the global route on ran from committed files, and a clean clone gave the same databases to the tree stage (run record r19)

Run table
---------

One line per run that decided something. Slack figures are the flow's own
(slow corner, ``func``) unless the record says sign-off; an empty cell means
the run did not reach that stage. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (RTL / flow)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Std-cell area (um2)
     - Instances
   * - r01 trial placement, 128 rules
     - baf04be / 06229a5
     - global route (stock tree)
     - +0.21 placed, -0.18 at GR
     - 0 placed, -0.32 at GR
     - -0.47 (after the stock tree, no repair)
     - 0
     -
     - 491,054 (synthesis)
     - 46,434 placed
   * - r02 placement, 128 rules, area fixes
     - 643cebc / 06229a5
     - placement
     - +0.15 placed
     - 0 placed
     -
     -
     -
     - 454,960 (synthesis)
     - 31,172 placed (28,971 at 96 rules)
   * - r03 first pass to GDS
     - 643cebc / 1dad39c
     - GDS, sign-off in progress
     - -1.23 sign-off (func, slow)
     - 70 endpoints, -31.05
     - -0.031 sign-off (fast)
     - 0
     - 0 (router)
     -
     - 33,103 without fill
   * - r04 rebuild from the tree
     - 643cebc / a665bc4
     - GDS, sign-off without decks
     - -1.126 sign-off (func, slow)
     - 57 endpoints, -23.6
     - -0.016 sign-off (fast)
     - 0
     - not run (r03 deck: 85)
     - 669,570
     - 
   * - r05 placement buffers rebuilt, DRC fixes
     - 643cebc / 410bc1f
     - GDS, full sign-off
     - -0.705 sign-off (func, slow)
     - 19 endpoints, -4.99
     - met (all corners)
     - 0
     - see record
     - 715,017
     - 35,341 without fill
   * - r06 first ECO (incremental route)
     - 643cebc / 410bc1f, ECO script before its full reroute
     - ECO, sign-off of timing and parasitics
     - -0.189 sign-off (func, slow)
     - 1 endpoint, -0.19
     - -0.103 (slow), -0.073 (fast)
     - 
     - not run; 239 open nets
     - 
     - 35,820 without fill
   * - r07 ECO, whole design routed again
     - 643cebc / a195d19
     - ECO to GDS, full sign-off
     - -0.308 sign-off (func, slow)
     - 7 endpoints, -1.27
     - met (all corners)
     - 
     - see record
     - 727,876
     - 36,463 without fill
   * - r08 ECO with 0.4 ns and 15% margins
     - 643cebc / 2cf767d
     - ECO route, stopped on one antenna net
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r09 correlated estimates, register read in partial words
     - 0ac22dc / c35467d
     - GDS, sign-off of timing, electrical, clocks, routing, antenna
     - +0.139 sign-off (func, slow)
     - 0
     - +0.016 sign-off (fast)
     - 0
     - 0 (router); deck not run
     - 766,152
     - 38,290 without fill
   * - r10 macro offset aimed at 0.25 ns, from the tree
     - 0ac22dc / e79e499
     - global route; detailed route not finished
     - +0.099 at GR (flow, slow)
     - 0
     - +0.080 at GR
     - 0
     -
     -
     - 38,157 at GR
   * - r11 clock trunk widening, three attempts on r09's routed database
     - 0ac22dc / b14416f to 88cb27b
     - trunk stage, filler cells and GDS in a scratch folder
     - unchanged from r09
     -
     -
     -
     - 99 (kit Metal tables, attempt 1); 0 (attempts 2 and 3)
     -
     -
   * - r12 release build, outline kept, trunk stage, macro offset 0.25 ns
     - 0ac22dc / d4842a9
     - GDS, full sign-off with the release bars: SIGNOFF PASS
     - +0.091 sign-off (func, slow)
     - 0
     - +0.001 sign-off (fast)
     - 0
     - 0 (kit deck)
     - 766,493
     - 38,301 without fill
   * - r13 release 1.1, supply pins at the die edge, hold step, trunk neighbours routed again
     - 0ac22dc / 0962ca2
     - GDS, full sign-off with the release bars: SIGNOFF PASS
     - +0.020 sign-off (func, slow)
     - 0
     - +0.048 sign-off (fast)
     - 0
     - 0 (kit deck)
     - 769,346
     - 38,776 without fill
   * - r14 release 1.2, post-route repair routes again only what it changes
     - 0ac22dc / f7bd47f
     - GDS, full sign-off with the release bars: SIGNOFF PASS
     - +0.115 sign-off (func, slow)
     - 0
     - +0.066 sign-off (fast)
     - 0
     - 0 (kit deck)
     - 766,940
     - 38,344 without fill
   * - r15 release 1.3, leaf clock trees sized to their loads
     - 0ac22dc / b4e2b96
     - GDS, full sign-off with the release bars: SIGNOFF PASS
     - +0.227 sign-off (func, slow)
     - 0
     - +0.082 sign-off (fast)
     - 0
     - 0 (kit deck)
     - 712,147
     - 37,601 without fill (sign-off count)
   * - r16 release 1.4, trunk widened per marker and to one side, macro trim on the router's extraction
     - 0ac22dc / a8f467f
     - GDS, full sign-off with the release bars: SIGNOFF PASS
     - +0.314 sign-off (func, slow)
     - 0
     - +0.081 sign-off (fast)
     - 0
     - 0 (kit deck)
     - 713,097
     - 37,676 without fill (sign-off count)
   * - r17 release 1.5, ``mbist_en`` timed in ``mbist``, models from the ``mbist`` SDC
     - 0ac22dc / a8f467f, constraints 916813c
     - GDS, full sign-off with the release bars: SIGNOFF PASS
     - +0.288 sign-off (mbist, slow, from ``mbist_en``)
     - 0
     - +0.081 sign-off (fast)
     - 0
     - 0 (kit deck)
     - 713,097
     - 37,676 without fill (sign-off count)
   * - r17b release 1.5's layout rebuilt, measured with the stricter antenna check
     - 0ac22dc / a8f467f, at ab8945e
     - GDS: the same layout as r17; ``make antenna-strict``: 20 gates over the limit in nine SRAM pins' nets
     -
     -
     -
     - 0
     -
     - 713,097
     - 37,676 without fill
   * - r18 antenna diodes beside every SRAM input and every cell input that an SRAM output drives
     - 0ac22dc / 41b1dcc
     - GDS; ``make antenna-strict``: one scan input at 201.8 on TopMetal1
     -
     -
     -
     - 0
     -
     -
     -
   * - r19 release 1.6, one listed diode in the post-route repair
     - 0ac22dc / 695a64f
     - GDS, full sign-off with the release bars: SIGNOFF PASS; ``make antenna-strict``: 0 markers
     - +0.273 sign-off (mbist, slow, from ``mbist_en``)
     - 0
     - +0.081 sign-off (fast)
     - 0
     - 0 (kit deck)
     - 744,481
     - 43,277 without fill (sign-off count)
