..
   -----------------------------------------------------------------------------
   release10.rst : the ECO chain with antenna repair in its last two stages
   -----------------------------------------------------------------------------

================================================================
Release10: antenna repair moved to the last ECO stages
================================================================

1 Why
=====

A clean ``make signoff`` of the flow as it stood (release8, ``5c20606``)
took 5 h 38 min of flow and GDS at 14 threads, and release9's whole
``signoff run`` another 1 h 46 min, longer than one working session. The
ECO stages 5_3 to 5_16 took 4 h 10 min of it. Their logs show where:

* every ECO stage ends in one ``detailed_route`` on the database with the
  touched nets' wires removed. At 14 threads each such route takes 6 to
  10 minutes whatever the number of touched nets: pin access for all
  26,000 instance groups (2 to 4.5 min), track assignment (0.5 min), and
  the first two passes over the whole die (1.5 to 3 min each);
* ``route_antennas`` then checked the antennas and, for each round with a
  violation, placed diodes and ran the whole detailed route again. In
  release8 the intermediate stages ran twelve such rounds: 5_3 two, 5_8
  four (10, 1, 2 and 2 nets), 5_4, 5_6, 5_9, 5_10, 5_11 and 5_12 one each.
  That is twelve detailed routes, about two hours.

An intermediate stage's antenna diodes serve no later stage: each later
stage routes again only the nets that it touches, and antennas matter only
in the final layout. ``flow/settings.tcl`` now repairs antennas only in the
last two ECO stages (5_16, after its last setup and hold repair, and 5_17,
whose own extraction then reads the diodes); an intermediate stage counts
its violations and leaves them.

A second trial, ``detailed_route -no_pin_access`` (pin access read from
the database), routed a database with 101 nets' wires removed in 417 s
against 683 s at 7 threads, but on a stage that adds cells (5_17 on
release9's 5_16 database) it stopped in ``GuideProcessor::coverPins``
(abort) on the new cells. It is not used.

The kit's extra DRC rules took 87 of the 106 minutes of release9's whole
``signoff run`` (``drc`` 6,368 s, one KLayout process on the first extra
deck). signoff leaves them out of a ``--release`` run for a design of over
10,000 cells; ``signoff/vtsar_chip.toml`` now sets ``[decks] extra_rules =
false`` so that the ordinary whole run reads the same rules as a release.
release9 ran them and passed them (863 rules).

The routing check's ``tool:`` row was tried again: ``signoff run --only
routing`` on release9's database (signoff 1.6d) still counts the 72 signal
ports on the I/O cells' TopMetal2 bond pads as routing above Metal5.

2 Run
=====

.. list-table::
   :header-rows: 1

   * - Run
     - Folder and commit
     - What ran
   * - release10
     - a clone of ``1077b5d`` with release8's flow results up to
       ``5_2_route.odb`` copied into its ``build/flow``
     - ``make signoff THREADS=14`` with ``-o`` on each result up to
       ``5_2_route.odb`` (their stamps changed with ``flow/settings.tcl``,
       whose change those stages do not call), from 2026-12-25 09:25:48
       UTC: stages 5_3 to 5_17, the final stage, the GDS, the whole
       ``signoff run -j 14``, the netlist checks and the own checks.

A clean ``make route`` of ``e40f2ac`` at 14 threads had rebuilt every
database up to ``5_2_route.odb`` byte for byte equal to release8's but
``5_1_grt.odb`` (24 bytes shorter, with the same routed database built on
it; ``runs/release8.rst``), and the stages up to there do not call
``route_antennas``, so release10 is what a clean ``make signoff`` of
``1077b5d`` builds, if the router repeats itself as it did there. That
clean run was made later as release11 (``runs/release11.rst``, ``5bb04db``,
whose flow equals ``1077b5d``'s): every database it built equals
release10's byte for byte.

The continuous-integration run of ``1077b5d`` (``.ci/run`` on a clean
clone) ran beside stages 5_12 to 5_15 (11:18 to 11:47), which slowed them.

3 Stage times
=============

From the results' dates, 14 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - release8 (min)
     - release10 (min)
     - Detailed routes, release10
     - Antenna nets left (release10)
   * - 5_3 eco
     - 42.1
     - 21.5
     - 1
     - 11
   * - 5_4 eco_size
     - 14.8
     - 8.5
     - 1
     - 13
   * - 5_5 eco_hold
     - 10.7
     - 9.3
     - 1
     - 13
   * - 5_6 eco_setup
     - 16.1
     - 9.1
     - 1
     - 14
   * - 5_7 eco_fanout
     - 8.3
     - 9.4
     - 1
     - 14
   * - 5_8 eco_fix
     - 54.0
     - 10.4
     - 1
     - 26
   * - 5_9 eco_final
     - 21.9
     - 9.1
     - 1
     - 26
   * - 5_10 eco_clock
     - 17.0
     - 9.2
     - 1
     - 27
   * - 5_11 eco_close
     - 15.6
     - 11.7
     - 1
     - 29
   * - 5_12 eco_trim
     - 15.0
     - 11.1
     - 1
     - 34
   * - 5_13 eco_repair
     - 9.7
     - 15.7 (CI beside it)
     - 1
     - 34
   * - 5_14 eco_slew
     - 9.3
     - 9.9 (CI beside it)
     - 1
     - 34
   * - 5_15 eco_twin
     - 7.4
     - 8.9
     - 1
     - 33
   * - 5_16 eco_settle
     - 8.5
     - 20.9
     - 3 (antenna rounds: 33, 1, 0 nets)
     - 0
   * - 5_17 eco_last
     - 9.3 (release9)
     - 7.3
     - 1 (antenna round 0: 0 nets)
     - 0
   * - 5_3 to 5_17
     - 259.6 (5_17 of release9)
     - 172.1
     - 17
     -
   * - final stage and GDS
     - 13.2
     - 13.1
     -
     -

The ECO chain went from 4 h 20 min (release8, with release9's 5_17) to
2 h 52 min, and from 27 detailed routes to 17.

4 Sign-off
==========

The whole ``signoff run -j 14`` (2026-12-25 12:31 to 13:19, 48 minutes;
``drc`` 2,896 s and ``lvs`` 2,854 s of it, side by side) ended in::

   SIGNOFF OPEN vtsar_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

with routing open only on its ``tool:`` row, and the record check passing 19
of 19 items against release9's ``runs/signoff.csv``. The drc check printed
``note: the kit's extra rules were not run: decks.extra_rules is false in a
design of over 10,000 cells``. The figures, all from that run
(``runs/release10_reports.rst`` has the worst paths and the IR table):

.. list-table::
   :header-rows: 1

   * - Figure
     - release9
     - release10
   * - func setup, slow, registers
     - +0.018 ns
     - +0.107 ns (``data_from_history_0`` to ``cell_result_word[77]``)
   * - func output setup, slow
     - +0.015 ns (``egress_spe``)
     - +0.023 ns (``egress_spe``)
   * - hold, fast, func and shift
     - +0.051 ns
     - +0.044 ns (``decellizer/fields[30]`` to ``cell_write_fields[30]``)
   * - slew and capacitance pins over their limit
     - 0
     - 0
   * - port registers from their clock's mean, slow (line / fabric / core)
     - 0.436 / 0.196 / 0.099 ns
     - 0.436 / 0.196 / 0.082 ns
   * - clock pin slew, typical
     - 131.4 ps
     - 134.8 ps
   * - static IR drop, VDD / VSS
     - 0.712% / 0.634%
     - 0.717% (7.74 mV) / 0.634% (6.85 mV)
   * - workload power
     - 82.68 mW
     - 82.65 mW
   * - DRC
     - clean, main, density and extra rules
     - clean, main and density rules (extra rules not run)
   * - LVS
     - 26 of 26 items
     - 26 of 26 items
   * - bench runs, in all
     - 81 s
     - 93 s
   * - wire length
     - 3.162 m
     - 3.158 m

5 Own checks and netlist checks
===============================

The first ``make signoff`` ran its ``signoff run`` and then called ``make
netlist-checks`` and ``make own-checks`` as sub-makes. GNU make does not
pass ``-o`` to a sub-make, so the sub-make found the changed stamps of the
stages up to the route and began to rebuild them (floorplan to placement,
13:19 to 13:26, byte for byte equal to release8's, then the clock tree).
It was stopped in the clock tree stage. The stamps of the stages up to the
route were then rewritten with the current checksums, the results touched
in stage order, and ``make own-checks`` and ``make netlist-checks`` run
again without ``-o``; they built nothing in the flow. A clean checkout has
no such gap: every stamp there is new.

Own checks (``make own-checks``, on ``6_final.odb`` and the sign-off run's
SPEF and currents):

* supply electromigration passes, 0.868 of the limit at worst (a Metal1
  followpin of VSS, 0.292 mA/um), vias 0.165 at most;
* clock trunks: charging current under the limit on every trunk net; double
  width missed on ``core_clk_trunk24384`` (2 of 9 segments),
  ``line_clk_trunk24385`` (3 of 4), ``line_clk_core`` (5 of 69) and the
  egress repeaters' nets (17 of 30 and 13 of 24);
* clock targets: 15 of 17 SRAM clock pins within 0.8 to 1.0 ns ahead of the
  core_clk register mean, the two cell assembly SRAMs at 1.079 and 1.078
  ns; the 11 egress registers up to 1.365 ns after the line_clk pin,
  against 1.1 ns;
* utilization 53.87% placed (passes), 57.48% on the final layout
  (reported).

Netlist checks (``make netlist-checks`` on the netlist written from
``6_final.odb``, Icarus), all passing:

::

   SCAN SHIFT PASS: 8 chains (lengths 989 989 989 989 989 987 540 1207) shift out after exactly their length; 2574 + 1287 shift cycles at 25 MHz with one capture between (354 captured bits not 0); run time 103 s
   BIST PASS: bist_done after 13323 core cycles from bist_start (13318 for the run), bist_fail 0, both held for 600 cycles; run time 109 s
   FOUR STATE PASS: none of 8 control outputs unknown in 10.0 us after the resets (1943 samples); run time 8 s

6 Open
======

* A clean ``make signoff`` of this flow had not been run in one piece
  when this record was written (release11 then ran it in 4 h 01 min). From
  release8's and release10's stage times at 14 threads it needs about 5 h
  10 min: 1 h 14 min up to the route, 2 h 45 min to 2 h 52 min of ECO
  stages, 13 min of final stage and GDS, 48 min of ``signoff run`` and a
  few minutes of netlist and own checks.
* The clock-target and clock-trunk checks miss, as in release9.
