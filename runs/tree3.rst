..
   -----------------------------------------------------------------------------
   tree3.rst : clock changes of the ECO stages built into the tree stage
   -----------------------------------------------------------------------------

===================================================
Clock ECO changes at the tree stage, trials tree3
===================================================

Run tree2 (``runs/tree2.rst``) left three things after the route that the
tree stage can make: the line clock balance of stage 5_10, the moves and
twins of clock buffers with far loads (stages 5_10, 5_12 and 5_15), and
output setup 0.010 ns below release 1.0. This record gives the trials that
judged the changes of commits ``5ab86d8`` and ``0c1d63e`` at the tree stage
and the global route, and the two whole runs that were stopped.

1 What ran
==========

Every trial ran the project's own stage scripts with OpenROAD directly
(``FLOW_RESULTS``, ``FLOW_REPORTS`` and ``FLOW_SDC`` set by hand), outside
``make``, on a copy of the flow files, and read its figures with
``scripts/report_clock_tree.tcl`` (placement estimates, slow corner, one
corner loaded, the workload activity of run tree2's sign-off).

.. list-table::
   :header-rows: 1
   :widths: 10 34 34 22

   * - Trial
     - Flow files
     - Input
     - Stages, threads
   * - trC
     - ``2acc45c`` with the line register tree levels, the ingress and
       transmit clock delays and the far-load moves and twins in
       ``cts.tcl``
     - run trB's ``3_3_place.odb``, which equals that of the whole run of
       ``613adee`` below
     - 4_cts at 4, 4_2 at 4, 5_1 at 6
   * - trC2
     - trC, with the tree levels removed from the whole line tree (the
       clock gates' tree too), the 30 um rule for a move and the twin names
     - the same
     - 4_cts at 4, 4_2 at 4, 5_1 at 6
   * - egress
     - trC2's ``4_cts.odb``, the two egress repeaters moved to 1.0, 0.9,
       0.8, 0.7 and 0.5 of the way from the pad buffer to their registers'
       centre, placement estimates after each move
     - trC2's ``4_cts.odb``
     - a read-only session at 2
   * - trD
     - ``613adee`` with the sizing margin of stage 5_16 at 0.10 ns for 0.05
     - run tree2's ``5_15_eco_twin.odb``
     - 5_16 at 4

trC's tree stage read a copy of ``cts.tcl`` that was edited while it ran,
and its session stopped on the last line (the area report), after it had
written ``4_cts.odb`` and its reports; trC2 ran from a copy of its own. A
whole run of ``613adee`` (``make signoff THREADS=14 SIGNOFF_ARGS=--record``
in a fresh clone) started at 21:26:46 UTC was stopped at 23:01:44 in stage
5_11, to start the run of ``5ab86d8``. Up to the global route its figures
equal run trB's, and its stages 5_7 and 5_10 made these clock changes on the
routed tree, which the tree stage of ``5ab86d8`` now makes: 5_7 split
``clkbuf_6_42__f_core_clk_core_regs`` (10 loads), and 5_10 moved
``clkbuf_6_4__f_core_clk_core_regs`` 140 um and
``clkbuf_6_21__f_core_clk_core_regs`` 553 um to their loads, removed three
``line_clk`` register tree buffers and put delay cells ahead of three port
clock buffers.

A whole run of ``5ab86d8`` (the same command, fresh clone) started at
23:01:47 and was stopped at 23:38:49 in the detailed route. Its global
route read ``line_clk`` setup at -0.098 ns (14 endpoints) and core hold at
+0.021 ns, and the line pad buffer drove ten loads: the tree level removal
had also taken off the two tree roots on the trunk
(``clkbuf_regs_2_``, ``clkbuf_0_line_clk_core_regs``) and the clock gates'
tree root (``clkbuf_0_line_clk_core``), whose loads then hung on the trunk,
and the egress repeaters came on top. trC2 had the same ten loads. Commit
``0c1d63e`` keeps every buffer on the trunk and removes levels below it
only; the same five levels of depth go (``clkbuf_0_line_clk_core_regs``,
the two ``clkbuf_1_*_0_line_clk_core_regs`` and the two
``clkbuf_1_*__f_line_clk_core``), and the trunk keeps eight loads. That
commit was not run as a trial: its whole run (section 6) is its judgment,
with its own tree stage and global route.

2 Line clock balance
====================

Sign-off holds the line port registers within 0.5 ns of the mean over every
``line_clk`` register (specification section 4.2). Figures are placement
estimates at the slow corner, with the sign-off's arrival (the middle of
early and late, one corner).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - trB (``2acc45c``)
     - trC
     - trC2
   * - line tree buffers removed
     - none
     - 3 (register tree)
     - 5 (register tree and clock gates' tree)
   * - ``line_clk`` register mean
     - 1.750 ns
     - 1.719 ns
     - 1.594 ns
   * - ingress registers from the mean
     - 0.763 ns
     - 0.081 ns
     - 0.047 ns
   * - egress registers from the mean
     - 0.516 ns
     - 0.493 ns
     - 0.338 ns
   * - fabric transmit registers from the mean
     - 0.621 ns
     - 0.481 ns
     - 0.434 ns
   * - largest clock pin slew
     - 365.6 ps
     - 192.0 ps
     - 188.3 ps
   * - clock buffers, clock power
     - 3,139, 9.07 mW
     - 3,143, 9.03 mW
     - 3,141, 9.04 mW

trC2's figures are those of a trunk with ten loads (section 1).

In trC the register tree alone lost its three binary top levels, which moved
the ungated line registers 0.07 ns earlier but the mean only 0.03 ns, since
two thirds of the line registers hang behind clock gates: the egress
registers stayed 0.493 ns ahead. trC2 removes such levels from the whole
line tree, the clock gates' tree included, and the mean moves 0.156 ns.

Moving the egress repeaters back toward the pad buffer shortens the
trunk's wire to them and lowers the pad buffer's load:

.. list-table::
   :header-rows: 1

   * - Fraction of the way to the registers
     - 1.0
     - 0.9
     - 0.8
     - 0.7
     - 0.5
   * - ``egress_parity`` register clock, late
     - 1.351 ns
     - 1.323 ns
     - 1.307 ns
     - 1.303 ns
     - 1.342 ns
   * - its clock pin slew
     - 0.088 ns
     - 0.114 ns
     - 0.158 ns
     - 0.217 ns
     - 0.379 ns
   * - egress registers from the mean
     - 0.337 ns
     - 0.346 ns
     - 0.343 ns
     - 0.335 ns
     - 0.291 ns

0.9 was taken (``egress_repeater_fraction``): 0.026 ns earlier at a slew
well inside the limit. 0.8 gains 0.016 ns more at 0.158 ns of slew at the
slow corner, and the routed wire adds to that.

3 Far clock loads
=================

On trB's tree 20 clock pins had a slew of 150 ps or more. trC2's tree stage
moved five buffers to their loads (``clkbuf_6_42__f``, ``clkbuf_6_21__f``,
``clkbuf_6_18__f`` and ``clkbuf_6_2__f`` of the core register tree 638,
540, 432 and 409 um, ``clkbuf_5_13_0_line_clk_core_regs`` 34 um), gave four
a twin for their far loads (``clkbuf_6_4__f_core_clk_core_regs``,
``clkbuf_leaf_26_core_clk_core``, ``clkbuf_leaf_7_core_clk_core`` and the
fabric transmit port buffer ``port_clock_buffer_3``), and left two whose
loads lie round them. Four drivers still had a pin at 150 ps or more, the
largest 188.3 ps, under the 195 ps that stands for the typical corner's
150 ps.

4 Global route
==============

.. list-table::
   :header-rows: 1

   * - Global route, slow corner
     - trB
     - trC
     - trC2
   * - core_clk setup WNS
     - +0.176 ns
     - +0.184 ns
     - +0.281 ns
   * - line_clk setup WNS
     - -0.001 ns (1)
     - -0.009 ns (1)
     - +0.052 ns
   * - hold WNS, both corners
     - +0.044 ns
     - +0.044 ns
     - +0.045 ns
   * - hold endpoints that the stage repaired
     - not read
     - 16
     - 123
   * - overflow, wire length
     - none, 3,967,747 um
     - none, 3,939,588 um
     - none, 3,949,948 um

In trC2 the ungated ``core_clk`` registers arrive 0.36 ns after the gated
ones at the tree stage (3.067 against 2.710 ns), against none in trC (2.776
and 2.776 ns): the SRAM tap search took other taps, three of them on the
register tree's root net, whose long tap wires delay every register below
it. The line clock changes do not touch the core tree, so the tap search's
result moves with small changes of the global route's congestion. That
shift is what the 123 hold endpoints of the global route repaired.

5 Output setup
==============

The sign-off's output budgets are spent mostly in the pads. In run tree2
the egress data registers (``sg13g2_sdfrbpq_1``) drove their pads through
``sg13g2_buf_4`` placement buffers and ``egress_parity`` through an
inverter and ``sg13g2_buf_8``, at +0.057 to +0.067 ns. Stage 5_16's sizing
repair kept a setup margin of 0.05 ns, above which it sizes nothing. trD ran
stage 5_16 on tree2's own ``5_15_eco_twin.odb`` with a margin of 0.10 ns: 19
endpoints were under it (worst ``fabric_tx_data[0]``, +0.049 ns), 8 cells
were sized up, and the worst became ``egress_parity`` at +0.064 ns, 8
endpoints still under the margin. Sizing alone does not reach the +0.067 ns
of release 1.0 on that tree; the egress repeaters' move of section 2 gives
the rest on placement estimates.

6 Whole run of ``0c1d63e``
==========================

A clean ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of ``0c1d63e``
in a fresh clone with an empty ``build/`` folder started at 2026-12-26
23:39:07 UTC. ``3_3_place.odb`` was written at 23:48:13, ``4_cts.odb`` at
00:08:55, ``5_1_grt.odb`` at 00:27:11 and ``5_2_route.odb`` at 00:43:46;
``.ci/run`` on a clean clone of the same commit ran beside its first 35
minutes (``ci: 3 passed, 0 failed``, 1,110 s).

Its tree stage removed the five line tree levels, kept the trunk at eight
loads, moved five buffers and twinned four (the same as trC2, the twins now
named after their buffers, ``port_clock_buffer_3_twin`` among them). With
``scripts/report_clock_tree.tcl`` on its ``4_cts.odb`` (placement
estimates, slow corner):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - trB (``2acc45c``)
     - ``0c1d63e``
   * - clock buffers, clock power at the workload
     - 3,139, 9.07 mW
     - 3,141, 9.08 mW
   * - register mean, ``core_clk`` / ``line_clk`` / ``fabric_clk``
     - 2.845 / 1.750 / 1.677 ns
     - 2.814 / 1.645 / 1.677 ns
   * - ingress, egress, fabric transmit registers from the line mean
     - 0.763, 0.516, 0.621 ns
     - 0.021, 0.447, 0.421 ns
   * - egress registers' clock (mean)
     - 1.238 ns
     - 1.202 ns
   * - largest clock pin slew
     - 365.6 ps
     - 188.3 ps

Its global route has no overflow (3,985,581 um of wire); setup reads
+0.074 ns on ``core_clk`` and -0.001 ns on ``line_clk`` (one endpoint), hold
+0.045 ns.

Stage 5_7 left the line pad buffer as it was (eight loads and one antenna
diode), but stage 5_9, whose own fanout split still counted the diode,
split it: 5 of its 9 loads went to a twin at their centre, driven from the
pad's own net. The run was stopped at 01:52 in stage 5_9. Commit
``e1ed30d`` makes 5_9 count loads as 5_7 does, and the same clone, pulled
to ``e1ed30d``, was started again at 01:53 with the same command; ``make``
kept the databases up to ``5_8_eco_fix.odb``, because no input of those
stages changed, and redid 5_9 and everything after it. A clean run of
``e1ed30d`` at 14 threads reads the same stage inputs up to 5_8, so it
would give the same databases there, as release 1.0 gave release12's; that
was not run.

The extraction that each ECO stage reads first gives this run's figures
(slow corner for setup, worst of both corners for hold, ns):

.. list-table::
   :header-rows: 1

   * - Stage, minutes
     - core_clk setup
     - line_clk setup
     - hold
     - Changes
   * - 5_3, 18.6
     - -0.814 (58 endpoints)
     - -0.039 (2)
     - -0.043
     - 9 cells sized up, 18 buffers from ``repair_design``, 91 delay cells,
       12 diodes; SRAM clock trim (one delay cell ahead of a tap buffer,
       11 tap buffers judged); 2 port clock buffers and the twin of
       ``port_clock_buffer_3`` from ``sg13g2_buf_8`` to ``sg13g2_buf_16``
   * - 5_4, 8.1
     - +0.037
     - +0.075
     - +0.025
     - 6 drivers to their largest size, 3 buffers from ``repair_design``,
       SRAM clock trim
   * - 5_5, 8.1
     - +0.081
     - +0.099
     - +0.024
     - 33 delay cells
   * - 5_6, 7.8
     - +0.025
     - +0.075
     - +0.025
     - 2 drivers to their largest size
   * - 5_7, 8.7
     - +0.027
     - +0.075
     - +0.023
     - none (the line pad buffer left, its ninth load a diode)
   * - 5_8, 9.2
     - +0.027
     - +0.075
     - +0.023
     - 22 drivers buffered for slew and load, 5 shift delay cells
   * - 5_9, 16.0 (the restart included)
     - +0.032
     - +0.075
     - +0.023
     - none (the line pad buffer left as in 5_7)
   * - 5_10, 7.9
     - +0.032
     - +0.075
     - +0.023
     - no clock buffer moved; 4 side-load buffers on fabric transmit
       registers
   * - 5_11, 8.3
     - +0.032
     - +0.075
     - +0.023
     - none
   * - 5_12, 7.3
     - +0.032
     - +0.075
     - +0.023
     - 17 load split buffers, 1 clock twin (of
       ``clkbuf_leaf_26_core_clk_core_twin``, 2 loads at 75 um), no output
       register resized

On the extraction that stage 5_10 read, the ingress, egress and fabric
transmit registers lie 0.051, 0.440 and 0.282 ns from the line mean of
1.703 ns (late arrivals, three corners loaded), and the egress registers
are clocked 1.265 ns after the ``line_clk`` edge. The stage that balanced
the line clock and moved far-load buffers after the route until run tree2
moved none here, and 5_11, which repaired the hold that those changes
cost, changed nothing.

Stage 5_13 (7.3 min) put in 7 delay cells, on an extraction that read
``core_clk`` +0.032, ``line_clk`` +0.055 and hold +0.023 ns. Stage 5_15
(6.3 min) found no clock pin over its 140 ps at the typical corner and
changed nothing: its database has the same size as 5_13's, and it made no
twin. Stage 5_16 found five endpoints under its 0.10 ns setup margin (the
worst ``lookup_address``, +0.032 ns), sized five cells up, and left the
worst at +0.101 ns (``egress_data[1]``) before its antenna rounds (48
diodes in the first). The extraction that stage 5_17 read after 5_16's
antenna rounds gives ``core_clk`` +0.153, ``line_clk`` +0.065 and hold
+0.025 ns: the antenna rounds took 0.036 ns from the ``line_clk`` paths
after the sizing, and that group, where the outputs are, stood 0.002 ns
under release 1.0's +0.067 ns. 5_17, 5_18, the final stage and the
sign-off had not ended at this record (03:10 UTC), so whether the run
closes fanout, clock pin slew and the output target is not known yet.
Stage 5_15 is kept until the whole run shows whether it changes anything
at the final extraction too. After 5_4 the SRAM
trim left the clock pins of ``ingress_context_0`` and ``ingress_context_1``
0.115 ns off the 0.9 ns advance that it aims at, at the edge of the 0.8 to
1.0 ns window of the own clock target check, which reads the final
database.
