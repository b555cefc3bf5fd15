..
   -----------------------------------------------------------------------------
   grt.rst : global route runs grt1 and grt2
   -----------------------------------------------------------------------------

==================================
Global route, runs grt1 and grt2
==================================

1 Setup
=======

``flow/grt.tcl`` first puts an ``sg13g2_antennanp`` beside each SRAM input
pin and beside each gate that an SRAM output drives, 2,333 diodes in all,
because the SRAM abstracts state no antenna areas. Signals are routed on
Metal2 to Metal5 and clocks on Metal4 and Metal5, with the tracks at 0.48 um
(vertical) and 0.42 um (horizontal) and these layer adjustments:

.. list-table::
   :header-rows: 1

   * - Layer
     - Adjustment
   * - Metal2
     - 0.65
   * - Metal3
     - 0.5
   * - Metal4
     - 0.15
   * - Metal5
     - 0.15

The route then uses 12% of the resources and has no overflow::

   Metal2          363653         82680           22.74%             0 /  0 /  0
   Metal3          636572        125762           19.76%             0 /  0 /  0
   Total          2984432        356963           11.96%             0 /  0 /  0

2 Run grt1
==========

grt1 routed, repaired antennas (190 diodes, then none left) and stopped.
With global route parasitics the core clock missed by 0.90 ns, the line
clock by 0.65 ns, and core hold by 0.14 ns at 91 endpoints. The worst line
path shows why: the north output registers sit below the SRAM stacks, and
a wire from there to a pad must go round the stack, since the stack blocks
Metal1 to Metal4 and leaves only horizontal Metal5 above it::

   u_core/fabric_tx_port/fabric_tx_data[13]$_DFF_PN0_/Q   2  0.194  1.223  1.182

Placement had estimated such a wire as a straight line, so no repair had
seen it.

3 Run grt2
==========

grt2 adds setup repair (functional mode) and hold repair (both corners,
test pins free) on the global route parasitics, then an incremental route
and the antenna repair. Repair started from -0.653 ns at 25 endpoints,
resized 6 cells, added 5 buffers and 179 hold buffers. Antenna repair took
eight rounds (158 violations at first, none at the end).

The table compares the two runs at global route (slow and fast corners).

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - line_clk WNS (ns)
     - fabric_clk WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Antenna violations
   * - grt1
     - -0.896
     - -11.791
     - -0.653
     - 3.895
     - -0.140
     - 0
     - 0
   * - grt2
     - -0.176
     - -0.286
     - 0.056
     - 3.895
     - 0.030
     - 0
     - 0

The two core endpoints left are the BIST status outputs (``bist_done``),
which have two core cycles. Global route reads setup about 0.6 ns worse
than extraction on this kit, so grt2 went on to detailed routing.
