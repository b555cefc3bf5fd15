..
   -----------------------------------------------------------------------------
   cts1.rst : first clock trees, with the failed attempts before them
   -----------------------------------------------------------------------------

==================================
Clock trees, run cts1
==================================

1 Structure
===========

``flow/cts.tcl`` builds one tree for each clock with fanout 8 at the leaves
(``-sink_clustering_size 8``, 60 um clusters) and a buffer every 100 um on
long branches. The SRAM clock pins and the line port registers (11 ingress,
11 egress, 19 fabric transmit) are taken off the ungated clock nets first
and hung back on afterwards:

- Each clock pad gets a ``sg13g2_buf_16`` at the core edge in front of it.
  The pad's net and the trunk behind that buffer carry the ``clock_trunk``
  rule (double width and spacing), and clock nets are routed on Metal4 and
  Metal5.
- Each group of at most eight line port registers gets a ``sg13g2_buf_8``
  on the line trunk.
- Each SRAM gets a ``sg13g2_buf_8`` beside its clock pins, driven from the
  core tree buffer whose arrival puts the pins 0.9 ns ahead of the register
  mean at the slow corner. Up to four taps are tried, and the local delay is
  corrected from each measurement.

After the tree, ``::clock_tree_built`` is set, the SDC is read again, setup
is repaired in functional mode and hold at both corners with a 0.05 ns
margin and the test pins free.

2 Failed attempts
=================

Three attempts stopped before this run.

The tree builder stopped while balancing the gated trees::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

With both corners' Liberty loaded it finds no layout for its dummy loads.
The tree is built with ``-dont_use_dummy_load``.

The pad buffer was first inserted before the tree, and the tree builder then
skipped the whole core clock::

   [WARNING CTS-0105] Net "core_clk_trunk19878" already has clock buffer core_clk_pad_buffer19879. Skipping...

The pad buffer is now inserted after the tree. The tree builder's own root
buffer sits at the middle of the sinks (1,291 um, 1,134 um for the fabric
clock), not at the pad, so it cannot stand in for it.

The third attempt ended in the report step (``all_fanout`` is not an OpenSTA
command), after the tree and repair. The database is now written before
the reports.

3 Results
=========

The netlist is the RTL as of 16:43 (pipelined BIST compare). Placement and
the tree ran at 5 threads, later stages at 8. The table gives the clock
arrival at the slow corner, from the pin, with placement parasitics. It
includes 0.30 ns of the board driver (``sg13g2_buf_4`` into the pad's
0.244 pF) and 0.14 ns of the pad.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - line ingress
     - 11
     - 1.116
     - 1.122
     - 1.128
   * - line egress
     - 11
     - 1.331
     - 1.344
     - 1.353
   * - fabric transmit
     - 19
     - 1.256
     - 1.315
     - 1.363
   * - fabric receive
     - 28
     - 1.391
     - 1.828
     - 3.455
   * - core_clk leaves
     - 5,164
     - 
     - 3.008
     - 3.87

The line port registers lie within 0.16 ns of their mean. The egress
registers are 1.34 ns from the pin, 1.04 ns from the pad's input, so the
1.1 ns target from the pin is missed by 0.24 ns. The egress outputs still
meet their budget (+0.05 ns after the tree), because clock-to-output and
the pad are faster than planned. One fabric receive register is clocked
3.46 ns after the pin, on a gated tree, and breaks the 500 ps port window.

The SRAM clock pins came 0.76 to 1.24 ns ahead of the register mean. Eight
of the eleven SRAMs are inside the window of 0.8 to 1.0 ns. The others are
listed here.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Ahead of the register mean (ns)
   * - cell_assembly_0
     - 1.114
   * - elastic_store_2
     - 1.244
   * - ingress_context_1
     - 0.762

After repair the slack with placement parasitics is -0.141 ns on the core
clock (2 endpoints) and -0.010 ns on the line clock (2 endpoints). Hold is
met at both corners with 630 hold buffers, and the area is 2,418,881 um2
(55%).
