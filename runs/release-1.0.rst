..
   -----------------------------------------------------------------------------
   release-1.0.rst : release 1.0, one clean make signoff of ae3feb2
   -----------------------------------------------------------------------------

=====================================================
Release 1.0: a clean ``make signoff`` of ``ae3feb2``
=====================================================

Release 1.0 is one clean ``make signoff`` of commit ``ae3feb2`` in a
fresh clone. Its whole ``signoff run`` ends in SIGNOFF OPEN on the
``tool:`` routing row alone, and its netlist checks, the five own checks
and the five view read-backs all pass. The chip is not signed off,
because only SIGNOFF PASS signs it off and the routing row stays open
(section 6).

1 What ran
==========

.. list-table::
   :header-rows: 1

   * - Run
     - Folder and commit
     - What ran
   * - release-1.0
     - a fresh ``git clone`` of ``ae3feb2`` with an empty ``build/``
       folder (a link to an empty folder under ``/var/cache``), with the
       folder of the locked limits beside the clone
     - ``make signoff THREADS=14 SIGNOFF_ARGS=--record``, one invocation,
       from 2026-12-26 07:13:11 to 11:08:28 UTC (3 h 55 min 17 s):
       synthesis, every flow stage to ``6_final.odb``, the GDS with seal
       ring and fill, the whole ``signoff run -j 14 --record``,
       ``make netlist-checks``, ``make own-checks`` and ``make views``
   * - release-1.0, afterwards in the same clone
     - the same
     - ``make views-cases``; ``make report-excerpts``, ``make report-images``
       and ``make report-power-integrity`` with ``RUN=release-1.0``;
       ``scripts/gds_image.py`` on ``6_final.gds``; ``make drc-extra
       THREADS=4`` (section 5)

No result was copied into the folder and no stage was skipped. ``make``
ended with status 0. The flow files of ``ae3feb2`` are those of
``92caf06``; the commits after it change only records and docs.

The databases repeat earlier runs at 14 threads byte for byte: placement
(``3_3_place.odb``) is release10's to release12's, the clock tree, the
shift hold stage and the detailed route are closure1's and release12's,
every ECO stage up to ``5_15_eco_twin.odb`` is release12's, and
``5_16_eco_settle.odb`` to ``6_final.odb`` (with ``6_final.v`` and
``6_final.def``) are settle1's, compared with ``cmp``. ``6_final.gds``
equals settle1's in every GDS record but the dates of its library and
cell headers (compared record by record).

From 07:13 to 08:59 UTC the kit's extra DRC rules ran on settle1's GDS
beside the flow (``make drc-extra THREADS=4`` at ``nice`` 19), and from
10:23 UTC on this run's GDS (at ``nice`` 10), beside the sign-off run.

2 Stage times
=============

From the results' dates, 14 threads:

.. list-table::
   :header-rows: 1

   * - Stages
     - release-1.0 (min)
     - release12 (min)
     - release11 (min)
   * - synthesis to ``3_3_place.odb``
     - 5.3
     - 5.3
     - 6.3
   * - clock tree and shift hold (``4_cts``, ``4_2_shift_hold``)
     - 15.7
     - 15.4
     - 13.4
   * - global and detailed route (``5_1_grt``, ``5_2_route``)
     - 29.5
     - 25.8
     - 24.4
   * - ECO stages 5_3 to 5_17
     - 119.7
     - 110.8
     - 142.1
   * - stage 5_18 (trunks)
     - 7.6
     - 5.3
     -
   * - final stage, GDS, seal ring and fill
     - 11.3
     - 11.8
     - 11.9
   * - whole ``signoff run -j 14 --record``
     - 36.7 (``drc`` 2,180 s and ``lvs`` 2,200 s of it, side by side)
     - 37.4
     - 38.2
   * - netlist checks, own checks and views
     - 9.5
     - 8.0
     - 4.5 (no views)
   * - in all
     - 235.3
     - 219.9
     - 240.8

The fourteen ECO stages took 14.3 (5_3), 7.3, 7.1, 6.7, 6.6, 7.0, 7.8,
7.9, 9.5, 7.4, 7.7, 5.8, 18.3 (5_16, with its antenna rounds) and 6.5
minutes (5_17). The extra DRC run beside the flow explains most of the 15
minutes over release12.

3 Sign-off
==========

The whole ``signoff run -j 14 --record`` ended in::

   SIGNOFF OPEN vtsar_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``routing`` passed 5 of its 6 items (0 opens, 0 shorts, 0 rule
violations, nothing outside the die, nothing above TopMetal2 on a supply
net). Its open item is the ``tool:`` row ``top_layer: 72 nets above
Metal5``: the 72 signal ports sit on the I/O cells' TopMetal2 bond pads,
which signoff 1.6d counts as signal routing above Metal5. ``lock`` passed
2 of 2 items and ``goals`` 2 of 2 (die area 8,300,161 um2 against at most
8.31e6 um2, 336 paths carried).

``runs/release-1.0_reports.rst`` (generated) has the worst paths, the
global route congestion and the IR table, and ``runs/power_integrity.rst``
(generated) the power, the IR maps, the supply electromigration and the
clock trunk currents. ``--record`` wrote 17 figures into
``runs/signoff.csv``, which the repository now holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release11
   * - func setup, slow, registers
     - +0.050 ns (``data_from_history_1`` to ``cell_result_word[77]``)
     - +0.107 ns
   * - func output setup, slow
     - +0.067 ns (``fabric_tx_data[12]``); ``egress_spe`` +0.118 ns
     - +0.023 ns (``egress_spe``); fabric transmit +0.058 ns
   * - hold, fast, func and shift
     - +0.023 ns (``ingress_parity`` to ``capture_parity``)
     - +0.044 ns
   * - shift setup, slow
     - +16.829 ns (``bist_done``)
     -
   * - slew and capacitance pins over their limit
     - 0
     - 0
   * - port registers from their clock's mean, slow (line / fabric / core)
     - 0.448 / 0.200 / 0.145 ns
     - 0.436 / 0.196 / 0.082 ns
   * - clock pin slew, typical
     - 144.2 ps
     - 134.8 ps
   * - static IR drop, VDD and VSS
     - 0.710% (7.67 mV) and 0.606% (6.54 mV)
     - 0.717% and 0.634%
   * - workload power
     - 82.54 mW (24.29 mW in the pads)
     - 82.65 mW
   * - router markers, DRC markers (main and density rules)
     - 0, 0
     - 0, 0
   * - LVS
     - 26 of 26 items (202,333 instances, 50,468 nets, 76 ports)
     - 26 of 26 items
   * - gate-level simulation, RTL match, mutants
     - pass (10 of 10, 6 of 6, 2 of 2 items)
     - pass
   * - line and branch coverage, mutants caught
     - 97.9%, 96.8%; 29 of 30 (20 of 20 control)
     -
   * - bench runs, in all (the bench check's note)
     - 63 s for the five runs, all passing
     - 79 s
   * - logic cells, placed instances
     - 32,055; 52,196
     - 32,055; 52,367
   * - cell and macro area
     - 971,900 and 1,654,413 um2
     - 976,040 and 1,654,413 um2
   * - wire length, vias
     - 3.144 m, 344,892
     - 3.158 m, 345,737

The setup figure in ``runs/signoff.csv`` is the least of register and
output setup over every mode and corner (+0.049677 ns), and the hold
figure the least hold (+0.023463 ns).

4 Netlist checks, own checks and views
======================================

Netlist checks (``make netlist-checks`` on the netlist of ``6_final.odb``,
Icarus): ``netlist checks: 3 of 3 passed``::

   SCAN SHIFT PASS: 8 chains (lengths 989 989 989 989 989 987 540 1207) shift out after exactly their length; 2574 + 1287 shift cycles at 25 MHz with one capture between (354 captured bits not 0); run time 112 s
   BIST PASS: bist_done after 13323 core cycles from bist_start (13318 for the run), bist_fail 0, both held for 600 cycles; run time 132 s
   FOUR STATE PASS: none of 8 control outputs unknown in 10.0 us after the resets (1943 samples); run time 17 s

Own checks (``make own-checks``): ``own checks: 0 of 5 failed``.

* Supply electromigration: every layer under 0.336 x DCCURRENTDENSITY at
  the workload's currents, 0.867 of it at worst (a Metal1 followpin of VSS
  at (356.05, 2268.00) um, where it joins the core ring), vias 0.165 at
  most (a TopVia2 of VDD at (414.28, 2304.28) um).
* Clock trunks: 0 narrow segments on all 8 trunk nets (``core_clk`` pad
  net 0 of 10, ``core_clk_core`` 0 of 8, ``net24383`` 0 of 23, ``line_clk``
  pad net 0 of 4, ``line_clk_core`` 0 of 63, the egress repeater nets 0 of
  30 and 0 of 25, ``line_clk_far`` 0 of 36), and the charging current
  under the limit on each, ``line_clk_core`` the highest at 0.0508 mA
  against 0.336 mA.
* Clock targets: all 17 SRAM clock pins of the 11 SRAMs lie 0.827 to
  0.944 ns ahead of the core_clk register mean (window 0.8 to 1.0 ns;
  ``cell_assembly_0`` and ``_1`` at 0.911 and 0.913 ns), and the 11 egress
  registers are clocked at most 1.273 ns after the ``line_clk`` pin
  (``egress_data[0]``, reported with no target).
* Signal layers: 50,344 routed signal and clock nets with 316,746 wire
  segments and 344,892 vias, all on Metal1 to Metal5, and above Metal5
  only the 72 port pins on bond pads and the 144 pad pins of bond pads
  and I/O cells.
* Utilization: 53.87% of ``3_3_place.odb`` (target 53% +/- 1); the
  sign-off reads 56.62% on the final layout.

Views (``make views``): ``views: 0 of 5 read-backs failed``.

* LEF, read into OpenROAD: class BLOCK, 2,881 um square, 76 pins for 76
  ports, each on its bond pad, obstructions on all 7 routing layers and
  none outside the outline.
* GDS, opened in KLayout: one top cell ``vtsar_chip``, the outline of the
  abstract, the seal ring cell with its EdgeSeal layer, fill on 9 of 9
  layers.
* Netlist with each corner's SPEF and each mode's SDC, in OpenSTA, one
  session a point: 0.0 ps from the sign-off's worst setup and hold slack at
  all six mode and corner points (tolerance 1 ps), among them func slow
  setup +0.049677 ns and func fast hold +0.023463 ns.
* Liberty models, each written and read in a session of one corner: each
  times 64 ports as the netlist does, with no port check more than 2 ps
  apart; the worst port of each interface is 0.0 ps apart at all three
  corners (``egress_spe`` setup +0.1176 ns and ``fabric_tx_data[12]``
  setup +0.0665 ns at the slow corner among them).
* ``doc/pinout_table.rst`` equals the table of ``6_final.odb``.

``make views-cases`` afterwards, on this run's views: each of the six
read-back cases failed as it must (an abstract without the
``egress_data[3]`` pin, a model with a setup arc of ``ingress_data[0]``
shifted by 200 ps, the typical SPEF timed as the slow corner, a sign-off
report of another database, a GDS with a second top cell, a pinout table
with a wrong drive).

5 The kit's extra DRC rules
===========================

``make drc-extra`` runs ``signoff run -D decks=extra --only drc`` with its
own ``--out`` on the final GDS, with the kit's 863 KLayout rules and the
density rules.

* On settle1's GDS, which this run's GDS equals in every record but the
  dates, it passed 3 of 3 items (``PASS drc 3 of 3 items passed, 6379 s``,
  at 4 threads beside this run's flow, from 07:13 UTC).
* On this run's own GDS, at 4 threads from 10:23 UTC (beside the sign-off
  run until 10:59), it passed 3 of 3 items::

     PASS  drc          3 of 3 items passed, 5352 s
             note: not counted: 1068 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

  The items are the database's shapes in the GDS (0 missing), its cells
  (0 differ) and the deck (863 KLayout rules and density, no marker
  counted). The markers that are not counted lie inside the kit's pad
  cells and bond pads, which the check treats as black boxes, as in the
  main rules of the whole run.

6 Still open
============

* The routing row's ``tool:`` entry. signoff 1.6d counts the 72 bond-pad
  ports on TopMetal2 as signal routing above Metal5, so the verdict is
  OPEN and the chip is not signed off. It was tried again in this run.
  ``make check-signal-layers`` stands in for the row (section 4), and it
  is the only row in ``signoff/pending``.
* Hold at the fast corner is +0.023 ns (``ingress_parity``), less than
  release11's +0.044 ns, and setup at the slow corner +0.050 ns.
* The trunk vias are the router's single-cut vias, not sized to the trunk
  rule.
* The LVS netlist of ``make views`` is written but not read back.
* The egress repeater (stages 5_4 and 5_7) and the far-load clock buffers
  (5_10, 5_12 and 5_15) are still post-route ECO stages, and the fourteen
  ECO stages took 2 h of the run.

7 Not run
=========

* The liveness proof of the link model with two data paths.
* A second clean run at another thread count; the figures hold for 14
  threads.
