Clean sign-off run E
====================

Run E is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean
clone of 019cf9a into an empty build folder: the RTL after the register
clean-up, the designed pix_clk trunk, the flow's 1.2 ns slew target and
the repair stage on the routed database. It reached routing in about 45
minutes. The repair stage then stopped three times, and each time the fix
was committed, pulled into the same clone and ``make signoff`` started
again, which redid only that stage (16a7bb3, 9a2f203, then a289092). The
figures below are those of a289092, with one repair round on the routed
database.

The stops, in order::

    round 2 of 019cf9a:  Error: trunk_sram_east_1_net 2 pin not visited #guides = 22
                         [ERROR DRT-0206] checkConnectivity error.
    round 1 of 16a7bb3:  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net trunk_east_tap_net
    round 2 of 9a2f203:  [ERROR DRT-0206] checkConnectivity error.   (the same net)

16a7bb3 kept clock nets out of the repair, and its antenna repair, with a
10% ratio margin, then tried to put a diode on a trunk net that passes the
rule. 9a2f203 dropped the margin. The second round still found
``trunk_sram_east_1_net`` open after the first, so a289092 runs one round.
As the routing check below shows, that first round had already opened it.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis and floorplan
     - 503,679 um2 of cells, die 2,048.67 x 1,365.78 um (2,798,033 um2), starting utilization 52.05%
   * - placement
     - alias_recursion region of 2,716 cells in a 229 um square, 3,714 flops in 8 chains of 464 to 465 with 16 lockup latches
   * - clock tree
     - trunk of 16 buffers, taps west (473, 100), centre (906, 213) and east (1463, 684) um, latest register 2.247 ns estimated, 532 hold buffers
   * - global route
     - no overflow (21.25% of the resource used), 2.91 m of wire, 146 hold buffers in its repair, 11 min 48 s
   * - detailed route
     - 0 violations, 0 antenna violations, 15 min 23 s
   * - repair round
     - setup 0.274 to 0.437 ns, hold -0.064 to -0.011 ns (flow constraints, router extraction), 2 antenna violations left

Sign-off
--------

``signoff run signoff/pennon_hdr.toml -j 8 --record``. Setup and hold pass
in both modes at every corner. The worst paths, from the timing folder:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup slack (ns)
     - hold slack (ns)
   * - func, slow
     - +0.080 (u_merge.product_long_chroma1_q[1] to u_merge.out_data[16])
     - +0.268 (u_align.request_luma_q[48] to the luma macro's A_DIN[48])
   * - func, typical
     - +2.318 (reset synchronizer to m_axis_tuser)
     - +0.099 (u_align.delay_chroma1_q[0][7] to the scan input of u_linebuf.win[163])
   * - func, fast
     - +2.972 (reset synchronizer to m_axis_tdata[10])
     - +0.001 (the same scan input)
   * - shift, slow
     - +10.572 (cfg_rst_n to s_axil_rdata[1])
     - +0.268
   * - shift, fast
     - +11.545
     - +0.001

The misses, in the tool's words::

    FAIL  routing      4 of 6 items passed, 230 s
            fail opens: 2 of 39557 signal nets open: trunk_sram_east_1_net (trunk_sram_east/A on Metal1 at 1643.330 685.865 um does not reach trunk_sram_east_1/X), trunk_hub_net (trunk_east_tap/A on Metal1 at 1473.410 685.865 um does not reach trunk_hub/X)
            fail rules/Min_Area/Metal5: 3 in .../routing/violations.txt: trunk_hub_net at 1406.880 685.860 um, ...
    FAIL  lvs          9 of 10 items passed, 446 s
            fail opens: 2 opens: trunk_sram_east_1_net is in 2 pieces, ..., trunk_hub_net is in 2 pieces, ...
    FAIL  parasitics   0 of 3 items passed, 53 s
            fail slow_1p08V_125C: 91 of 39513 loaded nets have no or partial parasitics (unrouted or open?): clock_delay9367, clock_delay9365, ...
    ERROR gatesim      11 of 12 items passed, 58 s
            error final/build: yosys exited with 1: .../final.v:134461: ERROR: Cannot add cell `\clock_delay9257' because a signal with the same name was already created
    ERROR rtl, structure, crossings, equiv, power, ir: the same error on reading the final netlist
    FAIL  antenna      0 of 1 items passed, 66 s
            fail nets: 2 nets break an antenna rule: net10185 on Metal3 at u_align.u_gate.u_cell/SCE (ratio 286.30, at most 200.00), net5691 on Metal4 at _66381_/A (ratio 201.10, at most 200.00)
    OPEN  electrical   13 of 19 items passed, 54 s
            fail slew/func/slow_1p08V_125C: 12 pins over; worst ANTENNA_114/A 2.599 ns (at most 2.507), u_egress.u_gate.u_cell/SCE 2.599 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_linebuf.u_row2.u_macro/A_DOUT[48] 76.67 fF (at most 64), u_linebuf.u_row1.u_macro/A_DOUT[49] 68.46 fF (at most 64)
    OPEN  clocks       14 of 16 items passed, 103 s
            fail slew/func/typ_1p20V_25C: 507.63 ps (at most 150), u_align.mrg_long_clip$_DFF_P_/CLK; 5 of 3730 pins over
    FAIL  slack        39 of 40 items passed, 54 s
            fail pending/*: nothing fails under the pending row pennon_hdr:slack: remove the row

The project's own scripts on the final database (``make
routed-timing-report`` and ``make clock-tree-report
CLOCK_TREE_STAGE=6_final``, on the flow's SPEF)::

    alias_recursion slack 1.373 ns
    pix_clk registers   3358  insertion 1.771 to 2.417 ns, mean 2.066
    pix_clk skew              0.647 ns
    FAIL  pix_clk skew 0.647 ns over 0.600 ns
    SRAM u_linebuf.u_row3.u_macro/A_CLK   insertion 1.611 ns, -0.455 ns from the registers' mean
    cfg_clk registers    356  insertion 1.721 to 1.922 ns, mean 1.806

At the fast corner insertion is 0.820 to 1.286 ns and skew 0.467 ns. The
SRAM clock pins lead the register mean by 0.455 to 0.538 ns, against the
plan's 0.4. These rest on a SPEF in which the SRAM clock delay nets are
only partly annotated.

The four-state simulation passes (``FOURSTATE PASS: no unknown control
output in 400 cycles after reset``) and so do the floorplan checks on the
final database (``check_floorplan: 0 failed``). The scan shift simulation
could not build the routed netlist (``Instance has the same name as
variable: 'clock_delay9259'``). On a netlist written from the renamed copy
it first failed on all eight chains, because the chain tracer took the hold
delay cells (``sg13g2_dlygate4sd3_1``) for latches; with that fixed in
``scripts/scan_chains.py`` it passes::

    scan shift PASS: 8 chains, 3714 flops

DRC took 91 minutes, most of it in the latch-up rules, run flat on one
core. Only extra rule group 5 found markers, the three at the trunk breaks::

    OPEN  drc          3 of 4 items passed, 5448 s
            fail rule/M5.d: 3 of 'Min. Metal5 area (µm²) = 0.144' at (1473.12, 685.86) in pennon_hdr, (1450.56, 685.02) in pennon_hdr, (1406.88, 685.86) in pennon_hdr
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pennon_hdr:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pennon_hdr (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, antenna, power, ir, lvs, parasitics, slack, record; open: drc, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The slack and record checks failed only on stale rows of ``signoff/pending``,
which are now removed. ``runs/signoff.csv`` is the file that this run wrote
with ``--record``.

Diagnosis
---------

The two open trunk nets come from the repair stage. The same check on the
database before it (``5_3_fillcell.odb``, ``signoff run --only routing``)
passes all six items with no open. Both opens lie at y = 686 um, where the
east tap and the SRAM feed buffer meet the hub, and the three Metal5
minimum-area markers sit on the same two nets. The round's antenna repair
and its detailed route on nets under the trunk's non-default rule are the
likely cause; which of the two broke the wires was not established. The
clock-pin slew at typical (5 pins, worst ``u_align.mrg_long_clip``) was not
diagnosed.

Seven checks could not read the final netlist (gatesim on it, rtl,
structure, crossings, equiv, power and ir), because ``insert_buffer`` gave
each of the 112 SRAM clock delay buffers and its output net the same name
(``clock_delay9257``). The same names break the SPEF, where the flow's own
timing warns ``pin clock_delay9266:15 not found``, so they are also the
likely cause of the 91 nets without full parasitics. The flow names the
nets ``clock_delay_net`` since 326e0ee, after this run.

The two antenna nets are new wires of the repair round. The slew misses
(2.599 against 2.507 ns) are on the scan enable net behind the diode
``ANTENNA_114``, and the two capacitance misses are row-buffer outputs
whose capture registers sit just beyond the 64 fF that the macro allows.

To see what the name clash hid, a copy of the final database with the
112 delay nets renamed (``clock_delay_net*``, nothing else changed) went
through ``signoff run --only rtl,structure,crossings,equiv,power,ir,gatesim,
parasitics,clocks,electrical,slack``::

    PASS  structure    7 of 7 items passed, 11 s
    PASS  crossings    4 of 4 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 53 s
    PASS  gatesim      22 of 22 items passed, 62 s
    PASS  rtl          6 of 6 items passed, 67 s
    FAIL  parasitics   0 of 3 items passed, 75 s
            fail slow_1p08V_125C: 2 of 39513 loaded nets have no or partial parasitics (unrouted or open?): trunk_sram_east_1_net, trunk_hub_net
    PASS  slack        39 of 39 items passed, 75 s
    PASS  power        4 of 4 items passed, 116 s
    PASS  ir           2 of 2 items passed, 215 s
    figures: power_mw=38.647 period_ns=8.695 setup_slack_ns=0.080251 hold_slack_ns=0.001195

Static IR drop was 0.061% (0.73 mV) at 38.6 mW. Electrical and clocks gave
the same misses as above. These figures are from that copy, not from the
committed flow, which names the nets apart only from 326e0ee on.

Next
----

Keep the trunk nets out of the repair round's antenna repair and routing,
or repair before the trunk is routed, and rerun the whole sign-off with the
net names apart. The remaining misses are then the pix_clk skew (0.647 ns),
the clock-pin slew at typical, two antenna nets, and 12 slew and 2
capacitance pins.
