r08: ECO with more margin, stopped on one antenna net
=====================================================

The ECO of r07 with 0.4 ns of setup margin and 15% of slew and capacitance
margin (commit 2cf767d), on r05's database and parasitics, 8 threads. The
repair reached its targets on the estimates (615 cells added, 708 resized)::

    ECO repaired, slow: setup 0.405 ns, hold 0.144 ns
    ECO repaired, fast: setup 2.435 ns, hold 0.080 ns

The whole design was routed again with no router violation, but after the
five antenna rounds that the flow allows one net still broke the antenna
rule::

    ECO router: 0 violations, 1 antenna nets, 5 antenna rounds
    Error: eco.tcl, 277 ECO: the router left 0 violations and 1 antenna nets

The stage stops there by design, so r08 has no final database and was not
signed off. The net has not been looked at yet. The next step is to read it
in ``eco_antennas.log`` and either allow more antenna rounds or put a diode
on it by script ahead of the route.
