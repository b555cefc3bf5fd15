..
   -----------------------------------------------------------------------------
   tree1.rst : clock trees built from their loads, trials at the tree stage
   -----------------------------------------------------------------------------

==================================
Clock trees from the loads, tree1
==================================

1 Cause
=======

Release 1.0's clock network took 20.00 mW of its 82.54 mW at the workload.
Its ``4_cts.odb`` holds 2,712 clock buffers for 7,679 flops and 17 SRAM
clock pins, 2,694 of them ``sg13g2_buf_16``. Two settings of the tree stage
gave that:

* The tree builder infers its leaf buffer from the cluster load with a
  derate of 0.01 on the Liberty capacitance limit, so only
  ``sg13g2_buf_16`` (4.8 pF) passes for a leaf of 40 to 60 fF, and it took
  ``sg13g2_buf_16`` for the levels too (``CTS-0051``, ``CTS-0049``).
* Each of the 178 clock gates got a tree of its own with binary levels down
  to leaves of four flops or fewer. 42 gates of 32 to 35 flops got 15
  buffers each (``CTS-0018 Created 15 clock buffers``), where a root and
  four or five leaves of eight would do. The gated subtrees held 1,975 buffers for 5,307 flops.

The clock wire itself is light. The tree level nets of release 1.0 over
300 um read a median of 0.18 fF and 1.27 ohm per micron in the sign-off's
slow SPEF (205 nets, routed on Metal4 and Metal5), so 250 um of wire adds
about 45 fF and 10 ps of delay, and each buffer's slew is set by its load.

2 Trials
========

Each trial ran ``flow/cts.tcl`` with 4 threads on release 1.0's
``3_3_place.odb``, with one change each, and was read by
``scripts/report_clock_tree.tcl`` on placement estimates at the slow corner
with release 1.0's workload activity. The same report on release 1.0's own
``4_cts.odb`` gives 19.99 mW, and on its ``6_final.odb`` with the sign-off's
SPEF 20.00 mW, the sign-off's figure. Setup is the tree stage's own report
after its repair, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock buffers
     - Clock power (mW)
     - Core / line setup (ns)
     - Cell area (um2)
   * - release 1.0
     - as released
     - 2,712
     - 19.99
     - -0.187 / -0.141
     - 2,596,591
   * - ctv1
     - ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only, leaf derate 0.05
     - 2,712 (all ``sg13g2_buf_8``)
     - 12.75
     - -0.441 / -0.130
     - 2,538,035
   * - ctv2
     - as ctv1, buffers 250 um apart
     - 2,070
     - 11.47
     - -0.087 / -0.130
     - 2,521,005
   * - ctv3
     - as ctv2 with ``sg13g2_buf_2`` and a derate of 0.1
     - 2,070, equal to ctv2
     - 11.47
     - -0.087 / -0.130
     - 2,521,005
   * - ctv4
     - as ctv2, gated subtrees built from their loads
     - 1,611
     - 10.15
     - -0.100 / -0.134
     - 2,502,997
   * - ctv5
     - as ctv4, ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` levels named
     - 1,611
     - 8.62
     - +0.026 / -0.134
     - 2,500,758

ctv3 shows that the derate does not reach the leaves once the buffer list is
short: the builder kept ``sg13g2_buf_8`` for both. Naming the leaf buffer
(ctv5) moved 375 of the 527 ungated ``core_clk`` buffers to ``sg13g2_buf_4``.
The ``line_clk`` setup miss at the tree stage is the egress outputs, which the
route and the ECO stages close, as in release 1.0. A sixth trial with
``sg13g2_buf_4`` tree levels 200 um apart was stopped at its SRAM taps when
the release run started, and gave no figure.

The split of ctv5's clock power at the tree stage:

================  ========  =========  =======
Class             Internal  Switching  Total
================  ========  =========  =======
Ungated buffers   2.866     3.821      6.688
Gated buffers     0.510     1.140      1.652
Clock gates       0.261     0.018      0.279
================  ========  =========  =======

The ungated trees now take most of it, and most of that is switching power of
their wires and the flop clock pins, which a smaller buffer does not remove.

3 Fix
=====

``flow/cts.tcl`` takes ctv5's tree, and builds the egress repeater and its
twin of stages 5_4 and 5_7 as two ``sg13g2_buf_16`` on the line trunk (5 and
6 egress registers). The arrival means at ctv5's tree stage were 2.822 ns
(``core_clk``), 1.631 ns (``line_clk``) and 1.607 ns (``fabric_clk``) at
the slow corner, against 2.873, 1.677 and 1.674 ns in release 1.0's
``4_cts.odb``, and the SRAM clock pins lay 0.807 to 0.965 ns ahead of the
register mean on the tree stage's global route, so no delay was needed in
the register tree's stem.

4 Gated leaves in the whole run
===============================

Release 1.1's run (``runs/release-1.1.rst``) showed the weak point of the
gated leaves. A clock gate's registers are not placed together, and its
leaf groups are split by count alone, so the loads of the 752 gated leaves
in its ``4_cts.odb`` span a median half-perimeter of 205 um (90% under
341 um, the largest 883 um), against the tree builder's 60 um clusters.
After the route, stage 5_10 moved 7 gated leaves (46 to 238 um) and stage
5_12 gave 146 leaves a twin for their far loads (4 in release 1.0). Stage
5_7 split three gated clock nets (5 of 9 loads each) whose ninth load was an
antenna diode of stage 5_3, which the flow's fanout report counts and the
sign-off's leaves aside.

A seventh trial (ctv7) split every gated leaf group further until its loads
spanned at most 120 um. At the tree stage it gave 3,139 clock buffers and
9.03 mW (gated buffers 2.05 mW against 1.65), core setup -0.035 ns and a
largest clock pin slew of 366 ps on placement estimates, against 1,611,
8.63 mW, -0.112 ns and 421 ps for the same tree without the limit (release
1.1's ``4_cts.odb``). It was not taken into the release, and no whole run
was made with it.
