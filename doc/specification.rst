Pennon-HDR specification
========================

Pennon-HDR is the front end of the camera ISP. It takes the raw Bayer stream
of a dual-exposure sensor, separates luma and chroma in the frequency domain,
and merges the long and short exposure of every row into one linear HDR pixel.
The sensor sends every row twice, long exposure first, so one datapath serves
both exposures in turn. Results of a long row wait in an alignment buffer until
the same row arrives with the short exposure, and the merged pixel leaves while
the short row streams in.

The block is hardened flat on IHP SG13G2 as one level, ``pennon_hdr``, at
115 MHz, with six ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAM macros. Ports and
registers are listed in :doc:`interface`. This document defines what the block
computes, bit for bit, and how it is built and clocked.

Notation
--------

All arithmetic is on integers of unlimited width unless a width is given.
Every narrowing uses the two functions below, and the reference model in
``model/`` uses the same definitions.

* ``rnd(x, n)`` is ``floor((x + 2**(n-1)) / 2**n)`` for ``n >= 1`` and ``x``
  for ``n = 0``. This rounds half up (towards plus infinity) for signed and
  unsigned values alike.
* ``sat_u(x, b)`` clamps ``x`` to ``[0, 2**b - 1]`` and ``sat_s(x, b)`` clamps
  it to ``[-2**(b-1), 2**(b-1) - 1]``.
* ``clamp(x, lo, hi)`` clamps ``x`` to ``[lo, hi]``.

Configuration values are the pixel-domain shadow copies of the registers in
:doc:`interface` (for example ``BLACK`` or ``COEFF[k][j]``).

Data flow
---------

Samples go through these units, west to east on the die.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``hdr_ingress``
     - stream checks, black level and clip marking, row and column counters,
       exposure order, frame state
   * - ``hdr_linebuf``
     - four row-buffer macros, word packing, the 5x5 window with mirrored
       edges, end-of-frame replay
   * - ``hdr_filter_bank``
     - shared symmetric pre-adds and ``FILTERS`` luma filters
   * - ``hdr_alias``
     - horizontal and vertical carrier energy, the smoothing recursion, blend
       weights
   * - ``hdr_luma_blend``
     - weighted sum of the filter outputs
   * - ``hdr_chroma``
     - residual, demodulation by the two Bayer carriers, half horizontal rate
   * - ``hdr_align``
     - two macros holding the long row's luma, chroma and clip flags
   * - ``hdr_merge``
     - exposure-ratio scaling, saturation weight, motion test, blend
   * - ``hdr_egress``
     - output register and refused-beat detection
   * - ``hdr_csr``
     - AXI4-Lite registers on ``cfg_clk`` and their shadows on ``pix_clk``

The parameter ``FILTERS`` (2, 3 or 4) sets the number of luma filters. It
changes area only, and throughput and latency do not depend on it. The first
synthesis set it to 2, the setting nearest the first estimate of 31,000 cells
as placed (see ``runs/``).

The planned size is about 39,000 cells as placed at ``FILTERS = 2``. Run E
had 40,894 cells after synthesis and 39,274 as routed, of which 5,624 are
buffers and delay cells and 805 are ties. Without those the routed design has
32,845 cells, close to the first estimate, so the difference is the clock
tree, the repair buffers and the hold cells on the SRAM inputs. The sign-off
limits hold synthesis to at most 62,000 cells, a ceiling and not the planned
size.

Frames and rows
---------------

A frame has ``H`` rows of ``W`` samples (``FRAME_SIZE`` register). ``W`` is a
multiple of 4 from 8 to 1280 and ``H`` runs from 4 to 2047. The colour filter
is RGGB: red at even column and even row, blue at odd column and odd row.

Every sensor row ``y`` arrives twice, long exposure (``s_axis_tuser[1] = 0``)
then short (``s_axis_tuser[1] = 1``). The first beat of the frame carries
``s_axis_tuser[0] = 1`` and the last beat of every row carries
``s_axis_tlast``. ``s_axis_tuser[0]`` is only looked at on the first beat of a
row.

Column ticks
~~~~~~~~~~~~

Each accepted beat of a row that the block processes is one column tick. After
the tick of the row's last column, two flush ticks follow in the next two
cycles, and ``s_axis_tready`` is low for the eight cycles after the end of the
row. The end of a row is its accepted ``tlast`` beat, or, in a row that runs
long, its ``W``-th beat. Every accepted beat with ``tlast`` set starts the
same eight-cycle gap, including beats of discarded rows. The minimum
horizontal blanking is therefore eight cycles, and a sensor that keeps to it
never sees ``s_axis_tready`` low inside a frame.

Black level and clip marking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each raw sample ``s`` (``s_axis_tdata[11:0]``) becomes ``v`` before it is
stored::

    v = 4095                    if s >= CLIP
    v = max(s - BLACK, 0)       otherwise

A clipped sample is forced to full scale so that white balance downstream
does not tint highlights. Since ``s - BLACK`` can only reach 4095 when ``s``
is 4095, which is never below ``CLIP``, ``v = 4095`` marks exactly the clipped
samples.

Black level per Bayer phase (new in 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sensors of this class have a different black level on each colour channel.
Release 1.1 gives each of the four Bayer phases its own level. The phase of a
sample is ``p = 2 * (y mod 2) + (c mod 2)``, where ``y`` is the sensor row
counted from 0 at the start of frame and ``c`` is the column counted from 0 at
the first beat of the row. Both exposures of a row have the same ``y``, so
phase 0 is red, phases 1 and 2 are green and phase 3 is blue. While
``PHASE_EN`` is set, the black level of a sample is ``BLACK_P[p]`` in place of
``BLACK``::

    v = 4095                      if s >= CLIP
    v = max(s - BLACK_P[p], 0)    otherwise

While ``PHASE_EN`` is clear every phase uses ``BLACK``, and the block computes
exactly what release 1.0 computes. The comparison with ``CLIP`` is on the raw
sample in every phase. A level above the sample gives 0, and padded samples
stay 0. The four levels and ``PHASE_EN`` are configuration values like the
others: they take effect at the start of frame that loads the shadows, so a
frame never mixes old and new levels. It is the shadow of ``PHASE_EN`` that
decides. After ``cfg_rst_n`` the registers read their reset values, while
frames keep running on the shadows until software writes the set again and
sets ``UPDATE``. ``INFO.REVISION`` reads 1 in releases 1.1 and 1.2, 0 in
release 1.0 and 2 in releases 1.3 and 1.4.

Row buffers
~~~~~~~~~~~

Four macros hold the last four sensor rows of both exposures. Row ``r`` of the
frame (counted from 0 at the start of frame) is stored in macro ``r mod 4``,
at address ``{e, k}`` with ``e`` the exposure bit (1 = short) as address bit 8
and ``k`` the word index. Word ``k`` holds columns ``5k`` to ``5k+4``, column
``5k+i`` in bits ``12i+11`` to ``12i``. Bits 63 to 60, and the slots of a last
word beyond column ``W-1``, are written as zero. A 1280-sample row fills 256
words.

While row ``r`` streams in, each macro gives one read and macro ``r mod 4`` one
write for every five columns. Word ``k`` of the oldest row is read before the
same word of row ``r`` overwrites it.

Window
~~~~~~

Output row ``y`` is computed while sensor row ``y+2`` streams in, once for the
long and once for the short exposure. The window of pixel ``(x, y)`` holds
``w(dy, dx) = v(mirror_W(x+dx), mirror_H(y+dy))`` for ``dy, dx`` in ``-2..2``,
taken from the rows of the same exposure, where::

    mirror_N(i) = -i            if i < 0
    mirror_N(i) = 2(N-1) - i    if i > N-1
    mirror_N(i) = i             otherwise

The edge sample is not repeated, so the Bayer phase is kept and the output has
the input's size. The window of pixel ``x`` is complete at the tick of column
``x+2``, or at a flush tick for the last two pixels.

The clip flag of a pixel, ``F``, is 1 when any of its 25 window samples is
4095. Only the long exposure's flag is used.

Sensor rows 0 and 1 produce no output. Rows ``H-2`` and ``H-1`` are produced
after the last short row by the end-of-frame replay.

End-of-frame replay
~~~~~~~~~~~~~~~~~~~

Let ``T`` be the cycle in which the last short row of the frame ends (its
``tlast`` beat, its ``W``-th beat if it runs long, or its last padded tick if
it ends short). The replay then reads four rows from the row buffers as if
they streamed in: the long and the short window rows of output row ``H-2``,
then those of output row ``H-1``. Replay row ``n`` (0 to 3) has its column
ticks in cycles ``T + 9 + n(W + 8) + j`` for ``j`` from 0 to ``W-1``, followed
by its two flush ticks. Nothing is written to the row buffers during the
replay.

The replay state lasts until cycle ``T + 4W + 88`` inclusive. The minimum
vertical blanking, from the end of the last short row to the next start of
frame, is therefore ``4W + 88`` cycles (5,208 cycles at ``W = 1280``).

Frame state and errors
~~~~~~~~~~~~~~~~~~~~~~

``hdr_ingress`` keeps a frame state: ``WAIT`` (no frame open), ``ROWS`` (rows
of a frame arriving) or ``REPLAY``. It also keeps a drop flag, set while the
rest of a refused frame is being discarded, and the configured flag, which is
set by the first shadow load after ``pix_rst_n`` and cleared by
``pix_rst_n``. The first beat of each row decides what happens to the row.

.. list-table::
   :header-rows: 1

   * - state
     - first beat
     - result
   * - ``WAIT``
     - start of frame, ``UPDATE`` set, no abandoned frame draining
     - shadows load in this cycle, ``UPDATE`` clears, frame starts
   * - ``WAIT``
     - start of frame, ``UPDATE`` set, an abandoned frame draining
     - no load, ``UPDATE`` stays set, frame starts with the present shadows
   * - ``WAIT``
     - start of frame, ``UPDATE`` clear, configured
     - frame starts with the present shadows
   * - ``WAIT``
     - start of frame, ``UPDATE`` clear, not configured
     - ``NOCONFIG`` set, frame dropped
   * - ``WAIT``
     - no start of frame, drop flag set
     - row discarded
   * - ``WAIT``
     - no start of frame, drop flag clear
     - ``EXTRA`` set, row discarded
   * - ``ROWS``
     - start of frame
     - ``EARLY_SOF`` set, the open frame is abandoned, a frame starts with
       the present shadows
   * - ``ROWS``
     - expected exposure
     - row accepted
   * - ``ROWS``
     - other exposure
     - ``ORDER`` set, row discarded, the expected exposure stays
   * - ``REPLAY``
     - start of frame
     - ``REPLAY_SOF`` set, row discarded, drop flag set
   * - ``REPLAY``
     - no start of frame
     - ``EXTRA`` set unless the drop flag is set, row discarded

A frame that starts expects a long row. If the first row of a starting frame
is short, ``ORDER`` is set too, the frame is dropped and the state stays or
becomes ``WAIT`` with the drop flag set. A start of frame in ``WAIT`` that
finds ``UPDATE`` set loads the shadows even when its row is short and the
frame is dropped. The exposure is not checked on a start of frame that sets
``NOCONFIG`` or ``REPLAY_SOF``, so those set no ``ORDER``. A start of frame clears the drop
flag when it starts a frame, and sets it when it drops one. A frame dropped
for want of configuration sets the drop flag as well.

A discarded row gives no column ticks and touches no memory. An abandoned
frame sends nothing more, apart from output beats already in the pipeline,
which are computed on its own configuration. A frame is abandoned by a start
of frame on a short row in ``ROWS``, accepted in cycle ``A``, and it drains
until cycle ``A + 56`` inclusive, as the replay drains for 56 cycles after
its last column. A start of frame in ``WAIT`` during the drain does not load
the shadows: it is taken as one with ``UPDATE`` clear, so the frame starts
with the present shadows (or is dropped with ``ORDER`` if its row is short),
and ``UPDATE`` stays set until a start of frame in ``WAIT`` after the drain.
A start of frame on a long row in ``ROWS`` abandons the open frame too, but
loads nothing, so it needs no drain.

After the short row ``H-1`` the state becomes ``REPLAY`` at ``T + 1`` and
``WAIT`` at ``T + 4W + 89``. Rows of a frame are counted in pairs, so the
long row ``H`` would be a row beyond the height and arrives in ``REPLAY``.

Row length is checked on accepted rows. A row that ends early (``tlast`` on
column ``c < W-1``) sets ``LENGTH`` and is padded with ``v = 0`` for columns
``c+1`` to ``W-1``, one padded tick per cycle starting the cycle after the
``tlast`` beat, with ``s_axis_tready`` low. Its flush ticks and the eight-cycle
gap follow the last padded tick. A row without ``tlast`` on column ``W-1``
sets ``LENGTH``, ends at column ``W-1``, and its later beats, up to and
including the next ``tlast``, are accepted and discarded.

Shadow registers
~~~~~~~~~~~~~~~~

Software writes the configuration registers and then sets ``UPDATE``. The
shadows load only at a start of frame in ``WAIT``, when the replay and the
pipeline of the last frame have drained, so a frame never runs on two
configurations. While ``UPDATE`` is set, writes to the configuration
registers are refused with ``SLVERR`` and change nothing, so a half-written
set can never be loaded. A reset of ``pix_rst_n`` alone returns the shadows
to the registers' reset values and clears the configured flag, and frames are
then dropped until a start of frame finds ``UPDATE`` set. It does not reload
the shadows from the configuration registers, which may hold a half-written
set at that moment.

Configuration lock (new in 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's safety concept asks that a configuration, once set, cannot be
changed by a stray write. ``CONTROL.LOCK`` (bit 1) is set by a write of 1 with
byte strobe 0 set, and a write of 0 leaves it as it is. Only ``cfg_rst_n``
clears it; ``pix_rst_n`` does not. While ``LOCK`` is set, a write to any
configuration register (``FRAME_SIZE``, ``LEVELS``, ``RATIO``, ``ALIAS``,
``ALIAS_THRESHOLD``, ``KNEE``, ``MOTION``, ``PHASE_LEVELS0``,
``PHASE_LEVELS1`` and every ``COEFF`` word) is refused with ``SLVERR`` and
changes nothing, exactly as while ``UPDATE`` is set. Writes to ``CONTROL`` and
``STATUS`` are taken as before, so ``UPDATE`` still loads the shadows from the
locked registers, also after a ``pix_rst_n``, and sticky bits still clear.
Reads, the shadows and the pixel path do not change. ``LOCK`` is a
``cfg_clk`` register, cleared by the synchronized ``cfg_rst_n`` as soon as it
falls.

Separation
----------

Filter bank
~~~~~~~~~~~

The bank works on the 5x5 window of one exposure. It first forms the nine
symmetric sums ``P[i][j]`` for ``i, j`` in ``0..2``, each the sum of the
window samples at ``(dy, dx) = (±i, ±j)`` counted once per distinct position::

    P[0][0] = w(0,0)
    P[0][j] = w(0,-j) + w(0,j)                            for j = 1, 2
    P[i][0] = w(-i,0) + w(i,0)                            for i = 1, 2
    P[i][j] = w(-i,-j) + w(-i,j) + w(i,-j) + w(i,j)       for i, j = 1, 2

Filter ``k`` has nine signed 8-bit coefficients with 7 fractional bits,
``c_k[i][j] = COEFF[k][3i + j]``. Its output is::

    Y_k = sat_u(rnd(sum over i, j of c_k[i][j] * P[i][j], 7), 12)

The reset values of the coefficients (see :doc:`interface`) give filter 0 the
3x3 binomial, which has a zero at all three chroma carriers, filters 1 and 2
directional 5x3 and 3x5 kernels, and filter 3 a 5x5 binomial. Each set sums
to 128 with the multiplicities 1, 2, 2, 2, 4, 4, 2, 4, 4.

Carrier energy
~~~~~~~~~~~~~~

The horizontal and vertical carrier energy of a pixel come from the centre
row and column of its window::

    EH = |w(0,-1) - w(0,1)| + |2 w(0,0) - w(0,-2) - w(0,2)|
    EV = |w(-1,0) - w(1,0)| + |2 w(0,0) - w(-2,0) - w(2,0)|

Both fit 14 bits unsigned.

Smoothing recursion
~~~~~~~~~~~~~~~~~~~

Each energy is smoothed along the row by a first-order recursion that updates
on every pixel. The state ``S`` is unsigned with 14 integer and 4 fractional
bits (18 bits). With ``E`` the new energy and ``a = SHIFT_A``,
``b = SHIFT_B``::

    S(0) = 16 E(0)                              first pixel of the row
    d    = 16 E(x) - S(x-1)                     signed, 19 bits
    S(x) = sat_u(S(x-1) + t(d, a) + t(d, b), 18)
    t(d, n) = 0 for n = 0, else rnd(d, n)

The same recursion runs on ``EH`` (giving ``SH``) and on ``EV`` (giving
``SV``), and starts afresh on every row of either exposure, replay rows
included. The state of pixel ``x`` depends on the state of pixel ``x-1``, so
the update is one cycle long and is never pipelined.

Blend weights
~~~~~~~~~~~~~

The weights are in units of 1/64. With ``sh = rnd(SH, 4)`` and
``sv = rnd(SV, 4)``, from 0 to 16384 (15 bits)::

    w_dir = min(64, rnd(max(0, sh + sv - ALIAS_THRESHOLD), GAIN_SHIFT))
    q     = clamp(rnd(sv - sh, DIR_SHIFT) + 4, 0, 8)
    w0    = 64 - w_dir

Filter 0 is the isotropic filter used where aliasing is low, and ``w_dir`` is
shared out among the others. Strong vertical energy means horizontal edges,
which are smoothed along the row by filter 1, so ``q = 8`` gives all of
``w_dir`` to filter 1 and ``q = 0`` all of it to filter 2.

.. list-table::
   :header-rows: 1

   * - FILTERS
     - weights
   * - 2
     - ``w1 = w_dir``
   * - 3
     - ``w1 = rnd(w_dir * q, 3)``, ``w2 = w_dir - w1``
   * - 4
     - ``m = 4 - |q - 4|``, ``w3 = rnd(w_dir * m, 3)``, ``r = w_dir - w3``,
       ``w1 = rnd(r * q, 3)``, ``w2 = r - w1``

The blended luma is::

    Y = sat_u(rnd(sum over k of w_k * Y_k, 6), 12)

Chroma
~~~~~~

The residual of a pixel is ``R = w(0,0) - Y``, from -4095 to 4095. Chroma is
kept at half horizontal rate: pixels ``x = 2p`` and ``2p+1`` form pair ``p``
with residuals ``R0`` and ``R1``. With ``s = 1`` on even rows and ``s = -1`` on
odd rows (``y`` of the output row)::

    C1 = -R1    if s = 1
    C1 = -R0    if s = -1
    C2 = rnd(s (R0 + R1), 1)

For RGGB, ``C1 = (R - 2G + B) / 4`` and ``C2 = (R - B) / 4``. Each pair
separates its two chroma from its own residuals, because within one row the
two Bayer carriers differ only in sign and cannot be told apart by
demodulation and averaging alone. On a flat red patch with ``R = 1000`` and
``G = B = 0`` the residuals are 750 and -250 on even rows and -250 and -250 on
odd rows, and both rows give ``C1 = C2 = 250``. Both pixels of a pair carry the
pair's chroma. ``C1`` and ``C2`` fit 14 bits signed.

Merge
-----

For each pixel the long exposure gives ``YL``, ``C1L``, ``C2L`` and its clip
flag ``FL``, and the short exposure ``YS``, ``C1S`` and ``C2S``. The exposure
ratio ``RATIO`` is unsigned 5.6 (``RATIO / 64`` is the ratio)::

    YSR    = YS * RATIO                                  unsigned 17.6
    motion = rnd(|64 YL - YSR|, 6) > MOTION_THRESHOLD
    w_lum  = min(64, rnd(max(0, YL - KNEE), KNEE_SHIFT))
    w_sat  = 64 if FL else w_lum
    w      = (64 if w_sat >= 32 else 0) if motion else w_sat

``w`` is the short exposure's weight in units of 1/64. Where the long
exposure has clipped anywhere in the pixel's window, only the short exposure
is used, even when the clip hides in one colour and the long luma looks
unsaturated. Where the two exposures disagree by more than the motion
threshold, the pixel takes one exposure whole, the one that its saturation
weight leans to, so that moving objects do not leave a double image.

The merged pixel is in long-exposure units::

    luma    = sat_u(rnd(64 YL (64 - w) + YSR w, 9), 20)
    chroma1 = sat_s(rnd(64 C1L (64 - w) + C1S RATIO w, 15), 14)
    chroma2 = sat_s(rnd(64 C2L (64 - w) + C2S RATIO w, 15), 14)

The sums inside ``rnd`` carry 12 fractional bits. The luma is unsigned 17.3,
and the chroma are integers in units of 8 long-exposure codes, which covers
the full chroma range (half of full scale) at the largest ratio without
saturating.

Output stream
-------------

Each pixel of an output row leaves as one beat: luma in ``m_axis_tdata[47:28]``,
chroma 1 in ``[27:14]`` and chroma 2 in ``[13:0]``. ``m_axis_tuser`` marks
pixel 0 of output row 0 and ``m_axis_tlast`` the last pixel of every row. A
frame gives exactly ``H x W`` beats. The chroma of a pair is known only once
the window of its odd pixel is complete, so the two beats of pair ``p`` leave
``L`` and ``L + 1`` cycles after the tick that completes the window of pixel
``2p + 1``, with ``L`` fixed for the design (see :doc:`integration`). An
output row of a short row without gaps is therefore ``W`` beats in ``W``
consecutive cycles.

The block cannot stall the sensor, so a beat that ``m_axis_tready`` refuses is
dropped, and ``REFUSED`` is set.

Throughput
----------

One raw sample per cycle. A 1280 x 960 frame at 30 frames/s sends 2 x 1280 x
960 = 2,457,600 samples in 3,833,333 cycles of 115 MHz, 64.1% of the cycles.
Together with the 1,919 eight-cycle gaps between them, the 1,920 rows take
2,472,952 cycles, and the replay adds 5,208, which leaves 1,355,173 cycles of
vertical blanking.

Alignment buffer
----------------

The long row's results are written to two macros at addresses ``0`` to
``W/4 - 1`` and read in the same order when the short row streams.

* Luma macro: word ``k`` holds ``YL`` of pixels ``4k`` to ``4k+3``, pixel
  ``4k+i`` in bits ``16i+11`` to ``16i`` (320 words for 1280 pixels).
* Chroma macro: word ``k`` holds pairs ``2k`` and ``2k+1``: ``C1`` of pair
  ``2k`` in bits 13 to 0, its ``C2`` in 27 to 14, ``C1`` of pair ``2k+1`` in
  41 to 28, its ``C2`` in 55 to 42, and the clip flags ``FL`` of pixels
  ``4k+i`` in bit ``56+i``.

Unused bits are written as zero. A macro is written on long rows and read on
short rows, so its one port is never asked for both in one cycle. The write
of word ``k`` of long row ``r+1`` cannot overtake the read of word ``k`` for
short row ``r``. The write follows the long pixel ``4k+3`` and the read
follows the short pixel ``4k``, each by a fixed number of cycles, with the
short pixels held in a short delay line until their word arrives. Long row
``r+1`` starts at least ``W + 8`` cycles after short row ``r`` does, and at
the minimum eight-cycle gap the last long word of a row is written nine
cycles before the first short word is read.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
   * - ``pix_clk``
     - 8.695 ns (115.0 MHz)
     - 40 ns
     - SoC clock generator, southwest corner
   * - ``cfg_clk``
     - 17.39 ns, rising edges aligned with ``pix_clk``
     - 40 ns
     - same generator, divided by two

Both clocks come from one source, so paths between them are timed as
ordinary synchronous paths, without synchronizers. A ``cfg_clk`` edge falls on
every second ``pix_clk`` edge, so a signal from ``pix_clk`` to ``cfg_clk`` is
either a level or lasts two ``pix_clk`` cycles. Uncertainty is 260 ps for
setup and 50 ps for hold in both modes, with 5% OCV on cells and nets, at the
slow corner (1.08 V, 125 C) for setup and at slow and fast for hold.

Each reset passes through its own ``hdr_reset_sync``: two flops without
asynchronous clear, so that assertion and release both happen on the clock
edge. The synchronized reset is then a clocked signal, and every flop that
uses it, through its reset pin or as data, changes on its own clock edge. A
reset asserted just before an edge therefore cannot catch a crossing or port
register in the middle of its setup window, which a reset asserted at once
could. Clock gates are held open while their domain is in reset. In shift
mode ``test_mode`` selects the raw reset, so the tester controls it directly.

Registers whose outputs cross to the other clock, and registers that drive
``s_axis_tready``, ``m_axis_tvalid`` or an AXI4-Lite valid or ready, take the
synchronized reset as data, so a reset of one domain alone changes the other
domain's inputs only on a clock edge.

Each reset must be held low for at least four rising edges of its own clock,
so at least eight ``pix_clk`` cycles for ``cfg_rst_n``. The edges that sample
it low are ``a0`` to ``a3`` (as named in :doc:`interface`), and the
synchronized reset is low after ``a1`` until after ``e1``, the second edge
that samples the pin high. It is therefore low on at least four edges of its
own clock. Counted on from ``a0`` these are ``a2`` to ``a5`` (``e0`` and
``e1`` are ``a4`` and ``a5`` for the shortest reset), and they clear the
domain as follows:

* Clocks. Every clock gate of the domain is open from ``a2``, so every
  register sees the reset on its own edges.
* Registers. On ``a2`` every register that takes the reset clears, through
  its reset pin or as data, among them the port valids and readies, the
  shadow acknowledge and ``STATUS`` for ``pix_rst_n``, and ``UPDATE`` and the
  ``STATUS`` clear for ``cfg_rst_n``.
* Pipeline. On ``a3`` a register that only follows cleared ones, such as a
  pipeline stage behind a cleared valid, holds a cleared value too.
* Handshakes. By ``a4`` the other domain has had an edge of its own after
  ``a2`` and sees every crossing register cleared (the acknowledge after
  ``pix_rst_n``, ``UPDATE`` and the ``STATUS`` clear after ``cfg_rst_n``), so
  both sides of each crossing are idle when the reset ends.

The edge ``a5`` is margin, because a reset pin that falls inside the setup
window of an edge may be sampled one edge late.

A reset of one domain alone leaves the other running. ``pix_rst_n`` keeps the
configuration registers, ``UPDATE`` and the AXI4-Lite slave, so software can
read ``STATUS`` and write the registers during it. ``cfg_rst_n`` keeps the
shadows, ``STATUS`` and the whole pixel path, which goes on with the frame in
progress. :doc:`interface` lists what each reset clears and keeps and the edge
on which each port can take a transfer again.

Timing plan
-----------

Two paths set the clock.

* The SRAM read. At the slow corner the macro's clock-to-``A_DOUT`` is 6.42 to
  6.56 ns, about 6.8 ns with the 5% derate, which leaves about 1.4 ns of the
  8.695 ns period for wire, setup, uncertainty and skew. Each ``A_DOUT`` bit
  goes straight into a register placed beside its pin, with no logic
  between.
* The recursion. The difference, two variable shifts with rounding, a
  three-input add and an 18-bit saturation fit in about 7.4 ns once
  clock-to-output, setup, 260 ps of uncertainty and derate are taken. Its
  registers ``recursion_h_q`` and ``recursion_v_q`` and the logic between them
  form the path group ``alias_recursion``, which is reported on its own and
  has no timing exception. They are placed together in one small region next
  to the window.

Every other path is pipelined freely. The macro inputs need 0.85 to 1.05 ns
of hold at the slow corner and about 0.4 ns at the fast corner, while a scan
flop's clock-to-output is about 0.35 ns. The macro clock pins are therefore
tapped about 0.4 ns ahead of the registers around them, which helps the read
path and the input hold alike and costs only input setup, which has several
nanoseconds to spare. Hold repair then needs at most one
``sg13g2_dlygate4sd3_1`` on each of the roughly 430 live macro inputs.

The coefficient shadows of filter ``k`` feed only filter ``k``, so the fan-out
of each coefficient register stays inside its own filter.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - count
     - contents
     - accesses
   * - row buffer
     - 4
     - one earlier sensor row of each exposure
     - one read and at most one write per five samples
   * - alignment, luma
     - 1
     - the long row's luma, four pixels a word
     - one write per four pixels on long rows, one read per four on short rows
   * - alignment, chroma
     - 1
     - the long row's chroma pairs and clip flags, four pixels a word
     - as the luma macro

Each macro sits behind ``hdr_sram_512x64``, which ties the BIST inputs low,
``A_DLY`` high and the bit mask high. Gate-level runs start the macros with
random contents, so no output depends on a word that the current frame has
not written: output row 0 reads only rows 0 to 2 and output row 1 only rows
0 to 3, and a row's alignment words are written by its long row before its
short row reads them.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall. Its size comes from 52%
starting utilization of the synthesized cells and the six macros over the
core, with die and core given explicitly and margins chosen so that the die
is exactly 3:2. The estimate was 580,000 um2 of cells and 901,000 um2 of
macros in a 2,070 x 1,380 um core, with 18 um margins east and west and 12 um
north and south, for a 2,106 x 1,404 um die. The outline is fixed at RTL
freeze. Each macro is 784.48 x 191.34 um with its signal pins on one long
edge, so macros are kept in R0 or MX and paired with their pin edges facing a
shared channel.

.. list-table::
   :header-rows: 1

   * - region
     - placement
   * - west column
     - the four row buffers, flush with the north and west core edges. From
       the north: RB0 (R0), channel A, RB1 (MX), a halo, RB2 (R0), channel B,
       RB3 (MX). Channels of about 80 um hold the capture and write
       registers.
   * - east pair
     - the alignment macros at mid-height, flush with the east edge: luma
       (R0), channel C of about 100 um, chroma (MX). The output pins sit on
       the east edge at channel C.
   * - southwest
     - clock and reset pins at the corner, then ``hdr_ingress`` beside the
       sensor pins and ``hdr_csr`` beside the AXI4-Lite pins. The sensor pins
       sit on the west edge below the row-buffer column (below about 400 um),
       because pins facing a macro could only be reached through the margin
       or a full channel.
   * - centre
     - the window, the recursion region and the filter bank next to the west
       column's channels, then blend and chroma, then the merge towards
       channel C.

Channels get a partial placement blockage so that routing keeps room.
Signals use Metal1 to Metal5 only, and macros block Metal1 to Metal4.

Clock tree
----------

The clock enters at the southwest corner, while the row buffers, most flops
and the alignment macros lie 1.5 to 2.4 mm away. A stock tree with the
library's fan-out limit of 8 and short buffer spacing would spend most of the
2.7 ns insertion limit on distance. A trunk of large buffers on wide,
double-spaced Metal4 and Metal5 runs from the corner to three taps (west
column, centre, east pair), and the leaf trees are built below the taps.
Insertion stays at or under 2.7 ns at the slow corner and skew at or under
0.6 ns across ``pix_clk`` flops. ``cfg_clk`` gets a small tree balanced with
the ``pix_clk`` tree where the two meet in ``hdr_csr``.

Power grid
----------

The grid uses Metal1, Metal5 and TopMetal1, and TopMetal2 is left to the
chip. Metal1 rails (0.44 um) follow the rows. TopMetal1 stripes run north to
south, 5 um wide in VDD and VSS pairs at a 75.6 um pitch, and carry the
block's VDD and VSS pins. Over the standard cells the rails are tied straight
up to TopMetal1 by via stacks at every crossing. Over each SRAM, Metal5
stripes run east to west, 2 um wide at a 20 um pitch, and cross the macro's
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) in either orientation.

The first plan also had Metal5 stripes east to west over the cells. They run
parallel to the Metal1 rails, so they would add no crossing that the via
stacks to TopMetal1 do not already give, and pdngen rejects such stripes
between the rails (PDN-0179). They would also take Metal5 tracks from the
signals and the clock trunk. Over the cells the grid therefore stops at
Metal1 and TopMetal1. The static drop stays at or under 3% on each rail with
the block fed from its TopMetal1 pins, and the block is flat, so the whole 3%
is its own. Run E measured 0.061% (0.73 mV) at 38.6 mW.

Scan and clock gating
---------------------

Every flop is scanned, on eight chains balanced within one flop and stitched
by placement, with a lockup latch wherever a chain passes from one clock tree
to the other. No chain ends on a synchronizer's first stage. Shift runs at
25 MHz. Clock gates are ``sg13g2_slgcp_1`` behind ``hdr_clock_gate``, with
``scan_en`` on the test enable, on every pipeline unit (idle during
blanking), on each configuration register group and on the shadow load.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - row-buffer words per row
     - 1280 / 5
     - 256 of 256 per exposure
   * - alignment words per row
     - 1280 / 4
     - 320 of 512
   * - cycle load at 1280 x 960, 30 frames/s
     - 2,457,600 / 3,833,333
     - 64.1%
   * - vertical blanking needed
     - 4W + 88
     - 5,208 cycles at W = 1280
   * - SRAM read path slack
     - 8.695 - 6.8 - 0.26 - wire and setup
     - about 1.2 to 1.5 ns
   * - recursion logic budget
     - 8.695 less clock-to-output, setup, 0.26 and 5%
     - about 7.3 ns
   * - core area
     - (cells + 901,000 um2) / 0.52
     - set at the first synthesis
