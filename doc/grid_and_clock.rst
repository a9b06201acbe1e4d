Yasso-MRC power grid and clock trunks
=====================================

``yasso_mrc`` is a 2919.36 x 1946.70 um block with its core 30.24 um inside
the die edge. Sixteen SRAM strips stand in two rows, with a 325 um spine
between them, four channels and a 60 um middle gap. The grid and the clock
trunk are both built around that floorplan. This note gives what a chip
integrator needs from them. Every figure names the run that measured it.
Run r16 is the layout of release 1.4, and run r17 (release 1.5) rebuilt it
from synthesis with the same netlist, DEF and router database (run record
r17), so r16's figures below hold for it. Run r19, from which release 1.6's
hand-off views are built, adds antenna diodes beside the SRAM pins ahead of
the global route, so its wires differ; its clock figures are in run record
r19 (skew 0.457 / 0.278 / 0.181 ns at slow / typ / fast, insertion 1.825 ns
at slow, clock network 7.077 mW, the same trunk miss on
``clk_core_channel0``), and the figures below are r16's unless named. The grid has not changed since r05 apart from the ring
openings and supply pins of r13, so its other shapes are the same in every
run named here.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Layer
     - Width
     - Run and pitch
   * - Metal1
     - 0.44 um
     - Cell rails on every row, joined to TopMetal1 by via stacks.
   * - Metal5
     - 2.0 um
     - Over the SRAM strips only, east-west over every other pair of the
       macros' Metal4 supply lines (22.48 um pitch).
   * - TopMetal1
     - 3.7 um
     - 27 stripes per rail, north-south over the whole core, placed per
       strip column and channel (see below).
   * - TopMetal2
     - 6.0 um
     - East-west stripes, one VDD and one VSS every 75.6 um (49 stripes).
   * - Ring
     - 10 um
     - TopMetal2 along the north and south edges, TopMetal1 along the east
       and west edges, 2 um outside the core, its two rails 5 um apart.
       The outer VDD strap is opened at each VSS tap and carried across on
       TopMetal1.

The widths come from three constraints.

* IR drop. With both ends of every stripe fed, the drop along the
  TopMetal1 stripes scales with 1 / (N x w). Our estimate for 27 stripes of
  3.7 um per rail (N x w = 99.9 um) is 7.8 mV at the peak workload, against
  a budget of 1.6% (19.2 mV). Sign-off measured 6.96 mV (0.58%) on VDD and
  7.12 mV (0.59%) on VSS at 191.0 mW on r12, 6.57 mV (0.55%) and
  7.25 mV (0.60%) on r13 with the supply pins of release 1.1, and 5.68 mV
  (0.47%) and 6.32 mV (0.53%) at 174.8 mW on r16.
* Current density. Every wire and cut is held to 70% of 60% of the
  technology LEF's DC limit at 1.25 times the workload's current. A 3.7 um
  TopMetal1 stripe then carries 23 mA and a 10 um tap 67 mA, about twice
  the even share. ``make check-current`` on r13 gave a worst of 0.926 of
  the allowed density, on a Metal1 rail under the channel-3 register
  tree's buffers (x = 2233.55, y = 669.06 um). With the smaller leaf trees
  of release 1.3 the worst on r16 is 0.669, on a VDD Metal1 rail at
  x = 2232.785, y = 1183.140 um.
  These figures rest on typical power and on the SRAM abstract's supply
  pins, so they are estimates.
* The macros' Metal4 straps. Once a strip is turned, its ``VDD!`` lines run
  east-west but only across a 38.8 um band beside the pin edge, and
  ``VDDARRAY!`` covers the rest. A stripe over the array meets only four of
  the 68 ``VDD!`` lines, so each strip column gets a VDD stripe over its pin
  band and a VSS, VDD, VSS set over the array. Each channel, the middle gap
  and the two zones get stripes of both rails over their rows, because
  Metal1 stops at the macros. The Metal5 stripes join the ``VDD!`` and
  ``VDDARRAY!`` pieces of each line and add via stacks.

The IR drop and current figures rest on the SRAM's LEF abstract, in which
the macro's current enters at its supply pins, and on sign-off's power at
the typical corner. They are estimates for anything inside a macro.

The kit's rule TM2.bR asks 5 um beside TopMetal2 lines wider than 2.5 um
over a parallel run of 50 um. The ring's rails stand 5 um apart for it, and
the block's routing keeps 5 um off every wide TopMetal2 strap. A chip wire on
TopMetal2 beside the block's ring must keep the same distance. The LEF
carries these keep-outs as obstructions.

Supply pins
-----------

Each rail has ten pins on TopMetal2, five along the north edge and five
along the south edge. The two rails alternate along each edge, 285.9 um
apart, and every pin runs from the die edge across its ring strap, so a
chip wire on TopMetal2 meets it straight across the edge.

.. list-table::
   :header-rows: 1

   * - Rail
     - Strap
     - Pin size
     - Pin centres x
     - Pin centres y, south and north
   * - ``VDD``
     - outer
     - 20 x 13.24 um
     - 173.185, 744.96, 1316.735, 1888.51, 2460.29 um
     - 6.62 and 1940.08 um
   * - ``VSS``
     - inner
     - 20 x 28.24 um
     - 459.07, 1030.85, 1602.625, 2174.40, 2746.175 um
     - 14.12 and 1932.58 um

A VSS pin has to pass the outer VDD strap on its way in. The strap is
therefore opened 30 um wide at each VSS tap, which keeps the 5 um of
TM2.bR on both sides of the 20 um VSS tap, and VDD is carried across the
opening by a TopMetal1 bridge of the strap's width. The bridge reaches
20 um under the strap on each side and joins it there through two
TopVia2 arrays of 5 x 5 cuts, the same arrays as at the ring's corners.
A VDD stripe that reaches the strap inside a bridge lands on the bridge
instead, and its own TopVia2 array is left out so that the cuts don't
clash.

The chip must feed all ten pins of each rail, because the drop above
assumes every stripe fed from both ends. Sign-off puts its sources at the
pin centres, so the drop in the chip's own feed comes on top of the
block's. The LEF keeps each pin free of obstructions on TopMetal2 out to
the die edge.

Clock
-----

``clk_core`` enters on Metal2 at the middle of the north edge, at
x = 1459.68 um over the middle gap between banks 3 and 4, with
``rst_core_n`` 10 um east of it. The root buffer ``clk_core_root``
(``sg13g2_buf_16``) stands under the pin. The trunk net ``clk_core_trunk``
runs on Metal4 straight down the middle gap at x = 1454.4 um, about 930 um,
to the centre of the spine and turns onto Metal5 to the two centre buffers
``clk_core_centre_west`` and ``clk_core_centre_east``. Their branch nets run
along the spine to six tap buffers, which in r07 stand at these points.

.. list-table::
   :header-rows: 1

   * - Tap buffer
     - x (um)
     - Serves
   * - ``clk_core_tap_zone_west``
     - 211.2
     - input stage and key builder
   * - ``clk_core_tap_channel0`` to ``channel3``
     - 766.1, 1189.4, 1730.9, 2241.6
     - the macro clock pins and flops of each channel
   * - ``clk_core_tap_zone_east``
     - 2681.3
     - resolution, counters, result registers

Leaf trees
~~~~~~~~~~

The trees below the six taps, below each of the 141 clock gates and below
the ``clk_reg`` port are built by the flow's own script
(``flow/leaf_trees.tcl``) ahead of the flow's tree step, which then adds
nothing. The trunk, root, centre and tap buffers stay ``sg13g2_buf_16`` as
the floorplan places them. The leaf trees are built for power. Most of the
tree's power goes into the leaves, which switch every cycle, so the plan is
to have as few leaf buffers as the fanout limit allows, each as small as its
load allows, and no cell that only balances.

Each tree is built from its sinks upwards. The sinks are cut in halves
across the longer side of their box until every group holds at most eight,
the Liberty fanout limit, and each group gets a buffer at its centre. The
buffer is sized to the group's pins and an estimate of its wire (0.2 fF/um
of Steiner length), at most 24 fF per unit of drive, from ``sg13g2_buf_1``
to ``buf_16``. That gives about 0.17 ns of slew at slow whatever the size,
so buffers on one level have about the same delay. The buffers are grouped
again in the same way until the root can drive what is left, at most eight
loads (six on a channel tap, which keeps two for its macro pairs) within
the root's own drive. For example, channel 3's 803 sinks take 101 leaf
buffers, 13 above them, 2 above those, and one more that the tap's long
wire asks for.

A clock gate's branch is built first, and the gate then joins the level of
the tap's tree whose estimated delay its own subtree matches, so that gated
and free registers arrive close together. A gate drives like the smallest
buffer, so a gate with 272 registers drives a few buffers near it rather
than the whole branch (design review F19).

The step after the tree (``flow/post_cts.tcl``) measures the arrivals on
the flow's estimates and brings every branch to the latest branch's
arrival with delay cells at its root. A branch whose sinks arrive within
0.1 ns of each other is balanced as a whole, so a tap or a gated branch
that is early takes one cell and not one per leaf (F20). There are no
dummy loads.

Trunk width
~~~~~~~~~~~

Clock nets route on Metal4 and Metal5. Every clock net above the leaves,
483 of the 1,209 clock nets in r16 (r15: 487 of 1,213), carries the rule
``clock_double`` of twice the minimum width and spacing (0.40 um and
0.42 um on Metal2 to Metal5, 0.32 um and 0.36 um on Metal1), for the same
15-year life as the grid. The leaf nets keep the default rule. Near every
pin the router tapers the rule to the minimum width, mostly on a Metal2
piece of 1 to 2.3 um between the pin's via and the wide wire. A stage after
the detailed route widens those pieces wherever the kit's spacing allows
(0.21 um, 0.24 um along a parallel run over 1 um) and fills the gap to a
close piece of the same net. Where only another signal net stands in the
way, the piece is widened anyway and that net is routed again while the
clock nets are held.

Where that route leaves a marker, the clock pieces widened next to it go
back to the default width. Where there are none, as where a signal net's
via sits on its own pin beside a piece widened in place, that signal net
keeps its routed wire and is held, and only the pieces that moved it go
back. After the route the pieces kept narrow are tried again against the
new wires, and a piece that still can't be widened about its centre line is
widened to one side, away from what stands beside it, by a patch over its
whole length. In r16 the stage left all 483 nets double width over their
whole length, 25 pieces of them by such patches (run record r16). The
post-route repair then put an antenna diode on ``clk_core_channel0`` and
routed that net again, so on the final layout 482 of the 483 nets pass
``make check-trunk`` and the channel 0 tap net keeps one Metal2 piece at
the minimum width (r15: 432 of 487, r14: 805 of 813). This is open.

In r16 the two trees hold 1,207 cells (``make clock-buffers``; r15: 1,211):
460 ``sg13g2_buf_2``, 450 ``buf_4``, 73 ``buf_8``, 23 ``buf_16`` (9 of
them the trunk), five ``buf_1``, 141 clock gates (``sg13g2_slgcp_1``) and
55 delay cells, with no dummy loads. 104 of the cells, 49 small buffers and
the 55 delay cells, are the balance's. The ``clk_core`` tree is 9 cells
deep at most. ``clk_reg`` has a tree of two levels of its own in the
north-east corner under its pin at x = 2534.88 um, two buffers on the port
net (one ``sg13g2_buf_8``, one ``buf_2``) and 11 ``sg13g2_buf_2`` leaf
buffers.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The clock check (``make check-clock``) measures the tree without OCV
derates on sign-off's SPEFs, which scale the capacitance by 1.12 at slow and
0.88 at fast. Its own nominal extraction read r07's slow skew 0.2 ns low
(design review F10), so it no longer has one. The targets are insertion at
most 3.0 ns and skew within 0.6 ns over every sink, the 32 macro clock pins
included. These are the figures of r16, with r15's beside them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (latest sink)
     - Skew over 5,155 sinks
     - Mean register arrival
     - r15 insertion / skew
   * - slow
     - 1.856 ns
     - 0.454 ns
     - 1.684 ns
     - 1.850 / 0.575 ns
   * - typ
     - 1.197 ns
     - 0.291 ns
     - 1.095 ns
     - 1.192 / 0.368 ns
   * - fast
     - 0.811 ns
     - 0.185 ns
     - 0.752 ns
     - 0.813 / 0.246 ns

The skew at slow runs from the earliest macro pin (bank 13's ``A_CLK``,
1.402 ns) to the latest register (1.856 ns). The macro pins lead the
registers' mean by 0.239 to 0.282 ns, and the registers themselves spread
from 1.496 to 1.856 ns.

On ``clk_reg`` the insertion is 0.447, 0.275 and 0.177 ns and the skew
0.061, 0.037 and 0.021 ns at slow, typ and fast.

The port budgets count from the mean register arrival in the fourth column,
which sign-off reads too. The Liberty models carry the clock's insertion in
their arcs, so a top does not add it again.

Macro clock offset
~~~~~~~~~~~~~~~~~~

The macro leaf nets leave the tree one level early, so the SRAM clock pins
run ahead of the registers' mean arrival. That gives the SRAM read path its
margin at the slow corner. The target is 0.2 to 0.4 ns early at slow, and
no later than the registers at fast. Each pair of facing macros in a row of
a channel is clocked by one pair buffer between them, which hangs off the
channel's tap behind delay cells. The balance after the tree first brings
each pair about 0.28 ns ahead of its target, and the tree stage then sizes
the pair buffer and the delay cell just ahead of it for a 0.26 ns lead on
the flow's estimates.

Those estimates are not close enough. In r15 routing moved the leads by
-0.025 to +0.046 ns, and in r16 they read 0.247 to 0.292 ns at the tree
stage and 0.205 to 0.381 ns at the global route. So a trim stage after the
detailed route (``flow/macro_trim.tcl``) times every combination of the
pair buffer (``sg13g2_buf_1`` to ``buf_8``) and the two delay cells ahead
of it on the router's own extraction, and takes the one nearest a
0.27 ns lead. The lead sits low in the window because the macro pins are
the earliest sinks and set the skew. The changed cells are placed and
routed again as in the post-route repair, ahead of the trunk widening.
In r16 the trim took the pairs from 0.252 to 0.364 ns to 0.248 to 0.297 ns
on its own extraction (run record r16).

.. list-table::
   :header-rows: 1

   * - Corner
     - r16
     - r15
     - r14
   * - slow
     - 0.239 to 0.282 ns early
     - 0.259 to 0.395 ns early
     - 0.292 to 0.362 ns early
   * - fast
     - 0.096 to 0.126 ns early
     - 0.082 to 0.173 ns early
     - 0.163 to 0.174 ns early

The smaller lead takes some hold margin from the macro inputs, which the
post-route repair gives back with delay cells (32 in r16). Hold at the
macro pins keeps the flow's 0.08 ns at fast in every group (worst
``A_MEN`` at +0.081 ns, ``make macro-hold``).
