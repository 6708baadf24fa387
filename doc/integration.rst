Integration notes
=================

``pennon_hdr`` sits between the CSI-2 receiver and the tone mapper, and the
chip has one instance. This page lists what the chip's owner needs to place,
clock, power and program it. Ports and registers are in :doc:`interface`.

Clocks and resets
-----------------

``pix_clk`` (115 MHz) and ``cfg_clk`` (57.5 MHz) come from the same
generator, with every ``cfg_clk`` rising edge on a ``pix_clk`` rising edge.
Both pins sit at the southwest corner, beside the generator. The block's tree
has at most 2.7 ns of insertion delay at the slow corner, to match the tone
mapper.

``pix_rst_n`` and ``cfg_rst_n`` are asynchronous and may be asserted and
released at any time, each for at least four rising edges of its own clock.
Either can be used alone. ``cfg_rst_n`` must also reset the AXI4-Lite master
that drives the slave port.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - time outside the block
   * - sensor stream inputs
     - ``pix_clk``
     - 3.5 ns
   * - ``s_axis_tready``
     - ``pix_clk``
     - 4.35 ns
   * - pixel stream, both ways
     - ``pix_clk``
     - 4.35 ns
   * - AXI4-Lite, both ways
     - ``cfg_clk``
     - 7.8 ns
   * - scan, both ways, shift mode
     - 25 MHz
     - 10 ns

Budgets count from the mean clock arrival at the block's port registers.

Sensor timing
-------------

The sensor must leave at least eight cycles between the last beat of a row
and the first beat of the next, and at least ``4W + 88`` cycles between the
last beat of a frame and the next start of frame (5,208 cycles at 1280
pixels). With those gaps ``s_axis_tready`` never falls inside a frame.

Output latency
--------------

The two beats of a pixel pair leave ``L`` and ``L + 1`` cycles after the
column tick that completes the window of the pair's odd pixel. ``L`` is
25 cycles in this RTL, counted from the cycle in which the completing beat
is accepted (or from the flush tick), as every bench run measures it.

Programming
-----------

After either reset, software writes ``FRAME_SIZE``, ``LEVELS``, ``RATIO``,
the alias and merge thresholds and the coefficients, then writes 1 to
``CONTROL.UPDATE``. The shadows load at the next start of frame that finds
the block idle, and ``UPDATE`` reads 0 from then on. Writes to configuration
registers are refused while ``UPDATE`` is set. ``STATUS`` collects the
sticky error bits, cleared by writing 1.

Physical views
--------------

``make views`` writes the GDS, LEF, Liberty at the slow, typical and fast
corners, the netlist, SPEF and the SDC of each mode under ``build/views``.
The block's supply pins are TopMetal1 stripes running north to south.
TopMetal2 is free for the chip. Signals use Metal1 to Metal5.
