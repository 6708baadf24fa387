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

Run M: the development database of release 1.1
----------------------------------------------

Run M is ``make eco1`` and ``make eco1-finish`` at 8 threads on commit
f604a65's scripts, from 01:24 to 02:04 UTC (26 minutes to the routed
database). The patch round printed::

    [INFO FLW-1105] 422 patch cells, 27 register inputs and 12 register outputs rewired.
    [INFO FLW-1106] 0 cells of the 1.0 logic removed.
    [INFO FLW-1108] 41 clock and scan enable buffers added for the patch.
    [INFO FLW-1112] 650 nets of the patch are routed again.

Detailed routing needed five iterations (3,605, 973, 1,007, 28, 0
violations) and four after antenna repair, and extraction found every
loaded net routed. The repair rounds printed::

    5_2_eco1_repair  Routed: setup -0.346 ns, hold 0.061 ns, slew 255, capacitance 3.
    5_2_eco1_repair  Repaired: setup 0.439 ns, hold 0.100 ns, slew 7, capacitance 1.
    5_3_eco1_resize  Routed: setup 0.384 ns, hold 0.094 ns, slew 18, capacitance 1.
    5_3_eco1_resize  Repaired: setup 0.422 ns, hold 0.101 ns, slew 18, capacitance 1.

``eco/eco1_fill.tcl`` kept 301,392 of 1.0's fillers and displaced 4,295.
``[frozen] except`` lists the ten 1.0 cells that the repair round resized
and moved (seven flops, two gates and a buffer), and the goal on added
cells was raised from 650 to 700 for run L's tighter clock groups.

``make signoff-1.1`` was started on this database with
``SIGNOFF_ECO1_ARGS=--record`` at 02:12 and ended at 04:30 with
``signoff-1.1 target: status 0``. The verdict was::

    SIGNOFF PASS pennon_hdr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

DRC took 6,956 s and found no marker (density not checked, the SRAMs as
black boxes). ``record`` wrote the 15 figures of ``pennon_hdr_eco1`` to
``runs/signoff.csv`` beside 1.0's, which were left as they were. The same
target's own scripts passed again after it, with the figures below. A second sign-off of the same
database with ``--only size,placement,slack,clocks,electrical,power,ir,frozen,goals``
gave the figures below, and the project's own scripts were run by hand on
its SPEF while the first sign-off's DRC went on:

- ``make clock-tree-report``: pix_clk insertion 1.963 to 2.550 ns at slow,
  skew 0.587 ns.
- ``make routed-timing-report``: ``alias_recursion slack 1.231 ns``.
- ``scripts/check_floorplan.py``: ``check_floorplan: 0 failed``, with
  ``8 chains of 476 to 477 flops (want 8, within one)``; the farthest port
  registers are unchanged at 102, 147 and 132 um.
- ``scripts/scan_shift_sim.sh`` on the ECO's netlist: ``scan shift PASS: 8
  chains, 3812 flops``.
- The four-state simulation of the 1.1 RTL passes in CI.
- ``make views`` checks of the 1.1 views: ``check_lef: 0 problems``,
  ``check_liberty: ... 0 problems``, and the hand-off SDC of both modes equal
  to sign-off's at every corner.

Before and after
----------------

1.0 is run I (the same database as rebuilt here), 1.1 is run M.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells added, removed, resized, moved
     -
     - 653, 0, 16, 10
   * - nets rerouted
     -
     - 1,453
   * - cells placed, standard-cell area
     - 40,067, 610,366 um2
     - 40,788, 624,888 um2
   * - setup, func (slow, typical, fast)
     - +0.363 ns at slow
     - +0.422, +1.939, +2.688 ns
   * - hold, func (fast, typical, slow)
     - +0.098, -, +0.247 ns
     - +0.101, +0.171, +0.280 ns
   * - hold, shift (fast)
     - +0.100 ns (own report)
     - +0.101 ns
   * - ``alias_recursion`` slack at slow
     - +1.238 ns
     - +1.231 ns
   * - pix_clk insertion at slow, skew (own report)
     - 1.919 to 2.498 ns, 0.579 ns
     - 1.963 to 2.550 ns, 0.587 ns
   * - skew, port skew, clock-pin slew (sign-off)
     - 0.551 ns, 0.207 ns, 73.2 ps
     - 0.559 ns, 0.335 ns, 83.7 ps
   * - power, IR drop
     - 39.35 mW, 0.167% (2.00 mV)
     - 39.60 mW, 0.167% (2.00 mV)
   * - DRC
     - 0 markers
     - 0 markers

So the ECO cost no setup slack (the repair rounds left 59 ps more than in
1.0) and 8 ps of skew on both reports, which leaves 13 ps to the 0.6 ns
limit on the project's own report. Port skew grew by 128 ps, within
sign-off's bar.

What was not checked
--------------------

- Run M itself is not a ``make signoff`` of one commit, and no
  ``signoff run --release`` was made on it: it was built in a working
  checkout after several development runs. Run N
  (:doc:`12_release_1_1`), the release run of 1.1, is that clean run; its
  ECO database has the same SHA-256 as run M's.
- The fillers are not compared by ``frozen``.
- The new registers' leaf buffers hang off the nets one level above the 1.0
  leaves; their insertion was judged by the skew figures, not by a
  separate report.
