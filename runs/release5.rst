..
   -----------------------------------------------------------------------------
   release5.rst : trim, repair, slew and twin ECO stages, sign-off runs
   -----------------------------------------------------------------------------

================================================================
Runs release5 to release7, last ECO stages and sign-off
================================================================

1 Runs
======

Both runs start from release4's ``5_11_eco_close.odb`` (``runs/release4.rst``:
the flow of ``f9b73e3``, built with the SDC of that commit). The stages
after it ran at 8 threads with the SDC committed since ``b347b39``:

* release5: ``flow/eco_trim.tcl`` (stage ``5_12``), run by hand with the
  flow's own command line, then ``flow/eco_close.tcl`` once more as stage
  ``5_13`` (``FLOW_ECO_IN=5_12_eco_trim``), ``flow/final.tcl`` and the GDS
  steps by ``make -f flow/flow.mk`` with ``5_12_eco_trim.odb`` given as
  old (``-o``), so that make did not rebuild the stages before it, whose
  stamps carry release4's SDC;
* release6: release5's ``5_13_eco_repair.odb``, then
  ``flow/eco_slew.tcl`` (stage ``5_14``), ``flow/final.tcl`` and the GDS
  steps by ``make -f flow/flow.mk`` with ``5_13_eco_repair.odb`` given as
  old;
* release7: release6's ``5_14_eco_slew.odb``, then ``flow/eco_twin.tcl``
  (stage ``5_15``), ``flow/eco_close.tcl`` as stage ``5_16`` and
  ``flow/final.tcl`` by ``make -f flow/flow.mk`` with
  ``5_14_eco_slew.odb`` given as old, then the GDS steps with
  ``5_16_eco_settle.odb`` given as old.

release5 and release6 were read by a whole ``signoff run`` (``-j 7`` and
``-j 8``). release7 was read first by ``signoff run --only`` of the timing,
clock, electrical, structural and layout checks that read the database
(``-j 6``: parasitics, slack, clocks, electrical, antenna, placement,
structure, equiv, sdc, constrained, exceptions, crossings, corners, grid,
macros), then, once its GDS was written, by a whole ``signoff run -j 8``
at low priority beside a clean ``make signoff`` (2 h 24 min, of which
DRC took 2 h 23 min).
Each configuration differs from ``signoff/vtsar_chip.toml`` only in the
three paths of ``[files]``. release7 is the layout of the committed flow. A ``make signoff`` from a clean checkout of the
committed flow rebuilds every stage with the committed SDC, so its figures
can differ from these in the last digits.

2 Causes and fixes
==================

release4's whole run left three kinds of miss.

``bist_done`` output setup, -0.020 ns at the slow corner
  The two-period budget is spent almost all in the 4 mA pad (9.07 ns into
  10 pF). The trim ECO gives an output register of drive 1 with under
  0.03 ns of margin the same function at drive 2 (``sg13g2_sdfrbpq_1`` to
  ``_2``); ``bist_fail`` was at drive 2 already.

Two drivers 1.5 fF over the 300 fF limit
  ``place20632`` (``sg13g2_buf_1``) drove three gates 435 to 889 um away,
  ``result_path[6]`` two gates 600 um away. Sign-off holds each driver to
  its Liberty ``max_capacitance``. The trim ECO reads those limits from the
  slow Liberty file and passes the loads more than 100 um away from every
  driver over 93% of its limit to a ``sg13g2_buf_4`` at their centre: 21
  drivers from 281.4 to 301.5 fF.

Clock pin slew at typical, 201 ps at 4 pins
  Leaf ``clkbuf_4_12_0`` of ``history_1_clk`` drove three registers beside
  it and three 500 um away on the other side of an SRAM; its input net
  comes from beside the far three. The trim ECO gives the loads of a slow
  leaf that lie more than 150 um from it a twin buffer of the same size,
  driven by the leaf's own input net and placed at their centre, where
  every far load is a ``CLK`` pin. It made five twins (the history leaf,
  two ``ram_clk`` and one ``cell_clk`` leaf of the cellizer, and the core
  leaf ``clkbuf_leaf_27``, whose two far loads are clock gates).

The twin on ``clkbuf_leaf_27`` moved the clock of two gates and cost the
result words 0.259 ns of setup, and the earlier near leaves cost 0.101 ns
of hold at 8 endpoints (flow extraction of ``5_12``). The repair of stage
``5_13`` won both back: 9 cells sized for setup (+0.027 ns), 7 hold buffers
(+0.050 ns), shift hold above its margin, 36 cells and 81 nets changed, no
antenna net.

release5's sign-off then found two SRAM address pins of
``elastic_store_0`` over their slew limit (0.611 and 0.597 ns against
0.595 ns), each behind a ``sg13g2_buf_4`` 540 um away. Their hold slack at
the fast corner was 0.54 ns (sign-off parasitics), so the slew ECO of stage
``5_14`` takes the driver of each slew violator one size up
(``sg13g2_buf_4`` to ``_8``) and routes its nets again.

3 Flow figures
==============

Slow and fast corners, the flow's extraction (``reports/6_timing.txt``).

.. list-table::
   :header-rows: 1

   * - Group
     - release4
     - release5
   * - core_clk setup / hold (ns)
     - -0.020 / +0.051
     - +0.015 / +0.051
   * - line_clk setup / hold (ns)
     - +0.064 / +0.035
     - +0.065 / +0.035
   * - fabric_clk setup / hold (ns)
     - +3.600 / +0.043
     - +3.541 / +0.040
   * - line ingress and egress registers from the line_clk mean (ns)
     - 0.230, 0.233
     - 0.230, 0.233
   * - core_clk setup / hold, release6 and release7 (ns)
     - 
     - +0.015 / +0.051 and +0.015 / +0.052

The twin of stage ``5_15`` (``clock_far_twin_0``, 473 um from
``clkbuf_6_4_0_core_clk_core_regs``) took ``clkbuf_leaf_360`` and the
reset synchronizer's second stage; core hold fell to +0.013 ns on the flow's
extraction and the repair of stage ``5_16`` (2 cells, 14 nets, no antenna
net) brought it back to +0.052 ns.

4 Sign-off
==========

.. list-table::
   :header-rows: 1

   * - Check
     - release5 (whole run)
     - release6 (whole run)
     - release7 (whole run)
   * - slack
     - pass
     - pass
     - pass (setup +0.015 ns, ``bist_done`` +0.033 ns, hold +0.035 ns
       at the fast corner)
   * - electrical
     - 2 slew pins over (SRAM address, 0.611 ns for 0.595)
     - pass
     - pass
   * - clocks
     - 1 clock pin at 196 ps at typical
     - 1 clock pin at 196 ps at typical
     - pass (130 ps at worst, line port registers within 0.436 ns)
   * - DRC, LVS
     - DRC clean; LVS 26 of 26 items
     - DRC clean; LVS 26 of 26 items
     - DRC clean (863 rules, density included); LVS 26 of 26 items
   * - IR, power
     - pass (82.65 mW)
     - pass (VDD 0.72 %, 7.77 mV; VSS 0.63 %, 6.83 mV; 82.65 mW)
     - pass (VDD 0.72 %, 7.77 mV; VSS 0.63 %, 6.83 mV; 82.66 mW)
   * - routing
     - open on the ``tool:`` row only
     - open on the ``tool:`` row only
     - open on the ``tool:`` row only
   * - record
     - open, no recorded figures
     - open, no recorded figures
     - open, no recorded figures (first run); figures recorded (second
       run)

Every other check passed in each run that ran it. release7's verdict was
``SIGNOFF OPEN vtsar_chip (not signed off): 28 passed; open: routing,
record``, with the frozen, rebuilt, levels and faults checks not
applicable. A second whole run of release7 (``signoff run --record -j 8``,
at low priority, 2 h 14 min) repeated every verdict and wrote its 17 main
figures to ``runs/signoff.csv`` (bench paths and load window, cell counts
and areas, wire length, power, setup and hold slack, endpoints and
exceptions). Its record check failed only because the pending row for the
record then had nothing under it, and the row is removed. A third run,
``signoff run --only`` of the checks that give those figures (size,
placement, bench, slack, exceptions, constrained, routing, power) with the
record check, passed the record's 18 of 18 items against the file. In release5 and release6
the ``slack`` and ``electrical`` checks failed only on their pending rows,
which had been written for release4 and are now removed, as is the
``clocks`` row after release7.

5 Own checks
============

On release7 (``make own-checks`` with its own sign-off run's SPEF and
currents), and with the same figures on release6: supply electromigration passes at 0.868
of the limit (Metal1 followpin of VSS); clock trunks miss at the pin tapers
of the pad nets (3 of 12 and 3 of 4 segments) and of ``line_clk_core``
(5 of 68), and on the egress repeaters' nets (13 of 25 and 17 of 30);
clock targets miss at the two cell assembly SRAMs (1.080 ns ahead, 0.8 to
1.0 ns wanted) and at the egress registers (1.325 ns after the pin, 1.1 ns
wanted); utilization 53.87 % placed, 57.47 % final. The clock trunk check
now ends a trunk at the clock ECO's delay buffers, and its failing case
(a single-width trunk) still fails. The netlist checks pass on both
(8 chains shift out after their length, ``bist_done`` after 13,323 core
cycles with ``bist_fail`` 0, no unknown control output).

6 Open
======

* ``make signoff`` from a clean checkout of this flow has not been run to
  its end in one invocation. The clean run below went on as release8, and
  the last ECO stage closed its misses as release9 (``runs/release8.rst``). A clone of ``5c20606`` ran ``make signoff THREADS=14
  FLOW_THREADS=14`` and built ``6_final.odb`` in 5 h 24 min and its
  sealed, filled GDS a few minutes later. Its flow report (``reports/6_timing.txt``) gives core setup
  -0.100 ns at 2 endpoints, against +0.015 ns for release7, whose stages
  ran at 8 threads. The router's result depends on the thread count, and
  the ECO stages after it do not make up that difference. Its whole
  ``signoff run -j 14`` had judged 26 checks when this was written. Two
  of them failed, on misses that release7 does not have and that are
  therefore not in ``signoff/pending``:

  * slack: output setup -0.100 ns at ``bist_fail`` (2 of 32 output
    endpoints miss, by 0.140 ns in all);
  * electrical: one slew pin (``ingress_context_1`` ``B_DIN[20]``,
    0.639 ns against 0.595 ns) and one capacitance pin
    (``store_din[27]``, 308.9 fF against 300 fF), in both modes.

  Routing was open on its ``tool:`` row, as for release7.

  IR, power, gate-level simulation, mutants, clocks and the other checks
  run by then passed. DRC, LVS, the netlist checks and the own checks had
  not ended.
* The review targets R7 (cell assembly SRAMs) and R8 (egress registers)
  and the trunk width at pin tapers, as listed under section 5.

7 Report excerpts and pictures
==============================

``runs/release5_reports.rst`` and ``runs/release7_reports.rst`` hold the
worst slack, paths, congestion and IR rows of the whole runs of release5
and release7 (``make report-excerpts``), and ``doc/images/ir_vdd.png`` and
``ir_vss.png`` release7's static IR maps (``make report-images``; VDD
7.77 mV, VSS 6.83 mV at worst). The layout picture
``doc/images/routed.png`` is release7's GDS (``scripts/gds_image.py``).
