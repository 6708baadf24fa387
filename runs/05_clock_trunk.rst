Clock trunk for pix_clk
=======================

Runs: ``make -f flow/flow.mk cts`` from the placed database of the main flow
(``3_place.odb`` of 22:11), then ``do-5_1_grt``, with the stock tree of
a9fdb62 as the baseline. CTS ran on four threads and global routing on two.
Clock figures are from ``make clock-tree-report`` (estimated wires, Metal4
resistance on clock nets) unless a line says global-route parasitics.

The trunk
---------

``flow/clock_trunk.tcl`` is sourced by ``flow/cts_pre.tcl``. It splits the
loads of ``pix_clk`` into three regions at the east edge of the row column
and the west edge of the east pair, and places a tap buffer at the centroid
of each region's loads. The trunk runs from a root buffer next to the port,
east along the south edge and up the corridor between the row column and
the east pair to a hub at the height of channel C. Legs longer than 600 um get a repeater.

.. list-table::
   :header-rows: 1

   * - node
     - place (um)
     - drives
   * - root
     - (78, 31)
     - west tap, spine
   * - spine
     - (1024, 193), one repeater on the way
     - centre tap, hub
   * - hub
     - (1024, 682)
     - east tap, three SRAM feeds
   * - west tap
     - (427, 115)
     - ingress and shadow gates, 111 registers
   * - centre tap
     - (919, 193)
     - linebuf, alias and filter gates, 21 registers
   * - east tap
     - (1523, 953), one repeater
     - merge, align, egress, chroma and blend gates
   * - SRAM feeds
     - channel A, channel B, channel C
     - two SRAM clock pins each

All 16 trunk cells are ``sg13g2_buf_16``. The trunk nets carry the
``clock_trunk`` rule (double width and spacing on Metal4 and Metal5), and
``flow/global_route_pre.tcl`` keeps the clock nets above the leaves on
Metal4 and Metal5. The clock gates hang directly on the tap buffers, and the
registers of each region get one more buffer at their centroid. The tree
builder is then run with ``-clk_nets`` on those register nets, every gated
net and ``cfg_clk``, because a net that is not listed gets no tree.

After the tree, ``flow/cts_post.tcl`` pads each branch of the trunk (a gate
or a register group) with ``sg13g2_buf_8`` until its latest register is
within one buffer of the latest overall. The existing skew pass and split
of wide nets follow. The SRAM pins get ``sg13g2_buf_2`` chains up to a lead
of 0.4 ns on the register mean, and ``cfg_clk`` gets ``sg13g2_buf_8`` at its
root until its mean meets that of the ``pix_clk`` registers in ``hdr_csr``.

Cause and fix
-------------

The first trunk run put the gates below a tree on each tap net. That tree
added two levels ahead of the deepest gated trees, and the tap padding of
the time overshot, so the latest register came to 2.679 ns. With the gates
on the tap buffers and the padding done per branch, the latest register is
2.289 ns and the skew pass has nothing left to do::

    [INFO FLW-0946] Trunk branch pass 0: latest register at 2.280 ns, 71 buffers added.
    [INFO FLW-0941] Clock skew pass 0: latest register at 2.285 ns, 0 buffers added.

The delay buffers were placed stacked on their pins and only legalized after
the repair, which moved clock cells by up to 107 um and left hold at -0.014
ns. They are now legalized first, and the repair runs a second time after
the hold buffers are legalized. The stage then ends at::

    wns max 0.000
    tns max 0.000
    worst slack min 0.030

The first global route put the trunk legs on Metal2 and Metal3. With
global-route parasitics the merge registers arrived at 3.05 to 3.62 ns, and
hold was -0.716 ns ahead of the repair. With the clock layers held to Metal4
and Metal5 the merge registers arrive at 2.07 to 2.41 ns and hold is -0.279
ns ahead of the repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - trunk
   * - pix_clk registers at slow (ns)
     - 1.951 to 2.409, mean 2.170
     - 2.049 to 2.289, mean 2.196
   * - skew at slow (ns)
     - 0.458
     - 0.240
   * - pix_clk registers at fast (ns)
     - 0.897 to 1.161, skew 0.265
     - 0.954 to 1.117, skew 0.163
   * - SRAM lead on the register mean at slow (ns)
     - 0.454 to 0.529
     - 0.335 to 0.380
   * - cfg_clk mean at slow (ns)
     - 1.654
     - 2.148 (hdr_csr pix_clk registers 2.220)
   * - widest clock net
     - 8 loads
     - 8 loads
   * - clock pins over 150 ps at typical
     - 3 (worst 375 ps)
     - 1 (166 ps)
   * - after the CTS repair
     - 0.000 / 0.000 / +0.031, 560 hold buffers
     - 0.000 / 0.000 / +0.030, 294 hold buffers
   * - CTS runtime
     - 114 s on four threads
     - 82 s on four threads

Global route
------------

Both trees were taken through ``do-5_1_grt`` on two threads. Neither has
overflow. The repair lines are the last rows of the stage's setup and hold
tables.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - trunk
   * - overflow
     - 0
     - 0
   * - setup after repair (WNS, violating endpoints)
     - -0.040 ns, 1 (``u_merge.out_data[17]``)
     - +0.004 ns, 0
   * - hold after repair
     - +0.031 ns, 329 hold buffers
     - +0.032 ns, 96 hold buffers
   * - pix_clk registers, global-route parasitics (ns)
     - 2.340 to 3.078, mean 2.589
     - 1.913 to 2.759, mean 2.100
   * - SRAM pins, global-route parasitics (ns)
     - 1.982 to 2.020
     - 1.670 to 1.750
   * - cfg_clk mean, global-route parasitics (ns)
     - 1.781
     - 2.028 (hdr_csr pix_clk registers 2.138)
   * - runtime
     - 1252 s
     - 1053 s

Open points
-----------

With global-route parasitics the skew across the flops is 0.85 ns for the
trunk and 0.74 ns for the stock tree, against 0.240 and 0.458 ns with the
estimate. The latest registers (``u_align.mrg_long_*``) arrive at 2.759 ns,
over the 2.7 ns limit, and the stock tree is at 3.078 ns. The cause is that
the balancing passes run on the placement estimate with Metal4 resistance on
every clock net, while the routed leaves are on Metal2 and Metal3 and the
align and merge leaves detour around the east pair. Balancing on
global-route parasitics inside the clock tree stage should close most of
this, and has not been tried. The SRAM leads come out at 0.34 to 0.38 ns
rather than 0.4 ns, since the ``sg13g2_buf_2`` step is about 0.1 ns and the
later passes move the mean. Detailed routing, extraction and sign-off were
not run on the trunk, and ``signoff/pending`` still describes the stock
tree of run A.
