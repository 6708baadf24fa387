Repair on the routed database
=============================

Run A left slew, capacitance and hold misses that the flow's estimate at
global route had not shown, so the flow now repairs the routed database
with extracted parasitics (``make eco``, part of ``make route``). Each
round extracts the routed database with the platform's RCX rules in a
session of its own (``flow/extract.tcl``), runs ``repair_design``,
``repair_timing -setup`` and ``repair_timing -hold`` against that SPEF,
legalizes only new and resized cells, takes the wires off every net whose
pins changed, and routes those nets again. Run D had two rounds, and the last
round's database replaces ``5_route.odb``. A round takes about nine
minutes. Since run E (``07_clean_signoff``) one round runs.

Extraction had to move out of the repair session. With the router's patches
dropped by ``extract_parasitics``, the second detailed route stopped on the
first net that had one::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2018.4, 730.38) end=(2018.64, 732.42), layer Metal2 on net macro_tiehi_net_18

Run C and run D
---------------

Run C is the stock tree on the RTL of a9fdb62, routed with the hooks of
that commit, and served to develop the stage. Run D is the RTL after the
register clean-up (``04_rtl_match``), with a hold margin of 0.1 ns and
slew and capacitance margins of 25% in the flow, and the two rounds. The
lines are the stage's own (flow constraints, router extraction, both
corners)::

    run C  [INFO FLW-0950] Routed: setup -0.707 ns, hold -0.045 ns, slew 33, capacitance 49.
    run C  [INFO FLW-0950] After repair: setup -0.084 ns, hold -0.056 ns, slew 19, capacitance 20.
    run D  [INFO FLW-0950] Routed: setup -0.116 ns, hold 0.006 ns, slew 2, capacitance 18.
    run D  [INFO FLW-0950] After repair: setup -1.322 ns, hold 0.050 ns, slew 8, capacitance 11.
    run D  [INFO FLW-0950] After repair: setup -0.530 ns, hold 0.050 ns, slew 1, capacitance 9.

``signoff run --only parasitics,slack,clocks,electrical,rtl`` on run D's
final database gave::

    FAIL  slack        38 of 39 items passed, 70 s
            fail setup/func/slow_1p08V_125C: -1.0907 ns (at least 0), u_pix_reset.stage2_q$_DFF_P_/Q to u_merge.u_gate.u_cell/GATE; 10 of 7891 endpoints miss, by 2.996 ns in all
    FAIL  electrical   13 of 19 items passed, 70 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_align.u_luma.u_macro/A_DIN[48] 0.7467 ns (at most 0.5952), ...
            fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_egress.data_q[41]$_SDFF_PN0_/Q 377.3 fF (at most 300), ...
    FAIL  clocks       13 of 16 items passed, 104 s
            fail port_skew/func/slow_1p08V_125C/pix_clk: 0.51856 ns (at most 0.5), u_egress.valid_q$_SDFF_PN0_/CLK at 2.847, mean 2.328; 1 of 161 port registers over
            fail slew/func/typ_1p20V_25C: 335.98 ps (at most 150), u_egress.valid_q$_SDFF_PN0_/CLK; 4 of 3730 pins over
    PASS  rtl          7 of 7 items passed, 106 s

Hold now passes at every corner (+0.060 ns), and so does the rtl
comparison, which run A failed on 368 registers.

Diagnosis
---------

The setup miss is the synchronized pix_clk reset into the clock-gate
enables, which are open in reset. The flow had buffered the reset net
with ``sg13g2_buf_1`` cells that drive up to 0.3 pF with 1.9 ns of slew,
just within the library's 2.5 ns limit less the flow's 25% margin, so no
repair touched them. The path
takes 6 ns from the synchronizer to the last gate, and the gate's clock
pin sees the tree about 1.1 ns before the flops do. The first repair
round made it worse by adding a long-wire buffer behind a ``nand3_1`` on
the ``u_merge`` gate enable. The flow's constraints now ask for 1.2 ns of
slew on every net (``set_max_transition`` in the flow SDC only); at
placement that touched 93 pins.

The capacitance misses, the typical-corner clock-pin slew and the port
skew share one cause. The egress registers were placed at y = 283 to
427 um, under the chroma alignment macro (x = 1,246 to 2,030 um,
y = 441 to 632 um), while the output pins and their gates sit in channel C
above it. Each output net and the egress clock branch detour around the
784 um wide macro. ``repair_design`` estimates the new nets along their
Steiner trees, which cross the macro, so its buffers leave the detour in
place. Keeping ``hdr_egress`` in a region at the east end of channel C
should remove all three; this has not been tried.

Not done here: sign-off of run C, and the DRC and LVS of either run.
