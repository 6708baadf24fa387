Placement at 8.695 ns
=====================

Runs: ``make place`` and ``make timing-report`` (``scripts/report_timing.tcl``
on ``3_place.odb`` with ``constraints/pennon_hdr_func.sdc``), eight threads.
The flow takes about six minutes from synthesis to detailed placement.

First placement, FILTERS = 3
----------------------------

The first full-size run still used three filters. Setup missed by 0.17 ns,
on the adder tree of the blend::

    wns max -0.172
    tns max -0.864
      -0.172   47  u_luma_blend.weighted_q[18]$_DFF_P_/D <- u_filter_bank.g_filter[0].luma_q[0][24]$_DFF_P_/Q
      -0.161   46  u_alias.direction_q[2]$_SDFF_PP0_/D <- u_alias.recursion_v_q[5]$_DFF_P_/Q

This was within the 5% that the stage allows. The trial synthesis had
already set ``FILTERS`` to 2 (see :doc:`01_first_synthesis`), so the next run
used two filters.

FILTERS = 2
-----------

With two filters the blend path went away, but the weight logic after the
recursion got worse::

    wns max -1.323
    tns max -8.482
      -1.323   47  u_alias.directional_q[2]$_SDFF_PN0_/D <- u_alias.recursion_h_q[4]$_DFF_P_/Q
      -1.319   47  u_alias.directional_q[1]$_SDFF_PN0_/D <- u_alias.recursion_h_q[4]$_DFF_P_/Q

The path runs from the recursion state through the sum ``sh + sv -
ALIAS_THRESHOLD``, the variable rounding shift by ``GAIN_SHIFT`` and the
clamp to 64, 47 cells in one cycle. It is outside the recursion loop, so it
can be pipelined. The fix registers the two sums (``excess_q`` and
``balance_q``) in the stage that used to delay the finished weights, which
keeps the unit's latency at 5 and equal to the filter bank's. The bench
passed unchanged.

After the fix
-------------

::

    == setup at slow_1p08V_125C
       0.185   13  m_axis_tdata[18] <- u_pix_reset.stage2_q$_DFF_P_/Q
    == alias_recursion (slack ns, cells, endpoint <- startpoint)
       0.893   48  u_alias.recursion_v_q[17]$_DFF_P_/D <- u_alias.recursion_v_q[2]$_SDFF_PP0_/Q
    == hold at fast_1p32V_m40C
    wns min -0.264
    tns min -52.253
      -0.264    3  u_linebuf.u_row0.u_macro/A_DIN[25] <- u_linebuf.pack_q[0][25]$_SDFFCE_PP0P_/Q

Setup is met everywhere, with the worst path now the reset into the output
mask of ``m_axis_tdata``, and the recursion group has 0.89 ns. The hold
misses are all on SRAM inputs, as the plan expected before the tree taps the
macro clocks early; hold is repaired after the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placed
   * - standard cells
     - 40,642 (8,122 buffers)
     - 36,714 (3,388 buffers, 795 ties)
   * - without buffers and ties
     - 32,518
     - 32,531
   * - standard-cell area (um2)
     - 514,014
     - 538,550
   * - scan flops
     -
     - 3,716 on 8 chains of 464 to 465
   * - die
     -
     - 2,048.04 x 1,365.36 um, 52.03% starting utilization

The cell count as placed, 36,714, is above the planned 31,000. It is the
nearest that the allowed range of ``FILTERS`` comes: three filters gave
39,523 cells without buffers and ties. A trial global route on this
placement ended with no overflow at 18.6% usage.

Not checked at this stage: the clock tree, routed timing, IR drop, DRC and
LVS. The grid has Metal5 straps only over the macros, since pdngen stopped
with PDN-0179 when Metal5 ran parallel to the Metal1 rails, so the rails
reach TopMetal1 directly. That is a departure from the plan's grid, and its
drop has not been analysed yet.
