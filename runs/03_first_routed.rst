First routed layout and first whole sign-off run
================================================

Run A: ``make finish`` on the flow of commit 83c65b5 with the clock-tree and
routing hooks as they stood at about 23:00, eight threads, then ``signoff
run signoff/pennon_hdr.toml -j 6 --out build/signoff`` on its GDS. The
committed hooks (899f476) are the corrected ones of run B, which was still
routing when this record was written, so run A cannot be rebuilt exactly
from a commit.

Clock tree
----------

The stock tree missed the insertion limit, at a mean of 3.06 ns and a
latest register of 3.31 ns at the slow corner with estimated wires. The
platform's clock wire resistance overstated the delay by about 0.4 ns
against the extracted layout, so the tree is now built against Metal4's
resistance. A pass after the tree puts early registers behind
``sg13g2_buf_8`` chains to pull in the skew, and moves each SRAM clock pin up
its delay chain until it leads the register mean by about 0.4 ns, as the
timing plan asks. Moving clock gates earlier as well made the reset into
their enables miss setup, so that step was taken out again.

Routing
-------

The first global route stopped with overflow at the east mouth of channel
B::

    [ERROR GRT-0116] Global routing finished with congestion

Overflow was 2 on Metal3 and 1 on Metal5, at x 785 to 800 um and y 612 to
677 um. With the Metal3 adjustment at 0.35 and Metal5 at 0.1 it routed with
no overflow (Metal2 37.6%, Metal3 35.3%, Metal4 14.8%, Metal5 11.2%, 2.93 m
of wire) in 17 minutes. Antenna repair took 101 violations to 0 with 91
diodes and 63 jumpers. Detailed routing took 10,906 markers to 0 in 17.5
minutes::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed (run A)
   * - cells without fill
     - 36,714
     - 39,467 (1,194 hold cells, 343 skew buffers, 828 tree buffers, 118 diodes)
   * - standard-cell area (um2)
     - 538,550
     - 609,332
   * - setup WNS at slow (flow SPEF)
     - +0.185
     - -0.811
   * - hold WNS at fast (flow SPEF)
     - -0.264
     - -0.103
   * - ``alias_recursion`` slack at slow
     - +0.893
     - +0.887
   * - pix_clk insertion at slow (flow SPEF)
     -
     - 1.596 to 2.504 ns, skew 0.908 ns

Sign-off
--------

Passed: lock, design, bench, coverage, mutants, gatesim (on the final
netlist too), equiv, crossings, placement, macros, grid, routing, antenna,
power, ir, lvs, corners, parasitics, constrained, exceptions, sdc. Their
only failing item was a stale row in ``signoff/pending``, since removed.

Missed, with the tool's lines::

    fail setup/func/slow_1p08V_125C: -1.3478 ns (at least 0), u_pix_reset.stage2_q$_DFF_P_/Q to u_align.u_gate.u_cell/GATE; 11 of 7895 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.11718 ns (at least 0), s_axis_tdata[7] to u_ingress.beat_raw_q[7]$_DFF_P_/D; 29 of 7891 endpoints miss
    fail slew/func/slow_1p08V_125C: 40 pins over; worst u_align.mrg_long_luma[6]$_DFF_P_/D 3.874 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 77 pins over; worst u_egress.data_q[40]$_SDFF_PN0_/Q 428.8 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_u_chroma.gated_clk/X 32 (at most 8)
    fail port_skew/func/slow_1p08V_125C/pix_clk: 0.51622 ns (at most 0.5)
    fail slew/func/typ_1p20V_25C: 680.86 ps (at most 150), u_egress.data_q[16]$_SDFF_PN0_/CLK; 40 of 3732 pins over
    fail registers: 368 of 3734 registers' next states differ from the RTL
    fail constant_output: 2 constant outputs not listed under [[allow]]: s_axil_bresp[0], s_axil_rresp[0]

Diagnosis so far. The setup misses are the clock-gate enables of gates that
the skew pass clocked early, reached from the reset synchronizer; run B no
longer moves gates. The tree nets with fan-out 32 and 16 come from the tree
builder at these settings, and run B splits them after the tree. The worst
hold misses are the sensor inputs into their capture registers, whose
clock arrives earlier than the port budget's mean; the others among the 20
worst at the fast corner are registers of the recursion, the register file
and the ingress, and none is an SRAM input. The slew and capacitance
misses are long nets that no repair ran on after routing. The clock-pin
slew at typical is not understood yet. The rtl comparison (368 registers,
mostly ``u_linebuf.history_q``) is not diagnosed; equivalence between the
synthesized and the final netlists passes. The two constant response bits
are now listed with their reason. The run was stopped during DRC: the
front-end, well and two of six extra rule groups had finished with no
marker, and the others did not finish.

Not done: the designed clock trunk, balancing ``cfg_clk`` against
``pix_clk`` (its mean arrives 0.55 ns earlier), repair on the routed
database, an ECO stage, and measuring run B after routing.
