..
   -----------------------------------------------------------------------------
   signoff_full1.rst : first full sign-off run on the routed chip
   -----------------------------------------------------------------------------

==================================
First full sign-off run
==================================

1 Run
=====

The sign-off run read the eco3 database and netlist and the GDS with the
kit's seal ring and metal fill (no Activ or GatPoly fill), with 8 jobs. The
netlist is from the RTL before its latest changes. The table gives the
checks that had finished after 11 minutes. The run went on with gatesim,
rtl, drc, lvs, goals and record, which are not reported here.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Main finding
   * - lock, design, size, placement, parasitics, corners, grid,
       constrained, sdc, exceptions, macros
     - pass
     - 
   * - structure
     - fail
     - undriven pin ``u_core.decellizer._1827_.B``
   * - bench, coverage, mutants
     - fail, error
     - ``test=control_faults`` fails on the RTL (structure cell of path 83)
   * - crossings
     - fail
     - no ``[[crossing]]`` entries yet
   * - antenna
     - fail
     - 17 nets, up to a ratio of 877 (``fabric_rx_data_core[14]``)
   * - slack
     - fail
     - setup -0.709 ns at 68 core endpoints (func, slow), hold -0.005 ns at
       one fabric input (fast), shift hold -2.58 ns at 7 scan inputs
   * - electrical
     - fail
     - 102 slew and 40 capacitance misses at the slow corner, fanout 16 on
       a gated clock root and 9 on the line pad buffer
   * - clocks
     - fail
     - line port registers 0.73 ns from their mean (limit 0.5), clock slew
       216 ps at typical on 18 pins
   * - power, ir
     - error
     - the workload fails on the final netlist (no response to a control
       cell)
   * - equiv
     - fail
     - the stitched scan chains change 6,130 registers' next state and the
       8 scan-out ports against the synthesized netlist
   * - routing
     - fail
     - 72 port nets on TopMetal2 at the bond pads, above the Metal5 limit

Sign-off reads setup 0.64 ns worse than the flow's own extraction
(-0.064 ns), so the flow's margin must grow or its extraction be matched
to sign-off's.
