Release 1.4: three faults of 1.3 mended, laid out afresh
========================================================

Release 1.4 mends three faults of release 1.3 in the RTL, the model and the
specification, and lays the block out again from its RTL. The RTL, model and
bench now hold the functions of releases 1.1 and 1.3 in place (the patches
of ``eco/1.1`` and ``eco/1.3`` applied), so the three ECOs are no longer part
of the build.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - cause
     - mend
   * - A shadow load reaches the last beats of an abandoned frame
     - A short start of frame in ``ROWS`` abandons the frame and puts the
       frame state in ``WAIT`` on the same edge, while up to ``L + 2``
       cycles of its beats are still in the pipeline. A start of frame nine
       cycles later found ``WAIT`` and ``UPDATE`` set and loaded the
       shadows, and ``hdr_merge`` read them for beats 11 to 15 of the
       abandoned frame's output row 0.
     - ``hdr_ingress`` starts a 56-cycle drain (``drain_q``) on the abandon,
       the replay's own drain. A start of frame in ``WAIT`` during it does
       not load, starts with the present shadows and leaves ``UPDATE`` set.
       The frame-state table says so.
   * - The blend weights truncate the smoothed energies
     - ``hdr_alias`` took ``recursion_q[17:4]``, and the specification and
       model said ``sh = SH >> 4``.
     - ``sh = rnd(SH, 4)`` and ``sv = rnd(SV, 4)`` in all three. Bit 3 of
       each state enters the excess and balance sums as a carry-in, and the
       excess widens to 17 bits. No other narrowing of the model truncates.
   * - Two registers that cross to ``cfg_clk`` are cleared through their
       reset pin
     - ``frame_state_q`` and ``configured_q`` took the synchronized
       ``pix_rst_n`` on their asynchronous clear and reach the ``STATUS``
       read data. The clear-to-output arc is not propagated by the timer, so
       the path that must clear the read on ``a2`` was in no figure.
     - Both take the reset as data, and ``FRAME_OPEN`` and ``CONFIGURED``
       are masked by the synchronized reset, an ordinary path from ``a1`` to
       ``a2``. ``make reset-crossings`` finds no other register of the kind
       (38 crossing registers).

The rounding needs a wider three-operand sum in each ``hdr_alias``, more than
1.2's spares can build near it, so the change is a new layout, not a fourth
ECO.

Tests
-----

The model change and the bench cases were written from the specification
apart from the RTL. ``errors`` ends with the abandoned-frame case and
``random_b`` with the rounding case, both with the figures of the fault
reports. On the 1.3 RTL, 11 of the 12 runs fail (the rounding alone changes
expected beats in every run but ``blanking``), and the two new cases fail
where expected:

* ``random_b``, beat 2866 (pixel 2 of output row 0): luma 9944, chroma -1
  and 2, expected 9952, -1 and 1.
* ``errors``, beats 1243 to 1247: beat 1243 luma 39776, chroma 100 and -100,
  expected 21888, 25 and -25; then ``s_axis_tready`` from cycle 15392, since
  1.3 loads the new set at 15384.

With only ``hdr_alias`` mended, only ``errors`` fails, first at beat 1243.
On the mended RTL all 12 runs pass. The third fault changes no port in a
simulation without delays, so its test is ``make reset-crossings``, which
fails on the 1.3 RTL with ``frame_state_q`` and ``configured_q``.

Sign-off's ``faults`` check plants each fault again from
``tests/faults/`` and passed 3 of 3: ``bench:run/test=errors``,
``bench:run/test=random_b`` and the crossing check each fail on the planted
copy. The first try named ``frame_state_q`` as the text to find, which the
check's table prints on a pass too, and sign-off refused it; the entry now
looks for the ``VIOLATION`` line.

Development runs
----------------

Run S is the development build of the new layout, at 8 threads from the
commits of this record, each stage run again from the one that changed.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - cause and fix
   * - S1, placement
     - floorplan check FAIL: 3 ``m_axis`` port registers beyond 150 um,
       farthest ``u_egress.data_q[32]`` at 170 um
     - The pin placer packed the 52 pixel-stream pins at 0.84 um in two
       clusters (642 to 673 um and 711 to 722 um). The held lines of
       ``flow/global_place_pre.tcl`` gave each cell one 3.78 um row and broke
       a line whenever a cell stood 60 um past its pin, a rule meant for the
       south edge, so the east edge took 8 lines.
   * - S2, placement
     - FAIL: one register at 163 um
     - With the drift rule on the south edge only, the greedy lines still
       started each new line at the next pin and ran out of room. The east
       and west cells are now dealt in turn to just enough lines and each
       line is pushed back inside the pins' span.
   * - S3, placement and global route
     - placement: ``m_axis`` farthest 120 um, setup met on the placement
       estimate (``alias_recursion`` +0.835 ns). Global route:
       ``GRT-0116`` after 2 x 60 iterations, overflow 34 (Metal3 12, Metal4
       3, Metal5 19)
     - Every overflow lies at the east mouth of row-buffer channel B
       (x 712 to 806 um, y 604 to 705 um), one or two tracks over a capacity
       of 23 to 25, where the channel holds 975 cells at 29% and the block
       east of the mouth is at 67%. The adjustments of Metal3, Metal4 and
       Metal5 went from 0.35, 0.15 and 0.1 to 0.3, 0.1 and 0.05.
   * - S4, global route to the repair rounds
     - no overflow after 17 iterations; setup at global route -0.677 ns
       before repair; the repair rounds below
     -
   * - S5, spares
     - ``FLW-1202``: no free place for ``spare_align0_sdfrbpq_0`` within
       80 um of its centre (the nearest at 118 um)
     - The recursion fence's top edge (598.431 um) cuts the row from 597.24
       to 601.02 um. The plan counted a free span in that row as outside the
       fence and centred ``align0`` 2.9 um above it, while ``flow/spares.tcl``
       rightly refuses a cell that overlaps a fence it is not in, and the
       rows above are full. The plan now counts a span in a row that a fence
       edge cuts on neither side: 951 cells in 54 clusters, all placed.

   * - S6, sign-off of the S5 layout
     - ``clocks`` FAIL: 519 ps of slew at ``u_merge.scale_long_luma_q[1]/CLK``
       at typical (bar 150 ps), in both modes, 1 of 3,836 clock pins. The other
       25 checks that had ended passed; ``drc``, ``lvs``, ``faults`` and the
       rest had not ended when the run was stopped.
     - The tree builder hung that register on the branch net
       ``clknet_3_0__leaf_u_merge.gated_clk`` among the six leaf buffers it
       drives, 594 um from its driver in channel C and past the chroma
       macro (1.7 mm of wire). ``flow/cts_post.tcl`` gave a buffer of their
       own only to far registers of nets that drive registers alone; it now
       does so on branch nets too, leaving clock gates and macros where they
       are (11 nets, against 7). The spare stage now places the plan that
       the database gives, since the committed copy as a hard stop halted
       the flow after any change ahead of it.

Run S was stopped there and run T started, since both would have ended
within minutes of each other.

The repair rounds on the routed database of S5 printed::

    5_4_eco  Routed: setup 0.050 ns, hold 0.017 ns, slew 29, capacitance 3.
    5_4_eco  pix_clk registers from 1.931 to 2.531 ns on extracted parasitics.
    5_4_eco  172 skew buffers added on the routed tree.
    5_4_eco  Repaired: setup 0.303 ns, hold 0.100 ns, slew 2, capacitance 3.
    5_5_eco  Routed: setup 0.275 ns, hold 0.088 ns, slew 2, capacitance 3.
    5_5_eco  Repaired: setup 0.409 ns, hold 0.102 ns, slew 2, capacitance 3.
    5_6_eco  Routed: setup 0.379 ns, hold 0.100 ns, slew 2, capacitance 3.
    5_6_eco  Repaired: setup 0.405 ns, hold 0.100 ns, slew 2, capacitance 3.

Run T, the release run
----------------------

Run T is one uninterrupted ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
from a clean clone of ab06ab2, with build linked to an empty folder. It ran
from 15:30 to 19:37 UTC (4 h 06 min) and ended with ``signoff target: status
0``. The verdict::

    SIGNOFF PASS pennon_hdr: 30 passed; not applicable: frozen, rebuilt, levels, record

``record`` is not applicable because the run renewed ``runs/signoff.csv``.
DRC with the kit's extra rules found no marker in 8,373 s, and ``faults``
passed 3 of 3. The project's own scripts passed: the spare check (950 cells
in 53 clusters, every cell within 140.3 um of each kind), the floorplan and
chains (8 chains of 477 to 478 flops, port registers at most 139 um from
their pins), four-state, reset crossings (38 crossing registers, none with
an asynchronous reset) and the scan shift of 3,820 flops. In the first
repair round an open trunk net (``trunk_west_tap_net``) was routed again
from scratch, as the round provides, and the rounds printed::

    5_4_eco  Routed: setup -0.134 ns, hold 0.014 ns, slew 65, capacitance 4.
    5_4_eco  pix_clk registers from 1.879 to 2.536 ns on extracted parasitics.
    5_4_eco  255 skew buffers added on the routed tree.
    5_4_eco  Repaired: setup 0.403 ns, hold 0.100 ns, slew 4, capacitance 3.
    5_5_eco  Routed: setup 0.254 ns, hold 0.090 ns, slew 18, capacitance 3.
    5_5_eco  Repaired: setup 0.412 ns, hold 0.100 ns, slew 9, capacitance 3.
    5_6_eco  Routed: setup 0.410 ns, hold 0.090 ns, slew 9, capacitance 3.
    5_6_eco  Repaired: setup 0.410 ns, hold 0.100 ns, slew 9, capacitance 3.

The spare stage said that the database gives another plan than the copy of
S5, as expected after the clock-tree change, and the copy was renewed from
run T. Sign-off figures against release 1.3 (run R):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (run T)
     - 1.3 (run R)
   * - setup, func, slow / typical / fast (ns)
     - +0.410 / +1.899 / +2.640
     - +0.421 / +1.938 / +2.688
   * - hold, fast / typical / slow (ns)
     - +0.093 / +0.150 / +0.183
     - +0.101 / +0.171 / +0.280
   * - ``alias_recursion``, slow (ns)
     - +0.562
     - +1.241
   * - pix_clk skew, own report / sign-off (ns)
     - 0.488 / 0.545
     - 0.588 / 0.560
   * - power, leakage
     - 39.48 mW, 11.2 uW
     - 39.61 mW, 11.41 uW
   * - static IR drop
     - 0.087%
     - 0.167%
   * - cell area (um2)
     - 630,800
     - 637,869

The recursion margin fell. The fence holds the recursion's fan-out, to which
the rounding adds, but the worst path itself (``recursion_v_q[0]`` to
``recursion_v_q[16]``) is the loop, which did not change, so the cause lies
in its placement and was not analysed further. It stays positive. ``make views RUN=T`` wrote and checked the views, and
``make integration-tables`` and ``make spare-check SPARE_DOC=...`` renewed
the tables of the integration notes from them. The views were not compared
with release 1.3's, which are not rebuilt here.

``signoff run signoff/pennon_hdr.toml -j 8 --release`` then ran in the same
clone from 19:48 to 19:59 and gave::

    SIGNOFF PASS pennon_hdr: 31 passed; not applicable: frozen, rebuilt, levels

``report.json`` has ``release`` true and an empty ``not_run``, and
``record`` passed 17 of 17 against the file that run T renewed. Its DRC left
out the kit's extra rules (over 10,000 cells), which run T ran. CI
(``.ci/run``) passed 7 of 7 in a clean clone of 1054352 with an empty HOME,
from 19:52 to 20:03 UTC.
