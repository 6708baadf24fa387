Register match between the RTL and the synthesized netlist
==========================================================

Run: ``make -f flow/flow.mk synth NUM_CORES=4`` on each commit below, then
``signoff run --only rtl`` on its ``1_synth.odb`` with a copy of
``signoff/pennon_hdr.toml`` that points ``odb`` there. The bench and the
model tests were run on every commit as well.

Cause
-----

The rtl check pairs each register of the netlist with one of the RTL and
starts both from the same state. A register of the RTL that has no partner
starts free, so nothing that reads it can be proved. On commit a9fdb62 the
check reported::

    fail registers: 368 of 3734 registers' next states differ from the RTL: u_linebuf.history_clip_q[0], u_linebuf.history_q[0][0], ...
    fail macros: 8 of 1704 macro inputs differ from the RTL: u_linebuf.u_row3.u_macro/A_MEN, ...
    note: 83 registers of the RTL have no partner: u_filter_bank.g_filter[1].sum_q[0], ...
    note: 36 registers of the final netlist have no partner: u_filter_bank.centre_q[0][12], ...

We found two causes. Synthesis merges registers with equal next states, and
the RTL had several. The four row-buffer read enables ``read_q[m]`` all load
``read_word``, two edge flags of ``stage_edge_q`` repeat tag bits 1 and 2,
the first centre stage of the filter bank holds the same sample as
``presum_q[0]``, and chroma2, an arithmetic shift right by one, has equal
bits 13 and 12 in every register from ``hdr_chroma`` to the merge product.
The second cause is naming. Synthesis flattens an unpacked delay line into
one bus named after element 0, so the netlist's ``delay_slot_q[0][0..5]``
held all three stages of the align unit and clashed with the RTL's stage 0.
Everything behind the slot (the long pixel on the merge bus, the merge
products and the output data) was then left unmatched.

Fix
---

The RTL now stores each of these values once. The macros share one read
enable, the mirror takes edges 0 and 3 from the tag, and the centre line
starts from ``presum_q[0]``. chroma2 is held as 13 bits and extended where
a 14-bit bus or the macro word needs it. The slot, tag and centre delay
lines are packed arrays. Two more redundancies were removed on the way.
``carry[3:0]`` of the filters' carry-save pair is always zero (a SAT proof
on the reduction), so ``sum[3:0]`` never reaches the result and is not
registered. ``excess_q`` fits in 16 bits, and bit 0 of the isotropic weight
equals bit 0 of the directional weight, which is stored beside it when
there are two filters. Every bit removed equalled a kept bit or never
reached an output, so the outputs do not change. The bench also passes when
built with three and four filters.

.. list-table::
   :header-rows: 1

   * - commit
     - registers that differ
     - macro inputs that differ
     - RTL registers without partner
     - netlist registers without partner
   * - a9fdb62 (before)
     - 368
     - 8
     - 83
     - 36
   * - 0b7cb47 (read enable, edge flags)
     - 165
     - 2
     - 39
     - 3
   * - 4e50d45 (centre line, low sum bits)
     - 78
     - 2
     - 16
     - 0
   * - 8d07fb8 (13-bit chroma2)
     - 83
     - 0
     - 8
     - 0
   * - 16dc3fd (packed slot line)
     - 0
     - 0
     - 0
     - 0
   * - 2d76f3c (alias excess and weight bit 0)
     - 0
     - 0
     - 0
     - 0

The count went up at 8d07fb8 because the narrower product let synthesis
merge the top bits of ``weight_chroma2_difference_q`` and
``product_chroma2_q``, which sat behind the unmatched slot. Once the slot
matched, the check paired them. The last run reads::

    PASS  rtl          7 of 7 items passed, 140 s
            note: not a full proof: 1 of 13021 compare points rest on 20000 random cycles (u_merge.scale_short_chroma1_q[24])

The synthesized netlist has 3,714 flip-flops instead of 3,716, and 40,894
cells (1,418,100 um2 with the macros) instead of 40,648 (1,414,628 um2).

Not checked
-----------

The routed database still comes from the old RTL, so rtl on
``6_final.odb``, equiv and gatesim wait for the next whole run. Timing was
not run on the new netlist.
