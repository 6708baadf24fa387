Release run P: release 1.2
==========================

Run P is the release 1.2 run. It is ``make signoff NUM_CORES=8`` from a
clean clone of commit 18929cb, with its build folder linked to an empty
folder. The run does three things:

- It runs 1.0's whole flow.
- It runs 1.0's sign-off beside ECO 1, and then 1.1's sign-off beside
  ECO 2 and 1.2's sign-off.
- It runs the project's own scripts on all three databases.

Then ``signoff run --release`` ran on ``pennon_hdr_eco2``, in the same
clone, on the files that the run had built. Release 1.2 is commit 18929cb.

A check of the ECO before the run
---------------------------------

Before run P, ``make eco2-finish NUM_CORES=8`` of 18929cb ran once more.
It used a clone of that commit with a copy of run O8's build folder, with
every ECO 2 output taken out. It ran from 19:05 to 19:18 UTC, beside the
start of run P. The final database and the routed database before the
antenna round had O8's SHA-256 (``93920287...`` and ``b7d45bc7...``).
This showed that the rules of ``eco/eco2.mk`` rebuild 1.2 from 1.1's
database alone.

Step 1: ``make signoff NUM_CORES=8``
------------------------------------

The run went uninterrupted from 19:04:38 to 22:37:55 UTC (3 hours 33
minutes), and ended with status 0. At 20:54, with three sign-offs running
side by side, the machine had about 32 GB of its 47 GB in use.
``--record`` was not given, so each ``record`` check compared its design's
figures with ``runs/signoff.csv``. Times, from the files' dates and the
logs:

- 1.0's flow, synthesis to the final database: 19:04 to 19:58. The GDS
  was written at 20:01.
- 1.0's sign-off ran from 20:01 to 21:58. Its DRC took 7,007 s, and its
  own scripts were done at 22:01.
- ECO 1 ran beside it. The final database was written at 20:30.
- 1.1's sign-off ran from 20:33 to 22:23. Its DRC took 6,634 s, and its
  own scripts were done at 22:26.
- ECO 2 ran from 20:33 (query and plan) to 20:43 (final database). The
  GDS was written at 20:46.
- 1.2's sign-off ran from 20:46 to 22:35. Its DRC took 6,584 s, and its
  own scripts were done at 22:37.

Every database came out bit for bit as its release's:

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256 of ``6_final.odb``
     - same as
   * - 1.0 (``base``)
     - ``95ef910a...f4f3cb1``
     - runs H, I and N
   * - 1.1 (``eco1``)
     - ``34f51983...cf650b0``
     - runs M and N
   * - 1.2 (``eco2``)
     - ``93920287...973dbb943``
     - run O8, and the check before this run

So ECO 2 repeats bit for bit at 8 threads, as 1.0's flow and ECO 1 do. It
printed the same lines as O8::

    [INFO FLW-1203] 966 spare and tie cells placed in 56 clusters; 3745 fillers gave way.
    [INFO FLW-1208] Antenna round 0: out_data\[16\] routed again.

``make eco2`` rebuilt the plan from its query of run P's 1.1 database, and
it equalled ``eco/eco2_plan.json`` byte for byte.

The three verdicts::

    SIGNOFF PASS pennon_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pennon_hdr_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pennon_hdr_eco2: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed 17 of 17 items on each. 1.0's figures equal run H's rows
of ``runs/signoff.csv``, 1.1's equal run M's, and 1.2's equal run O8's. On
all three layouts, DRC ran the 862 rules of the deck with the kit's extra
rules and found no marker. Of the 95 figures in 1.2's ``report.json``, all
but one equal O8's. The one that differs is the time that the RTL
simulation took (1.19 s against 1.43 s).

The project's own scripts in the same target, as they printed:

.. list-table::
   :header-rows: 1

   * - script
     - 1.0
     - 1.1
     - 1.2
   * - ``make clock-tree-report``, pix_clk at slow
     - 1.919 to 2.498 ns, skew 0.579 ns
     - 1.963 to 2.550 ns, skew 0.587 ns
     - 1.963 to 2.551 ns, skew 0.588 ns
   * - the same at fast
     - 0.849 to 1.218 ns, skew 0.369 ns
     - 0.873 to 1.243 ns, skew 0.370 ns
     - 0.873 to 1.243 ns, skew 0.370 ns
   * - SRAM clock pins ahead of the registers' mean, slow
     - 0.432 to 0.529 ns
     - 0.459 to 0.557 ns
     - 0.460 to 0.557 ns
   * - cfg_clk registers at slow
     - 356, 1.657 to 2.013 ns
     - 405, 1.661 to 2.222 ns
     - 405, 1.661 to 2.222 ns
   * - ``make routed-timing-report``
     - ``alias_recursion slack 1.238 ns``
     - ``alias_recursion slack 1.231 ns``
     - ``alias_recursion slack 1.241 ns``
   * - ``scripts/check_floorplan.py``
     - 0 failed; 8 chains of 464 to 465 flops
     - 0 failed; 8 chains of 476 to 477 flops
     - 0 failed; 8 chains of 476 to 477 flops, 70 spare flops in none
   * - farthest port registers (``s_axis``, ``m_axis``, ``s_axil``)
     - 102, 147, 132 um
     - 102, 147, 132 um
     - 102, 147, 132 um
   * - four-state simulation
     - ``FOURSTATE PASS`` (1.0 RTL)
     - ``FOURSTATE PASS`` (1.1 RTL)
     - ``FOURSTATE PASS`` (1.1 RTL)
   * - ``make scan-sim`` on the final netlist
     - ``scan shift PASS: 8 chains, 3714 flops``
     - ``scan shift PASS: 8 chains, 3812 flops``
     - ``scan shift PASS: 8 chains, 3812 flops``
   * - ``make spare-check``
     -
     -
     - ``spare check: PASS`` (six checks ok)

The spare check printed the same table as on O8's database:

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - count
     - area (um2)
     - farthest cell (um)
   * - sdfrbpq
     - ``sg13g2_sdfrbpq_1``
     - 70
     - 4,445.3
     - 132.9
   * - nand2
     - ``sg13g2_nand2_1``
     - 70
     - 508.0
     - 136.2
   * - nor2
     - ``sg13g2_nor2_1``
     - 70
     - 508.0
     - 136.3
   * - inv
     - ``sg13g2_inv_1``
     - 70
     - 381.0
     - 132.6
   * - mux2
     - ``sg13g2_mux2_1``
     - 70
     - 1,270.1
     - 136.7
   * - a21oi
     - ``sg13g2_a21oi_1``
     - 70
     - 635.0
     - 134.6
   * - o21ai
     - ``sg13g2_o21ai_1``
     - 70
     - 635.0
     - 135.7
   * - xor2
     - ``sg13g2_xor2_1``
     - 70
     - 1,016.1
     - 138.0
   * - xnor2
     - ``sg13g2_xnor2_1``
     - 70
     - 1,016.1
     - 134.1
   * - buf
     - ``sg13g2_buf_2``
     - 70
     - 635.0
     - 139.3
   * - tielo, tiehi
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 210, 56
     - 1,524.1, 406.4
     -
   * - total
     -
     - 966
     - 12,980.2
     -

The spares take 2.08% of 1.1's standard-cell area (624,888 um2), and every
standard cell of 1.1 lies within 139.3 um of a spare of each kind.

The frozen layout
-----------------

``frozen`` in ``signoff/pennon_hdr_eco2.toml`` compares 1.2's final
database with 1.1's (``[frozen] start``). Both 1.2 runs printed::

    netlist    0 changes   (frozen.except allows 966 changes)
    clock_tree 0 changes   (frozen.except allows 70 changes)
    placement  0 changes
    pins       0 changes
    pin_order  0 changes
    outline    0 changes
    listed     0 frozen.except names that match no change

The 966 allowed netlist changes are the spare and tie cells. The 70 on the
clock tree are the spare flops: ``frozen`` counts every added flop there,
though their clock pins sit on tie-low cells. The figures, against the goals set before the first ECO 2
run (``cells_added`` raised from 963 to 966 after run O7, as
``runs/13_eco2.rst`` says):

.. list-table::
   :header-rows: 1

   * - figure
     - run P
     - goal
   * - cells added
     - 966
     - at most 966
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0 each
   * - nets rerouted
     - 481
     - at most 600

What 1.2 cost against 1.1
-------------------------

Sign-off figures of run P's 1.1 and 1.2 sign-offs. They equal run N's
(1.1) and run O8's (1.2), since the databases are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
     - change
   * - setup, func, slow / typical / fast
     - +0.4218 / +1.9390 / +2.6884 ns
     - +0.4218 / +1.9384 / +2.6880 ns
     - 0 / -0.6 / -0.4 ps
   * - hold, func, fast / typical / slow
     - +0.1011 / +0.1709 / +0.2799 ns
     - +0.1011 / +0.1709 / +0.2799 ns
     - none
   * - setup, shift, slow
     - +10.3745 ns
     - +10.3743 ns
     - -0.2 ps
   * - ``alias_recursion`` at slow (own report)
     - +1.231 ns
     - +1.241 ns
     - +10 ps
   * - clock skew (sign-off), insertion mean at slow
     - 0.5594 ns, 2.0816 ns
     - 0.5599 ns, 2.0817 ns
     - +0.5 ps, +0.1 ps
   * - pix_clk skew (own report, limit 0.6 ns)
     - 0.587 ns
     - 0.588 ns
     - +1 ps
   * - port-register skew, clock-pin slew at typical
     - 0.335 ns, 83.7 ps
     - 0.335 ns, 83.7 ps
     - none
   * - power on the workload, leakage
     - 39.60 mW, 11.27 uW
     - 39.61 mW, 11.41 uW
     - +0.01 mW, +0.14 uW
   * - static IR drop, DRC markers
     - 0.167%, 0
     - 0.167%, 0
     - none
   * - cell area, placed cells
     - 624,888 um2, 40,788
     - 637,869 um2, 41,754
     - +12,981 um2, +966
   * - wire length
     - 2.39224e6 um
     - 2.40149e6 um
     - +0.4%

The spares cost no setup slack at slow and no hold. Typical setup lost
0.6 ps. The project's own skew report gained 1 ps, which leaves 12 ps to
the specification's 0.6 ns. The wire lengths are the ``wire_length_um``
figures of ``runs/signoff.csv``.

Step 2: ``signoff run --release``
---------------------------------

Command, in the same clone, once step 1 had ended::

    signoff run signoff/pennon_hdr_eco2.toml -j 8 --release --out build/signoff-eco2-release

It ran from 22:39:25 to 22:50:49 UTC and gave::

    SIGNOFF PASS pennon_hdr_eco2: 31 passed; not applicable: rebuilt, levels, faults

``report.json`` has ``release = true`` and an empty ``not_run``.
``record`` passed 17 of 17 against run O8's rows of ``runs/signoff.csv``,
and ``frozen`` and the goals printed the figures of step 1. As for the
earlier releases, the ``--release`` DRC leaves out the kit's extra rules
(``this is a release of over 10,000 cells``). It took 676 s and found no
marker, and step 1's DRC had run the extra rules.

Views and excerpts of the release
---------------------------------

``make views RUN=P`` ran in the same clone from 22:52 to 23:04 UTC, after
the release run. It wrote and checked the views of all three releases, and
its checks printed the same lines for each::

    check_lef: 0 problems
    check_liberty: 3 models, 261 arcs, 206 delays compared across corners, 0 problems
    check_handoff_sdc: func, 1068 port checks equal at slow typ fast, 0 problems
    check_handoff_sdc: shift, 1068 port checks equal at slow typ fast, 0 problems

The views of 1.2 were compared with those that ``make views-1.2 RUN=O8``
wrote from O8's database. The LEF, the netlist and the three Liberty models
are the same byte for byte. The hand-off SDC files and the manifest differ
only in the run and commit that they name, and the SPEF files only in their
``*DATE`` line. The GDS differs in 1,242 bytes. A short script run here
(not committed) read both GDS files record by record and hashed every
record except the dates in BGNLIB and BGNSTR, and the two hashes were
equal. So the layout's content is O8's, and only the 207 date records
differ.

``make release-changes-1.2`` and ``make spare-check
SPARE_DOC=doc/integration.rst RUN=P`` rewrote the three generated 1.2
tables of ``doc/integration.rst``. Only their run and commit labels
changed.

``make timing-excerpts EXCERPT_STEM=eco2
EXCERPT_SPEF=build/signoff-eco2/parasitics`` on run P's database gave the
four excerpts of ``runs/excerpts/1.2``, byte for byte from their first
line.

What was not checked
--------------------

- The tool's notes of release 1.0 (``runs/10_release.rst``) hold for 1.2:
  no density check (no metal fill), one ``rtl`` compare point
  (``u_merge.scale_short_chroma1_q[24]``) rests on 20,000 random cycles,
  the shift-mode reset crossing is listed and not verified, glitch power
  is left out, and the IR drop is static.
- The ``--release`` DRC leaves out the kit's extra rules. Step 1's DRC ran
  them on all three layouts.
- ``frozen`` does not compare filler cells. ECO 2 removes the fillers
  under the clusters and fills again with ``ECO2_FILLER_`` names.
- No spare has been used yet. A metal-only change that wires one in has
  its own timing, which these runs don't judge.
- ``signoff run --release`` ran on 1.2 alone. 1.0's and 1.1's release
  runs are run I's and run N's, on the same databases.

CI after the release
--------------------

``.ci/run`` ran in a clean clone of 986535f (this record's README commit)
with an empty ``HOME``, from 23:05 to 23:12 UTC. It printed ``10 passed, 0
failed``, and its last step was ``signoff run signoff/pennon_hdr_eco2.toml
--only lock``.
