..
   -----------------------------------------------------------------------------
   ring.rst : the core ring's TopMetal2 spacing, runs ring1, ring2 and ring3
   -----------------------------------------------------------------------------

=====================================================
Core ring spacing (TM2.bR), runs ring1, ring2, ring3
=====================================================

The core ring's VDD and VSS lines are 10 um wide on TopMetal1 and
TopMetal2. With ``-spacings 2.0`` (``flow/power.tcl`` up to ``3129a0e``)
the ring's north and south sides, on TopMetal2, ran 2 um apart over
2,189.5 um, against the kit's 5 um beside a line wider than 5 um over a run
of more than 50 um (rule TM2.bR). The ring now has ``-spacings 5.0``
(``66db9e9``). The three runs below lay out that ring; ring3 is the
hand-off.

1 What ran
==========

.. list-table::
   :header-rows: 1

   * - Run
     - Folder and commit
     - What ran
   * - ring1
     - a fresh clone of ``66db9e9`` with an empty ``build/`` folder, from
       06:57:36 UTC
     - ``make signoff THREADS=14 SIGNOFF_ARGS=--record``, one invocation
       (flow to ``6_final.gds`` in 1 h 15 min, ended 08:40:03 with status 2)
   * - ring2
     - a fresh clone of ``e9d4fd4`` (trunk diodes at the global route) with
       an empty ``build/`` folder, from 08:14:55 UTC
     - ``make signoff THREADS=14 SIGNOFF_ARGS=--record``; the flow reached
       ``6_final.gds`` at 09:36:52, and its ``signoff run`` was stopped
       after its slack check had failed, to give the cores to ring3
   * - ring3
     - a fresh clone of ``6583510`` (stage 5_17's output repairs), whose
       ``build/flow`` is a copy (``cp -a``) of ring2's, from 10:13 UTC
     - ``make signoff THREADS=14 SIGNOFF_ARGS=--record``: the stamps of
       stages 1 to 5_16 equal ring2's, so stage 5_17 and every stage after
       it ran, then the whole ``signoff run``, ``make netlist-checks``,
       ``make own-checks`` and ``make views``

Ring1 and ring2 ran from empty folders and have byte-identical
``1_synth.v``, ``3_3_place.odb``, ``4_cts.odb`` and
``4_2_shift_hold.odb`` (their stage inputs are the same up to there), so a
clean run of ``6583510`` is expected to give ring3's databases; that clean
run has not been made.

2 The ring and rule TM2.bR
==========================

Ring1's ``2_3_macros.odb`` was taken through ``flow/power.tcl`` once with
``-spacings 2.0`` and once as committed (5.0), and each ``2_4_power.odb``
was written as DEF and read by KLayout with the flow's LEF files into a
GDS. On these two layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``make check-topmetal2`` (``scripts/check_topmetal2.py``)
     - the kit's deck, ``run_drc.py --table=topmetal2``
   * - ring at 2 um
     - FAIL, 2 markers: (1438.56, 347.38) and (1438.56, 2532.98), 2.00 um
       apart over 2,189.53 um
     - no marker
   * - ring at 5 um
     - PASS, 0 markers
     - no marker

The two places are the midpoints of the 2 um gaps of the south and north
sides (core edge at 362.88 um, 4.5 um offset, 10 um line). The kit's deck
states TM2.bR as a separation between TopMetal2 and its own part wider than
5 um, which gives no marker where both lines are wide: on the five line
pairs of ``make case-topmetal2`` it marks only the 10 um line 4 um from a
3 um line, while the check marks that pair and the two 10 um lines 2 um
apart. The sign-off's DRC, which runs the kit's deck, passed repair1's GDS
with the 2 um ring.

On the final GDS of ring1 and of ring3 (seal ring, fill, the kit's I/O
cells and bond pads), ``make check-topmetal2`` passes with 0 markers
(sections 3 and 5).

3 Run ring1
===========

Ring1's ``signoff run`` ended in::

   SIGNOFF FAIL vtsar_chip (not signed off): 26 passed; failed: routing, drc, slack; not applicable: frozen, rebuilt, levels, faults, record

* ``slack``: ``output_setup/func/slow_1p08V_125C`` at -0.048 ns,
  ``egress_parity``; 7 of 32 output endpoints missed, by 0.105 ns in all.
* ``routing`` and ``drc``: five Metal1 spacing markers of the router's
  check and three of the kit's M1.b, all at the core clock pad net
  ``core_clk_trunk24315`` beside ``core_clk_pad_buffer24316`` near
  (1162, 834) um, where stage 5_18 had kept two segments at the layer's
  width beside the buffer's supply rail; and the ``tool:`` row
  ``top_layer``.
* Own checks 2 of 5 failed (the TopMetal2 check was not yet among them):
  the clock trunk check (``core_clk_trunk24315``, 2 of 13 segments
  narrower) and the clock target check (``cell_assembly_0`` 0.704 ns
  ahead). Netlist checks 3 of 3 and views 0 of 6 failed.
* ``make check-topmetal2`` (run afterwards from ``2064c20`` on ring1's
  ``6_final.gds``): 295 merged shapes, 193 wider than 5 um, 0 markers.

The egress miss came from stage 5_16. Its sizing took the outputs from
+0.016 to +0.030 ns on its own estimate; its antenna rounds then put two
diodes (``ANTENNA_175``, ``ANTENNA_224``) at the ingress clock delay gates
on ``line_clk_core``, and the trunk was routed again with those pins. Its
wire delay from ``line_clk_pad_buffer24317`` to
``line_clk_repeater_egress_twin`` went from 0.400 to 0.459 ns (input slew
0.768 to 0.878 ns, slow corner), the egress registers' clock from 1.339 to
1.415 ns and the line register mean from 1.780 to 1.849 ns. Stage 5_17
could not clock the egress registers earlier: they are the line clock's
earliest and must stay within 0.5 ns of its mean. The global placement of
``2_4_power.odb`` with the ring at 2 um equals ring1's (iteration 1,119,
HPWL 1.494512e+06 um), so the ring itself moved no cell.

4 Run ring2
===========

``flow/grt.tcl`` now places a diode beside every gate on a net with the
``clock_trunk`` rule (30 diodes on 10 trunk nets). In ring2 stage 5_16 added
no diode to a trunk, and the line clock read the same at 5_16 and 5_17:
egress registers at 1.373 ns, line mean 1.813 ns, 0.441 ns apart. The
extraction that each ECO stage reads first gives (ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup
     - line_clk setup
     - hold
   * - 5_1 (global route)
     - -0.065
     - +0.004
     - +0.050
   * - 5_3
     - -1.032 (82 endpoints)
     - -0.041 (10)
     - -0.021
   * - 5_5
     - +0.001
     - -0.009 (2)
     - +0.012
   * - 5_9
     - +0.040
     - -0.007 (1)
     - +0.040
   * - 5_16
     - +0.051
     - -0.008 (1)
     - +0.051
   * - 5_17
     - +0.140
     - -0.008 (1)
     - +0.051
   * - final stage
     - +0.140
     - -0.014 (2)
     - +0.051

The line misses were two outputs. ``egress_parity``'s register resets to
1, so synthesis stores the complement in an ``sg13g2_sdfrbpq_2`` and inverts
Q with an ``sg13g2_inv_2`` ahead of the pad buffer; 5_16's sizing found
nothing to size on it. ``egress_data[1]``'s register drove the pad net and
the scan wire together (47 fF, 0.514 ns on Q, 0.180 ns of slew into the
pad). After the trunk stage the two stood at -0.014 and -0.001 ns.

Stage 5_17 now swaps such a register for ``sg13g2_sdfrbp_2`` and drives the
inverter's loads from its Q_N (0.260 ns into 9 fF at the slow corner,
against 0.381 ns for Q and the inverter), and gives a register that drives
its pad net itself an ``sg13g2_buf_8`` for the pad alone. A trial of the
stage on ring2's ``5_16_eco_settle.odb``, with the sign-off extraction of
its result, gave ``egress_parity`` +0.146 ns and ``egress_data[1]``
+0.021 ns.

5 Run ring3
===========

Stage 5_17 ran from 10:13:51 UTC (its database at 10:16:38), 5_18 and the
final stage followed, and ``6_final.gds`` was written at 10:25:58. Stage
5_17 changed 2 cells: ``egress_parity$_DFF_PN1_`` became
``sg13g2_sdfrbp_2`` driving ``egress_parity_core`` from Q_N in place of the
inverter ``_75_``, and ``port_buffer_1`` (``sg13g2_buf_8``) drives the pad of
``egress_data[1]``. Stage 5_18 wrote 237 trunk segments at the rule's width
and none at the layer's width. The final stage read setup ``core_clk``
+0.140, ``line_clk`` +0.021 and hold +0.051 ns. ``make`` ended at 10:49:49
with status 2, because the clock target check failed.

Its ``signoff run -j 14 --record`` ended in::

   SIGNOFF OPEN vtsar_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``routing`` is open on the ``tool:`` row ``top_layer`` alone (the 72
bond-pad ports on TopMetal2), and ``drc`` passed with no marker (591 KLayout
rules and the density rules; 1,068 Pad.fR markers where a bond pad meets
its I/O cell are noted and not counted). ``record`` wrote 17 figures into
``runs/signoff.csv``, which the repository now holds; this run compared
none.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring3
     - repair1
   * - func setup, slow, registers
     - +0.140 ns (``data_from_result`` to ``cell_result_word[71]``)
     - +0.061 ns
   * - func output setup, slow
     - +0.021 ns (``egress_data[1]``)
     - +0.048 ns (``egress_parity``)
   * - hold, fast, func and shift
     - +0.051 ns (``gen_entry[2].word[28]`` to ``gen_entry[3].word[28]``)
     - +0.050 ns
   * - slew, capacitance and fanout pins over their limit
     - 0 (largest fanout 8, at most 8)
     - 0
   * - port registers from their clock's mean, slow (line / fabric / core)
     - 0.409 / 0.414 / 0.116 ns
     - 0.439 / 0.425 / 0.166 ns
   * - clock pin slew, typical
     - 111.9 ps
     - 109.5 ps
   * - register clock skew (``clock_skew_ns``)
     - 0.987 ns
     - 0.866 ns
   * - static IR drop, VDD and VSS
     - 0.521% (5.62 mV) and 0.447%
     - 0.518% (5.6 mV) and 0.449%
   * - workload power (clock network, pads)
     - 70.85 mW (8.64 mW, 24.40 mW)
     - 70.84 mW (8.64 mW, 24.40 mW)
   * - router markers, DRC markers (main and density rules)
     - 0, 0
     - 0, 0
   * - LVS
     - 26 of 26 items (210,628 instances, 50,087 nets, 76 ports)
     - 26 of 26 items
   * - line and branch coverage, mutants caught
     - 98.2%, 97.0%; 29 of 30 (18 of 20 control)
     - the same
   * - logic cells, registers, placed cells
     - 31,813; 7,663; 51,842
     - 31,813; 7,663; 51,980
   * - utilization (sign-off, whole core), wire
     - 54.84%, 2,974,335 um
     - 54.89%, 2,994,477 um

``make netlist-checks`` passed 3 of 3 on the netlist of ``6_final.odb``: 8
chains (984 x 6, 547, 1,212) shift out after exactly their length,
``bist_done`` comes 13,326 core cycles after ``bist_start`` with
``bist_fail`` 0, and no control output is unknown in 10 us after the
resets.

``make own-checks`` failed 1 of 6:

* TopMetal2 (``make check-topmetal2``): 295 merged shapes, 193 parts
  wider than 5 um, 0 TM2.bR markers.
* Supply electromigration: 0.716 of the limit at worst (Metal1 followpin
  of VSS), vias 0.135 at most.
* Clock trunks: 0 narrow segments on all 8 trunk nets, charging current
  at most 0.0615 mA (``line_clk_core``) against 0.336 mA.
* Signal layers: every signal and clock wire and via on Metal1 to Metal5,
  only the 72 bond-pad port pins above.
* Utilization: 53.83% of ``3_3_place.odb``.
* Clock targets failed on one pin::

     FAIL u_core/cellizer/cell_assembly_0/macro/A_CLK 0.702 ns ahead of the core_clk register mean (0.8 to 1.0)

  The other 16 SRAM clock pins lie 0.838 to 0.967 ns ahead of the register
  mean of 2.836 ns, and the egress registers are clocked at most 1.381 ns
  after the ``line_clk`` pin. The cause of the late tap has not been
  analysed.

``make views`` ended with ``views: 0 of 6 read-backs failed`` (LEF, LVS
netlist, GDS with seal ring and fill on 9 of 9 layers, netlist with SPEF and
SDC at 0.0 ps from sign-off at all six mode and corner points, Liberty
within 2 ps at every corner, pinout table). The layout picture
``doc/images/routed.png`` (``make flow-final-image``), the IR maps, the
sign-off excerpts ``runs/ring3_reports.rst`` and ``runs/power_integrity.rst``
were made from ring3's results.

6 Not run
=========

* A clean run of ``6583510`` from an empty folder (ring3 continues ring2's
  databases from stage 5_17, section 1).
* The kit's extra DRC rules (``make drc-extra``) on ring3's GDS.
* Repeatability at another thread count.
