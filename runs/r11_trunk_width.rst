r11: clock trunk width after detailed routing
=============================================

The rule asks twice the minimum width and spacing over the whole length of
every clock net above the leaves (design review F4). On r09, 294 of 795
such nets failed ``make check-trunk``, each on Metal2 pieces of 0.2 um
between the via at a buffer pin and the wide wire. These three attempts
were run on r09's routed database (``5_2_route.odb``, before filler cells),
4 threads, and each was carried through filler cells, the final report and
the GDS in a scratch work folder, so that ``make check-trunk`` and the kit's
deck could read it.

Cause
-----

The wire encoding shows it. On ``clk_split_net39403`` every path of the
wide wire carries the ``clock_double`` rule, and the pieces at the pins are
paths without a rule, which DEF writes as ``TAPER``::

    PATH Metal2 rule NULL
      POINT 2628480 1883280 ... seg Metal2 2628.380 1883.180 2628.580 1884.220 w=0.200
    PATH Metal5 rule ndr
      seg Metal5 2620.600 1883.080 2628.680 1883.480 w=0.400

The detailed router tapers a net with a non-default rule to the default
width inside a box around every pin that it reaches, and this OpenROAD
build has no command or option to turn that off (its ``detailed_route``
flags were read). So the pieces must be widened after the router.

Attempt 1: every tapered path takes the rule
--------------------------------------------

``flow/trunk_width.tcl`` of commit b14416f decodes each clock net's wire,
writes it back unchanged (the raw wire must come out identical), and then
writes it with the net's layer rule on every tapered path of Metal2 to
Metal5. The router's own checker (``drt::check_drc``) was to catch any
spacing that the widening broke, in a session of its own before and after.

- ``make check-trunk``: 795 of 795 nets pass.
- Router checker: the same 12 markers before and after (none added).
- The kit's deck (Metal1, Metaln, Via1 and Vian tables, on the GDS): 89
  ``M2.b`` and 10 ``M2.e`` markers, against none on r09's own GDS.

The markers sit where a widened piece faces a wire on the next Metal2
track, 0.18 um away::

    M2.b edge-pair: (2397.5,909.412;2397.5,910.028)|(2397.32,909.92;2397.32,909.52)

The router's checker reads these widths as tapered and does not see them,
so it can't judge this step. A probe confirmed the blind spot from the
other side. A piece of another net laid over a routed wire showed up as a
marker only when the database was read afresh, never in the session that
made the change.

Attempt 2: widen only where the kit's spacing holds
---------------------------------------------------

The step now measures the spacing itself, on the database's shapes near
each tapered piece: routed wires and their vias, the router's patches,
supply wires and vias, pins and obstructions of every master (transformed
by its orientation and checked against the instance's box), block pins
and routing obstructions. A path is widened only if each shape it adds
keeps 0.21 um to any other shape on its layer (``Mn.b``), or 0.24 um where
the parallel run is over 1 um (``Mn.e``, since the widened piece is wider
than 0.39 um). Pieces of one net that stop each other alone are then tried
together.

- 598 tapered paths with wire segments on 294 nets; 448 widened, 150 kept
  at the default width (97 by a shape of their own net, 53 by another net).
- ``make check-trunk``: 713 of 795 pass.
- The kit's deck on the GDS of the first version of this attempt (436 paths
  widened): no marker.

Attempt 3: join close pieces of one net
---------------------------------------

Most pieces kept by their own net face another piece of the same net on
the next track, or one of its via pads, 0.08 to 0.18 um away. The kit's
deck reads that as a spacing fault whatever the net. Where the two face
each other over a run of at least the minimum width, a patch now fills
the gap between them and is checked like any other new shape. This is
commit 88cb27b, which the flow runs as its trunk stage.

- 502 paths widened, 96 kept (40 by their own net, where the two pieces
  lie diagonally or face each other over less than 0.2 um, 56 by another
  net), 109 patches tried.
- ``make check-trunk`` on the final database: 742 of 795 pass, 53 fail.
- The kit's deck (Metal1, Metaln, Via1 and Vian tables) on its GDS: no
  marker, in 328 s.

The spacing test was seen to fail once. A piece of ``net8`` was added on
the Metal2 track beside a tapered piece of ``clk_split_net39403``, 0.28 um
away at the default width and 0.18 um once widened. The step then widened
501 paths instead of 502 and kept that one for another net::

    trunk_width: 501 paths widened, 97 kept at the default width, 241 nets widened over every piece, 109 patches tried
    trunk_width: kept for Metal2 net: 57

Figures
-------

========================== ============ ============ ============ ============
r09's routed database      As routed    Attempt 1    Attempt 2    Attempt 3
========================== ============ ============ ============ ============
``check-trunk`` pass       501 of 795   795 of 795   713 of 795   742 of 795
Tapered paths widened      0            8,789 (all)  448 of 598   502 of 598
Kit deck, Metal tables     0            99           0            0
========================== ============ ============ ============ ============

Attempt 1 changed every tapered path, point-only ones included. Attempts
2 and 3 change only paths that draw a wire segment. The kit deck ran only
its Metal1, Metaln, Via1 and Vian tables here. The full deck reads the
layout at sign-off.

What is left
------------

The 53 nets left fail on pieces that face another net's wire on the next
track, or a piece of their own net diagonally. Widening those would need
the neighbour rerouted one track away. The router would taper the clock
piece again on any reroute that touches the clock net, and it can't see
the width that this step gives. The row stays in ``signoff/pending`` with
its figure and cause, after these three attempts.

On the release build r12, whose routing differs, the stage widened 544 of
636 tapered paths (83 patches tried, 64 paths kept for another net and 28
for their own) and ``make check-trunk`` passes 759 of 813 nets::

    trunk_width: 339 clock nets with tapered pieces, 636 tapered paths with wire segments
    trunk_width: 544 paths widened, 92 kept at the default width, 285 nets widened over every piece, 83 patches tried
    check_trunk: 759 items pass, 54 fail
