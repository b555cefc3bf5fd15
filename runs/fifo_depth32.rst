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
