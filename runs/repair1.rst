..
   -----------------------------------------------------------------------------
   repair1.rst : whole run of the repaired RTL, commit c82b005
   -----------------------------------------------------------------------------

====================================================
Run repair1: a clean ``make signoff`` of ``c82b005``
====================================================

Run repair1 lays out the RTL of commit ``c82b005``, which repairs nine
defects of release 1.0's RTL (``runs/defects1.rst``), with the flow as it
stands at that commit (the clock trees of ``runs/tree3.rst``). It is one
clean ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone
with an empty ``build/`` folder, from 2026-12-27 15:28:45 UTC.

Its whole ``signoff run`` ended in SIGNOFF FAIL, and on nothing but the
pending list: the fanout and clock pin slew items pass in both modes at
every corner, and the two pending rows that run tree2 had left for them
must then be removed. With those rows removed (commit ``d682490``), the
same databases were judged again by a second whole ``signoff run``
(section 3). One own check failed: four SRAM clock pins lie outside the
0.8 to 1.0 ns advance (section 4).

1 What ran
==========

.. list-table::
   :header-rows: 1

   * - Run
     - Folder and commit
     - What ran
   * - repair1
     - a fresh ``git clone`` of ``c82b005`` with an empty ``build/`` folder,
       with the folder of the locked limits beside the clone
     - ``make signoff THREADS=14 SIGNOFF_ARGS=--record``, one invocation:
       synthesis, every flow stage to ``6_final.odb``, the GDS with seal
       ring and fill, the whole ``signoff run -j 14 --record``,
       ``make netlist-checks``, ``make own-checks`` and ``make views``
   * - repair1, judged again
     - a clone of ``d682490`` (``c82b005`` with records, documents and the
       two pending rows removed), whose ``build/`` is repair1's
     - ``signoff run signoff/vtsar_chip.toml -j 8 --out
       build/signoff/rejudge``, from 19:00 UTC, beside repair1's own
       sign-off
   * - CI beside the flow
     - a clean clone of ``c82b005`` with an empty HOME
     - ``.ci/run``: ``ci: 5 passed, 0 failed`` in 1,252 s, at ``nice`` 19

No result was copied into the folder and no stage was skipped.

2 Flow
======

From the results' dates, 14 threads:

.. list-table::
   :header-rows: 1

   * - Stages
     - repair1 (min)
     - release-1.0 (min)
   * - synthesis to ``3_3_place.odb``
     - 8.4
     - 5.3
   * - clock tree and shift hold
     - 19.7
     - 15.7
   * - global and detailed route
     - 19.2
     - 29.5
   * - ECO stages 5_3 to 5_17
     - 124.4
     - 119.7
   * - stage 5_18 (trunks) and the final stage with GDS, seal ring and fill
     - about 15
     - 18.9

The global route had no overflow (3,933,619 um of wire), with setup at
``core_clk`` +0.216 ns and ``line_clk`` +0.067 ns and hold +0.051 ns. The
extraction that each ECO stage reads first gives (slow corner for setup,
worst corner for hold, ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup
     - line_clk setup
     - hold
     - Changes
   * - 5_3
     - -0.682 (56 endpoints)
     - -0.016 (1)
     - -0.033
     - 14 cells sized up, 18 buffers from ``repair_design``, 37 delay
       cells, 4 diodes, the twin of ``port_clock_buffer_3`` to
       ``sg13g2_buf_16``
   * - 5_4
     - -0.334 (14)
     - +0.031
     - -0.013
     - 5 drivers upsized, 2 cells sized up (14 cells changed)
   * - 5_5
     - -0.016 (4)
     - +0.025
     - +0.041
     - 3 delay cells
   * - 5_6
     - +0.030
     - +0.013
     - +0.009
     - none
   * - 5_7
     - +0.030
     - +0.013
     - +0.009
     - none
   * - 5_8
     - +0.030
     - +0.013
     - +0.009
     - 8 drivers buffered, 16 delay cells
   * - 5_9
     - +0.033
     - +0.013
     - +0.050
     - none
   * - 5_10
     - +0.033
     - +0.013
     - +0.050
     - no clock buffer moved; 4 side-load buffers on fabric transmit
       registers
   * - 5_11
     - +0.033
     - +0.013
     - +0.050
     - none
   * - 5_12
     - +0.033
     - +0.013
     - +0.050
     - 2 output registers resized, load splits
   * - 5_13
     - +0.028
     - -0.002 (2)
     - +0.053
     - 2 cells sized up
   * - 5_15
     - not read
     - not read
     - not read
     - no clock twin, no change
   * - 5_16
     - +0.028
     - +0.016
     - +0.053
     - 7 cells sized up to its 0.10 ns margin, then its antenna rounds
   * - 5_17
     - +0.061
     - +0.047
     - +0.050
     - none
   * - final stage
     - +0.061
     - +0.048
     - +0.050
     -

Stages 5_6, 5_7, 5_9, 5_11, 5_15 and 5_17 changed nothing in this run, and
5_10 moved no clock buffer. The tree stage moved 2 far-load buffers and
made 2 twins.

3 Sign-off
==========

repair1's own ``signoff run -j 14 --record`` ended in::

   SIGNOFF FAIL vtsar_chip (not signed off): 26 passed; failed: clocks, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``clocks`` and ``electrical`` each failed one item, and only that item::

   fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row vtsar_chip:clocks:slew/func/typ_1p20V_25C: remove the row
   fail pending/fanout/func/slow_1p08V_125C: nothing fails under the pending row vtsar_chip:electrical:fanout/func/slow_1p08V_125C: remove the row

Every fanout, slew and capacitance item passed in both modes at all three
corners (largest fanout 8, at most 8), and the clock pin slew is 109.5 ps at
the typical corner (at most 150). The ``routing`` check is open on the
``tool:`` row ``top_layer`` alone (the 72 bond-pad ports on TopMetal2).
``--record`` wrote 17 figures into ``runs/signoff.csv``, which the
repository now holds.

The second whole run on the same databases, with the two rows removed
(19:00 to 19:54 UTC, ``-j 8``, beside repair1's own DRC and LVS), ended
in::

   SIGNOFF FAIL vtsar_chip (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults

``clocks`` and ``electrical`` passed every item there. Its clone held the
figures that release 1.0 had recorded in ``runs/signoff.csv``, so
``record``, which compares a run without ``--record`` against them, failed
on the four that the new RTL moves beyond their tolerance: cell area
890,048 against 971,900 um2, 3,749 against 3,947 excepted endpoints,
70.845 against 82.543 mW and 2,994,477 against 3,144,070 um of wire. The
repository now holds repair1's own recorded figures. A third whole run of
the same databases from a clone of ``6e6a3b0``, which holds them (19:55 to
20:48 UTC, ``-j 14``), ended in::

   SIGNOFF OPEN vtsar_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

with ``record`` passing 19 of 19 items and ``routing`` open on the
``tool:`` row alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - repair1
     - release-1.0
   * - func setup, slow, registers
     - +0.061 ns (``data_from_result`` to ``cell_result_word[71]``)
     - +0.050 ns
   * - func output setup, slow
     - +0.048 ns (``egress_parity``)
     - +0.067 ns (``fabric_tx_data[12]``)
   * - hold, fast, func and shift
     - +0.050 ns (``cell_write_fields[0]`` to ``cell_result_word[0]``)
     - +0.023 ns
   * - slew, capacitance and fanout pins over their limit
     - 0
     - 0
   * - port registers from their clock's mean, slow (line / fabric / core)
     - 0.439 / 0.425 / 0.166 ns
     - 0.448 / 0.200 / 0.145 ns
   * - clock pin slew, typical
     - 109.5 ps
     - 144.2 ps
   * - register clock skew (``clock_skew_ns``)
     - 0.866 ns
     - 1.650 ns
   * - static IR drop, VDD and VSS
     - 0.518% (5.6 mV) and 0.449%
     - 0.710% and 0.606%
   * - workload power (clock network, pads)
     - 70.84 mW (8.64 mW, 24.40 mW)
     - 82.54 mW (20.00 mW, 24.29 mW)
   * - router markers, DRC markers (main and density rules)
     - 0, 0
     - 0, 0
   * - LVS
     - 26 of 26 items (210,538 instances, 50,234 nets, 76 ports)
     - 26 of 26 items
   * - gate-level simulation, RTL match, mutants
     - pass (20 of 20, 6 of 6, 2 of 2 items)
     - pass
   * - line and branch coverage, mutants caught
     - 98.2%, 97.0%; 29 of 30 (18 of 20 control)
     - 97.9%, 96.8%; 29 of 30 (20 of 20 control)
   * - bench runs (the bench check's note)
     - 81 s for the ten runs, all passing
     - 63 s for the five runs
   * - logic cells, registers, placed instances
     - 31,813; 7,663; 51,980
     - 32,055; 52,196 placed
   * - utilization (sign-off, whole core)
     - 54.89%
     - 56.62%

4 Netlist checks, own checks and views
======================================

``make netlist-checks`` passed 3 of 3 on the netlist of ``6_final.odb``::

   SCAN SHIFT PASS: 8 chains (lengths 984 984 984 984 984 984 547 1212) shift out after exactly their length
   BIST PASS: bist_done after 13326 core cycles from bist_start (13322 for the run), bist_fail 0, both held for 600 cycles
   FOUR STATE PASS: none of 8 control outputs unknown in 10.0 us after the resets (1943 samples)

``make own-checks`` failed 1 of 5. Supply electromigration passed (Metal1
followpin of VSS at 0.716 of the limit, vias at most 0.135), the clock
trunks passed (0 narrow segments on all 8 trunk nets), the signal layers
passed (only the 72 bond-pad port pins above Metal5) and utilization
passed (53.83% of ``3_3_place.odb``). The clock target check failed::

   FAIL u_core/cellizer/cell_assembly_0/macro/A_CLK 0.568 ns ahead of the core_clk register mean (0.8 to 1.0)
   FAIL u_core/cellizer/cell_assembly_1/macro/A_CLK 0.717 ns ahead of the core_clk register mean (0.8 to 1.0)
   FAIL u_core/pointer_interpreter/ingress_context_1/macro/A_CLK 0.575 ns ahead of the core_clk register mean (0.8 to 1.0)
   FAIL u_core/pointer_interpreter/ingress_context_1/macro/B_CLK 0.575 ns ahead of the core_clk register mean (0.8 to 1.0)

The other 13 SRAM clock pins lie 0.833 to 0.905 ns ahead of the register
mean of 2.822 ns, and the egress registers are clocked at most 1.324 ns
after the ``line_clk`` pin. The SRAM read and write paths themselves are
timed by the sign-off with these arrivals and pass. The cause of the four
late taps has not been analysed; the miss stands in ``signoff/pending``.

``make views`` ended with ``views: 0 of 6 read-backs failed``: the LEF, the
LVS netlist, the GDS (one top cell, seal ring, fill on 9 of 9 layers), the
netlist with SPEF and SDC (0.0 ps from sign-off at all six mode and corner
points), the Liberty models (no port check more than 2 ps from the netlist
at any corner) and the pinout table. The interface slacks that the Liberty
read-back prints at the slow corner are ingress input +3.913 ns
(``ingress_data[6]``), egress output +0.048 ns (``egress_parity``), fabric
transmit +0.230 ns (``fabric_tx_data[2]``) and fabric receive +3.599 ns
(``fabric_rx_data[3]``).

``make`` ended at 19:36:41 UTC (4 h 7 min 56 s) with status 2, because the
sign-off run and the clock target check failed.

5 Not run
=========

* The kit's extra DRC rules (``make drc-extra``) were not run on this GDS.
* Repeatability at another thread count was not run.
