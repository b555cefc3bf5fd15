..
   -----------------------------------------------------------------------------
   route1.rst : detailed route and the repair on extracted wires
   -----------------------------------------------------------------------------

====================================
Detailed route, runs route1 and eco3
====================================

1 Route
=======

route1 took grt2, filled the rows with ``sg13g2_fill_1`` to ``_8`` (141,637
cells, no decaps) and routed Metal1 to Metal5 on 8 threads in 7 minutes 20
seconds. The router's count of violations fell to none in the seventh
pass.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
   * - 0
     - 10,599
   * - 1
     - 1,668
   * - 2
     - 1,188
   * - 3
     - 73
   * - 4
     - 15
   * - 5
     - 15
   * - 6
     - 0

The route has 2,589 mm of wire (Metal2 648 mm, Metal3 900 mm, Metal4 517
mm, Metal5 519 mm) and 278,965 vias.

2 Extracted timing
==================

With OpenRCX parasitics the core clock missed by 0.845 ns at 46 endpoints,
40 of them in the pointer generator's skid buffer::

   core_clk           max       -0.845    -17.463       46
   core_clk           min       -0.063     -1.111       57

Global route had read -0.176 ns, so extraction was worse here, not better.
The worst path starts on the ungated register tree, 3.13 ns after the pin,
and ends on the skid buffer's gated tree at 2.14 ns. The tree builder
balanced the gated trees against the register tree only coarsely, and two
weak gates drive long wires on the way::

   u_core/egress_context/_4022_/Y (sg13g2_inv_2)     8  0.300  1.128  1.434
   u_core/egress_context/_4323_/Y (sg13g2_nand2_1)   1  0.255  2.361  1.839

3 Repair on extracted wires
===========================

``flow/eco.tcl`` extracts the routed database, removes the fill, repairs
setup in functional mode and hold in functional and in shift mode, routes
the touched nets again and fills the rows once more. The wires of every net
whose pins were changed or moved are removed first.

The first try stopped in the detailed route::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2130.72, 2260.57) end=(2131.2, 2248.26), layer Metal2 on net net138

Antenna repair after the incremental route had placed 36 diodes and moved
their neighbours, whose old wires were kept. It also repaired hold with
the test pins free, which started on the scan enable pins (-0.282 ns),
which no mode times, and gave up after one buffer. The second try leaves
antenna repair out of the patch and repairs hold in both modes' pin values.

The second try stopped the same way, on nets at the SRAM pins whose
neighbours had moved, though their own pins had not. The third, eco3,
removes every signal wire and routes the whole chip again from the updated
guides. It took 17 minutes in all, of which 7 minutes 43 seconds were the
detailed route, which ended with no violations (2,592 mm of wire, 279,856
vias).

4 Results
=========

Setup repair resized 7 cells and swapped pins on 2 (46 endpoints from
-0.845 ns to +0.015 ns on its own estimate). Hold repair stopped with
RSZ-0064 after one buffer, but after the new route hold is met at both
corners. The table compares the extracted timing of the two routed
databases.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - line_clk WNS (ns)
     - fabric_clk WNS (ns)
     - Hold WNS (ns)
     - Router violations
     - Antenna violations
     - Area (um2)
   * - route1
     - -0.845
     - -17.463
     - 0.081
     - 4.066
     - -0.063
     - 0
     - 
     - 2,435,813 (56%)
   * - eco3
     - -0.064
     - -0.318
     - 0.082
     - 3.855
     - 0.004
     - 0
     - 17
     - 2,438,905 (56%)

5 Open
======

- The core clock misses by 0.064 ns at 8 endpoints after extraction.
- check_antennas finds 17 nets over the limit on the new route. Antenna
  repair ran on the global route only, and one more round with a detailed
  route is needed.
- The egress registers are clocked 1.28 ns after the ``line_clk`` pin, board
  driver included, against the 1.1 ns target. One fabric receive register
  is clocked 3.29 ns after the pin, on a gated tree, against a mean of
  1.78 ns.
- The output pads exceed their own slew limit (1.2 ns) at the 10 pF board
  load, which the ``[[timing.macro_pin]]`` entries cover.
- The routed netlist comes from the RTL as it stood before the last changes
  to ``decellizer.sv`` and ``vtsar_core.sv``, so the flow must be run again
  from synthesis.
