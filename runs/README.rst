Runs
====

One row per run that decided something. Runs J to M are the ECO of release
1.1 on 1.0's final database, and the ``pennon_hdr_eco1`` rows of
``signoff.csv`` are run M's. ``signoff.csv`` holds the main
figures of run H, written by ``make signoff SIGNOFF_ARGS=--record``. Run I,
the 1.0 release run, compared its figures with the file and matched all 17.
Run N, the 1.1 release run, compared both designs' figures with it. Runs O1 to O8 are
ECO 2 (release 1.2's spares) on 1.1's final database, and the ``pennon_hdr_eco2`` rows are
run O8's. Run P, the 1.2 release run, compared all three designs' figures with the file
and matched 17 of 17 on each. Runs Q1 to Q6 are ECO 3 (release 1.3's lock, in metal alone)
on 1.2's final database, and the ``pennon_hdr_eco3`` rows are run Q6's. Run R, the 1.3
release run, compared all four designs' figures with the file and matched 17 of 17 on each. Runs S and T
are release 1.4, laid out afresh from its RTL: S is the development build and T the
clean ``make signoff`` of the release commit, whose ``--record`` renewed the
``pennon_hdr`` rows, which until then held run H's figures of release 1.0. Timing is at the slow corner
(setup) and the fast corner (hold) with the functional constraints, 5% OCV
and 260 ps setup uncertainty, and ideal clocks before the clock tree. Area
is standard-cell area without the six macros (900,614 um2).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, FILTERS 2, 3, 4
     - 1d7b3f3
     - synthesis
     -
     -
     -
     -
     -
     - 435,390 / 506,492 / 574,311
     - :doc:`01_first_synthesis`
   * - place, FILTERS 3
     - 1d7b3f3
     - detailed placement
     - -0.172
     - -0.864
     - not read
     - not run
     - not run
     - not recorded
     - :doc:`02_placement`
   * - place, FILTERS 2
     - c73cd6f
     - detailed placement
     - -1.323
     - -8.482
     - not read
     - not run
     - not run
     - not recorded
     - :doc:`02_placement`
   * - place, FILTERS 2, alias sums registered
     - 83c65b5
     - detailed placement
     - +0.185 (worst slack)
     - 0
     - -0.264
     - 0 (trial global route)
     - not run
     - 538,550
     - :doc:`02_placement`
   * - route and sign-off, run A
     - 83c65b5 and the hooks of about 23:00
     - GDS, whole sign-off
     - -1.348 (sign-off)
     - -4.56 over 11 endpoints
     - -0.117 at fast, -0.205 at slow
     - 0
     - 0 (router); deck not finished
     - 609,332
     - :doc:`03_first_routed`
   * - register match, FILTERS 2
     - 2d76f3c
     - synthesis, rtl check
     -
     -
     -
     -
     -
     - 517,486 (synthesis)
     - :doc:`04_rtl_match`
   * - clock trunk, stock tree against trunk
     - a9fdb62 and 33f30e7
     - global route
     - -0.040 and +0.004 (after the route repair)
     - -0.040 (one endpoint) and 0
     - +0.031 and +0.032 (after the route repair)
     - 0 and 0
     - not run
     - not recorded
     - :doc:`05_clock_trunk`
   * - run C, stock tree, one repair round on the routed database
     - a9fdb62 and the first repair stage
     - repaired routed database
     - -0.084 (flow, router extraction)
     - not read
     - -0.056 (flow)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`06_routed_repair`
   * - run D, RTL after the register clean-up, two repair rounds
     - 139aeef
     - final database, partial sign-off
     - -1.091 (sign-off)
     - -2.996 over 10 endpoints
     - +0.060 (sign-off)
     - 0
     - 0 (router); deck not run
     - not recorded
     - :doc:`06_routed_repair`
   * - run E, clean ``make signoff``, designed trunk, one repair round
     - 019cf9a, continued at a289092
     - GDS, whole sign-off
     - +0.080 (sign-off)
     - 0
     - +0.001 at fast, +0.268 at slow
     - 0
     - 0 (router before the repair); 3 M5.d on the final GDS
     - 601,118
     - :doc:`07_clean_signoff`
   * - run F, port registers at their pins, scan enable tree, skew trimmed in the first repair round
     - 471cc34 to 6967e06, from a copy of the working tree
     - final database, sign-off without drc, mutants, coverage
     - -0.321 (sign-off)
     - -0.387 over 4 endpoints
     - +0.067 at fast (flow, sign-off's extraction)
     - 0
     - 0 (router); front, wells and back groups clean
     - not read
     - :doc:`08_closure`
   * - run F, second and third rounds tried outside make
     - f6e63a9, 2054d44, d41610b
     - repaired routed database, sign-off slack, clocks, electrical, antenna
     - +0.403 (sign-off)
     - 0
     - +0.098 at fast (sign-off)
     - 0
     - 0 (router)
     - not read
     - :doc:`08_closure`
   * - run G, clean ``make signoff``
     - f6e63a9, then 2054d44
     - stopped in the flow both times
     -
     -
     -
     -
     -
     -
     - :doc:`08_closure`
   * - run H, clean ``make signoff``, three repair rounds
     - d41610b
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.363 (sign-off)
     - 0
     - +0.098 at fast, +0.247 at slow
     - 0
     - 0
     - 610,366
     - :doc:`09_closing_run`
   * - run I, release 1.0: clean ``make signoff``, then ``signoff run --release``
     - 329dce0 (release 1.0)
     - GDS, whole sign-off and release run, SIGNOFF PASS in both
     - +0.363 (sign-off)
     - 0
     - +0.098 at fast, +0.247 at slow
     - 0
     - 0
     - 610,366
     - :doc:`10_release`
   * - run J, ECO 1 by fan-in cones from the 1.1 netlist
     - 6b1986e
     - patch placed, detailed routing stopped at 3,743 violations
     -
     -
     -
     -
     - not run
     -
     - :doc:`11_eco1`
   * - run K, ECO 1 as a small patch
     - 54737d2
     - GDS, sign-off stopped in DRC: clock-pin slew at typical failed
     - +0.42 (flow)
     -
     - +0.101 (flow)
     - 0
     - none in 7 of 9 rule groups
     -
     - :doc:`11_eco1`
   * - run L, buffers placed among the legal patch
     - be0a5ee
     - GDS, sign-off stopped: capacitance, clock-pin slew, frozen failed
     - +0.412 (flow)
     -
     - +0.101 (flow)
     - 0
     - not run
     -
     - :doc:`11_eco1`
   * - run M, release 1.1 development database
     - f604a65
     - GDS, whole sign-off, SIGNOFF PASS (``make signoff-1.1``)
     - +0.422 (sign-off)
     - 0
     - +0.101 at fast, +0.280 at slow
     - 0
     - 0
     - 624,888
     - :doc:`11_eco1`
   * - two clean ``make signoff`` attempts for 1.1
     - 549a87d, 8d2de32
     - stopped in ``make`` after 1.0's flow: rules of ``eco/eco1.mk``
     -
     -
     -
     -
     -
     -
     - :doc:`12_release_1_1`
   * - run N, release 1.1: clean ``make signoff`` of both releases, then ``signoff run --release`` on both
     - 0150b1f (release 1.1)
     - both GDS, whole sign-off and release runs, SIGNOFF PASS for ``pennon_hdr`` and ``pennon_hdr_eco1``
     - +0.363 (1.0), +0.422 (1.1), sign-off
     - 0
     - 1.0: +0.098 at fast, +0.247 at slow; 1.1: +0.101, +0.280
     - 0
     - 0
     - 610,366 (1.0), 624,888 (1.1)
     - :doc:`12_release_1_1`
   * - runs O1 to O3, ECO 2 (release 1.2 spares)
     - 78f3ef1 and edits
     - stopped in ``make eco2``: dont_touch before connection, supply pins skipped, tie nets named as their cells
     -
     -
     -
     -
     -
     -
     - :doc:`13_eco2`
   * - runs O4 to O7, ECO 2 with the first plan
     - 78f3ef1 to 7f7dea6
     - GDS (O4, O7); O5 and O6 stopped on an antenna violation; spare check failed on flop coverage (151.8 um)
     - passed (figures lost when the run was stopped)
     - 0
     - passed
     - 0
     - stopped unfinished
     - 637,847
     - :doc:`13_eco2`
   * - run O8, release 1.2 development database
     - abafdee
     - GDS, whole sign-off, SIGNOFF PASS (``make signoff-1.2``)
     - +0.422 (sign-off)
     - 0
     - +0.101 at fast, +0.280 at slow
     - 0
     - 0
     - 637,869
     - :doc:`13_eco2`
   * - run P, release 1.2: clean ``make signoff`` of all three releases, then ``signoff run --release`` on 1.2
     - 18929cb (release 1.2)
     - three GDS, three whole sign-offs, SIGNOFF PASS for ``pennon_hdr``, ``pennon_hdr_eco1`` and ``pennon_hdr_eco2``
     - +0.363 (1.0), +0.422 (1.1), +0.422 (1.2), sign-off
     - 0
     - 1.0: +0.098 at fast, +0.247 at slow; 1.1 and 1.2: +0.101, +0.280
     - 0
     - 0
     - 610,366 (1.0), 624,888 (1.1), 637,869 (1.2)
     - :doc:`14_release_1_2`
   * - runs Q1 to Q3, ECO 3 routing (release 1.3 lock)
     - 3c7378a and edits
     - route of the touched nets: 13 to 24 violations at spare pins, a crash in the router's pin-access update from a database session, 0 violations from DEF with 12 access points and 3 nets released
     -
     -
     -
     -
     - 0 (router)
     - 637,869
     - :doc:`15_eco3`
   * - run Q4, ECO 3 first database
     - f1cbfad
     - GDS, sign-off without ``drc``: routing (9 spacing violations), goals (45 nets rerouted, goal 42), bench and gate simulation (stale 1.3 sources) failed
     - +0.421 (sign-off)
     - 0
     - +0.101 at fast
     - 0
     - 9 (sign-off's router check)
     - 637,869
     - :doc:`15_eco3`
   * - run Q5, ECO 3 rounds without keep-out
     - f1cbfad and edits
     - stopped in round 0 on a clock net that may not give way
     -
     -
     -
     -
     - 9 (router's checker)
     - 637,869
     - :doc:`15_eco3`
   * - run Q6, release 1.3 development database
     - 92ae9cf
     - GDS, every sign-off check passes (29 of 29, then ``drc``), own scripts pass
     - +0.421 (sign-off)
     - 0
     - +0.101 at fast, +0.280 at slow
     - 0
     - 0 (router's checker, ``drc``)
     - 637,869
     - :doc:`15_eco3`
   * - run R, release 1.3: clean ``make signoff`` of all four releases, then ``signoff run --release`` on 1.3
     - a4ba612 (release 1.3)
     - four GDS, four whole sign-offs, SIGNOFF PASS for ``pennon_hdr``, ``pennon_hdr_eco1``, ``pennon_hdr_eco2`` and ``pennon_hdr_eco3``
     - +0.363 (1.0), +0.422 (1.1, 1.2), +0.421 (1.3), sign-off
     - 0
     - 1.0: +0.098 at fast; 1.1 to 1.3: +0.101
     - 0
     - 0
     - 610,366 (1.0), 624,888 (1.1), 637,869 (1.2, 1.3)
     - :doc:`15_eco3`
   * - run S, release 1.4 development: new RTL laid out afresh (S1 to S6)
     - 6e104fd to 59fb593
     - final database and part of a sign-off
     - +0.405 (flow, repaired); sign-off not reached
     - 0
     - +0.100 (flow)
     - 34 in S3, 0 from S4
     - not reached; ``clocks`` failed on one clock pin in S6
     - not recorded
     - :doc:`16_release_1_4`
   * - run T, release 1.4: clean ``make signoff`` of ab06ab2
     - ab06ab2 (release 1.4)
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.410, sign-off
     - 0
     - +0.093 at fast
     - 0
     - 0
     - 630,800
     - :doc:`16_release_1_4`

