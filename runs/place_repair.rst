..
   -----------------------------------------------------------------------------
   place_repair.rst : timing repair at placement, runs place1 to place4
   -----------------------------------------------------------------------------

==================================
Timing repair at placement
==================================

1 Starting point
================

The flow as found placed the chip and ran ``repair_design`` only. On the
trial netlist the placed timing at the slow corner (5% derate, register
leaves planned 1.0 ns after the clock pin, SRAM clocks 0.9 ns ahead of them)
missed the core clock by 2.28 ns in the BIST compare and the line clock by
0.66 ns at the pads::

   core_clk           max       -2.277     -2.277        1
   line_clk           max       -0.661     -1.598        6
   line egress        6.2 ns       -0.273  egress_parity
   fabric transmit    5.2 ns       -0.661  fabric_tx_data[8]

The pad paths lost their time between the output register and the pad. The
worst one shows a register driving 0.25 pF, because the scan chain took its
Q to a flop 1.2 mm away::

   u_core/fabric_tx_port/fabric_tx_data[8]$_DFF_PN0_/Q   2  0.251  1.570  1.371

2 Runs
======

Each run changed one thing. The figures are from ``make flow-timing``.

**place1** adds ``repair_timing -setup`` with sizing after ``repair_design``,
with the planned latencies set on the clock pins so that repair sees the
SRAM and pad paths as they will be after the tree. All clocks met (core
+0.158 ns, line +0.014 ns). The test pins were left free for repair, so
that it spent 87 passes on test-mode paths through the scan-out muxes,
which no mode times (``-7.847`` at ``fabric_tx_data[0]``).

**place2** sets ``test_mode`` and ``scan_enable`` to their functional
values for ``repair_timing`` only. Repair then started from -0.930 ns
(``bist_fail``) and ended at +0.038 ns, but legalization afterwards left
``fabric_tx_data[3]`` at -0.166 ns. Its register, its scan-out mux and
their buffer had been moved onto the northwest SRAM stack in front of the
pad and were legalized to three places 220 um apart::

   u_core/fabric_tx_port/fabric_tx_data[3]$_DFF_PN0_/Q   2  0.101  0.646  0.729
   u_core/scan_mux/gen_bit[3].mux/X                      1  0.094  0.602  0.812

**place3** moves the cells of a pad to ``pad_site``, which is the core edge
in front of the pad or, where a macro or the keep-out lies there, its far
side seen from the pad. The north pads in front of the SRAM stacks now get
their register, mux and buffer together below the stack.

**place4** also follows inverters back from a pad. ``egress_parity`` and
``fabric_tx_parity`` are driven through one, so their registers had stayed
400 and 570 um from their pads. This run also took the new RTL with the
pipelined BIST compare.

3 Output registers and the scan chains
======================================

An output register must drive its pad and almost nothing else. The chains
were stitched by location before the registers were moved to their pads,
so the next flop of a chain could lie anywhere. ``flow/scan.tcl`` now finds
the register behind each output pad (through buffers, inverters and the
functional input of a scan-out mux) and gives it the site in front of its
pad. The output registers of a chain are then linked to each other in ring
order, so that each feeds the scan input of its neighbour, one pad pitch
(93 to 102 um) away. The run that reaches the register of the chain's own
scan-out port (``fabric_tx_data[6]`` for the line chain) ends the chain,
whose last wire then goes to the mux beside the same register. The rest of
the run ends on the regular flop nearest to its last pad. The line chain
holds 30 output registers, 24 of them at its end. The two BIST status
registers are in core chain 4, where the two-cycle status path leaves
0.5 ns.

4 Results
=========

The table gives the placed timing at the slow corner. Hold is shown before
the tree and is repaired after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - core_clk WNS (ns)
     - line_clk WNS (ns)
     - fabric_clk WNS (ns)
     - TNS (ns)
     - Egress slack (ns)
     - Fabric transmit slack (ns)
     - Area (um2)
   * - as found
     - trial
     - -2.277
     - -0.661
     - 4.937
     - -3.875
     - -0.273
     - -0.661
     - 2,308,016
   * - place1
     - trial
     - 0.158
     - 0.014
     - 4.927
     - 0
     - 0.036
     - 0.014
     - 2,306,359
   * - place2
     - trial
     - 0.158
     - -0.166
     - 4.927
     - -0.166
     - 0.036
     - -0.166
     - 2,306,214
   * - place3
     - trial
     - 0.158
     - 0.036
     - 4.927
     - 0
     - 0.036
     - 0.161
     - 2,306,160
   * - place4
     - BIST pipelined
     - 0.561
     - 0.178
     - 4.897
     - 0
     - 0.178
     - 0.246
     - 2,320,533

Utilization is 53% in every run. Port hold before the tree is -0.30 ns on
the line clock and -0.25 ns on the fabric clock, from the 0.0 ns minimum
port delays against ideal clocks.

5 Not checked
=============

The placed figures use planned latencies, not a tree. The slack of the
fabric transmit outputs through the scan-out muxes was judged in functional
mode only.
