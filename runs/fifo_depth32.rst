..
   -----------------------------------------------------------------------------
   fifo_depth32.rst : synthesis with CDC_FIFO_DEPTH of 32
   -----------------------------------------------------------------------------

==================================
Clock-crossing FIFO depth 32
==================================

1 Run
=====

The chip was synthesized once more with ``vtsar_core`` at
``CDC_FIFO_DEPTH = 32``, from a copy of ``rtl/vtsar_chip.sv`` with the
parameter override in the build folder, and otherwise the same flow
settings. It was run on two RTL versions, each against the depth-16
netlist of the same RTL. Counts are from ``scripts/count_cells.py``, which
leaves out buffers, tie cells, pads and macros.

2 Results
=========

The table gives both depths for both RTL versions.

.. list-table::
   :header-rows: 1

   * - RTL
     - Depth
     - Logic cells
     - Flops
     - Clock gates
     - Logic area (um2)
   * - trial netlist
     - 16
     - 27,159
     - 5,984
     - 114
     - 482,197
   * - trial netlist
     - 32
     - 30,658
     - 7,400
     - 178
     - 574,738
   * - pipelined BIST compare
     - 16
     - 26,801
     - 6,253
     - 114
     - 489,434
   * - pipelined BIST compare
     - 32
     - 30,526
     - 7,669
     - 178
     - 584,354

Depth 32 adds about 3,600 logic cells (1,416 flops, 64 clock gates) and
19% of logic area, which stays under the planned 31,000 cells. The core
was not resized for it and was not placed.

3 Depth 32 placed
=================

The depth was then set to 32 in ``vtsar_core``. The CI flow, run from a
clean clone of commit ``198bfc9`` (6 threads, 5.5 minutes), placed the
chip at 53.89% utilization with 31,614 logic cells, and ``make
flow-timing`` on that database gave the placed figures below, with the
planned latencies and 5% derate at the slow corner::

   core_clk           max        0.168      0.000        0
   line_clk           max        0.173      0.000        0
   fabric_clk         max        4.975      0.000        0
   line egress        6.2 ns        0.173  egress_parity
   fabric transmit    5.2 ns        0.428  fabric_tx_data[0]

Port hold before the tree is -0.315 ns (line) and -0.313 ns (fabric), from
the zero minimum input delay against ideal clocks, and is repaired after
the tree. The routed runs were made at depth 16 and have not been repeated.
