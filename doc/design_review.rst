Plan review
===========

The plan was checked against the hand-off sheet by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second pass did the same on the arithmetic and the reset and
configuration rules. Each fault below has a failing case, the fix that went
into the specification, and the test or run that covers it. Test names are
the bench runs in ``design.json`` (``+test=NAME``) and the scripts under
``scripts/``. Rows T, U and V review the changes of releases 1.1 to 1.3,
which were made as ECOs on the layout before them. The ECO targets and the
``eco1`` and ``eco3`` source checks that they name run at commit a4ba612,
since release 1.4 is laid out afresh from its RTL. Rows W are the three
faults of release 1.3 that release 1.4 mends.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - ``cfg_rst_n`` asserted about 2 ns before the ``pix_clk`` edge that
       loads the shadows. Configuration registers cleared at once change
       inside the shadows' setup window, so some shadows take old values,
       some the defaults, and some go metastable. ``pix_rst_n`` against a
       ``STATUS`` clear crossing to ``cfg_clk`` is the same.
     - Registers that cross to the other clock take their own domain's
       synchronized reset as data, and the synchronizer clocks assertion
       as well as release (see S3).
     - bench ``reset_sweep`` (each reset asserted in every cycle of a shadow
       load and of a status clear), ``crossings`` in sign-off, ``make
       reset-crossings`` (every register that reaches the other clock or a
       handshake port)
   * - R2
     - medium
     - Short rows 0 and 1 cannot produce output, since their window needs
       rows -4 to -1, yet the plan gave a beat per sample on every short
       row. The beat count behind the throughput figure was wrong.
     - Output row ``y`` leaves during short row ``y+2``, rows ``H-2`` and
       ``H-1`` during the replay. A frame gives ``H x W`` beats.
     - bench ``workload`` (beat count, ``FIGURE pixels_per_cycle``),
       ``gatesim`` from random SRAM contents
   * - R3
     - medium
     - A frame longer or shorter than ``HEIGHT``. With 720 set and 960 sent,
       row 720 overwrote a row still in the window with no error. With 960
       set and 720 sent, output rows 718 and 719 were never sent. A start
       of frame during the replay loaded new shadows under it.
     - Rows are counted against the height. A row beyond it is neither
       stored nor output, early and replay starts of frame are errors with
       stated outputs, and shadows load only at a start of frame in
       ``WAIT``.
     - bench ``errors``, ``blanking`` and ``update``
   * - R4
     - medium
     - ``cfg_rst_n`` alone after a read was accepted cleared ``rvalid``
       while the master waited, so the master hung. ``pix_rst_n`` dropped
       ``m_axis_tvalid`` at any time in the cycle, and a start of frame in
       the first cycle after release was lost with its frame.
     - Port valid and ready registers reset synchronously. ``cfg_rst_n``
       also resets the SoC's master. The cycle at which each ready rises
       is stated, and a frame started before ``s_axis_tready`` rises is
       dropped.
     - bench ``pix_reset``, ``cfg_reset``
   * - R5
     - medium
     - SRAM input hold at the slow corner: ``A_DIN`` needs 1.06 to 1.08 ns
       after the clock, while a scan flop and one delay cell give 0.90 ns
       after the 5% early derate. At the fast corner 0.40 ns against 0.46 ns.
       About 410 inputs would need two delay cells.
     - Macro clock pins are tapped about 0.4 ns ahead of their registers.
     - ``make clock-tree-report`` and the routed sign-off timing at slow and
       fast corners: in run A the SRAM clock pins lead the register mean by
       0.42 to 0.48 ns, and none of the 20 worst hold endpoints at the fast
       corner is an SRAM input
   * - R6
     - medium
     - Cell count: 33,650 plus 4,000 at ``FILTERS = 3``, and about 1,270 tie
       cells for the macros' constant inputs, put ``FILTERS = 3`` near 39,300
       and ``FILTERS = 2`` near 33,800, both over 31,000.
     - Tie cells shared, at most eight pins each. The first synthesis sets
       ``FILTERS``.
     - cell counts at synthesis and placement in ``runs/``
   * - R7
     - medium
     - A 2,070 x 1,380 um core with a uniform 17.5 um margin gives a
       2,105 x 1,415 um die, 1.488:1, which would be frozen at RTL freeze.
     - Die and core areas are given explicitly, with margins that make the
       die exactly 3:2.
     - ``scripts/check_floorplan.py``
   * - R8
     - medium
     - Sensor pins in the southern half of the west edge faced RB3 and
       channel B, where pins can only be reached through the margin or the
       full channel.
     - Sensor pins below the row-buffer column.
     - ``scripts/check_floorplan.py``
   * - R9
     - low
     - The chroma alignment macro holds four pixels a word, not five, so a
       row needs 320 words, and its words line up with the luma words only
       every 20 pixels.
     - Both alignment macros hold four pixels a word, with their own
       counters.
     - bench ``workload`` at the full 1280 width
   * - S1
     - high
     - Demodulating by a carrier and averaging a pair within one row cannot
       separate the two chroma. A flat red patch (R = 1000, G = B = 0) gave
       500 and 0 on alternate rows for one chroma, where 250 is right on
       every row, and a model written from the same plan agreed with it.
     - Each pair's two residuals are solved for both chroma, with the sign
       of the row: ``C1 = -R1`` or ``-R0``, ``C2 = rnd(s (R0 + R1), 1)``.
     - bench ``blanking`` (flat red patch), ``model/test_model.py``
   * - S2
     - high
     - The merge weight came from long luma alone. A red signal lamp at
       ratio 16 clips only in red in the long exposure, long luma is about
       a quarter of full scale, and the clipped long exposure was used:
       luma about 1,024 where 4,000 is right.
     - Clipped raw samples are marked at ingress, any mark in the 5x5
       window sets the pixel's clip flag, the flag is stored in the chroma
       alignment word, and a set flag gives the short exposure full weight.
     - bench ``blanking`` (red lamp at ratio 16)
   * - S3
     - high
     - A synchronizer that asserts at once feeds registers that take the
       reset as data. ``pix_rst_n`` falling just before an edge reaches
       their D inputs inside the setup window, and flops cleared upstream
       change them too. ``s_axis_tready`` stays high until the next edge, so
       a beat can be accepted by logic already in reset.
     - Both edges of each reset are synchronized, every flop changes on its
       own clock edge, ready and valid outputs are ANDed with the
       synchronized reset, and clock gates are open during reset.
     - bench ``pix_reset``, ``cfg_reset``, ``reset_sweep``; four-state
       simulation ``scripts/fourstate.sh``
   * - S4
     - medium
     - ``pix_rst_n`` pulsed alone while software had written five of a new
       set of coefficients with ``UPDATE`` clear. The plan reloaded the
       shadows from the registers, so every frame ran on a mixture of two
       sets, with no error.
     - A ``pix_clk`` reset returns the shadows to the reset values and
       frames are dropped until a start of frame finds ``UPDATE`` set.
       Configuration writes are refused while ``UPDATE`` is set.
     - bench ``pix_reset`` (half-written set), ``update`` (writes refused
       while ``UPDATE`` is set)
   * - S5
     - medium
     - The two beats of a chroma pair can only leave once the odd pixel's
       window is complete. A latency fixed per pixel breaks when the
       sensor pauses between the two pixels of a pair.
     - The latency is fixed per pair, counted from the odd pixel's tick.
     - bench ``random_a`` and ``random_b`` (gaps inside rows)
   * - S6
     - medium
     - The window of the last two pixels of a row is complete only after
       two more ticks, and the alignment macros' last long words are still
       being written when the short row starts, if the sensor sends rows
       back to back.
     - Two flush ticks follow every row and ``s_axis_tready`` is low for
       eight cycles after each row end, which is the minimum horizontal
       blanking.
     - bench ``blanking`` (exact minimum gaps)

Release 1.1 change
------------------

The per-phase black level of release 1.1 had the same kind of review, with
only the hand-off sheet, the specification, the interface and the change to
work from. The cases worked were a frame that starts while a new level is
written, a reset of either domain in mid-frame, rows that run short or long
and a frame of odd height, and levels at and above the sample. The black
level arithmetic, the phase count across rows, exposures, replay rows and
frames, and the register and shadow timing held in every case. Test names
are the runs of the 1.1 bench (``eco/pennon_hdr_1_1.json``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - medium
     - At ``FILTERS = 2`` a read of ``INFO`` returns 0x00000002 in 1.0 and
       0x00000102 in 1.1, so a 1.0 vector or driver that compares the whole
       word fails, although the change promises that 1.0 software and
       vectors pass unchanged.
     - The specification names ``INFO.REVISION`` as the one read that 1.1
       changes for 1.0 software. The 1.0 ``regmap`` vector holds that read,
       so in 1.1 its sequence opens the ``black_phase`` run with the new
       value, and the bench checks ``FILTERS`` and ``REVISION`` apart.
     - ``black_phase``; ``make eco1-source`` checks that the other eleven
       1.0 runs' vectors come out of the 1.1 model byte for byte, and they
       pass on the 1.1 RTL
   * - T2
     - medium
     - A 1.0 vector that reads a new register's address expects 0 with
       ``SLVERR``. If it wrote 0xFFFFFFFF there, 1.1 would take the write
       and set ``PHASE_EN`` with levels of 4095, blacking out two phases
       after the next ``UPDATE``.
     - The two words sit at 0x34 and 0x38, which no 1.0 vector touches.
       The 1.0 ``regmap`` sequence probes 0x28, 0x2C, 0x30, 0x3C, 0x80 and
       0xFC as unmapped, and these stay unmapped in 1.1. The interface
       states what 1.0 answers at 0x34 and 0x38.
     - ``black_phase`` (reads and writes around 0x34 and 0x38)
   * - T3
     - low
     - After ``PHASE_EN`` was loaded and ``cfg_rst_n`` pulsed with
       ``UPDATE`` clear, 0x34 reads ``PHASE_EN`` as 0 while frames still run
       on the loaded shadows. Reading "while the enable is clear" as the
       register gives 236 for a red sample of 300, and as the shadow 100.
     - The specification states that the shadow of ``PHASE_EN`` decides,
       and that frames run on the shadows until software writes the set
       again and sets ``UPDATE``.
     - ``black_phase`` (``cfg_rst_n`` between frames, ``PHASE_EN`` cleared
       without ``UPDATE``)
   * - T4
     - low
     - No run wrote a new register on the edge where a shadow load clears
       ``UPDATE``, so a design that left 0x34 out of the refusal, or out of
       the ``cfg_rst_n`` reset, passed every run.
     - The ``black_phase`` run writes each word on the edge that clears
       ``UPDATE`` (refused) and on the next ``cfg_clk`` edge (taken), and
       places a ``cfg_rst_n`` with its ``a2`` edge on a shadow load.
     - ``black_phase``

Release 1.2 spares
------------------

Release 1.2 adds spare cells to the 1.1 layout before its base layers are
committed, so that a later fix can be made in metal alone. The population
was planned from a query of 1.1's final database (``eco/eco2_plan.py``,
``eco/eco2_plan.json``) before any spare was placed, and the cases below
were worked against that plan and the layout.

The plan has 56 clusters and 70 sets. A set is one each of
``sg13g2_sdfrbpq_1``, ``nand2_1``, ``nor2_1``, ``inv_1``, ``mux2_1``,
``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``xnor2_1`` and ``buf_2``, the most
used masters of 1.1 for each function (``xnor2_1`` is the third most used
gate). A cluster holds one set, or two or three where the logic nearest
its centre is dense, with three tie-low cells for each set's 23 low inputs
and one tie-high cell for the flops' resets. That is 966 cells and 12,980
um2, or 2.08% of 1.1's 624,888 um2 of standard cells.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - U1
     - high
     - A fix in the merge unit needs an inverter and a flop, but 1.1 has no
       unused cell, so the fix waits for new base layers.
     - Cluster centres are chosen greedily where they cover the most cells
       not yet covered, within 130 um of every standard cell, and close
       pairs are merged where one centre covers both. The 20 um left to the
       150 um reach allows for a cluster's own spread, and each centre has
       a free row span for a flop within 10 um, since a flop needs 16.8 um
       and landed up to 65 um away without one (run O4).
     - ``make spare-check`` (coverage of every kind)
   * - U2
     - high
     - A spare flop on a clock leaf loads the tree and moves skew, and one
       stitched into a chain changes every shift vector.
     - Clock, data, scan data and scan enable are tied low and the reset
       high. No spare is on the tree or in a chain. A flop used later needs
       a leaf routed to it and stays unscanned.
     - ``make spare-check`` (off the clock tree), sign-off ``frozen``
       (``clock_tree``, ``netlist``), ``make scan-sim``
   * - U3
     - medium
     - The recursion's fence is exclusive. A spare of a cluster centred
       inside it but not in its group is illegal there, and one pushed out
       leaves the fence's cells farther from a spare.
     - A cluster centred in the fence is placed wholly inside it and joins
       its group. Clusters centred outside keep out of it.
     - ``check_placement`` in ``eco/eco2.tcl``, ``make spare-check``
   * - U4
     - medium
     - One tie cell for a whole cluster drives 23 to 69 inputs, over the
       library's fan-out limit of 8.
     - A tie drives at most eight inputs of its own cluster, and is listed
       ahead of them so that it is placed among them.
     - ``make spare-check`` (inputs on ties), sign-off ``electrical``
   * - U5
     - low
     - Four repeaters of one net run north through the empty northeast
       rows, the last two about 220 um above the logic, so the reach rule
       needs a cluster outside the logic there.
     - Cluster ``northeast0`` sits between those repeaters and the logic.
       It is the one cluster that serves almost no logic.
     - ``make spare-check``

Release 1.3 lock
----------------

Release 1.3 adds ``CONTROL.LOCK`` by connecting spares of release 1.2 in
metal alone. We mapped the 1.3 RTL onto 1.2's final netlist by reading it
and wrote the connections into ``eco/eco3_changes.txt`` before the first
run. Fourteen spares carry the change, twelve of them in cluster ``cfg5``
beside the write decode, one in ``cfg4`` and two muxes in ``filter3`` and
``filter4`` beside release 1.1's ``PHASE_LEVELS`` logic. ``LOCK`` itself is
``spare_cfg5_sdfrbpq_0``. The cases below were worked against that list and
the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - high
     - ``PHASE_LEVELS0`` and ``PHASE_LEVELS1`` are refused by release 1.1's
       own patch logic, not by 1.0's refusal term, so a lock that only joins
       ``update_pending`` at 1.0's term leaves both words writable.
     - ``LOCK`` joins three terms: the B input of ``_66739_`` for the 1.0
       words, the shared enable term ``eco1_n202`` of both ``PHASE_LEVELS``
       gates, and the select term ``eco1_n179`` of ``bresp``, which then takes
       1.0's path that refuses both words.
     - sign-off ``equiv`` and ``gatesim`` with the ``lock`` run,
       ``make lock-mutants`` (``phase_levels1_writable``)
   * - V2
     - high
     - ``update_pending``, the obvious place to add ``LOCK``, runs on Metal4
       and Metal5. Moving its three refusal loads to an OR of both would
       reroute the whole net and change Metal5.
     - ``update_pending`` keeps every load. ``LOCK`` enters at the other input
       of each refusal gate, on nets that run below Metal5.
     - sign-off ``frozen`` (``layers``)
   * - V3
     - high
     - A spare flop on a clock leaf adds a sink, and Liberty's fan-out limit
       of 8 binds the tree.
     - ``LOCK`` takes ``clknet_4_15__leaf_cfg_clk_regs``, an ungated
       ``cfg_clk`` leaf 15 um away with six sinks, which then has seven.
     - sign-off ``clocks`` and ``electrical``, the clock tree report
   * - V4
     - high
     - An unscanned ``LOCK`` breaks full scan, and a spare flop stitched
       between the two clock trees would need a lockup latch, which would be
       a new cell.
     - ``LOCK`` sits between ``aw_address_q[6]`` and ``aw_address_q[3]`` of
       chain 5, both on the same ``cfg_clk`` leaf. Chain 5 grows from 476 to
       477 flops, so the eight chains stay within one flop, 3,813 in all.
     - floorplan check (chains), ``make scan-sim``, sign-off shift timing
   * - V5
     - medium
     - Every scan enable leaf near ``cfg5`` already drives eight pins.
     - ``LOCK`` takes ``eco1_scan_enable_0_15_net`` (two pins, then three),
       about 350 um away. Shift runs at 25 MHz, so the wire costs no timing.
     - sign-off ``electrical``, shift timing
   * - V6
     - high
     - The router moves neighbouring wires and clock trunks of a routed
       database, and reroutes any net whose pins change, so a few connections
       can change many nets and every metal mask.
     - The touched nets are routed in a session read from DEF, with every
       other net held as special wiring, and their wires are built again on
       the patched database. Three nets that block spare pins are routed
       again with them (``eco/eco3_release.txt``). The router's checker then
       judges the rebuilt database, and a held net in a violation on Metal1
       to Metal4 gives way in the next round, while a clock or a wire above
       Metal4 keeps its wire and the routed nets keep out of the spot (run
       Q6: 11 more nets in six rounds). ``nets_rerouted`` is held to the
       plan's nets and those that gave way.
     - sign-off ``frozen`` (``nets_rerouted``, ``layers``), the wire check of
       the ECO's replay step
   * - V7
     - medium
     - ``eco1_n202`` and ``eco1_n179`` carry short Metal4 pieces, so
       rerouting them changes Metal4 and Via3 whatever layers the new wires
       use.
     - Metal1 to Metal4 and Via1 to Via3 change, and Metal5, Via4 and the
       top metals stay. Holding Metal4 as well would need a hand-cut wire
       on both nets, which the router cannot make.
     - sign-off ``frozen`` (``layers``)
   * - V8
     - medium
     - New short paths from the AXI4-Lite inputs, such as ``arvalid`` to the
       select of a read mux, can break hold at the fast corner, and no hold
       buffer may be added.
     - The new muxes sit ahead of release 1.0's long read paths. Setup and
       hold at every changed endpoint are compared with 1.2 in both modes at
       every corner.
     - ``make changed-paths``, sign-off ``timing``
   * - V9
     - low
     - Moving the ``INFO`` read term from bit 8 to bit 9 leaves an input of
       ``eco1_330`` (a three-input NOR) open.
     - Its C input joins its B net, which makes it a two-input NOR.
     - sign-off ``equiv``, ``lock`` run (``REVISION`` 2)
   * - W1
     - high
     - A frame is abandoned by a short start of frame nine cycles after the
       last row that reaches its output row 0, with ``UPDATE`` set, and a long
       start of frame nine cycles later finds ``WAIT``. The shadows load
       while the abandoned frame's last five beats are in the merge, so they
       leave merged with the new ``RATIO``, ``KNEE`` and ``MOTION``.
     - A short start of frame that abandons a frame starts a 56-cycle drain,
       the replay's, and a start of frame in ``WAIT`` during it starts with
       the present shadows and leaves ``UPDATE`` set.
     - bench ``errors`` (last sequence), sign-off ``faults``
       (``abandon_load.patch``)
   * - W2
     - medium
     - The blend weights took the integer parts of the smoothed energies,
       where every narrowing must round half up. At ``SH`` 3119 and ``SV``
       856 that gives ``w_dir`` 47 for 49.
     - ``sh = rnd(SH, 4)`` and ``sv = rnd(SV, 4)``, up to 16384, so the
       excess takes 17 bits.
     - bench ``random_b`` (last frame), every run's vectors, sign-off
       ``faults`` (``truncated_weights.patch``)
   * - W3
     - high
     - ``frame_state_q`` and ``configured_q`` cross to ``cfg_clk`` as
       ``STATUS`` bits 9 and 8 but took the synchronized ``pix_rst_n`` on
       their asynchronous clear. The path that must clear the ``STATUS`` read
       on ``a2`` then ran through the clear-to-output arc, which the timer
       does not propagate, so no figure covered its setup or hold.
     - Both take the reset as data, and ``FRAME_OPEN`` and ``CONFIGURED``
       are masked by the synchronized reset, an ordinary path from ``a1`` to
       ``a2``.
     - ``make reset-crossings``, bench ``pix_reset`` (reads from ``a1 - 1``
       to ``a2 + 2``), sign-off ``timing`` and ``faults``
       (``async_status.patch``)
