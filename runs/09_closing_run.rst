Closing run H
=============

Run H is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean
clone of d41610b into an empty build folder, uninterrupted. It took 139
minutes: the flow with its three repair rounds on the routed database, the
whole sign-off (DRC alone 91 minutes), and the project's own scripts. The
target ended with ``signoff target: status 0``. The sign-off verdict::

    SIGNOFF PASS pennon_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the figures to
``runs/signoff.csv`` instead of comparing them.

Repair rounds
-------------

In their own words, on parasitics extracted as sign-off extracts them::

    5_4_eco  Routed: setup 0.217 ns, hold 0.048 ns, slew 35, capacitance 1.
    5_4_eco  pix_clk registers from 1.840 to 2.487 ns on extracted parasitics.
    5_4_eco  341 skew buffers added on the routed tree.
    5_4_eco  Repaired: setup 0.405 ns, hold 0.100 ns, slew 2, capacitance 1.
    5_5_eco  Repaired: setup 0.418 ns, hold 0.100 ns, slew 7, capacitance 1.
    5_6_eco  Routed: setup 0.090 ns, hold 0.100 ns, slew 7, capacitance 1.
    5_6_eco  Repaired: setup 0.403 ns, hold 0.100 ns, slew 7, capacitance 1.
    5_6_eco  5 nets changed by the repair lose their wires.

Every routed database passed the open-net check, so no reroute ran, and
each round ended with no router and no antenna violation.

Timing at sign-off
------------------

Worst slack of each mode and corner, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.363
     - +0.247
   * - func, typical
     - +1.914
     - +0.178
   * - func, fast
     - +2.684
     - +0.098
   * - shift, slow
     - +10.581
     - +0.247
   * - shift, fast
     - +11.542
     - +0.098

Hold at fast is +0.098 ns against the flow's 0.1 ns margin, so the margin
that the flow asks for is now the one that sign-off sees. The
``alias_recursion`` group has +1.238 ns at slow (``make
routed-timing-report`` on sign-off's SPEF).

Clocks and power
----------------

The project's own report on sign-off's SPEF::

    pix_clk registers   3358  insertion 1.919 to 2.498 ns, mean 2.125
    pix_clk skew              0.579 ns
    SRAM u_linebuf.u_row1.u_macro/A_CLK   insertion 1.596 ns, -0.529 ns from the registers' mean
    SRAM u_linebuf.u_row3.u_macro/A_CLK   insertion 1.693 ns, -0.432 ns from the registers' mean
    cfg_clk registers    356  insertion 1.657 to 2.013 ns, mean 1.794
    (fast corner: insertion 0.849 to 1.218 ns, skew 0.369 ns)

Skew is 0.579 ns against 0.6 ns, so the flow's 0.45 ns aim lost 0.13 ns
to the later rounds. Sign-off's own figures: clock skew 0.551 ns, port
skew 0.207 ns, clock-pin slew 73.2 ps at typical. The SRAM clock pins lead
the register mean by 0.43 to 0.53 ns on full parasitics, against the
plan's 0.4 ns, and SRAM input hold passes at both corners within the hold
figures above. Power is 39.35 mW, and the static IR drop 0.167% (2.00 mV).

Other figures
-------------

40,888 cells after synthesis and 40,067 placed and routed, 610,366 um2 of
standard cells, 55.96% final utilization of the core, 2.23 m of signal
wire and 274,302 vias. The floorplan check passes with the die at the
frozen 2,048.67 x 1,365.78 um and every port register group within 150 um
of its pins (farthest 147 um, ``u_egress.data_q[16]``). The four-state
simulation and the scan shift of all eight chains (3,714 flops) pass.

Not run in this record: ``signoff run --release`` and the hand-off views
of the release, which wait for the release commit.
