..
   -----------------------------------------------------------------------------
   release12.rst : the closing candidate, one clean make signoff of 6deba8a
   -----------------------------------------------------------------------------

=========================================================================
Release12: a clean ``make signoff`` of ``6deba8a``, the closing candidate
=========================================================================

Release12 was meant as release 1.0: one clean ``make signoff`` of the
closing commit in a fresh clone. It ended in SIGNOFF FAIL on two causes,
each a single place, so it is not release 1.0. Section 6 gives the fixes
(commit ``92caf06``) and the continuation run settle1 that tried them on
release12's own databases (``runs/settle1.rst``).

1 What ran
==========

.. list-table::
   :header-rows: 1

   * - Run
     - Folder and commit
     - What ran
   * - release12
     - a fresh ``git clone`` of ``6deba8a`` with an empty ``build/``
       folder (a link to an empty folder under ``/var/cache``)
     - ``make signoff THREADS=14 SIGNOFF_ARGS=--record``, one invocation,
       from 2026-12-26 01:18:40 to 04:58:31 UTC (3 h 39 min 51 s): synthesis,
       every flow stage to ``6_final.odb``, the GDS with seal ring and fill,
       the whole ``signoff run -j 14 --record``, ``make netlist-checks``,
       ``make own-checks`` and ``make views``

No result was copied into the folder and no stage was skipped. ``make``
ended with status 2, because the ``signoff run`` failed. Placement
(``3_3_place.odb``) is byte for byte release10's and release11's; the clock
tree, the shift hold stage and the detailed route (``4_cts.odb``,
``4_2_shift_hold.odb``, ``5_2_route.odb``) are byte for byte closure1's.
From stage 5_3 on, the SRAM clock trim of ``e605b3a`` and the incremental
route with ``-allow_congestion`` of ``5e3aad6`` ran for the first time in a
whole flow.

The clone had no copy of the locked limits' folder beside it, so the
run's ``lock`` check printed N/A, with nothing compared. With that folder
linked in afterwards, ``signoff run --only lock --out build/signoff/lock``
in the same clone passed 2 of 2 items. A second flow run (settle1) shared
the machine from 04:22 UTC, during the sign-off run and the checks after
it.

2 Stage times
=============

From the results' dates, 14 threads:

.. list-table::
   :header-rows: 1

   * - Stages
     - release12 (min)
     - release11 (min)
   * - synthesis to ``3_3_place.odb``
     - 5.3
     - 6.3
   * - clock tree and shift hold (``4_cts``, ``4_2_shift_hold``)
     - 15.4
     - 13.4
   * - global and detailed route (``5_1_grt``, ``5_2_route``)
     - 25.8
     - 24.4
   * - ECO stages 5_3 to 5_17
     - 110.8
     - 142.1
   * - stage 5_18 (trunks)
     - 5.3
     -
   * - final stage, GDS, seal ring and fill
     - 11.8
     - 11.9
   * - whole ``signoff run -j 14``
     - 37.4 (``drc`` 2,242 s and ``lvs`` 2,182 s of it, side by side)
     - 38.2
   * - netlist checks, own checks and views
     - 8.0
     - 4.5 (no views)
   * - in all
     - 219.9
     - 240.8

The fourteen ECO stages took 13.8 (5_3), 7.4, 6.8, 6.6, 6.3, 6.7, 6.6,
7.1, 8.3, 6.5, 7.4, 5.6, 16.1 (5_16, with its antenna rounds) and 5.8
minutes (5_17).

3 Sign-off
==========

The whole ``signoff run -j 14 --record`` ended in::

   SIGNOFF FAIL vtsar_chip (not signed off): 25 passed; failed: routing, drc, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

with these misses:

* ``slack``, 38 of 39 items: ``setup/func/slow_1p08V_125C: -0.005947 ns
  (at least 0), u_core/egress_context/data_from_result$_DFF_PN0_/Q to
  u_core/egress_context/cell_result_word[77]$_SDFF_PP0_/D; 1 of 17162
  endpoints miss``.
* ``routing``, 4 of 6 items: ``rules/Metal_Spacing/Metal2: 1``, between
  ``core_clk_trunk24384`` and ``u_core/egress_context/elastic_store_1/net19711``
  at (1160.830, 834.120) um, and the ``tool:`` row ``top_layer: 72 nets
  above Metal5`` (the bond-pad ports), which signoff 1.6d counts as before.
* ``drc``, 3 of 4 items: ``rule/M2.b: 1`` at the same place,
  (1160.83, 834.12).

``runs/release12_reports.rst`` (generated) has the worst paths and the IR
table. ``--record`` wrote 17 figures into the clone's ``runs/signoff.csv``;
the repository keeps release9's file, which the next run's record check
reads, since release12 is not the release. The layout picture, the IR maps
and ``runs/power_integrity.rst`` stay those of the release layout
(release11's) for the same reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - release12
     - release11
   * - func setup, slow, registers
     - -0.006 ns (``data_from_result`` to ``cell_result_word[77]``)
     - +0.107 ns (the same path)
   * - func output setup, typical (worst output at any corner but slow)
     - +2.358 ns (``egress_spe``)
     -
   * - ``egress_spe`` output setup, slow (read back from the netlist)
     - +0.118 ns
     - +0.023 ns
   * - hold, fast, func and shift
     - +0.023 ns (``ingress_parity`` to ``capture_parity``)
     - +0.044 ns
   * - slew and capacitance pins over their limit
     - 0
     - 0
   * - port registers from their clock's mean, slow (line / fabric / core)
     - 0.448 / 0.200 / 0.145 ns
     - 0.436 / 0.196 / 0.082 ns
   * - clock pin slew, typical
     - 144.2 ps
     - 134.8 ps
   * - static IR drop, worst rail
     - 0.710% (7.67 mV)
     - 0.717% (7.74 mV)
   * - workload power
     - 82.54 mW
     - 82.65 mW
   * - DRC
     - 1 marker (M2.b), main and density rules (extra rules not run)
     - clean
   * - LVS
     - 26 of 26 items
     - 26 of 26 items
   * - gate-level simulation, RTL match, mutants
     - pass (10 of 10, 6 of 6, 2 of 2 items)
     - pass
   * - bench runs, in all
     - 72 s
     - 79 s
   * - wire length, vias
     - 3.144 m, 344,892
     - 3.158 m, 345,737
   * - placed instances, cell and macro area
     - 52,196; 971,898 and 1,654,413 um2
     - 52,367; 976,040 and 1,654,413 um2
   * - die area (goal at most 8.31e6 um2)
     - 8,300,161 um2 (``goals`` 2 of 2)
     - 8,300,161 um2

4 Netlist checks, own checks and views
======================================

Netlist checks (``make netlist-checks`` on the netlist of ``6_final.odb``,
Icarus), 3 of 3 passing::

   SCAN SHIFT PASS: 8 chains (lengths 989 989 989 989 989 987 540 1207) shift out after exactly their length; 2574 + 1287 shift cycles at 25 MHz with one capture between (354 captured bits not 0); run time 115 s
   BIST PASS: bist_done after 13323 core cycles from bist_start (13318 for the run), bist_fail 0, both held for 600 cycles; run time 44 s
   FOUR STATE PASS: none of 8 control outputs unknown in 10.0 us after the resets (1943 samples); run time 12 s

Own checks (``make own-checks``): ``own checks: 0 of 5 failed``, the first
whole run in which the clock trunk and clock target checks pass.

* Supply electromigration passes: every layer is under 0.336 x
  DCCURRENTDENSITY (``runs/power_integrity.rst`` has each layer and via
  class).
* Clock trunks pass: 0 narrow segments on all 8 trunk nets (``core_clk``
  pad net 0 of 10, ``line_clk_core`` 0 of 63, the egress repeater nets 0 of
  30 and 0 of 25), and the charging current is under the limit on each,
  ``line_clk_core`` the highest at 0.0508 mA against 0.336 mA.
* Clock targets pass: all 17 SRAM clock pins lie 0.8 to 1.0 ns ahead of
  the core_clk register mean (0.827 ns at elastic_store_0 and 1 the least),
  and the 11 egress registers are at most 1.273 ns after the ``line_clk``
  pin (reported, no target).
* Signal layers pass: 50,344 routed nets with 316,749 segments and 344,892
  vias on Metal1 to Metal5, and above Metal5 only the 72 port pins on bond
  pads.
* Utilization passes: 53.87% of ``3_3_place.odb`` (53% +/- 1); the final
  layout is at 57.39% (reported).

Views (``make views``): ``views: 0 of 5 read-backs failed``.

* The LEF abstract: class BLOCK, 2,881 um square, 76 pins for 76 ports on
  their bond pads, obstructions on all 7 routing layers.
* The GDS: one top cell, the outline, the seal ring cell with its EdgeSeal
  layer, and fill on 9 of 9 layers.
* The netlist with the SPEF and SDC of each corner and mode is 0.0 ps from
  sign-off's setup and hold slacks at all six points (tolerance 1 ps),
  -0.005947 ns setup at func slow among them.
* Each Liberty model times 64 ports as the netlist does, with no port check
  more than 2 ps apart at any of the three corners.
* ``doc/pinout_table.rst`` equals the table of ``6_final.odb``.

5 Causes of the misses
======================

**Setup.** Stage 5_16 read +0.011 ns on this path and resized nothing,
since its sizing repair kept no margin. Its antenna rounds then placed
diodes and routed their nets again, and no setup repair comes after them.
Stage 5_17 read -0.006 ns and, built only for output ports and slew or
capacitance misses, changed nothing. The launch register is an
``sg13g2_sdfrbpq_1`` whose output carries 0.090 pF, including a
``sg13g2_buf_8`` 330 um away, with a 0.473 ns slew (release11 had an
``sg13g2_sdfrbpq_2`` there, from another repair history).

**Metal2 spacing.** Stage 5_18 widened a short Metal2 trunk segment of
``core_clk_trunk24384`` into ``ANTENNA_204/A``, whose end then reached
1160.92 um, and found ``net19711`` 0.18 um away on a vertical Metal2 track
(0.21 um needed). It rerouted that net, and the router put it back on the
same track and reported no marker. The router does not keep a new wire
clear of a FIXED trunk's full width.

6 Fixes
=======

Commit ``92caf06``:

* The sizing repair of the stage that the antenna rounds follow (5_16)
  keeps a setup margin of 0.05 ns (``antenna_setup_margin`` in
  ``flow/settings.tcl``). On release12's ``5_15_eco_twin.odb`` it resized
  one cell and took the path from +0.011 to +0.053 ns.
* Stage 5_18 covers each trunk shape that a moved net came too close to
  with a routing obstruction of the shape's size while it routes the moved
  nets again, removes the obstructions, and measures the clearances again.
  On release12's ``5_17_eco_last.odb`` (4 threads, a stage test) it
  covered 7 shapes, and after the route no signal net was too close to a
  trunk and the router reported 0 markers.

settle1 (``runs/settle1.rst``) ran the stages of ``92caf06`` from 5_16 on
release12's ``5_15_eco_twin.odb`` to the GDS, then ``make signoff``, at 14
threads: SIGNOFF OPEN on the ``tool:`` routing row alone (setup +0.050 ns,
no router or DRC marker), own checks 0 of 5 failed and views 0 of 5
failed. It is not a clean run in one piece.

7 Not run
=========

* The kit's extra DRC rules on release12's GDS (``make drc-extra``): the
  GDS has a known M2.b marker, and the time went to settle1.
* A clean ``make signoff`` of ``92caf06``.
