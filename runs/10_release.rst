Release run I
=============

Run I is the release 1.0 run. It was made from a clean clone of commit
329dce0 with its build folder linked to an empty folder. The record first
said that the commit carries the tag ``v1.0``. The repository as kept holds
no tag, so release 1.0 is named by its commit. That commit differs from d41610b, the commit of run H, only in
``README.md``, ``runs/``, ``doc/integration.rst`` and ``runs/signoff.csv``.

Step 1: ``make signoff NUM_CORES=8``
------------------------------------

This is the whole flow from synthesis, with the three repair rounds on the
routed database, followed by the whole sign-off and the project's own
scripts. It ran uninterrupted from 15:01 to 18:09 UTC (3 hours 8 minutes;
peak memory 5.5 GB). ``--record`` was not given, so the ``record`` check
compared the run's figures with ``runs/signoff.csv`` from run H. The
target ended with ``signoff target: status 0``, and the verdict was::

    SIGNOFF PASS pennon_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed 17 of 17 items. DRC took 7,842 s, against run H's
5,474 s. The flow took 52 minutes to the final database.

The repair rounds printed the same lines as they did in run H::

    5_4_eco  Routed: setup 0.217 ns, hold 0.048 ns, slew 35, capacitance 1.
    5_4_eco  pix_clk registers from 1.840 to 2.487 ns on extracted parasitics.
    5_4_eco  341 skew buffers added on the routed tree.
    5_4_eco  Repaired: setup 0.405 ns, hold 0.100 ns, slew 2, capacitance 1.
    5_5_eco  Routed: setup 0.358 ns, hold 0.079 ns, slew 7, capacitance 1.
    5_5_eco  Repaired: setup 0.418 ns, hold 0.100 ns, slew 7, capacitance 1.
    5_6_eco  Routed: setup 0.090 ns, hold 0.100 ns, slew 7, capacitance 1.
    5_6_eco  Repaired: setup 0.403 ns, hold 0.100 ns, slew 7, capacitance 1.

The final database has the same SHA-256 as run H's
(``95ef910a...f4f3cb1``, from the two views manifests). So the flow rebuilt
run H's layout bit for bit at 8 threads. Every figure of ``report.json``
that run H's record quotes is equal in run I: setup +0.363 ns (func,
slow), hold +0.098 ns (fast) and +0.247 ns (slow), clock skew 0.551 ns,
port skew 0.207 ns, clock-pin slew 73.2 ps, 39.35 mW, IR drop 0.167%
(2.00 mV), 40,888 cells after synthesis and 40,067 placed, 610,366 um2 of
standard cells, 55.96% utilization, 0 router and 0 DRC markers.

The project's own scripts in the same target, as they printed:

- ``make clock-tree-report`` on sign-off's SPEF: pix_clk insertion 1.919
  to 2.498 ns at slow (0.849 to 1.218 ns at fast), skew 0.579 ns (0.369 ns
  at fast), and the SRAM clock pins 0.432 to 0.529 ns ahead of the
  registers' mean at slow.
- ``make routed-timing-report``: ``alias_recursion slack 1.238 ns``.
- ``scripts/check_floorplan.py``: ``check_floorplan: 0 failed``. The farthest
  port registers are 102 um (``s_axis``), 147 um (``m_axis``) and 132 um
  (``s_axil``) from their pins.
- ``make fourstate``: ``FOURSTATE PASS: no unknown control output in 400
  cycles after reset``.
- ``make scan-sim``: ``scan shift PASS: 8 chains, 3714 flops``.

Step 2: ``signoff run signoff/pennon_hdr.toml --release``
---------------------------------------------------------

Command: ``signoff run signoff/pennon_hdr.toml -j 8 --release --out
build/signoff-release``, in the same clone, on the files that step 1 had
built. It was started at 17:59 UTC. At that time step 1 had finished
every check except its DRC and its own scripts, and the flow results were
final. It ended at 18:08 UTC (9.5 minutes). The verdict::

    SIGNOFF PASS pennon_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` has ``release = true`` and no check left out
(``not_run`` is empty). The ``--release`` DRC took 567 s. As its note
says, ``the kit's extra rules were not run: this is a release of over
10,000 cells``. Step 1's DRC ran the extra rules, and they passed with no
marker.

What the tool's notes leave out
-------------------------------

Both runs print these notes. Each says what a check did not judge:

- ``density was not checked``. The GDS has no metal fill. The kit's density
  rules apply to the chip after fill, so the top level must fill over the
  block.
- ``rtl``: ``not a full proof: 1 of 13021 compare points rest on 20000
  random cycles (u_merge.scale_short_chroma1_q[24])``. That one register bit
  is compared by simulation, not proved.
- ``crossings``: ``listed with a reason, and not verified: other/pix_rst_n``.
  This is the shift-mode reset path, which the ``[[crossing]]`` entry
  describes and the tool does not check.
- ``power``: the activity comes from a run without cell delays, so glitch
  power is left out. ``ir``: the drop is static, with ideal supplies on the
  TopMetal1 pin shapes.
- ``mutants``: survivors 11, 95 and 104, the three explained in
  ``tests/README.md``.

Views of the release
--------------------

``make views RUN=I`` (2 minutes 50 seconds) and ``make integration-tables``
ran in the same clone after step 1. Every check of the views passed. The
generated tables of ``doc/integration.rst`` differ from run H's only in
their run and commit labels. Against run H's views, the LEF, the netlist
and the three Liberty models are byte for byte equal. The SPEF files differ
only in their date line, and the SDC files only in the run and commit named
in their header. KLayout's ``strmcmp`` finds the two GDS files equal in
layout, although 1,236 of their bytes differ. The byte differences were not
examined further; the GDS header records a write time. ``doc/figures``
keeps run H's pictures, which show the same database.
