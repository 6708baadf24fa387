Release run N: release 1.1
==========================

Run N is the release 1.1 run. It is ``make signoff NUM_CORES=8`` from a
clean clone of commit 0150b1f with its build folder linked to an empty
folder: 1.0's whole flow, then 1.0's sign-off beside ECO 1 and the 1.1
sign-off, with the project's own scripts on both databases. Then
``signoff run --release`` on both, in the same clone, on the files that the
run had built. Release 1.1 is commit 0150b1f.

Two attempts before it
----------------------

Two clean runs stopped in ``make``, before any sign-off check, on rules of
``eco/eco1.mk`` that the development checkout of run M had never run from
an empty build folder:

- From 549a87d (04:58 to 06:05 UTC): 1.0's flow finished, then the rule of
  the gate-level patch stopped at its last line. It grepped Yosys's log for
  ``Number of cells``, which this Yosys no longer prints, so ``grep``
  failed. Commit 8d2de32 reads the cell count from the stat line instead.
- From 8d2de32 (06:12, stopped by hand after ten minutes in synthesis): a
  copy of the first attempt's build folder with that fix showed the next
  miss. ``eco/eco1.tcl`` reads run-time copies of the SRAM views in the
  ``eco1`` folders, which only the 1.1 synthesis made, and ``make -j 2``
  ran the ECO first. Commit 0150b1f makes the ECO build them with the rule
  of ``flow/config.mk``. They are equal to the synthesis's copies.

On that copy of the first attempt's folder, ``make eco1-finish`` of
0150b1f's rules then gave a final ECO database with the same SHA-256 as run
M's (``34f51983...``), and the clean run was restarted at 06:23.

Step 1: ``make signoff NUM_CORES=8``
------------------------------------

The run went uninterrupted from 06:23 to 09:37 UTC (3 hours 14 minutes;
peak memory 6.7 GB). ``--record`` was not given, so each ``record`` check
compared its design's figures with ``runs/signoff.csv``. Times, from the
files' dates and the logs:

- 1.0's flow, synthesis to the final database: 06:23 to 07:21 (58 minutes).
- 1.0's sign-off from 07:25, its DRC 6,101 s, its own scripts done at 09:09.
- ECO 1 beside it: the routed and filled database at 07:49 (the patch
  round, two repair rounds, fill), the GDS at 07:52.
- 1.1's sign-off from 07:53, its DRC 6,156 s, its own scripts done at 09:37.

Both parts ended with ``status 0``.

1.0's flow printed the same repair lines as runs H and I, and its final
database has their SHA-256 (``95ef910a...f4f3cb1``). The ECO printed the
same lines as run M::

    [INFO FLW-1105] 422 patch cells, 27 register inputs and 12 register outputs rewired.
    [INFO FLW-1106] 0 cells of the 1.0 logic removed.
    [INFO FLW-1108] 41 clock and scan enable buffers added for the patch.
    [INFO FLW-1112] 650 nets of the patch are routed again.
    5_2_eco1_repair  Routed: setup -0.346 ns, hold 0.061 ns, slew 255, capacitance 3.
    5_2_eco1_repair  Repaired: setup 0.439 ns, hold 0.100 ns, slew 7, capacitance 1.
    5_3_eco1_resize  Routed: setup 0.384 ns, hold 0.094 ns, slew 18, capacitance 1.
    5_3_eco1_resize  Repaired: setup 0.422 ns, hold 0.101 ns, slew 18, capacitance 1.

The ECO's final database has run M's SHA-256 (``34f51983...cf650b0``), so
the ECO too repeats bit for bit at 8 threads, and ``[frozen] except`` needed
no change.

The two verdicts::

    SIGNOFF PASS pennon_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pennon_hdr_eco1: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed 17 of 17 items on each: 1.0's figures equal run H's rows,
and 1.1's equal run M's. DRC ran the kit's extra rules on both layouts and
found no marker.

The project's own scripts in the same target, as they printed:

.. list-table::
   :header-rows: 1

   * - script
     - 1.0
     - 1.1
   * - ``make clock-tree-report``, pix_clk at slow
     - 1.919 to 2.498 ns, skew 0.579 ns
     - 1.963 to 2.550 ns, skew 0.587 ns
   * - the same at fast
     - 0.849 to 1.218 ns, skew 0.369 ns
     - 0.873 to 1.243 ns, skew 0.370 ns
   * - SRAM clock pins ahead of the registers' mean, slow
     - 0.432 to 0.529 ns
     - 0.459 to 0.557 ns
   * - cfg_clk registers at slow
     - 356, 1.657 to 2.013 ns
     - 405, 1.661 to 2.222 ns
   * - ``make routed-timing-report``
     - ``alias_recursion slack 1.238 ns``
     - ``alias_recursion slack 1.231 ns``
   * - ``scripts/check_floorplan.py``
     - 0 failed; 8 chains of 464 to 465 flops
     - 0 failed; 8 chains of 476 to 477 flops
   * - farthest port registers (``s_axis``, ``m_axis``, ``s_axil``)
     - 102, 147, 132 um
     - 102, 147, 132 um
   * - four-state simulation
     - ``FOURSTATE PASS`` (1.0 RTL)
     - ``FOURSTATE PASS`` (1.1 RTL)
   * - ``make scan-sim`` on the final netlist
     - ``scan shift PASS: 8 chains, 3714 flops``
     - ``scan shift PASS: 8 chains, 3812 flops``

The SRAM clock lead grows by up to 28 ps in 1.1, since the registers' mean
insertion rose by 61 ps at slow. The cfg_clk insertion spread grows from 356 to 561 ps
with the 49 new configuration registers on its tree, whose leaf buffers hang
one level above the 1.0 leaves. The specification's 0.6 ns bound is on
pix_clk flops; sign-off's own skew check, which passed, gives 0.559 ns.

Step 2: ``signoff run --release``
---------------------------------

Command, in the same clone, each with its own folder::

    signoff run signoff/pennon_hdr.toml -j 4 --release --out build/signoff-release
    signoff run signoff/pennon_hdr_eco1.toml -j 4 --release --out build/signoff-eco1-release

Both were started at 08:05 UTC, once the ECO's GDS was written and while
step 1's two DRC runs went on, and ended at 08:18 and 08:19. The verdicts::

    SIGNOFF PASS pennon_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pennon_hdr_eco1: 31 passed; not applicable: rebuilt, levels, faults

Both ``report.json`` files have ``release = true`` and an empty
``not_run``. ``record`` passed on both: 1.0's 17 figures against run H's
rows of ``runs/signoff.csv``, and 1.1's 17 figures against run M's rows. As
for release 1.0, the ``--release`` DRC leaves out the kit's extra rules
(``this is a release of over 10,000 cells``); step 1's DRC ran them. Every
sign-off figure of the 1.1 release run equals run M's, except the time the
RTL simulation took.

The frozen layout
-----------------

The ``frozen`` check of ``signoff/pennon_hdr_eco1.toml`` compares the
ECO's final database with 1.0's (``[frozen] start``). In both 1.1 runs it
printed::

    pins       0 changes
    pin_order  0 changes
    outline    0 changes
    placement  0 changes   (frozen.except allows 10 changes)
    listed     0 frozen.except names that match no change

with the figures, against the plan's goals:

.. list-table::
   :header-rows: 1

   * - figure
     - run N
     - goal
   * - cells added
     - 653
     - at most 700
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 16
     - at most 30
   * - cells moved
     - 10
     - at most 10
   * - nets rerouted
     - 1,453
     - at most 1,700

The ten moved 1.0 cells are the ten of ``[frozen] except``: the repair
round resized and moved seven flops, two gates and a buffer. Of the 653 added
cells, the patch round placed 422 patch cells and 41 clock and scan enable
buffers; the other 190, counted by instance name in the two final netlists,
are 25 tie cells of the patch round and, from the repair rounds, 50 hold
delay cells, 54 fan-out buffers, 54 wire buffers and 7 rebuffers. The goal on moved cells is met with no
room.

What the ECO cost
-----------------

Sign-off figures of the two release runs, on the two databases of run N:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - change
   * - setup, func, slow / typical / fast
     - +0.363 / +1.914 / +2.684 ns
     - +0.422 / +1.939 / +2.688 ns
     - +59 / +25 / +4 ps
   * - hold, func, fast / typical / slow
     - +0.098 / +0.178 / +0.247 ns
     - +0.101 / +0.171 / +0.280 ns
     - +3 / -7 / +33 ps
   * - setup, shift, slow
     - +10.581 ns
     - +10.375 ns
     - -207 ps
   * - ``alias_recursion`` at slow (own report)
     - +1.238 ns
     - +1.231 ns
     - -7 ps
   * - clock skew (sign-off)
     - 0.551 ns
     - 0.559 ns
     - +8 ps
   * - pix_clk skew (own report, limit 0.6 ns)
     - 0.579 ns
     - 0.587 ns
     - +8 ps
   * - port-register skew
     - 0.207 ns
     - 0.335 ns
     - +128 ps
   * - clock-pin slew at typical
     - 73.2 ps
     - 83.7 ps
     - +10.5 ps
   * - mean clock latency
     - 2.023 ns
     - 2.082 ns
     - +58 ps
   * - power on the workload
     - 39.35 mW
     - 39.60 mW
     - +0.25 mW
   * - static IR drop
     - 0.167% (2.00 mV)
     - 0.167% (2.00 mV)
     - none
   * - cells placed, standard-cell area
     - 40,067, 610,366 um2
     - 40,788, 624,888 um2
     - +721 cells, +2.4%
   * - wire length
     - 2,227,778 um
     - 2,392,239 um
     - +7.4%
   * - DRC, router
     - 0, 0
     - 0, 0
     -

So the ECO cost no functional setup slack: the repair rounds left 59 ps
more at slow than 1.0 had. It cost 7 ps of hold at typical, 7 ps on the
``alias_recursion`` group, 207 ps of shift setup (which has over 10 ns
left), and 8 ps of skew on both reports, which leaves 13 ps to the
specification's 0.6 ns on the project's own report. Port skew grew by 128
ps and clock-pin slew by 10.5 ps, both within sign-off's bars. The wire
length grows more than the cell count because the repair rounds rerouted
their nets from scratch.

Views of the release
--------------------

``make views RUN=N`` ran in the same clone from 08:01 to 08:04 UTC, after
the ECO's GDS. Its checks printed, for each release::

    check_lef: 0 problems
    check_liberty: 3 models, 261 arcs, 206 delays compared across corners, 0 problems
    check_handoff_sdc: func, 1068 port checks equal at slow typ fast, 0 problems
    check_handoff_sdc: shift, 1068 port checks equal at slow typ fast, 0 problems

The LEF, the netlist and the three Liberty models of both releases are byte
for byte those of the development views (run I's database for 1.0, run M's
for 1.1). ``scripts/release_changes.py`` on these views and the release runs'
reports rewrote the table of ``doc/integration.rst``, in which only the run
and commit labels changed. ``make release-changes`` then gave the same
table from step 1's reports. The ECO's GDS, written again by the flow in
this clone, was not compared with run M's byte for byte; its database was.

``make timing-excerpts`` on both databases with step 1's SPEF gave the
excerpts of ``runs/excerpts/1.0`` and ``runs/excerpts/1.1`` byte for byte.

What was not checked
--------------------

- The tool's notes of release 1.0 (``runs/10_release.rst``) hold for 1.1:
  no density check (no metal fill), one ``rtl`` compare point
  (``u_merge.scale_short_chroma1_q[24]``) rests on 20,000 random cycles, the
  shift-mode reset crossing is listed and not verified, glitch power is
  left out, and the IR drop is static.
- The ``--release`` DRC leaves out the kit's extra rules; step 1's DRC ran
  them on both layouts.
- ``frozen`` does not compare the filler cells; ``eco/eco1_fill.tcl``
  restores 1.0's fillers where the ECO leaves their places free.
- The new registers' leaf buffers hang one level above the 1.0 leaves;
  their insertion is judged by the skew figures only.
- Release 1.0's generated tables in ``doc/integration.rst`` keep run I's
  labels: its database and views are unchanged, so they were not
  regenerated.
