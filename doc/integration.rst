Integration notes
=================

``pennon_hdr`` is delivered to the chip as a hard block, one instance
between the CSI-2 receiver and the tone mapper. It is a flat 2,048.67 x
1,365.78 um macro with its own clock trees, scan chains and power grid, and
it expects the chip to bring two related clocks, two asynchronous resets,
the test controls and power on TopMetal1. Ports and registers are in
:doc:`interface`, and what the block computes is in :doc:`specification`.

The figures on this page come from run T, the ``make signoff`` of release
1.4 from a clean clone of commit ab06ab2 (see ``runs/16_release_1_4.rst``). The tables marked as
generated are rewritten by a script from the views of a run, and the last
section lists the commands. A few sentences quote earlier runs, and say so.

Hand-off views
--------------

``make views``, run after ``make signoff`` in the same checkout, writes the
views into ``build/views``. Nothing there is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pennon_hdr.gds``
     - the final layout, as the flow streamed it
   * - ``pennon_hdr.lef``
     - abstract: pins as placed, supply pins on TopMetal1, Metal1 to Metal5
       blocked over the whole die, TopMetal1 blocked between the supply
       stripes, nothing on TopMetal2
   * - ``pennon_hdr.v``
     - the final netlist, without fill cells
   * - ``pennon_hdr_CORNER.spef``
     - parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
   * - ``pennon_hdr_CORNER.lib``
     - timing model of the block at the same three corners, ``func`` mode
   * - ``pennon_hdr_func.sdc``, ``pennon_hdr_shift.sdc``
     - the block's constraints in each mode, plain SDC
   * - ``manifest.toml``
     - each file with its corner or mode, checksum, the run, the commit and
       whether the checkout had local changes
   * - ``logs/``
     - one log for each session and check

The SPEF files are extracted the way sign-off extracts: once, with the kit's
``IHP_rcx_patterns.rules`` and the cut resistances of the kit's technology
LEF, and then scaled in capacitance by 1.12 at slow and 0.88 at fast through
the file's ``C_UNIT``. On run E, an earlier layout of release 1.0, the
result equalled sign-off's own SPEF line for line, apart from 112 nets
renamed in that run's copy of the database. The Liberty models are written one
corner per openroad session, because with several corners loaded the fast
model takes the slow clock-to-output.

The target fails if any session or check fails. The checks are these:

* ``scripts/check_lef.py`` holds the LEF to the database's pin table: every
  pin and shape as placed, supply pins only on TopMetal1, each of Metal1 to
  Metal5 blocked over the whole die, no TopMetal1 obstruction within the
  layer's 1.64 um spacing of a supply pin, and nothing on TopMetal2.
* ``scripts/check_liberty.py`` requires in every model an arc for each port
  check that the SDC times, clock tree paths on both clocks, and every
  clock-to-output and insertion delay falling from slow to typical to fast.
* ``scripts/check_handoff_sdc.tcl`` reads each hand-off SDC on the netlist in
  a fresh ``sta`` that has never loaded the sign-off command's Tcl
  procedures (``sdc.tcl``). It allows only plain SDC commands and no message
  on reading, and requires the worst slack
  and port time at every port and corner to equal those of the project's SDC
  as openroad reads it on the database.

Placement and pins
------------------

All signal pins are on the die edge, Metal2 on the south edge and Metal3 on
the west and east edges. Positions count from the die's southwest corner,
along x on the south edge and along y on the west and east edges. The clock
and reset pins sit together at the southwest corner, next to the scan and
test pins. The sensor pins are on the west edge below the row-buffer column,
the pixel stream on the east edge beside the alignment channel, and the
AXI4-Lite slave on the south edge, west half.

.. generated table: pins

.. list-table:: Pin groups of run T (commit ab06ab2)
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer
     - centres (um along the edge)
   * - ``pix_clk``
     - 1
     - south
     - Metal2
     - 48.48
   * - ``pix_rst_n``
     - 1
     - south
     - Metal2
     - 47.52
   * - ``cfg_clk``
     - 1
     - south
     - Metal2
     - 46.56
   * - ``cfg_rst_n``
     - 1
     - south
     - Metal2
     - 49.44
   * - sensor stream inputs
     - 20
     - west
     - Metal3
     - 382.62 to 399.42
   * - ``s_axis_tready``
     - 1
     - west
     - Metal3
     - 389.34
   * - pixel stream outputs
     - 51
     - east
     - Metal3
     - 642.18 to 721.98
   * - ``m_axis_tready``
     - 1
     - east
     - Metal3
     - 713.58
   * - AXI4-Lite inputs
     - 57
     - south
     - Metal2
     - 130.08 to 1003.68
   * - AXI4-Lite outputs
     - 41
     - south
     - Metal2
     - 340.32 to 997.92
   * - ``scan_in``
     - 8
     - south
     - Metal2
     - 55.20 to 61.92
   * - ``scan_out``
     - 8
     - south
     - Metal2
     - 103.20 to 109.92
   * - ``scan_en``
     - 1
     - south
     - Metal2
     - 101.28
   * - ``test_mode``
     - 1
     - south
     - Metal2
     - 102.24

.. end of generated table

The LEF blocks Metal1 to Metal5 over the whole die, so the chip routes to the
pins from outside the outline and crosses the block only on TopMetal2.
TopMetal1 inside the outline is the block's own: it holds the supply stripes,
and the LEF blocks the rest of it to keep chip wiring off the layer just
above the Metal5 clock trunk, whose coupling the block's SPEF leaves out.
The block needs no keep-out beyond its outline. A placement halo of about
10 um keeps the chip's cells and rails clear of the pins and gives the router
room to reach them. That value is the halo the flow gives the SRAMs and was
not tried at a chip level.

The GDS has filler cells but no metal or active fill. Sign-off did not check
the kit's density rules on it (its DRC notes ``density was not checked``).
The chip's fill must cover the block, and the chip's own DRC then judges
density over the block.

Clocks
------

``pix_clk`` runs at 115 MHz (8.695 ns) and ``cfg_clk`` at half that,
17.39 ns. Both come from one generator with every ``cfg_clk`` rising edge on
a ``pix_clk`` rising edge. Paths between the two clocks are timed as
ordinary synchronous paths, so the block relies on that phase at its pins.
Each clock enters at the southwest corner and feeds its own tree. A trunk on
Metal4 and Metal5 takes ``pix_clk`` to three taps (west column, centre, east
pair), and the small ``cfg_clk`` tree is balanced against it where the two
meet in ``hdr_csr``.

Insertion is the late clock arrival at each register's clock pin, measured
from the rising edge at the block's pin with no driver ahead of it, at the
corner's SPEF and with the 5% derate. Skew is the spread of those arrivals
over the ``pix_clk`` registers. The model's tree path is what the Liberty
model gives the chip, without derate.

.. generated table: clocks

.. list-table:: Clock insertion from the pins (ns), run T (commit ab06ab2)
   :header-rows: 1

   * - corner
     - pix_clk registers (mean)
     - pix_clk skew
     - SRAM clock pins
     - cfg_clk registers (mean)
     - model's pix_clk tree path
   * - slow_1p08V_125C
     - 1.975 to 2.462 (2.075)
     - 0.488
     - 1.574 to 1.616
     - 1.854 to 2.071 (1.926)
     - 1.499 to 2.345
   * - typ_1p20V_25C
     - 1.276 to 1.693 (1.360)
     - 0.417
     - 1.015 to 1.043
     - 1.176 to 1.327 (1.230)
     - 0.967 to 1.612
   * - fast_1p32V_m40C
     - 0.873 to 1.253 (0.957)
     - 0.380
     - 0.712 to 0.732
     - 0.817 to 0.918 (0.851)
     - 0.678 to 1.193

.. end of generated table

The tone mapper must match the ``pix_clk`` insertion, which the
specification limits to 2.7 ns at the slow corner. Port budgets count from
the mean arrival at the block's registers, so the chip's registers that face
the block should see their edge at about the arrival at the ``pix_clk`` pin
plus the register mean in the table. Run T's skew across the ``pix_clk``
flops is 0.488 ns at the slow corner on sign-off's extraction, within the
specification's 0.6 ns.

The chip must also keep the two clock pins in phase. A ``cfg_clk`` edge that
reaches its pin early eats the hold slack of the paths from ``cfg_clk`` to
``pix_clk`` and the setup slack of those the other way, and a late one does
the reverse. The table gives the worst slack of each and the lead and lag
that they allow. These slacks already include the 50 ps hold and 260 ps setup
uncertainty, so the chip can spend the lead and lag on the skew between the
two pins.

.. generated table: crossings

.. list-table:: Worst slack between the clocks (ns), and the cfg_clk phase at the pins that it allows, run T (commit ab06ab2)
   :header-rows: 1

   * - corner
     - pix_clk to cfg_clk, setup
     - hold
     - cfg_clk to pix_clk, setup
     - hold
     - cfg_clk may lead by
     - cfg_clk may lag by
   * - slow_1p08V_125C
     - 1.390
     - 0.724
     - 2.985
     - 0.433
     - 0.433
     - 0.724
   * - typ_1p20V_25C
     - 2.423
     - 0.425
     - 5.179
     - 0.238
     - 0.238
     - 0.425
   * - fast_1p32V_m40C
     - 3.025
     - 0.254
     - 6.411
     - 0.113
     - 0.113
     - 0.254

.. end of generated table

In run T the smallest lead and lag of the table bind: ``cfg_clk`` must
reach its pin no more than about 0.113 ns before ``pix_clk`` and no more than
0.254 ns after it, both at the fast corner.

Port timing
-----------

Port budgets are the sign-off limits of ``signoff/pennon_hdr.limits.toml``.
Where the specification leaves a port out in a mode, ``signoff/pennon_hdr.toml``
gives it a budget of its own, marked below. Each budget is the delay outside
the block, counted from the mean clock arrival at the block's port registers.
For an input that is the time from the chip's launching clock edge to the
data at the pin, and for an output the time from the pin to the chip's
capturing edge. The minimum of 0 ns means the data may change at the mean
arrival and no sooner. Every input is driven by an ``sg13g2_buf_2`` and every
output has the load in the table.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, outside delay
     - shift, outside delay
     - load
   * - ``s_axis_*`` inputs
     - ``pix_clk``
     - 0 to 3.5 ns
     - 0 to 3.5 ns (project)
     -
   * - ``s_axis_tready``
     - ``pix_clk``
     - 0 to 4.35 ns
     - 0 to 4.35 ns (project)
     - 15 fF
   * - ``m_axis_*``, both ways
     - ``pix_clk``
     - 0 to 4.35 ns
     - 0 to 4.35 ns (project)
     - 40 fF
   * - ``s_axil_*``, both ways
     - ``cfg_clk``
     - 0 to 7.8 ns
     - 0 to 7.8 ns (project)
     - 40 fF
   * - ``scan_in``, ``scan_out``
     - ``pix_clk``
     - 0 to 4.35 ns (project)
     - 0 to 10 ns
     - 20 fF
   * - ``pix_rst_n``, ``cfg_rst_n``
     - asynchronous
     - at most 8.695 ns to the synchronizer, no hold
     - at most 20 ns to every flop, no hold
     -

In ``func`` mode the block therefore keeps 8.695 - 3.5 = 5.195 ns of each
sensor input's cycle for its own path and the 0.26 ns uncertainty, and
8.695 - 4.35 = 4.345 ns of each pixel stream cycle from its registers to the
pins. The configuration bus has 7.8 ns outside and the rest of the 17.39 ns
period inside. The slack left at the ports is in the
next tables, from the hand-off SDC at all three corners. A positive setup
slack is time the chip may add to the outside delay, and a positive hold
slack is time by which its data may change early.

.. generated table: ports_func

.. list-table:: Worst slack at the ports in func mode (ns), hand-off SDC, run T (commit ab06ab2)
   :header-rows: 1

   * - group
     - setup
     - hold
   * - ``pix_rst_n``
     - 8.162 (slow, ``pix_rst_n``)
     - not timed
   * - ``cfg_rst_n``
     - 8.204 (slow, ``cfg_rst_n``)
     - not timed
   * - sensor stream inputs
     - 1.310 (slow, ``s_axis_tuser[0]``)
     - 0.223 (fast, ``s_axis_tlast``)
   * - ``s_axis_tready``
     - 2.134 (slow, ``s_axis_tready``)
     - 0.189 (fast, ``s_axis_tready``)
   * - pixel stream outputs
     - 0.594 (slow, ``m_axis_tdata[5]``)
     - 0.190 (fast, ``m_axis_tdata[14]``)
   * - ``m_axis_tready``
     - 1.947 (slow, ``m_axis_tready``)
     - 0.350 (fast, ``m_axis_tready``)
   * - AXI4-Lite inputs
     - 2.710 (slow, ``s_axil_wstrb[2]``)
     - 0.102 (fast, ``s_axil_awaddr[7]``)
   * - AXI4-Lite outputs
     - 6.949 (slow, ``s_axil_rdata[16]``)
     - 0.182 (fast, ``s_axil_wready``)
   * - ``scan_in``
     - 2.229 (slow, ``scan_in[3]``)
     - 0.199 (fast, ``scan_in[7]``)
   * - ``scan_out``
     - 2.701 (slow, ``scan_out[7]``)
     - 0.249 (fast, ``scan_out[5]``)

.. end of generated table

.. generated table: ports_shift

.. list-table:: Worst slack at the ports in shift mode (ns), hand-off SDC, run T (commit ab06ab2)
   :header-rows: 1

   * - group
     - setup
     - hold
   * - ``pix_rst_n``
     - 12.526 (slow, ``pix_rst_n``)
     - not timed
   * - ``cfg_rst_n``
     - 10.486 (slow, ``cfg_rst_n``)
     - not timed
   * - sensor stream inputs
     - 32.615 (slow, ``s_axis_tuser[0]``)
     - 0.223 (fast, ``s_axis_tlast``)
   * - ``s_axis_tready``
     - 14.066 (slow, ``s_axis_tready``)
     - 0.189 (fast, ``s_axis_tready``)
   * - pixel stream outputs
     - 12.526 (slow, ``m_axis_tdata[5]``)
     - 0.190 (fast, ``m_axis_tdata[14]``)
   * - ``m_axis_tready``
     - 33.252 (slow, ``m_axis_tready``)
     - 0.350 (fast, ``m_axis_tready``)
   * - AXI4-Lite inputs
     - 25.320 (slow, ``s_axil_wstrb[2]``)
     - 0.102 (fast, ``s_axil_awaddr[7]``)
   * - AXI4-Lite outputs
     - 10.486 (slow, ``s_axil_rdata[16]``)
     - 0.182 (fast, ``s_axil_wready``)
   * - ``scan_in``
     - 27.884 (slow, ``scan_in[3]``)
     - 0.199 (fast, ``scan_in[7]``)
   * - ``scan_out``
     - 28.356 (slow, ``scan_out[7]``)
     - 0.249 (fast, ``scan_out[5]``)

.. end of generated table

The hand-off SDC gives each budget as a plain number against a reference
register, the register of that clock whose arrival lies nearest the mean at
all three corners together. Sign-off reads the project's SDC one corner at a
time and picks the register nearest that corner's mean, so the hand-off SDC
times the ports within the offsets below of sign-off. The SDC's header
repeats them.

.. generated table: references

.. list-table:: Reference registers of the hand-off SDC, ps from the registers' mean clock arrival, run T (commit ab06ab2)
   :header-rows: 1

   * - mode
     - clock
     - register clock pin
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - func
     - ``cfg_clk``
     - ``u_csr.shift_b_q[0]$_SDFFE_PN0P_/CLK``
     - -3.2
     - +1.4
     - +2.0
   * - func
     - ``pix_clk``
     - ``u_align.slot[1]$_DFF_P_/CLK``
     - -4.0
     - +1.0
     - -1.1
   * - shift
     - ``cfg_clk``
     - ``u_csr.shift_b_q[0]$_SDFFE_PN0P_/CLK``
     - -3.2
     - +1.4
     - +2.0
   * - shift
     - ``pix_clk``
     - ``u_align.slot[1]$_DFF_P_/CLK``
     - -4.0
     - +1.0
     - -1.1

.. end of generated table

Timing models
-------------

Each model is written by ``write_timing_model`` from the ``func``
constraints of the hand-off, less the driving cells on ``pix_clk`` and
``cfg_clk``, which would otherwise enter every arc. It holds setup and hold
on each timed input, clock-to-output on each output, and the minimum and
maximum clock tree path of each clock. Inputs keep their ``sg13g2_buf_2``
driver, so the setup and hold values are single numbers for that drive.
Outputs have tables over the load. ``scan_en`` and ``test_mode`` have no
arcs, since ``func`` holds them constant, and neither do the input bits that
the block ignores.

Three things are not in the models, and the chip has to allow for them:

* Derates. ``write_timing_model`` leaves out the block's 5% derates, so the
  models give nominal delays. The block's own figures below include them.
* Clock uncertainty, which the chip applies itself.
* The shortest clock-to-output. Each output has one arc, the longest path,
  so a hold check at the chip against it is optimistic by the difference of
  the last two columns below. Where that matters, the chip should hold the
  output against the block's shortest figure.

Each output pin carries the block's own wiring on its net as capacitance
(up to 0.411 pF in the slow model, on ``scan_out[3]``, whose last flop is far
from the pin), and the tables count it in
the load. OpenSTA at the chip adds it to the load as it
should. With ideal clocks it also takes the model's tree path out of every
clock-to-output, so before the chip's tree is built the outputs look faster
by the block's insertion. On the slow model of run E, an earlier layout,
``sta`` gave ``scan_out[0]`` 1.050 ns with ideal clocks and 3.345 ns with
propagated ones, at 20 fF.

The tables compare the model with the block's own timing at the same
corner, on the same SPEF, with the same constraints. Setup is the latest
outside arrival that meets setup, as a time before the next clock edge at
the pin, less the uncertainty. Clock-to-output is taken at the load of the
hand-off SDC. The setup gap is the derate, and the clock-to-output
differs from the block's longest by the same 5%.

.. generated table: models

.. list-table:: Model against the block at slow_1p08V_125C (ns), run T (commit ab06ab2)
   :header-rows: 1

   * - port
     - model setup
     - block setup
     - model clock-to-output
     - block longest
     - block shortest
   * - ``s_axis_tvalid``
     - 1.115
     - 1.262
     -
     -
     -
   * - ``s_axis_tdata[11]``
     - -0.889
     - -0.753
     -
     -
     -
   * - ``m_axis_tready``
     - -0.111
     - 0.056
     -
     -
     -
   * - ``s_axil_wdata[31]``
     - -0.199
     - -0.047
     -
     -
     -
   * - ``s_axis_tready``
     -
     -
     - 3.829
     - 4.021
     - 2.543
   * - ``m_axis_tvalid``
     -
     -
     - 4.782
     - 5.024
     - 2.721
   * - ``s_axil_rdata[0]``
     -
     -
     - 4.073
     - 4.279
     - 2.367
   * - ``scan_out[0]``
     -
     -
     - 2.939
     - 3.090
     - 2.734

.. list-table:: Model against the block at typ_1p20V_25C (ns), run T (commit ab06ab2)
   :header-rows: 1

   * - port
     - model setup
     - block setup
     - model clock-to-output
     - block longest
     - block shortest
   * - ``s_axis_tvalid``
     - 0.562
     - 0.652
     -
     -
     -
   * - ``s_axis_tdata[11]``
     - -0.585
     - -0.499
     -
     -
     -
   * - ``m_axis_tready``
     - -0.184
     - -0.079
     -
     -
     -
   * - ``s_axil_wdata[31]``
     - -0.210
     - -0.116
     -
     -
     -
   * - ``s_axis_tready``
     -
     -
     - 2.384
     - 2.504
     - 1.605
   * - ``m_axis_tvalid``
     -
     -
     - 3.058
     - 3.213
     - 1.732
   * - ``s_axil_rdata[0]``
     -
     -
     - 2.551
     - 2.681
     - 1.503
   * - ``scan_out[0]``
     -
     -
     - 1.866
     - 1.963
     - 1.731

.. list-table:: Model against the block at fast_1p32V_m40C (ns), run T (commit ab06ab2)
   :header-rows: 1

   * - port
     - model setup
     - block setup
     - model clock-to-output
     - block longest
     - block shortest
   * - ``s_axis_tvalid``
     - 0.269
     - 0.328
     -
     -
     -
   * - ``s_axis_tdata[11]``
     - -0.441
     - -0.382
     -
     -
     -
   * - ``m_axis_tready``
     - -0.215
     - -0.144
     -
     -
     -
   * - ``s_axil_wdata[31]``
     - -0.199
     - -0.136
     -
     -
     -
   * - ``s_axis_tready``
     -
     -
     - 1.592
     - 1.672
     - 1.104
   * - ``m_axis_tvalid``
     -
     -
     - 2.097
     - 2.204
     - 1.175
   * - ``s_axil_rdata[0]``
     -
     -
     - 1.706
     - 1.794
     - 1.033
   * - ``scan_out[0]``
     -
     -
     - 1.263
     - 1.329
     - 1.180

.. end of generated table

Resets
------

``pix_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each passes through a two-flop synchronizer of its own clock, which clocks
assertion as well as release, so the clock must run while the reset is low.
The interface counts edges from ``a0``, the first rising edge of the
domain's clock that samples its reset low, and ``e0``, the first one that
samples it high again.

.. list-table::
   :header-rows: 1

   * - item
     - ``pix_rst_n``
     - ``cfg_rst_n``
   * - minimum length
     - 4 ``pix_clk`` rising edges
     - 4 ``cfg_clk`` rising edges (8 ``pix_clk`` cycles)
   * - ports forced low after ``a1``
     - ``s_axis_tready``, ``m_axis_tvalid``
     - ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``
   * - ports raised after ``e2``
     - ``s_axis_tready``
     - ``awready``, ``wready``, ``arready``
   * - first transfer accepted
     - on ``e3``
     - on ``e3``
   * - alone, it clears
     - frame state, pipeline, shadows, ``STATUS``
     - configuration registers, ``UPDATE``, ``LOCK``, the slave and any
       transfer in progress
   * - alone, it keeps
     - configuration registers, ``UPDATE`` and ``LOCK``
     - shadows, ``STATUS`` and the pixel path, which keeps running
   * - afterwards
     - frames are dropped (``NOCONFIG``) until a start of frame finds
       ``UPDATE`` set
     - software writes the configuration and sets ``UPDATE``

Either reset can be used alone, and a reset of one domain changes the other
domain's inputs only on a clock edge. A reset of ``pix_rst_n`` alone does not
reload the shadows from the configuration registers, so frames stay dropped
until software sets ``UPDATE`` again. ``cfg_rst_n`` must also reset the
AXI4-Lite master that drives the slave, so that a transfer in progress is
abandoned on both sides.

The SoC brings the block up as follows:

#. Run ``pix_clk`` and ``cfg_clk`` in phase, with ``scan_en`` and
   ``test_mode`` low.
#. Hold both resets low for at least four rising edges of their own clock.
#. Release them, in either order.
#. From ``e3`` of ``cfg_clk``, write ``FRAME_SIZE``, ``LEVELS``, ``RATIO``,
   the alias and merge thresholds, the coefficients and, for a black level
   per Bayer phase, ``PHASE_LEVELS0`` and ``PHASE_LEVELS1``, then write 1 to
   ``CONTROL.UPDATE``.
#. Start the sensor. The first start of frame that finds the block idle
   loads the shadows, and ``UPDATE`` reads 0 from then on. Frames that start
   before it are dropped and set ``NOCONFIG``.

Writes to configuration registers are refused with ``SLVERR`` while
``UPDATE`` is set, and ``STATUS`` collects the sticky error bits, cleared by
writing 1. Where the configuration must not change until ``cfg_rst_n``,
software also writes 1 to ``CONTROL.LOCK``, in the write that sets
``UPDATE`` or later. From then on every configuration write is refused with
``SLVERR``, while ``UPDATE`` still loads the shadows from the locked
registers.

Sensor and pixel streams
------------------------

The sensor must leave at least eight cycles between the last beat of a row
and the first beat of the next, and at least ``4W + 88`` cycles between the
last beat of a frame and the next start of frame (5,208 cycles at 1,280
pixels). With those gaps ``s_axis_tready`` never falls inside a frame. The
block cannot stall the sensor, and a beat that ``m_axis_tready`` refuses is
dropped and sets ``REFUSED``.

The two beats of a pixel pair leave ``L`` and ``L + 1`` cycles after the
column tick that completes the window of the pair's odd pixel. ``L`` is
25 cycles in this RTL, counted from the cycle in which the completing beat
is accepted, as the bench measures it in each of its 12 runs in run T
(``sink: output latency L = 25 cycles``).

Scan
----

Every flop of the block's logic is on one of eight chains from
``scan_in[i]`` to ``scan_out[i]``, balanced within one flop. The spare flops
are on no chain. Shift mode holds ``scan_en`` high, so every flop
takes its scan input and every clock gate is open, and ``test_mode`` high, so
the raw resets bypass their synchronizers and the tester controls reset
directly. In functional use both must be low. The tester shifts at 25 MHz
(40 ns) on ``pix_clk`` and ``cfg_clk`` together, with the same phase, because
each chain runs through both trees. Each chain passes from the ``pix_clk``
tree into a ``cfg_clk`` segment and back, with a lockup latch
(``sg13g2_dllrq_1``) at each of the two edges of that segment. No chain ends
on a synchronizer's first stage.

.. generated table: scan

.. list-table:: Scan chains from scan_in to scan_out, run T (commit ab06ab2)
   :header-rows: 1

   * - chain
     - flops
     - flops in order, by clock
     - lockup latch after flop
   * - 0
     - 478
     - 213 pix_clk, 51 cfg_clk, 214 pix_clk
     - 213, 264
   * - 1
     - 478
     - 213 pix_clk, 51 cfg_clk, 214 pix_clk
     - 213, 264
   * - 2
     - 478
     - 213 pix_clk, 51 cfg_clk, 214 pix_clk
     - 213, 264
   * - 3
     - 478
     - 213 pix_clk, 51 cfg_clk, 214 pix_clk
     - 213, 264
   * - 4
     - 477
     - 213 pix_clk, 51 cfg_clk, 213 pix_clk
     - 213, 264
   * - 5
     - 477
     - 213 pix_clk, 51 cfg_clk, 213 pix_clk
     - 213, 264
   * - 6
     - 477
     - 213 pix_clk, 50 cfg_clk, 214 pix_clk
     - 213, 263
   * - 7
     - 477
     - 213 pix_clk, 50 cfg_clk, 214 pix_clk
     - 213, 263

.. end of generated table

``scripts/scan_chains.py`` traces the chains from a netlist, and ``make
scan-sim`` flushes a pattern through them. No capture-mode constraints
exist, so capture is not timed.

Power
-----

The block has one supply, ``VDD`` (1.2 V nominal) and ``VSS``. Its pins are
the TopMetal1 stripes of its grid, 27 for each net, 5 um wide and running
north to south over the core (y from about 11 um to 1,354 um). The first
``VSS`` stripe starts at x = 35.74 um with a ``VDD`` stripe 10 um to its
east, and the pairs repeat every 75.6 um. Inside, Metal1 rails follow the rows and are tied straight up
to TopMetal1, and Metal5 straps 2 um wide every 20 um cross each SRAM to
reach its Metal4 supply pins (``flow/pdn.tcl``). The chip joins the stripes
from TopMetal2 with a macro grid that only connects TopMetal2 to TopMetal1.

Sign-off's static IR analysis feeds each rail over all its pin shapes on
TopMetal1, at the power of the bench's workload on the final netlist. The
figures are estimates, since the SRAMs enter only by their abstract and the
drop inside them is not modelled. The specification's 3% is the block's own,
and the chip's drop down to the stripes comes on top of it.

.. generated table: ir

.. list-table:: Static IR drop at 39.5 mW, estimate, run T (commit ab06ab2)
   :header-rows: 1

   * - rail
     - worst drop
     - limit
     - worst point
     - sign-off
   * - ``VSS``
     - 0.064% (0.77 mV)
     - 3%
     - ``skew_eco10608`` at (825, 956) um
     - pass
   * - ``VDD``
     - 0.087% (1.05 mV)
     - 3%
     - ``clkbuf_5_12_0_u_linebuf.u_unit_gate.gated_clk`` at (828, 991) um
     - pass

.. end of generated table

Spare cells
-----------

The block carries spare cells for fixes that the chip's ECO team can later
make in metal alone. ``make spares`` places them on the repaired routed
database from the plan ``flow/spare_plan.json``, which ``flow/spare_plan.py``
derives from that database. Fillers give way to the spares, no placed cell
moves, and only the tie nets are routed, so the final database, sign-off and
every hand-off view include them. The netlist holds the spares and their tie
cells, which an equivalence check at the chip sees as logic with no path to
any port.

The spares sit in 53 clusters placed where the logic is, so that every
standard cell of the block lies within 150 um of a spare of each kind, and
they take about 2% of the standard-cell area. A cluster holds one or more
sets of ten kinds and its own tie cells. Names are
``spare_<cluster>_<kind>_<n>``. The cluster is named by the unit with the
most cells around it and numbered from 0, west to east (``window0``,
``merge0``), and the kind is the master without its prefix and drive
(``nand2``, ``sdfrbpq``). Tie cells are ``spare_<cluster>_tielo_<n>`` and
``spare_<cluster>_tiehi_<n>``, and each drives a net of its own name with
``_net`` appended.

.. generated table: spare_kinds

.. list-table:: Spare kinds of run T, and the farthest standard cell from a spare of each kind
   :header-rows: 1

   * - kind
     - master
     - count
     - area (um2)
     - farthest (um)
   * - ``sdfrbpq``
     - ``sg13g2_sdfrbpq_1``
     - 69
     - 4381.8
     - 135.7
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 69
     - 500.8
     - 132.8
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 69
     - 500.8
     - 133.8
   * - ``inv``
     - ``sg13g2_inv_1``
     - 69
     - 375.6
     - 135.2
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 69
     - 1251.9
     - 132.5
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 69
     - 626.0
     - 135.9
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 69
     - 626.0
     - 138.1
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 69
     - 1001.5
     - 140.3
   * - ``xnor2``
     - ``sg13g2_xnor2_1``
     - 69
     - 1001.5
     - 139.1
   * - ``buf``
     - ``sg13g2_buf_2``
     - 69
     - 626.0
     - 136.6
   * - ``tielo``
     - ``sg13g2_tielo``
     - 207
     - 1502.3
     - tie
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 53
     - 384.7
     - tie
   * - total
     -
     - 950
     - 12778.8
     -

.. end of generated table

Every spare input is tied inside its cluster: flop ``D``, ``SCD``, ``SCE``
and ``CLK`` low, ``RESET_B`` high, and every gate input low. Spare outputs
are open, and no tie cell drives more than eight inputs. The spares and
their tie nets are marked ``dont_touch`` in the database, so that a repair
run at the chip leaves them alone. None is on a clock tree or in a scan
chain. ``make signoff`` checks all of this, and the 150 um reach, on the
final database with ``make spare-check``.

To use a spare in a metal-only change, disconnect the inputs it needs from
the tie net, connect them to the new drivers, and connect its output to the
loads. A tie cell whose inputs have all been taken is left in place. A
spare flop used as a register also needs a clock. Route a branch from the
nearest leaf buffer of its clock tree to ``CLK`` and check that the leaf's
fan-out stays within eight. ``RESET_B`` can stay on the tie or move to the
synchronized reset of its domain. A new register whose output crosses to
the other clock, or drives a handshake port, must instead take the
synchronized reset as data, as the block's own such registers do (see
:doc:`specification`, Clocks and resets), because a clear through
``RESET_B`` gives a path that the timer does not propagate.

The flop can join a scan chain in metal as well. Connect ``SCD`` to the
``Q`` net of a chain flop of the same clock domain, ``SCE`` to a scan enable
net with room for one more load, and the next flop's ``SCD`` to the spare's
``Q``. No lockup latch is needed then, and the chain grows by one flop, which
the test patterns must allow for. The cluster list below gives each
cluster's centre and its sets.

.. generated table: spare_clusters

.. list-table:: Spare clusters of run T: centre, sets, cells, and the farthest cell from the centre
   :header-rows: 1

   * - cluster
     - centre (um)
     - sets
     - cells
     - spread (um)
   * - ``align0``
     - 1168, 581
     - 2
     - 27
     - 14
   * - ``align1``
     - 1248, 681
     - 1
     - 14
     - 11
   * - ``align2``
     - 1348, 341
     - 1
     - 14
     - 16
   * - ``align3``
     - 1368, 301
     - 1
     - 14
     - 13
   * - ``align4``
     - 1448, 661
     - 1
     - 14
     - 10
   * - ``align5``
     - 1548, 941
     - 1
     - 14
     - 20
   * - ``align6``
     - 1668, 661
     - 1
     - 14
     - 10
   * - ``cfg0``
     - 428, 101
     - 1
     - 14
     - 7
   * - ``cfg1``
     - 628, 21
     - 1
     - 14
     - 8
   * - ``cfg2``
     - 648, 141
     - 1
     - 14
     - 18
   * - ``cfg3``
     - 708, 141
     - 1
     - 14
     - 15
   * - ``cfg4``
     - 888, 41
     - 2
     - 27
     - 19
   * - ``cfg5``
     - 1068, 161
     - 2
     - 27
     - 28
   * - ``cfg6``
     - 1128, 41
     - 1
     - 14
     - 7
   * - ``cfg7``
     - 1348, 101
     - 1
     - 14
     - 11
   * - ``chroma0``
     - 1308, 1041
     - 2
     - 27
     - 15
   * - ``chroma1``
     - 1328, 941
     - 2
     - 27
     - 35
   * - ``filter0``
     - 688, 281
     - 1
     - 14
     - 11
   * - ``filter1``
     - 688, 361
     - 1
     - 14
     - 9
   * - ``filter2``
     - 868, 381
     - 1
     - 14
     - 9
   * - ``filter3``
     - 928, 261
     - 2
     - 27
     - 16
   * - ``filter4``
     - 1128, 381
     - 2
     - 27
     - 11
   * - ``filter5``
     - 1288, 241
     - 1
     - 14
     - 11
   * - ``ingress0``
     - 88, 301
     - 1
     - 14
     - 7
   * - ``ingress1``
     - 228, 121
     - 1
     - 14
     - 7
   * - ``ingress2``
     - 348, 321
     - 2
     - 27
     - 17
   * - ``merge0``
     - 1568, 181
     - 1
     - 14
     - 7
   * - ``merge1``
     - 1568, 321
     - 1
     - 14
     - 14
   * - ``merge2``
     - 1568, 421
     - 2
     - 27
     - 18
   * - ``merge3``
     - 1748, 1001
     - 1
     - 14
     - 13
   * - ``merge4``
     - 1788, 301
     - 1
     - 14
     - 12
   * - ``merge5``
     - 1808, 381
     - 1
     - 14
     - 10
   * - ``merge6``
     - 1888, 941
     - 1
     - 14
     - 13
   * - ``output0``
     - 1908, 681
     - 2
     - 27
     - 13
   * - ``southwest0``
     - 148, 21
     - 1
     - 14
     - 8
   * - ``window0``
     - 48, 1101
     - 1
     - 14
     - 9
   * - ``window1``
     - 108, 621
     - 1
     - 14
     - 15
   * - ``window10``
     - 848, 781
     - 1
     - 14
     - 17
   * - ``window11``
     - 888, 581
     - 2
     - 27
     - 20
   * - ``window12``
     - 908, 941
     - 2
     - 27
     - 31
   * - ``window13``
     - 988, 541
     - 2
     - 27
     - 18
   * - ``window14``
     - 1028, 781
     - 2
     - 27
     - 31
   * - ``window15``
     - 1028, 1061
     - 1
     - 14
     - 9
   * - ``window16``
     - 1068, 981
     - 1
     - 14
     - 15
   * - ``window17``
     - 1148, 901
     - 2
     - 27
     - 24
   * - ``window2``
     - 268, 1101
     - 1
     - 14
     - 8
   * - ``window3``
     - 348, 641
     - 1
     - 14
     - 10
   * - ``window4``
     - 488, 621
     - 1
     - 14
     - 13
   * - ``window5``
     - 508, 1121
     - 1
     - 14
     - 9
   * - ``window6``
     - 528, 301
     - 2
     - 27
     - 16
   * - ``window7``
     - 568, 1101
     - 1
     - 14
     - 11
   * - ``window8``
     - 728, 661
     - 1
     - 14
     - 10
   * - ``window9``
     - 788, 1121
     - 1
     - 14
     - 9

.. end of generated table

Changes from release 1.3
------------------------

Release 1.4 is laid out afresh by the flow from its RTL, which now holds the
per-phase black levels of 1.1 and the configuration lock of 1.3 as ordinary
logic and mends three faults of 1.3. The floorplan rules are 1.3's, with the
same die, the same SRAM places and the same pin edges and layers. Cells,
routing, clock trees, scan chains, spares and the pin positions along each
edge are new, so every mask and every view changes. The chip must take the
GDS, LEF, netlist, SPEF, Liberty models and SDC of 1.4 together, route to
the pins where the new LEF places them, and prepare any metal-only fix
against 1.4's own spares, since none of 1.3's spare names or places carries
over.

The register map and the ports are 1.3's. ``INFO.REVISION`` still reads 2,
so software cannot tell 1.3 from 1.4 by ``INFO``. The behaviour changes in
the three places below, given in full in :doc:`specification` and in rows W1
to W3 of :doc:`design_review`.

.. list-table::
   :header-rows: 1

   * - specification section
     - release 1.4
     - effect at the chip
   * - Frame state and errors
     - A start of frame in ``WAIT`` up to 56 cycles after a start of frame on
       a short row that abandoned a frame does not load the shadows. The
       frame starts with the present shadows and ``UPDATE`` stays set until
       a later start of frame in ``WAIT``.
     - In that case the new set takes effect, and ``UPDATE`` clears, at a
       later start of frame than in 1.3. The last output beats of the
       abandoned frame keep its own configuration, where 1.3 could merge
       them with the new ``RATIO``, ``KNEE`` and ``MOTION``.
   * - Blend weights
     - ``sh = rnd(SH, 4)`` and ``sv = rnd(SV, 4)``, where 1.3 took the
       integer parts.
     - Where a smoothed energy has a fraction of 8/16 or more, ``sh`` or
       ``sv`` is one larger than in 1.3, which can change the weights and so
       the luma and chroma of the pixel. Golden images and software models
       made with 1.3 differ in a few pixels per row and must be made again
       with the 1.4 model.
   * - Clocks and resets
     - ``STATUS`` bits ``FRAME_OPEN`` and ``CONFIGURED`` come from registers
       that take the synchronized ``pix_rst_n`` as data and are masked by
       it, so their paths are timed and in the sign-off figures.
     - None at the ports. A ``STATUS`` read up to ``a1`` of ``pix_rst_n``
       returns the old state, and one on ``a2`` the cleared bits, as in 1.3.

No comparison of 1.4's views with 1.3's was made. The release_changes tables
of the earlier releases compared two releases built in one tree, and 1.3's
views are built only at commit a4ba612, where the ECO targets still run.

Refreshing the figures
----------------------

The generated tables are rewritten from a run after ``make signoff``:

.. code-block:: sh

   make views RUN=X
   make integration-tables
   make spare-check SPARE_DOC=doc/integration.rst RUN=X

``make views`` writes ``build/views`` from the final database
(``build/flow/results/ihp-sg13g2/pennon_hdr/base/6_final.odb``).
``make integration-tables`` runs ``scripts/views_report.tcl`` at each corner
on the final database and the views' SPEF, then
``scripts/integration_tables.py``, which rewrites every table between the
``generated table`` markers of this page apart from the two spare tables,
and names the run and commit from the views' manifest. It reads the IR drop
from ``build/signoff/report.json``, or from another sign-off report given as
``SIGNOFF_REPORT``. ``make spare-check`` runs ``scripts/check_spares.py`` on
the final database against ``flow/spare_plan.json`` and rewrites the
``spare_kinds`` and ``spare_clusters`` tables only when every spare check
passes. The prose figures (the skew, the crossing limits, the largest
output wire capacitance, the output latency and the number of spare
clusters) are then checked by hand against the new tables, the slow
Liberty model and the bench log.
