Pennon-HDR interface
====================

This page gives what is seen at the ports and in the registers of
``pennon_hdr``, fully enough to verify the block from. The arithmetic behind
the pixel values is in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 115 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 57.5 MHz, rising edges on every second ``pix_clk`` rising edge
   * - ``pix_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``pix_clk`` domain, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``cfg_clk`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 16
     - ``pix_clk``
     - raw sample in bits 11:0, bits 15:12 are ignored
   * - ``s_axis_tuser``
     - in
     - 2
     - ``pix_clk``
     - bit 0 start of frame, bit 1 exposure (1 = short)
   * - ``s_axis_tlast``
     - in
     - 1
     - ``pix_clk``
     - last beat of a row
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``pix_clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``pix_clk``
     -
   * - ``m_axis_tdata``
     - out
     - 48
     - ``pix_clk``
     - luma 47:28 (unsigned 17.3), chroma 1 27:14 and chroma 2 13:0 (signed, units of 8)
   * - ``m_axis_tuser``
     - out
     - 1
     - ``pix_clk``
     - first pixel of a frame
   * - ``m_axis_tlast``
     - out
     - 1
     - ``pix_clk``
     - last pixel of a row
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``pix_clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``pix_clk``
     - a beat presented while it is low is dropped
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - both
     -
     - ``cfg_clk``
     - AXI4-Lite slave, 8-bit ``awaddr`` and ``araddr``, 32-bit data, 4-bit ``wstrb``, no prot signals
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan mode: resets bypass their synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, defined only in scan mode

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay
     - edge of the die
   * - ``s_axis_*`` inputs
     - ``pix_clk``
     - 3.5 ns (the receiver abuts)
     - west, below the row buffers
   * - ``s_axis_tready``
     - ``pix_clk``
     - 4.35 ns
     - west
   * - ``m_axis_*``
     - ``pix_clk``
     - 4.35 ns both ways (the tone mapper is across a channel)
     - east, beside the alignment channel
   * - ``s_axil_*``
     - ``cfg_clk``
     - 7.8 ns both ways
     - south, west half
   * - ``scan_*``
     - both, 25 MHz
     - 10 ns both ways in shift
     - south, beside the clocks
   * - clocks and resets
     -
     -
     - southwest corner

Sensor stream
-------------

Rows arrive long, short, long, short, with the start of frame on the first
beat of the first long row and ``tlast`` on the last beat of every row. The
sensor is never stalled in normal operation: ``s_axis_tready`` is high except
in reset, in the eight cycles after the end of every row and while a row that
ended early is padded. A beat is accepted in a cycle where ``s_axis_tvalid``
and ``s_axis_tready`` are both high. The minimum horizontal blanking is eight
cycles, the minimum vertical blanking ``4W + 88`` cycles, and frame state,
errors and padding are defined in :doc:`specification`.

Pixel stream
------------

A frame gives ``H x W`` beats, one per pixel, in raster order. Output row
``y`` leaves while short row ``y + 2`` streams in, and rows ``H-2`` and
``H-1`` during the end-of-frame replay. The two beats of pixel pair ``p``
leave ``L`` and ``L + 1`` cycles after the column tick that completes the
window of pixel ``2p + 1``, where ``L`` is fixed for the design (see
:doc:`integration`), so a short row without gaps gives an output row of ``W``
beats in ``W`` consecutive cycles.

``m_axis_tvalid`` is high for one cycle per beat, whatever ``m_axis_tready``
does. A beat presented while ``m_axis_tready`` is low is dropped and sets
``REFUSED``. While ``m_axis_tvalid`` is low, ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` are 0. Unlike AXI4-Stream,
``m_axis_tvalid`` does not wait for ``m_axis_tready``, so the sink must hold
``m_axis_tready`` high while frames run.

Configuration slave
-------------------

The write address and write data channels are independent. ``awready`` is
high while no write address is held and no write response is waiting, and
``wready`` likewise for write data. The write takes place on the
``cfg_clk`` edge that completes the later of the two handshakes, and
``bvalid`` rises after that edge and stays high until ``bready``. ``arready``
is high while no read response is waiting. The read samples the registers on
the edge of its address handshake, and ``rvalid`` rises after that edge and
stays high until ``rready``. Byte lanes whose ``wstrb`` bit is 0 are not
written. Address bits 1:0 are ignored.

While ``bvalid`` is low, ``bresp`` is 0, and while ``rvalid`` is low,
``rdata`` and ``rresp`` are 0. Responses are ``OKAY`` (0) or ``SLVERR`` (2).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - field
     - bits
     - access
     - reset
   * - 0x00
     - ``CONTROL``
     - ``UPDATE``: load the shadows at the next start of frame that finds the block idle
     - 0
     - write 1 to set, read
     - 0
   * - 0x00
     - ``CONTROL``
     - ``LOCK`` (new in 1.3): refuse configuration writes until ``cfg_rst_n``
     - 1
     - write 1 to set, read; only ``cfg_rst_n`` clears it
     - 0
   * - 0x04
     - ``STATUS``
     - sticky ``ORDER``, ``LENGTH``, ``EXTRA``, ``EARLY_SOF``, ``REPLAY_SOF``, ``REFUSED``, ``NOCONFIG``
     - 0 to 6
     - read, write 1 to clear
     - 0
   * - 0x04
     - ``STATUS``
     - ``CONFIGURED``: the shadows were loaded since ``pix_rst_n``
     - 8
     - read
     - 0
   * - 0x04
     - ``STATUS``
     - ``FRAME_OPEN``: frame state is ``ROWS`` or ``REPLAY``
     - 9
     - read
     - 0
   * - 0x08
     - ``FRAME_SIZE``
     - ``WIDTH4`` = W / 4, 2 to 320
     - 8:0
     - read, write
     - 320
   * - 0x08
     - ``FRAME_SIZE``
     - ``HEIGHT``, 4 to 2047
     - 26:16
     - read, write
     - 960
   * - 0x0C
     - ``LEVELS``
     - ``BLACK``
     - 11:0
     - read, write
     - 64
   * - 0x0C
     - ``LEVELS``
     - ``CLIP``
     - 27:16
     - read, write
     - 4095
   * - 0x10
     - ``RATIO``
     - exposure ratio, unsigned 5.6
     - 10:0
     - read, write
     - 1024 (16.0)
   * - 0x14
     - ``ALIAS``
     - ``SHIFT_A``, ``SHIFT_B``, ``GAIN_SHIFT``, ``DIR_SHIFT``
     - 3:0, 7:4, 11:8, 15:12
     - read, write
     - 2, 4, 4, 6
   * - 0x18
     - ``ALIAS_THRESHOLD``
     - threshold on ``sh + sv``
     - 14:0
     - read, write
     - 256
   * - 0x1C
     - ``KNEE``
     - ``KNEE``, ``KNEE_SHIFT``
     - 11:0, 19:16
     - read, write
     - 3584, 3
   * - 0x20
     - ``MOTION``
     - ``MOTION_THRESHOLD``
     - 16:0
     - read, write
     - 512
   * - 0x24
     - ``INFO``
     - ``FILTERS``
     - 3:0
     - read
     - the build's ``FILTERS``
   * - 0x24
     - ``INFO``
     - ``REVISION`` (new in 1.1): 2 in releases 1.3 and 1.4, 1 in releases 1.1 and 1.2, 0 in release 1.0
     - 15:8
     - read
     - 2
   * - 0x34
     - ``PHASE_LEVELS0`` (new in 1.1)
     - ``BLACK_P0``, ``BLACK_P1``: black level of phase 0 (even row, even column) and phase 1 (even row, odd column)
     - 11:0, 27:16
     - read, write
     - 64, 64
   * - 0x34
     - ``PHASE_LEVELS0`` (new in 1.1)
     - ``PHASE_EN``: use the four phase levels in place of ``BLACK``
     - 31
     - read, write
     - 0
   * - 0x38
     - ``PHASE_LEVELS1`` (new in 1.1)
     - ``BLACK_P2``, ``BLACK_P3``: black level of phase 2 (odd row, even column) and phase 3 (odd row, odd column)
     - 11:0, 27:16
     - read, write
     - 64, 64
   * - 0x40 + 16k + 4m
     - ``COEFF[k]``
     - coefficient ``4m + b`` of filter ``k`` in byte ``b`` (signed, 7 fractional bits); word ``m = 2`` holds only coefficient 8
     - 
     - read, write
     - see below

Bits not listed read as 0 and ignore writes. ``COEFF[k]`` exists for
``k < FILTERS``. Reads of any other address return 0 with ``SLVERR``, and
writes to them, or to ``INFO``, change nothing and answer ``SLVERR``.

Release 1.0 has neither ``PHASE_LEVELS`` register, so it answers ``SLVERR``
at 0x34 and 0x38, and its ``INFO.REVISION`` reads 0. Releases before 1.3
have no ``LOCK``: their ``CONTROL`` bit 1 reads 0 and ignores writes. Like the other
configuration registers, both ``PHASE_LEVELS`` words are cleared to their
reset values by ``cfg_rst_n``, and their shadows by ``pix_rst_n``.

Coefficient ``j = 3i + jj`` of filter ``k`` is ``c_k[i][jj]``, the weight of
the window samples at ``|dy| = i`` and ``|dx| = jj``. Reset values:

.. list-table::
   :header-rows: 1

   * - filter
     - c0 to c8
   * - 0
     - 32, 16, 0, 16, 8, 0, 0, 0, 0
   * - 1
     - 40, 16, -4, 20, 8, -2, 0, 0, 0
   * - 2
     - 40, 20, 0, 16, 8, 0, -4, -2, 0
   * - 3
     - 20, 12, 3, 12, 8, 2, 3, 2, 0

Writes that are refused
~~~~~~~~~~~~~~~~~~~~~~~

* While ``UPDATE`` is set, a write to any register from 0x08 to 0x20, to
  ``PHASE_LEVELS0`` or ``PHASE_LEVELS1`` (1.1), or to a ``COEFF`` word is
  refused with ``SLVERR`` and changes nothing. Writes to
  ``CONTROL`` and ``STATUS`` are always taken.
* While ``LOCK`` is set (1.3), the same writes are refused in the same way,
  whatever ``UPDATE`` holds. ``LOCK`` takes effect on the ``cfg_clk`` edge of
  the write that sets it: every later configuration write is refused until
  ``cfg_rst_n``.
* A write to ``FRAME_SIZE`` whose result, after byte strobes, has ``WIDTH4``
  outside 2 to 320 or ``HEIGHT`` outside 4 to 2047 is refused with
  ``SLVERR`` and changes nothing.

Status timing
~~~~~~~~~~~~~

Each sticky bit of ``STATUS`` is set on the ``pix_clk`` edge after its event.
The event is the edge that accepts the sensor beat which raises the error (the
first beat of the row, or for ``LENGTH`` the beat that ends the row), or for
``REFUSED`` the edge on which ``m_axis_tready`` is low under a beat. A read
whose address handshake is on edge ``r`` therefore returns the events of edges
up to ``r - 2``. ``CONFIGURED`` and ``FRAME_OPEN`` change on the edge of the
shadow load, the start of frame or the last replay cycle itself, so a read on
edge ``r`` returns the frame state that a first beat on edge ``r`` meets.

A write of 1 to a sticky bit that takes place on edge ``w`` clears what the
register held before ``w``, which is the events up to ``w - 2``. An event on
``w - 1`` or later leaves the bit set, whether or not it was set before. For
example, a row without a start of frame accepted in ``WAIT`` on edge 101 sets
``EXTRA`` on edge 102. Reads on edges 101 and 103 return it clear and set, and
a clear on edge 103 removes it while one on edge 101 leaves it set.

Shadow handshake
~~~~~~~~~~~~~~~~

``UPDATE`` is a ``cfg_clk`` register read directly by the ``pix_clk`` domain,
so a start of frame on edge ``s`` finds it set when it was written on an edge
before ``s``. When a start of frame loads the shadows on edge ``n``, the
``pix_clk`` domain raises an acknowledge on that edge and holds it until it
sees ``UPDATE`` low. ``cfg_clk`` clears ``UPDATE`` on its first edge after
``n``, which is ``n + 1`` for an even ``n`` and ``n + 2`` for an odd one, with
``cfg_clk`` rising on the odd edges. A read up to that edge returns 1, a
configuration write up to that edge is refused, and a write of 1 to ``UPDATE``
on that edge is lost, while one on the next ``cfg_clk`` edge sets it again.

The shadows are copied on the same edge that decides the load, so ``UPDATE``
and the registers it guards are always seen together. A ``cfg_rst_n`` that
clears them both can only make a start of frame find the old shadows or load
the complete set written before the reset, never the reset values with a
pending ``UPDATE``. A ``STATUS`` clear is a ``cfg_clk`` register that is high
for one ``cfg_clk`` cycle, so the ``pix_clk`` domain sees it on two of its
edges. Both crossings are levels or last two ``pix_clk`` cycles, as the
divided clock needs.

Resets
------

Each reset is synchronized in its own domain, both edges. Let edge ``a0`` be
the first rising edge of the domain's clock that samples its reset low, and
``e0`` the first one that samples it high again.

.. list-table::
   :header-rows: 1

   * - item
     - ``pix_rst_n``
     - ``cfg_rst_n``
   * - minimum length
     - given with its reason in :doc:`specification`, Clocks and resets
     - as for ``pix_rst_n``, in edges of ``cfg_clk``
   * - synchronized reset low
     - after ``a1`` until after ``e1``
     - after ``a1`` until after ``e1``
   * - registers that take the reset as data cleared
     - on ``a2``
     - on ``a2`` (configuration registers, ``UPDATE`` and the slave's
       valid and ready registers together)
   * - ports that fall after ``a1``
     - ``s_axis_tready``, ``m_axis_tvalid``
     - ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``
   * - ports that rise after ``e2``
     - ``s_axis_tready``
     - ``awready``, ``wready``, ``arready``
   * - first edge that can accept a transfer
     - ``e3``
     - ``e3``
   * - state cleared
     - frame state (``WAIT``, drop flag clear, not configured), pipeline, shadows to the registers' reset values, ``STATUS``, shadow acknowledge
     - configuration registers to their reset values, ``UPDATE``, ``LOCK`` (1.3, after ``a1``), the slave's state and any transaction in progress
   * - state kept
     - configuration registers, ``UPDATE`` and ``LOCK`` (``cfg_clk``), memory contents (not read again before rewritten)
     - shadows, ``STATUS`` and the whole pixel path, which keeps running
   * - after release
     - frames are dropped (``NOCONFIG``) until a start of frame finds ``UPDATE`` set
     - software writes the configuration and sets ``UPDATE``

A reset of one domain alone changes the other domain's inputs only on a
clock edge. ``cfg_rst_n`` also resets the SoC's AXI4-Lite master, so a
transaction outstanding when it is asserted is abandoned on both sides.
The raw resets reach only the synchronizers, except in scan mode, where
``test_mode`` routes them straight to the logic.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or
resource, with the bench run (``+test=NAME``) that checks it. Edges are
``pix_clk`` rising edges, and ``cfg_clk`` rises on the odd ones. Edges ``a1``,
``a2`` and ``e3`` of a reset are those of the table above.

The ``lock`` run opens with the register-map sequence, which also writes
each ``PHASE_LEVELS`` word on the edge that clears ``UPDATE`` and, in a
separate case, on the next ``cfg_clk`` edge, and loads them on the ``a2``
edge of a ``cfg_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - case
     - outcome
     - run
   * - a write and a read of one register on the same ``cfg_clk`` edge
     - the read returns the value from before the write
     - ``lock`` (``RATIO``, ``KNEE``, an unmapped address), ``errors``
       (``STATUS``, ``CONTROL``)
   * - ``AW`` and ``W`` on one edge, or on different edges
     - the write takes place on the edge of the later handshake, and whatever
       depends on it (a start of frame finding ``UPDATE``, a ``STATUS`` clear)
       counts from that edge; ``awready`` and ``wready`` follow the slave rules
       above on every edge
     - ``lock`` (``W`` two edges after ``AW``, ``AW`` three after ``W``),
       ``update`` and ``errors`` (``UPDATE`` and ``STATUS`` writes with one
       channel two edges late)
   * - a configuration write while ``UPDATE`` is set
     - refused with ``SLVERR``, nothing changes; after a shadow load
       ``UPDATE`` counts as set up to and including the edge that clears it
     - ``update``
   * - a write of 1 to ``UPDATE`` while it is set, or on the edge where the
       shadow load clears it
     - no effect; a write on the next ``cfg_clk`` edge sets ``UPDATE`` again,
       and the next start of frame in ``WAIT`` loads
     - ``update``
   * - ``UPDATE`` written on edge ``w`` and a start of frame in ``WAIT`` on
       edge ``s``
     - for ``s > w`` the frame loads the shadows; for ``s <= w`` it finds
       ``UPDATE`` as it was before the write, so a frame that finds it clear
       starts on the present shadows or sets ``NOCONFIG``, and ``UPDATE``
       stays set for the next start of frame
     - ``update``, ``pix_reset`` (``UPDATE`` written on ``e3``)
   * - the start of frame of a shadow load
     - the shadows load on the edge that accepts the beat, from the registers
       as they stand before it, and the whole frame uses them, also when its
       first row is short and the frame is dropped; a read on that edge
       returns ``UPDATE`` 1 and ``STATUS`` from before it, and ``CONFIGURED``
       and ``FRAME_OPEN`` read 1 from the next edge
     - ``update``, ``errors``, ``pix_reset``
   * - a write of 1 to a ``STATUS`` bit and an error that sets the same bit
     - the clear on edge ``w`` removes the events up to ``w - 2``, and an event
       on ``w - 1`` or later leaves the bit set, whether it was set before or
       not (see Status timing)
     - ``errors`` (``EXTRA`` and ``LENGTH``, one channel two edges late),
       ``refused`` (``REFUSED`` set on every edge around the clear)
   * - a ``STATUS`` read and an error on nearby edges
     - a read on edge ``r`` returns the events up to ``r - 2``
     - ``errors``
   * - a start of frame during the replay
     - ``REPLAY_SOF``, the row and the rest of that frame are discarded, the
       replay finishes
     - ``errors``, ``blanking``
   * - a start of frame in ``ROWS``
     - ``EARLY_SOF``, the open frame is abandoned, the new frame starts without
       loading the shadows
     - ``errors``
   * - a start of frame in ``WAIT`` with ``UPDATE`` set, within 56 cycles of a
       short row's start of frame that abandoned a frame
     - the shadows do not load and ``UPDATE`` stays set, so the abandoned
       frame's last output beats keep its configuration, and the new frame
       starts with the present shadows
     - ``errors``
   * - a write and a read of an alignment macro in one cycle
     - cannot happen: the macros are written on long rows and read on short
       rows
     - ``workload``, ``blanking`` (minimum gaps)
   * - a read and a write of one row-buffer macro for the same five columns
     - the read of the oldest row's word comes first, on a different cycle
     - ``blanking`` (36 x 10 frame)
   * - ``pix_rst_n`` during a shadow load on edge ``n``, with ``a1`` on ``n``
       or later
     - the shadows return to their reset values and the acknowledge clears on
       ``a2``; ``UPDATE`` clears if ``cfg_clk`` has an edge after ``n`` up to
       ``a2``, so it stays set only when ``a1`` is ``n`` and a ``cfg_clk``
       edge, and the first start of frame after the reset then loads again
     - ``reset_sweep``
   * - ``pix_rst_n`` during a ``STATUS`` read
     - a read up to ``a1`` returns the state before the reset, one on ``a2``
       returns ``CONFIGURED`` and ``FRAME_OPEN`` as 0 with the sticky bits
       still set, and from ``a2 + 1`` ``STATUS`` reads 0
     - ``pix_reset``
   * - ``pix_rst_n`` around a ``STATUS`` clear
     - ``STATUS`` reads 0 from ``a2 + 1`` whatever the clear did, and errors
       after the reset are set and cleared as usual
     - ``reset_sweep``
   * - ``pix_rst_n`` during sensor and pixel beats
     - a beat up to ``a1`` is accepted and its frame abandoned, output beats
       still in the pipeline are lost, and the first beat can be accepted on
       ``e3``
     - ``pix_reset``, ``reset_sweep``, ``reset_start``
   * - ``cfg_rst_n`` during an AXI4-Lite transfer
     - a transfer whose last handshake is still to come when ``cfg_rst_n``
       falls is abandoned by both sides and has no effect (a ``STATUS`` clear
       with only its address taken clears nothing), a waiting response is
       dropped, and the first transfer can be taken on ``e3``
     - ``cfg_reset``
   * - ``cfg_rst_n`` during a shadow load
     - ``UPDATE`` and the configuration registers clear together on ``a2``,
       so a start of frame up to ``a2`` loads the set written before the
       reset, and a later one keeps the old shadows
     - ``reset_sweep``
   * - both resets together
     - each domain acts as under its own reset
     - ``reset_sweep``, ``reset_start``
   * - ``LOCK`` and ``UPDATE`` set by one write (1.3)
     - both are set on the edge of the write; the next start of frame in
       ``WAIT`` loads the shadows from the locked registers, and ``UPDATE``
       clears as usual while ``LOCK`` stays set
     - ``lock``
   * - a configuration write right after the write that sets ``LOCK`` (1.3)
     - the write that sets ``LOCK`` on edge ``w`` is the slave's only write
       on that edge, so the next one is on a later edge and is refused with
       ``SLVERR``; a write of 0 to ``LOCK`` leaves it set
     - ``lock``
   * - ``cfg_rst_n`` while ``LOCK`` is set (1.3)
     - ``LOCK`` clears with the synchronized reset after ``a1``, the
       configuration registers return to their reset values on ``a2``, and a
       configuration write on ``e3`` is taken; the shadows and frames go on
       as under any ``cfg_rst_n``
     - ``lock``
   * - ``pix_rst_n`` while ``LOCK`` is set (1.3)
     - ``LOCK`` and the configuration registers stay; the shadows return to
       their reset values and frames are dropped until a start of frame finds
       ``UPDATE`` set, which reloads the locked set
     - ``lock``
