..
   -----------------------------------------------------------------------------
   runs.rst : flow runs of vtsar_chip and their figures
   -----------------------------------------------------------------------------

==================================
Flow runs of vtsar_chip
==================================

1 Runs
======

The runs up to eco3 were made from the working tree on top of commit
``71ebd5c``, with the flow changes not yet committed. Later runs name their
RTL commit, and run3 and release1 use the back-end scripts of
``runs/eco_size.rst``. Timing is at the slow corner with the
5% derate, hold at the worst of the slow and fast corners. Placement runs
use planned clock latencies (register leaves 1.0 ns after the pin, SRAM
clocks 0.9 ns ahead of them). Area is standard cells and macros, and
utilization is that area over the core less the keep-out. The table lists
each run that decided something, with the record that explains it.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS core / line / fabric (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - as found
     - 2026-12-23
     - 71ebd5c
     - placement
     - -2.277 / -0.661 / 4.937
     - -3.875
     - -0.306
     - 
     - 
     - 2,308,016
     - place_repair.rst
   * - place1
     - 2026-12-23
     - 71ebd5c
     - placement
     - 0.158 / 0.014 / 4.927
     - 0
     - -0.285
     - 
     - 
     - 2,306,359
     - place_repair.rst
   * - place2
     - 2026-12-23
     - 71ebd5c
     - placement
     - 0.158 / -0.166 / 4.927
     - -0.166
     - -0.285
     - 
     - 
     - 2,306,214
     - place_repair.rst
   * - place3
     - 2026-12-23
     - 71ebd5c
     - placement
     - 0.158 / 0.036 / 4.927
     - 0
     - -0.285
     - 
     - 
     - 2,306,160
     - place_repair.rst
   * - place4
     - 2026-12-23
     - 71ebd5c
     - placement
     - 0.561 / 0.178 / 4.897
     - 0
     - -0.296
     - 
     - 
     - 2,320,533
     - place_repair.rst
   * - cts1
     - 2026-12-23
     - 71ebd5c
     - clock tree
     - -0.141 / -0.010 / 3.899
     - -0.294
     - 0.050
     - 
     - 
     - 2,418,881
     - cts1.rst
   * - grt1
     - 2026-12-23
     - 71ebd5c
     - global route
     - -0.896 / -0.653 / 3.895
     - -13.430
     - -0.140
     - 0
     - 
     - 
     - grt.rst
   * - grt2
     - 2026-12-23
     - 71ebd5c
     - global route
     - -0.176 / 0.056 / 3.895
     - -0.286
     - 0.030
     - 0
     - 
     - 
     - grt.rst
   * - route1
     - 2026-12-23
     - 71ebd5c
     - detailed route
     - -0.845 / 0.081 / 4.066
     - -17.463
     - -0.063
     - 0
     - 0
     - 2,435,813
     - route1.rst
   * - eco3
     - 2026-12-23
     - 71ebd5c
     - detailed route, final views
     - -0.064 / 0.082 / 3.855
     - -0.318
     - 0.004
     - 0
     - 0
     - 2,438,905
     - route1.rst
   * - ci1
     - 2026-12-23
     - 198bfc9
     - placement (CI flow from a clean clone, CDC_FIFO_DEPTH 32)
     - 0.168 / 0.173 / 4.975
     - 0
     - -0.315
     -
     -
     - 2,458,457
     - fifo_depth32.rst
   * - run3
     - 2026-12-23
     - 7eaadc1, scripts of 52ece2d and later
     - sizing ECO, final views (no GDS)
     - -0.036 / 0.418 / 3.399
     - -0.211
     - 0.007
     - 0
     - 0
     - 2,620,980
     - eco_size.rst
   * - release1
     - 2026-12-23
     - 8deb38d (RTL freeze)
     - first ECO round (antenna rounds)
     - -2.617 / -0.324 / 3.562 (routed, before repair)
     - -107.579
     - -0.994
     - 0
     - 0
     - 
     - eco_size.rst
   * - ci2
     - 2026-12-24
     - c81acff (frozen RTL, rows beside the keep-out removed)
     - placement (CI flow from a clean clone, 6 threads)
     - 0.462 / 0.172 / 4.998
     - 0
     - -0.325
     -
     -
     -
     - eco_size.rst
   * - release2
     - 2026-12-24
     - da9c69b (frozen RTL, all ECO stages)
     - GDS and whole sign-off run (sign-off figures)
     - 0.012 / -0.053 / 3.601 (flow final views; sign-off: functional setup met but at fabric_tx_data[13], -0.053)
     - -0.053
     - -0.348 (shift, fast)
     - 0
     - 0
     - 2,627,617
     - release2.rst
   * - release4
     - 2026-12-24
     - f9b73e3 (release3 with the clock and last hold ECO stages)
     - GDS and whole sign-off run (sign-off figures)
     - functional setup met; output setup -0.020 at bist_done
     - -0.020
     - +0.035 (flow final views)
     - 0
     - 0 (sign-off DRC clean)
     -
     - release4.rst
   * - release5
     - 2026-12-24
     - 4f44cde (release4's 5_11 with the trim and repair stages)
     - GDS and whole sign-off run (sign-off figures)
     - setup met in every group (core +0.015)
     - 0
     - +0.051 (flow final views)
     - 0
     - 0 (sign-off DRC clean)
     -
     - release5.rst
   * - release6
     - 2026-12-24
     - b255e17 (release5 with the slew stage)
     - GDS and whole sign-off run (sign-off figures)
     - setup met in every group (core +0.015)
     - 0
     - +0.035 (sign-off, fast)
     - 0
     - 0 (sign-off DRC clean)
     -
     - release5.rst
   * - release7
     - 2026-12-24
     - 5c20606 (release6 with the twin and settle stages)
     - GDS and whole sign-off run (sign-off figures)
     - setup met in every group (core +0.015)
     - 0
     - +0.035 (sign-off, fast)
     - 0
     - 0 (sign-off DRC clean)
     - 2,629,762
     - release5.rst
   * - release8
     - 2026-12-25
     - 5c20606 (clean checkout, 14 threads; sign-off at 2c2bf42)
     - GDS and whole sign-off run (sign-off figures)
     - core +0.017 (registers), output -0.100 (bist_fail)
     - -0.140 (outputs)
     - +0.051 (sign-off, fast)
     - 0
     - 0 (sign-off DRC clean)
     - 2,630,642
     - release8.rst
   * - release9
     - 2026-12-25
     - e40f2ac (release8 with stage 5_17)
     - GDS and whole sign-off run (sign-off figures)
     - setup met in every group (registers +0.018, outputs +0.015)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0 (sign-off DRC clean)
     - 2,630,734
     - release8.rst
   * - release10
     - 2026-12-25
     - 1077b5d (antenna repair in the last two ECO stages; release8's
       results up to the route)
     - GDS and whole sign-off run (sign-off figures)
     - setup met in every group (registers +0.107, outputs +0.023)
     - 0
     - +0.044 (sign-off, fast)
     - 0
     - 0 (sign-off DRC clean, main and density rules)
     - 2,630,453
     - release10.rst
   * - release11
     - 2026-12-25
     - 5bb04db (clean checkout, one ``make signoff``, 4 h 01 min)
     - GDS and whole sign-off run (sign-off figures)
     - setup met in every group (registers +0.107, outputs +0.023)
     - 0
     - +0.044 (sign-off, fast)
     - 0
     - 0 (sign-off DRC clean, main and density rules)
     - 2,630,453
     - release11.rst
   * - trunk1
     - 2026-12-25
     - a first stage 5_18 (trunk wires rewritten FIXED, not committed) on
       release10's ``5_17_eco_last.odb``
     - GDS and whole sign-off run
     - setup met in every group (registers +0.107, outputs +0.023)
     - 0
     - +0.044 (sign-off, fast)
     - 0
     - 4 (sign-off M2.b), 9 router markers in sign-off's routing check
     - 2,630,453
     - trunk1.rst
   * - trunk2
     - 2026-12-25
     - eb82a66's stage 5_18 on release10's ``5_17_eco_last.odb``
     - GDS, sign-off routing, DRC and antenna checks
     - flow's own report: line +0.023, core +0.107
     - 
     - +0.044 (flow's own report)
     - 0
     - 0 (sign-off DRC clean, main and density rules)
     - 
     - trunk1.rst
   * - closure1
     - 2026-12-25
     - eb82a66 from release10's ``3_3_place.odb``
     - ECO stage 5_15 when recorded (5_13 stopped on GRT-0116 once; still running)
     - +0.042 / +0.061 / 3.6 (5_12's input, extracted)
     - 0
     - +0.052
     - 0
     - 0 (router, 5_2)
     - 
     - closure1.rst
   * - release12
     - 2026-12-26
     - 6deba8a (clean checkout, one ``make signoff``, 3 h 40 min)
     - GDS, whole sign-off run, netlist and own checks, views
     - -0.006 (registers, ``cell_result_word[77]``) / +0.118 (``egress_spe``) / +3.609
     - -0.006
     - +0.023 (sign-off, fast)
     - 0
     - 1 (sign-off M2.b and one router marker, at a widened trunk end)
     - 2,626,311
     - release12.rst
   * - settle1
     - 2026-12-26
     - 92caf06's stages from 5_16 on release12's ``5_15_eco_twin.odb``
     - GDS, whole sign-off run, netlist and own checks, views
     - +0.050 (registers) / +0.118 (``egress_spe``) / +3.609
     - 0
     - +0.023 (sign-off, fast)
     - 0
     - 0 (sign-off DRC clean, main and density rules; no router marker)
     - 2,626,313
     - settle1.rst
   * - release-1.0
     - 2026-12-26
     - ae3feb2 (clean checkout, one ``make signoff``, 3 h 55 min)
     - GDS, whole sign-off run, netlist and own checks, views
     - +0.050 (registers) / +0.118 (``egress_spe``) / +3.609
     - 0
     - +0.023 (sign-off, fast)
     - 0
     - 0 (sign-off DRC clean, main and density rules; no router marker)
     - 2,626,313
     - release-1.0.rst
   * - tree1
     - 2026-12-26
     - trials of ``flow/cts.tcl`` on release-1.0's ``3_3_place.odb``
     - clock tree (``4_cts.odb``), 4 threads
     - +0.026 / -0.134 / +3.931 (ctv5, placement estimates)
     - -0.886 (line outputs)
     - +0.049
     - -
     - -
     - 2,500,758 (ctv5)
     - tree1.rst
   * - tree2
     - 2026-12-26
     - 161445e (clean checkout, one ``make signoff``, 3 h 37 min)
     - GDS, whole sign-off run (FAIL: fanout, clock slew), netlist and own
       checks, views
     - +0.082 (registers) / +0.057 (``egress_data[1]``) / +3.544
     - 0
     - +0.042 (sign-off, fast)
     - 0
     - 0 (sign-off DRC clean, main and density rules; no router marker)
     - 2,536,607
     - tree2.rst
   * - trB
     - 2026-12-26
     - flow files of 2acc45c (gated leaves to a 120 um span), from synthesis
     - global route (``5_1_grt.odb``), 14 threads
     - +0.176 / -0.001 / +3.564 (global route)
     - -0.001
     - +0.044
     - 0
     - -
     - -
     - tree2.rst
   * - tree3 trials (trC, trC2, trD)
     - 2026-12-26
     - ``cts.tcl`` with the line clock balance and far-load moves on trB's
       ``3_3_place.odb`` (trC, trC2); stage 5_16 at a 0.10 ns margin on
       tree2's ``5_15_eco_twin.odb`` (trD)
     - global route at 4 and 6 threads (trC, trC2); 5_16 at 4 (trD)
     - +0.184 / -0.009 / +3.487 (trC), +0.281 / +0.052 / +3.566 (trC2),
       global route
     - -0.009 (trC)
     - +0.044 (trC), +0.045 (trC2)
     - 0
     - -
     - -
     - tree3.rst
   * - repair1
     - 2026-12-27
     - c82b005
     - sign-off (``make signoff``)
     - +0.061 / +0.048 / +3.599, final
     - 0
     - +0.050
     - 0
     - 0
     - 2,544,461 (``6_final.odb``, 55%)
     - repair1.rst
   * - ring1
     - 2026-12-28
     - 66db9e9
     - sign-off (``make signoff``)
     - +0.168 / -0.048 / +3.661, final
     - -0.105
     - +0.049
     - 0
     - 3 (M1.b)
     - 2,542,250 (``6_final.odb``, 55%)
     - ring.rst
   * - ring2
     - 2026-12-28
     - e9d4fd4
     - final stage (sign-off stopped after its slack check)
     - +0.140 / -0.014 / +3.580, final
     - -0.015
     - +0.051
     - 0
     - -
     - -
     - ring.rst
   * - ring3
     - 2026-12-28
     - 6583510
     - sign-off (``make signoff`` from stage 5_17 on ring2's databases)
     - +0.140 / +0.021 / +3.580, final
     - 0
     - +0.051
     - 0
     - 0
     - 2,541,898 (``6_final.odb``, 55%)
     - ring.rst

The placement runs reach 53% utilization, the clock tree 55% and the
routed runs 56%. Stages up to the clock tree ran at 5 threads and the later
ones at 8 (``FLOW_THREADS``); release8 to release11 ran every stage at 14, now the default. The DRC count is the router's own. The kit's
deck was run only in the sign-off run.

2 Other records
===============

``runs/history.rst`` follows the release runs in order, with the figures of
each whole sign-off run. ``runs/power_integrity.rst`` holds the IR maps, the
worst drop per rail, the supply electromigration by layer and the clock
trunk currents of the release run, and the ``*_reports.rst`` files hold
excerpts of the sign-off reports. Those files are generated by
``make report-power-integrity`` and ``make report-excerpts`` from a sign-off
folder. ``runs/signoff.csv`` holds the main figures of run ring3,
written by ``make signoff SIGNOFF_ARGS=--record``.
