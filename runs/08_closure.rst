Closing the misses of run E
===========================

Run E left misses in ten classes. We read each one on run E's own
databases first, with the final database extracted the way sign-off
extracts it (the kit's rules, sign-off's cut resistances, capacitance
scaled by 1.12 at slow and 0.88 at fast). That reproduced sign-off's
figures exactly, for example hold +0.001 ns at fast on
``u_linebuf.win[163]``, so the same recipe now feeds the repair stage
(``flow/extract.tcl``). Run F then tried the fixes from a copy of the
working tree, and run G is the closing ``make signoff`` from a clean
checkout (``09_closing_run``).

Causes found in run E
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - what the reports showed
     - fix
   * - trunk opens
     - ``trunk_hub_net`` rerouted by the repair's detailed route lost its Metal5 run from 1406.88 to 1473.12 um at y = 685.86 um, and the router reported no marker. Rerouting the two open nets with their non-default rule opened ``trunk_centre_tap_net``; the same reroute without the rule left every net whole.
     - the repair stage drops the trunk rule before any incremental route (the wide wires stay), checks every routed database for open loaded nets, routes open nets again, and stops make if any stays open
   * - netlist names
     - the 112 SRAM clock delay buffers shared names with their nets
     - fixed in 326e0ee, before this work
   * - antennas and scan enable slew
     - ``net10185`` was one ``sg13g2_buf_1`` driving the SCE pins of ten clock gates across the core, 2.6 ns of slew and an antenna ratio of 286
     - a designed scan enable tree of 532 buffers over clusters of eight loads; the repair rounds repeat antenna repair with a 10% margin until no diode is added
   * - SRAM pins
     - ``A_DOUT[48]`` of row 2 drove a capture register 233 um from the pin (76.67 fF), and two ``A_DIN`` pins of row 3 reached 0.65 ns
     - the flow's run-time SRAM views hold ``A_DOUT`` to 45 fF and the inputs to 0.45 ns
   * - clock-pin slew at typical
     - ``clkbuf_4_8__f_u_align.gated_clk`` sat in channel C and clocked ``u_align.mrg_long_clip`` 435 um away, south of the chroma macro
     - leaf sinks beyond 200 um of their driver get a buffer of their own after the tree is built
   * - skew
     - the east tap's tree spanned 1.815 ns (``u_align.capture_luma_q[24]``, channel C) to 2.47 ns (the egress leaf, whose six registers stood on both sides of the chroma macro)
     - the first repair round trims skew on extracted parasitics to 0.45 ns, within the launch slack of each leaf's registers less 0.3 ns
   * - port-side placement
     - 51 egress registers lay 119 to 551 um from the east pins, south of the chroma macro
     - the s_axis, m_axis and s_axil registers and output gates are held next to their own pins during global placement, and the floorplan check holds each group within 150 um of its pins
   * - hold margin
     - the repair round repaired hold to 0.05 ns on the router's own extraction and reached -0.011 ns, sign-off read +0.001 ns
     - the repair reads sign-off's extraction and repairs to 0.1 ns
   * - power grid
     - Metal5 stripes only over the SRAMs
     - the specification now states the built grid and its reason
   * - cell count
     - the specification planned 31,000 cells
     - the specification states about 39,000 as placed, with the reason

Run F
-----

Run F ran the flow from synthesis with these fixes. Its first placement
stacked the port cells at fixed offsets from the pins. Detailed placement
then pushed the output buffers of ``m_axis`` south of the chroma macro,
and global routing overflowed at the west mouth of channel C and dropped
the trunk rule on four clock nets (``GRT-0273``). That route was stopped.
With the port cells set in lines next to their own pins at about half
density, global routing ended with no overflow (2.92 m of wire, 21.19% of
the resource) and detailed routing with 0 violations.

The first repair round on that database, in its own words::

    [INFO FLW-0973] Every loaded net is routed to all of its pins.
    [INFO FLW-0950] Routed: setup 0.217 ns, hold 0.048 ns, slew 35, capacitance 1.
    [INFO FLW-0954] pix_clk registers from 1.840 to 2.487 ns on extracted parasitics.
    [INFO FLW-0955] 346 skew buffers added on the routed tree.
    [INFO FLW-0950] Repaired: setup 0.210 ns, hold 0.101 ns, slew 6, capacitance 1.
    [INFO FLW-0951] 1115 nets changed by the repair lose their wires.
    [INFO FLW-0973] Every loaded net is routed to all of its pins.

Sign-off on run F's final database, every check but drc, mutants and
coverage (``--only``, so the run is partial), passed all but these::

    FAIL  slack        38 of 39 items passed, 64 s
            fail setup/func/slow_1p08V_125C: -0.32124 ns (at least 0), u_csr.ratio[8]$_SDFF_PN0_/Q to u_merge.scale_short_luma_q[21]$_DFF_P_/D; 4 of 7891 endpoints miss, by 0.3865 ns in all
    OPEN  electrical   17 of 19 items passed, 63 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_linebuf.u_row0.u_macro/A_ADDR[1] 0.7089 ns (at most 0.5952), ...

The other checks failed only on the stale rows of ``signoff/pending``.
Routing, LVS, antenna, parasitics, clocks, gatesim, rtl, equiv,
structure, crossings, power and IR all found nothing. The project's own
reports on the same database, on sign-off's SPEF::

    pix_clk registers   3358  insertion 2.034 to 2.497 ns, mean 2.128
    pix_clk skew              0.463 ns
    SRAM u_linebuf.u_row1.u_macro/A_CLK   insertion 1.594 ns, -0.534 ns from the registers' mean
    scan shift PASS: 8 chains, 3714 flops

The setup miss runs from the ``ratio`` shadow register in ``hdr_csr``
through ``fanout10802``, an ``sg13g2_buf_1`` that the round had added and
that drove 243 fF with 1.53 ns of slew once routed. The round had timed it
with no wire at all, because nets that it changes lose their extracted
parasitics and had no estimate behind them. The skew step had also put two
buffers in front of the same registers. A second round on run F's result
(a test outside make) read -0.321 ns, as sign-off did, repaired to
+0.106 ns in its own view, and reached -0.478 ns at sign-off, for the same
reason.

The repair rounds now estimate the nets that they change from placement
behind the extracted parasitics (a new buffer's net then gets its wire),
leave ``sg13g2_buf_1`` out, and keep the skew buffers within the launch
slack of each leaf's registers less 0.3 ns. A second round without the
skew step follows the first, and each round's result passes the open-net
check.

These rounds were tried outside make on run F's routed database (the
scripts of f6e63a9 and 2054d44). The first round read setup +0.217 ns
and repaired to +0.319 ns, and the second round read +0.287 ns on the
first round's extracted result, all in the rounds' own words. Sign-off
then read -0.129 ns, and -0.158 ns with the setup margin raised to 0.4 ns,
both on the ratio shadow register. The second round had again split that
register's fan-out net, and the estimate of the new net was far below its
routed 330 fF. A third round that only resizes for setup agreed with
sign-off on its input and fixed it::

    [INFO FLW-0950] Routed: setup -0.158 ns, hold 0.101 ns, slew 7, capacitance 1.
    [INFO FLW-0950] Repaired: setup 0.403 ns, hold 0.101 ns, slew 7, capacitance 1.
    [INFO FLW-0951] 7 nets changed by the repair lose their wires.
    [INFO FLW-0973] Every loaded net is routed to all of its pins.

    PASS  antenna      1 of 1 items passed, 54 s
    PASS  parasitics   3 of 3 items passed, 68 s
    PASS  electrical   19 of 19 items passed, 68 s
    PASS  slack        39 of 39 items passed, 68 s
    PASS  clocks       16 of 16 items passed, 101 s

The flow now runs the three rounds in make (d41610b). The slew and
capacitance counts in the rounds' lines are against the flow's tighter
limits (1.2 ns, and the SRAM pins at 0.45 ns and 45 fF), not sign-off's.

Not run on run F: mutants and coverage, which the RTL does not change,
and DRC on the final GDS of run F, which was started separately (see
``09_closing_run``). Run G, a ``make signoff`` from a clean checkout of
f6e63a9 and then of 2054d44, was stopped twice in its flow when these
tests showed that its repair rounds would leave the setup miss.
