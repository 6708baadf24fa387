ECO 2: spare cells for release 1.2
==================================

Release 1.2 adds spare cells to release 1.1's final database, so that a
later fix can be made in metal alone. It changes no function: the RTL,
model, bench and ``INFO.REVISION`` are 1.1's, and no 1.1 cell or connection
changes. ``make eco2`` runs ``eco/eco2.tcl`` on a copy of 1.1's final
database, and ``signoff/pennon_hdr_eco2.toml`` signs it off against that
database.

The plan
--------

The plan was made before any spare was placed, from a query of 1.1's final
database (``scripts/spare_query.tcl``) by ``eco/eco2_plan.py``, and is
committed as ``eco/eco2_plan.json``. ``make eco2`` writes it again from the
rebuilt 1.1 database and stops if it differs.

- Kinds, from 1.1's own cell mix: ``sg13g2_sdfrbpq_1`` (the design's scan
  flop, 3,750 in 1.1), ``nand2_1`` (7,134), ``nor2_1`` (2,995), ``inv_1``
  (3,353), ``mux2_1`` (318), ``a21oi_1`` (2,167), ``o21ai_1`` (2,077),
  ``xor2_1`` (1,506), ``xnor2_1`` (3,346) and ``buf_2`` (1,545). A set is
  one of each, 157.9 um2.
- Reach: every standard cell of 1.1 (40,788 cells, fillers and macros
  left out) within 150 um of a spare of each kind, measured centre to
  centre. Cluster centres are planned to cover every cell within 130 um,
  which leaves 20 um for a cluster's own spread.
- Centres: 20 um candidate points outside the SRAMs' blockages and halos,
  with at least 1,200 um2 held only by fillers within 30 um, and a free
  row span for a flop (16.8 um) within 10 um, on the centre's own side of
  the recursion's fence. A greedy cover takes the candidate that covers the
  most cells not yet covered, so centres go where the logic is densest.
  Centres whose cells all lie within another's radius are then dropped,
  and close pairs are merged where one candidate covers what only the pair
  covered. This gave 56 clusters.
- Sets: 2% of 1.1's 624,888 um2 of standard cells gives 70 sets, shared by
  the logic area nearest each centre. Most clusters have one set, and the
  densest two or three.
- Ties: each cluster has its own tie-low cells, one for every eight low
  inputs (three for a set's 23), and one tie-high cell for its flops'
  resets. Fan-out is held to the library's limit of 8.
- Names: ``spare_<cluster>_<kind>_<n>``, with the cluster named by the unit
  that has the most named cells near its centre and numbered west to east
  (``window0`` to ``window15``, ``merge0`` to ``merge9``). One cluster near
  no unit's named cells is named by the die's corner (``northeast0``). A
  tie net is named as its tie cell with ``_net``.

.. list-table:: The plan by unit
   :header-rows: 1

   * - named
     - clusters
     - sets
   * - ``window``
     - 16
     - 18
   * - ``merge``
     - 10
     - 13
   * - ``align``
     - 8
     - 10
   * - ``cfg``
     - 8
     - 10
   * - ``filter``
     - 5
     - 6
   * - ``ingress``
     - 4
     - 4
   * - ``recursion``
     - 2
     - 4
   * - ``chroma``
     - 1
     - 3
   * - ``output``, ``northeast``
     - 1 each
     - 1 each

In all, 700 spares (70 of each kind), 210 tie-low and 56 tie-high cells:
966 cells of 12,980 um2, 2.08% of 1.1's standard-cell area, and 266 tie
nets.

The first plan, used by runs O1 to O7, had no flop-span rule. It had 53
clusters and 963 cells (53 tie-high cells), and the goals in
``signoff/pennon_hdr_eco2.toml`` were set from it before the first ECO run:
``cells_added`` at most 963, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at most 0, and ``nets_rerouted`` at most 600. That is the
263 tie nets and, at ECO 1's rate of 1.24 neighbour nets ripped up for each
new net, about 330 more. After run O7 the flop-span rule was added (see
below), which gave three more clusters, and the ``cells_added`` goal was
raised to 966, the new plan's count. The other goals stand.

Runs O1 to O8: the ECO
----------------------

All ran ``make eco2`` (then ``make eco2-finish``) at 8 threads on 1.1's
final database of run M, which has run N's SHA-256 (``34f51983...``). Each
attempt started again from that database.

- O1 stopped at once with ``ODB-0369``: the script marked each spare
  ``dont_touch`` before connecting its inputs, and a ``dont_touch`` cell
  refuses new connections. The mark now comes after every connection.
- O2 was stopped by hand during extraction. Its ``global_connect`` ran
  after the marking too and skipped every spare (``ODB-0383``), which would
  have left their supply pins off the supply nets. ``global_connect`` now
  runs before the marking.
- O3 routed the tie nets with no violation, but extraction stopped make:
  248 of the 263 tie nets read as open. Each net had the name of its tie
  cell, so the SPEF's internal nodes (``spare_cfg1_tielo_5:72``) read as
  pins of that cell (``STA-1652``). Tie nets are now named with ``_net``
  appended.
- O4 built the whole ECO and GDS. ``frozen`` and ``structure`` passed on
  it (``netlist``, ``clock_tree`` and ``placement`` 0 changes, 963 cells
  added, 483 nets rerouted), but the spare check failed on coverage. One
  cell in the recursion's fence, at (1210.1, 470.6) um, was 151.8 um from
  the nearest spare flop. The flops had landed up to 65 um from their
  cluster's centre (``spare_filter0_sdfrbpq_1``), while the other kinds
  were within 140.2 um of every cell. The sign-off started on O4 was
  stopped.
- O5 placed each cluster's flops first. Detailed routing ended clean, but
  ``check_antennas`` found one violation, on ``out_data[16]``, a 1.1 net
  that the router had moved off a spare's pins (Metal3 area ratio 338
  against 200). The script stopped, as it should.
- O6 ran ``repair_antennas -jumper_only`` and the detailed router again.
  The router kept the net's wires, so the violation stayed.
- O7 also removes the violating net's wires before routing again. The net
  came back clean, and the ECO finished: 0 violations, 0 antenna
  violations, no open net. The spare check still failed on the same cell
  (151.8 um from a flop), since the flops had not moved: no free span
  long enough for a flop lay nearer the centres. The whole sign-off of O7
  is below.
- O8 is O7's script with the second plan, whose centres have room for a
  flop within 10 um.

The spare check was also run on 1.1's own database, as a bad input, with
the plan of O1. It failed as it should::

    FAIL counts: 975
        spare_align0_a21oi_0 of the plan is missing
    ok   placement
    ok   inputs on ties
    ok   outputs open
    ok   off the clock tree
    FAIL coverage within 150 um: 10
        sdfrbpq: a cell at (112.3, 35.9) um is inf um from the nearest
    spare check: FAIL (counts, coverage within 150 um)

Run O8: the development database of release 1.2
------------------------------------------------

Run O8 is ``make eco2-finish`` at commit abafdee, in a clone of that commit
with a copy of the development build folder (1.0's and 1.1's databases of
runs I and M). The ECO printed::

    [INFO FLW-1203] 966 spare and tie cells placed in 56 clusters; 3745 fillers gave way.
    [INFO FLW-1208] Antenna round 0: out_data\[16\] routed again.

Detailed routing ended with 0 violations, ``check_antennas`` with 0 after
the one round, and extraction found no open net. ``make spare-check`` on
the final database passed:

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
     - 1,930.5
     -

Every input is on a tie of its own cluster and no tie drives more than
eight. Every output is open, and no spare shares a net with the design.
A few clusters sit at the die's edge beside lone port buffers, because the
reach rule covers every standard cell.

The project's own scripts on O8's database, with sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - script
     - 1.1 (run N)
     - 1.2 (run O8)
   * - ``make clock-tree-report``, pix_clk at slow
     - 1.963 to 2.550 ns, skew 0.587 ns
     - 1.963 to 2.551 ns, skew 0.588 ns
   * - the same at fast
     - 0.873 to 1.243 ns, skew 0.370 ns
     - 0.873 to 1.243 ns, skew 0.370 ns
   * - SRAM clock pins ahead of the registers' mean, slow
     - 0.459 to 0.557 ns
     - 0.460 to 0.557 ns
   * - cfg_clk registers at slow
     - 405, 1.661 to 2.222 ns
     - 405, 1.661 to 2.222 ns
   * - ``make routed-timing-report``
     - ``alias_recursion slack 1.231 ns``
     - ``alias_recursion slack 1.241 ns``
   * - ``scripts/check_floorplan.py``
     - 0 failed; 8 chains of 476 to 477 flops
     - 0 failed; 8 chains of 476 to 477 flops, 70 spare flops in none
   * - ``make scan-sim`` on the final netlist
     - ``scan shift PASS: 8 chains, 3812 flops``
     - ``scan shift PASS: 8 chains, 3812 flops``

The first run of ``scripts/check_floorplan.py`` on O8 failed with ``chains
hold 3812 of 3882 scan flops``, since it counted the 70 spare flops as scan
flops that a chain should hold. The check now counts them apart and fails
if any of them is in a chain. It was seen to fail on a copy of O8's
database with ``spare_align0_sdfrbpq_0`` stitched into chain 0 by hand::

    FAIL  8 chains of 476 to 478 flops (want 8, within one)
    FAIL  chains hold 3813 of 3812 scan flops
    FAIL  70 spare flops, 1 of them in a chain ['spare_align0_sdfrbpq_0']
    check_floorplan: 3 failed

Run O8's sign-off
-----------------

``make signoff-1.2 NUM_CORES=8 SIGNOFF_ECO2_ARGS=--record`` ran from 16:22
to 18:27 UTC on O8's database, with the floorplan check of the commit after
abafdee. It ended with status 0, and the sign-off verdict was::

    SIGNOFF PASS pennon_hdr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote the 15 figures of the 1.2 rows of ``runs/signoff.csv``.
DRC with the kit's extra rules took 6,899 s and found no marker. ``frozen``
kept ``netlist``, ``clock_tree``, ``placement``, ``pins``, ``pin_order``
and ``outline`` unchanged but for the ``spare_*`` names, and the goals gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run O8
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

What the spares cost against 1.1 (run N's sign-off figures):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup, func, slow / typical / fast
     - +0.4218 / +1.9390 / +2.6884 ns
     - +0.4218 / +1.9384 / +2.6880 ns
   * - hold, func, fast / typical / slow
     - +0.1011 / +0.1709 / +0.2799 ns
     - +0.1011 / +0.1709 / +0.2799 ns
   * - setup, shift, slow
     - +10.3745 ns
     - +10.3743 ns
   * - clock skew (sign-off), insertion mean at slow
     - 0.5594 ns, 2.0816 ns
     - 0.5599 ns, 2.0817 ns
   * - port-register skew, clock-pin slew at typical
     - 0.335 ns, 83.7 ps
     - 0.335 ns, 83.7 ps
   * - power on the workload, leakage
     - 39.60 mW, 11.27 uW
     - 39.61 mW, 11.41 uW
   * - IR drop, DRC markers
     - 0.167%, 0
     - 0.167%, 0
   * - cell area, placed cells
     - 624,888 um2, 40,788
     - 637,869 um2, 41,754

The timing views move by at most 30 ps (``s_axil_araddr[3]`` setup at
slow), and the abstract LEF is unchanged (``make views-1.2 RUN=O8``, whose
LEF, Liberty and hand-off SDC checks found 0 problems). The 1.2 excerpts in
``runs/excerpts/1.2`` have 1.1's worst func and shift paths.

Not checked in these runs
-------------------------

Run P (``runs/14_release_1_2.rst``) has since done all three items below:
a clean ``make signoff`` of commit 18929cb, ``signoff run --release`` on
its 1.2 database, and a final database with O8's SHA-256.

- One uninterrupted ``make signoff`` of one commit that builds 1.0, 1.1
  and 1.2 from an empty build folder, with ``record`` comparing all three
  designs' figures with ``runs/signoff.csv``.
- ``signoff run --release`` on a 1.2 database of such a run. On O8's
  database, ``signoff run signoff/pennon_hdr_eco2.toml -j 8 --release``
  ran from 18:28 to 18:50 UTC and gave ``SIGNOFF PASS pennon_hdr_eco2: 31
  passed; not applicable: rebuilt, levels, faults``, with ``record`` 17 of
  17 against the rows that O8's sign-off wrote.
- That ``make eco2`` repeats bit for bit at 8 threads. O8 ran once.
