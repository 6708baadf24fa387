ECO 1: release 1.1 on the 1.0 layout
====================================

Release 1.1 adds a black level for each Bayer phase (two configuration words,
their shadows, a multiplexer in front of the black level subtractor and the
``INFO.REVISION`` field). It is made as an ECO on release 1.0's final
database, so that outline, pins, macros and clock trunks stay where the chip
expects them. ``make eco1`` runs it, after 1.0's flow, into the ``eco1``
variant of the flow's folders. It is not the same as ``make eco``, the three
repair rounds that end 1.0's routing and that ECO 1 reuses after its patch.

These runs were made in one working checkout whose 1.0 database was rebuilt
at 8 threads from the committed flow, with the same SHA-256 as runs H and I
(``95ef910a...``). None is a clean ``make signoff``.

Plan
----

The patch must not move a 1.0 cell, and should touch as few nets as the
change allows. The plan set these bounds, which the 1.1 sign-off
configuration holds as goals: at most 650 cells added, none removed, at most
30 resized and 10 moved, and at most 1,700 nets rerouted. Setup and hold
must keep 1.0's margins of the repair rounds (0.1 ns of hold at the fast
corner), and skew must stay within the specification's 0.6 ns.

Run J: fan-in cones from the 1.1 netlist
----------------------------------------

The first patch copied, from the synthesized 1.1 RTL, the whole fan-in cone
of each new register and of each 1.0 register whose next state changes
(``rdata_q``, ``rresp_q``, ``bresp_q`` and the ingress stage's sample), and
removed the 1.0 cones that were left without loads. The read data cone is
the whole register read multiplexer, so the patch was large::

    [INFO FLW-1105] 1142 patch cells, 46 register inputs rewired.
    [INFO FLW-1106] 513 cells of the 1.0 logic removed.
    [INFO FLW-1112] 1708 nets of the patch are routed again.

The patch and its netlist were right: on the same edit made to the clock
tree database, ``equiv``, ``rtl``, ``gatesim``, ``structure`` and
``crossings`` passed. Detailed routing did not converge. It took eight to
nine minutes an iteration and stood at 9,451, 3,980 and 3,743 violations
after the first three, and the run was stopped. A repeat that wrote the
markers after two iterations gave 3,164, of which 2,562 were Metal2 shorts,
2,629 involved a new net, and most lay between x = 800 and 1,200 um and
y = 200 and 400 um, around the configuration registers. The 1,142 new cells
had gone into the gaps of that region, and their 444 inputs from the 1.0
design came from all over the register file.

Run K: a small patch
--------------------

The patch was written instead as a small module, ``eco/eco1_patch.sv``,
mapped to the kit's cells by ``eco/eco1_patch.ys``. It holds the new
registers and shadows, recomputes the AXI4-Lite handshakes and write data
from 1.0 registers and ports, and overrides the 1.0 registers only where
1.1 differs: a multiplexer in front of each ``rdata_q`` bit that the new
words or ``INFO.REVISION`` use, one on ``rresp_q[1]`` and ``bresp_q[1]``, and
the phase multiplexer that takes over the loads of the ``BLACK`` shadow.
Every 1.0 cone stays, so no 1.0 cell is removed::

    [INFO FLW-1105] 422 patch cells, 27 register inputs and 12 register outputs rewired.
    [INFO FLW-1106] 0 cells of the 1.0 logic removed.
    [INFO FLW-1112] 615 nets of the patch are routed again.

Routing converged in five iterations (4,912, 962, 939, 8, 0 violations),
and in four more after antenna repair. Extraction found
``trunk_centre_tap_net`` open, and the reroute of 1.0's repair rounds
closed it. The repair round and the resizing round then printed::

    5_2_eco1_repair  Routed: setup -1.331 ns, hold 0.029 ns, slew 330, capacitance 19.
    5_2_eco1_repair  Repaired: setup 0.442 ns, hold 0.100 ns, slew 8, capacitance 1.
    5_3_eco1_resize  Routed: setup 0.318 ns, hold 0.089 ns, slew 33, capacitance 3.
    5_3_eco1_resize  Repaired: setup 0.429 ns, hold 0.101 ns, slew 33, capacitance 3.

The 330 slew misses after the patch were its own unbuffered inputs, such as
the write data from the ports. ``eco/eco1_fill.tcl`` kept 301,681 of 1.0's
fillers and displaced 4,006.

The whole sign-off of this database passed every check but ``clocks`` and
``drc``, whose run was stopped after its front-end, back-end, well and four
of six extra rule groups had finished without a marker::

    fail slew/func/typ_1p20V_25C: 431.86 ps (at most 150), u_csr.phase_black[20]/CLK; 16 of 3828 pins over

The clock buffers of the new shadow registers had been placed before the
registers were legalized, at the mean place of groups of eight, and one
group's registers were spread over 400 um. ``frozen`` passed with
``cells_added=596 cells_removed=0 cells_resized=14 cells_moved=7
nets_rerouted=1528``. The seven moved cells are 1.0 flops that the repair
round resized to ``sg13g2_sdfrbpq_2``, and they are listed under
``[frozen] except``.

Run L: buffers placed among the legal patch
-------------------------------------------

``eco/eco1.tcl`` now legalizes the patch cells first, then builds the clock,
scan enable and tie groups from their legal places, in groups of at most
eight within 80 um, with a single level of leaf buffers for a clock. The
rest of the run was as in run K (``0 cells of the 1.0 logic removed``, 654
nets routed again, 4,011 fillers displaced). Its sign-off, stopped after the
checks below, passed every check but three::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_csr.phase_black[17]/Q 301.7 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 167.58 ps (at most 150), u_csr.phase_black[23]/CLK; 5 of 3828 pins over
    fail placement: 1 changes: _65542_ (was 1076.64 272.16 MX, is 1064.16 268.38 R0)

The patch placed each new shadow register at the mean place of its data
input (the configuration register, near the register file) and its loads
(the phase multiplexer, at the ingress stage), so the 49 shadows lay between
the two, spread over 400 by 460 um. Their outputs drove long wires, and
their leaf groups were wide. The frozen item changed because the repair
round resized and moved a different set of 1.0 cells than in run K, so
``[frozen] except`` must follow the final run.

The fix places a new register that hangs off a 1.0 clock tree by its loads
alone, since a leaf of that tree can reach it anywhere. The shadows then lie
by the phase multiplexer, within 200 by 265 um.
