..
   -----------------------------------------------------------------------------
   release11.rst : one uninterrupted make signoff from a clean checkout
   -----------------------------------------------------------------------------

===============================================================
Release11: a clean ``make signoff`` of ``5bb04db`` in one piece
===============================================================

1 What ran
==========

.. list-table::
   :header-rows: 1

   * - Run
     - Folder and commit
     - What ran
   * - release11
     - a fresh ``git clone`` of ``5bb04db`` with an empty ``build/``
       folder (a link to an empty folder under ``/var/cache``)
     - ``make signoff THREADS=14``, one invocation, from 2026-12-25
       14:21:49 to 18:22:35 UTC (4 h 00 min 46 s): synthesis, every flow
       stage to ``6_final.odb``, the GDS with seal ring and fill, the whole
       ``signoff run -j 14``, ``make netlist-checks`` and ``make
       own-checks``

No result was copied into the folder and no stage was skipped. ``make``
ended with status 2, since two of the four own checks miss (clock targets
and clock trunks, both in ``signoff/pending``); the ``signoff run`` and the
netlist checks ended as below. No other run shared the machine until the
own checks had ended, but a one-core comparison script of 37 s (below).

2 Repeatability
===============

Each database of the run (``2_1_floorplan.odb`` to ``6_final.odb``, 27
files) was compared with ``cmp`` against release10's folder as each was
written: every one is byte for byte equal to release10's, and so up to
``5_2_route.odb`` to release8's. The GDS files (``6_1_merged.gds`` to
``6_final.gds``) have the same sizes as release10's and differ in 2,382
to 2,466 bytes; a record-by-record comparison of ``6_final.gds`` (a short
Python reading of the GDSII stream, not a project check) found all
17,223,752 records equal once the dates in the 411 BGNLIB and BGNSTR
records are left out. release11 is therefore the release layout of
release10, now built from a clean checkout in one piece.

The sign-off figures of ``report.json`` equal release10's in every entry
but the bench's run time (79.3 s against 92.6 s).

3 Stage times
=============

From the results' dates, 14 threads:

.. list-table::
   :header-rows: 1

   * - Stages
     - release11 (min)
     - release10 or release8 (min)
   * - synthesis to ``3_3_place.odb``
     - 6.3
     -
   * - clock tree and shift hold (``4_cts``, ``4_2_shift_hold``)
     - 13.4
     -
   * - global and detailed route (``5_1_grt``, ``5_2_route``)
     - 24.4
     -
   * - synthesis to ``5_2_route.odb``
     - 44.1
     - 74 (release8)
   * - ECO stages 5_3 to 5_17
     - 142.1
     - 172.1 (release10, with CI beside 5_13 and 5_14)
   * - final stage, GDS, seal ring and fill
     - 11.9
     - 13.1 (release10)
   * - whole ``signoff run -j 14``
     - 38.2 (``lvs`` 2,092 s and ``drc`` 2,284 s of it, side by side)
     - 48 (release10)
   * - netlist checks and own checks
     - 4.5
     -
   * - in all
     - 240.8
     -

The ECO stages took 18.9 (5_3), 9.7, 8.4, 8.0, 7.3, 7.2, 7.1, 7.2, 10.2,
8.8, 8.7, 7.6, 7.0, 19.0 (5_16, three antenna rounds) and 6.8 minutes
(5_17).

4 Sign-off
==========

The whole ``signoff run -j 14`` ended in::

   SIGNOFF OPEN vtsar_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

with routing open only on its ``tool:`` row (``fail top_layer: 72 nets
above Metal5``, the bond-pad ports), and the record check passing 19 of 19
items against ``runs/signoff.csv``. The drc check printed ``note: the kit's
extra rules were not run: decks.extra_rules is false in a design of over
10,000 cells``. The bench check printed ``note: the runs took 79 s in all;
over 40 s makes gatesim and mutants slow``. ``runs/release11_reports.rst``
(generated) has the worst paths and the IR table.

.. list-table::
   :header-rows: 1

   * - Figure
     - release11
   * - func setup, slow, registers
     - +0.107 ns (``data_from_history_0`` to ``cell_result_word[77]``)
   * - func output setup, slow
     - +0.023 ns (``egress_spe``)
   * - hold, fast, func and shift
     - +0.044 ns (``decellizer/fields[30]`` to ``cell_write_fields[30]``)
   * - slew and capacitance pins over their limit
     - 0
   * - port registers from their clock's mean, slow (line / fabric / core)
     - 0.436 / 0.196 / 0.082 ns
   * - clock pin slew, typical
     - 134.8 ps
   * - static IR drop, VDD / VSS
     - 0.717% (7.74 mV) / 0.634% (6.85 mV)
   * - workload power
     - 82.65 mW
   * - DRC
     - clean, main and density rules (extra rules not run)
   * - LVS
     - 26 of 26 items
   * - gate-level simulation, RTL match, mutants
     - pass (10 of 10, 6 of 6, 2 of 2 items)
   * - bench runs, in all
     - 79 s
   * - wire length, vias
     - 3.158 m, 345,737
   * - placed instances, cell and macro area
     - 52,367; 976,040 and 1,654,413 um2

5 Own checks and netlist checks
===============================

Netlist checks (``make netlist-checks`` on the netlist written from
``6_final.odb``, Icarus), all passing::

   SCAN SHIFT PASS: 8 chains (lengths 989 989 989 989 989 987 540 1207) shift out after exactly their length; 2574 + 1287 shift cycles at 25 MHz with one capture between (354 captured bits not 0); run time 90 s
   BIST PASS: bist_done after 13323 core cycles from bist_start (13318 for the run), bist_fail 0, both held for 600 cycles; run time 57 s
   FOUR STATE PASS: none of 8 control outputs unknown in 10.0 us after the resets (1943 samples); run time 11 s

Own checks (``make own-checks``, ``own checks: 2 of 4 failed``), with the
same figures as release10:

* supply electromigration passes, 0.868 of the limit at worst (a Metal1
  followpin of VSS, 0.292 mA/um), vias 0.165 at most;
* clock trunks (``CLOCK TRUNK CHECK FAILED: 5 targets missed``): charging
  current under the limit on every trunk net; double width missed on
  ``core_clk_trunk24384`` (2 of 9 segments), ``line_clk_trunk24385`` (3 of
  4), ``line_clk_core`` (5 of 69) and the egress repeaters' nets (17 of 30
  and 13 of 24);
* clock targets: 15 of 17 SRAM clock pins 0.845 to 0.995 ns ahead of the
  core_clk register mean, the two cell assembly SRAMs at 1.079 and 1.078
  ns (0.8 to 1.0 ns); the 11 egress registers up to 1.365 ns after the
  line_clk pin, against 1.1 ns;
* utilization 53.87% placed (passes), 57.48% on the final layout
  (reported).

6 After the run
===============

A later ``make`` in the same folder, meant for the layout picture, named
no target and so ran the default target, continuous integration, whose
flow step begins with ``rm -rf build/flow``: the folder's flow results and
GDS are gone. The sign-off folder, the check logs and the run's log were
left. The committed layout picture ``doc/images/routed.png`` is release10's
(``make flow-final-image`` on its GDS, equal to release11's but for the
dates); the IR maps, remade by ``make report-images`` from release11's
sign-off folder, are byte for byte equal to release10's.

7 Open
======

* The clock-target and clock-trunk checks miss, as in release6 to
  release10 (``signoff/pending``, review R7 and R8).
* The bench runs took 79 s against 40 s (``bench_seconds``).
* The ``tool:`` routing row.
