..
   -----------------------------------------------------------------------------
   release2.rst : first layout of the frozen RTL to GDS and sign-off
   -----------------------------------------------------------------------------

=================================================
Run release2, frozen RTL to GDS and sign-off
=================================================

1 Run
=====

release2 is the frozen RTL (``8deb38d``) taken from a clean build folder
through every flow stage to a sealed and filled GDS, at 8 threads
(``make -f flow/flow.mk flow-final FLOW_THREADS=8``). It starts from the
floorplan without short rows beside the keep-out. The back-end scripts are
those of ``8bc9778`` to ``da9c69b``; stages whose script changed during the
run were started again from their input database, so each database was
made by the committed script of its stage. The whole ``signoff run`` then
read its final database and GDS (section 5).

2 Stages
========

The table gives the worst setup slack of each clock group and the worst hold
slack over both corners at the start of each stage, with the test pins at
their functional values. Up to global route the figures come from placement
or global-route estimates, from the first ECO round on from the flow's
extraction made as sign-off's (``extract_corners``).

.. list-table::
   :header-rows: 1

   * - Database read
     - core_clk setup (ns)
     - line_clk setup (ns)
     - Hold (ns)
     - What the stage changed
   * - clock tree, placement estimates
     - -0.252 (2)
     - -0.141 (11)
     - +0.050
     - shift-mode hold: 691 buffers (-3.001 ns before)
   * - global route
     - -0.347 (3)
     - -0.070 (11)
     - +0.046
     - detailed route, 0 violations
   * - detailed route (first ECO round)
     - -1.467 (68)
     - -0.059 (10)
     - -0.150
     - SRAM clock trim, 18 buffers, 12 resized, 79 hold buffers, full new
       route, antenna rounds 11, 1, 0 nets
   * - first ECO round (sizing ECO)
     - -0.231 (13)
     - -0.065 (12)
     - -0.040
     - 21 drivers upsized, 9 buffers, egress clock repeater, 36 cells
       changed, 66 nets routed again
   * - sizing ECO (hold ECO)
     - -0.604 (10)
     - -0.002 (1)
     - -0.033
     - 37 hold buffers in the functional values, 78 cells changed
   * - hold ECO (setup ECO)
     - -0.628 (10)
     - -0.001 (1)
     - +0.032
     - 3 gates upsized
   * - setup ECO (fanout ECO)
     - +0.061
     - -0.001 (1)
     - +0.032
     - 3 drivers over the fanout limit of 8 split
   * - final database
     - +0.012
     - -0.053 (1)
     - +0.032
     -

3 Causes and fixes
==================

The clock trunk rule now follows the tree builder's wire repeater on the core
root net (``net24383`` behind ``wire24384``), which had run 1,100 um at
single width in run3.

The SRAM taps were chosen on placement estimates and came out 0.01 to
0.27 ns off the 0.9 ns advance once routed. ``flow/clock_trim.tcl`` trims
them on the extracted wires of the first ECO round: each SRAM clock buffer
takes the size that brings its pins nearest the target, a
``sg13g2_dlygate4sd*`` goes in front of a buffer that is still early, and a
late one moves to an earlier tree net within 1,000 um. Two delay cells and
two moves were made, and the predicted error was 0.05 ns or less for 9 of
the 11 SRAMs.

The egress registers were 1.48 ns after the ``line_clk`` pin at the tree
and 1.64 ns once routed, behind the pad buffer, the line clock repeater and
their port clock buffers. The sizing ECO hangs them on a repeater of their
own fed from the trunk, which removes one buffer level. The fanout ECO later
split that repeater, because 11 registers break Liberty's fanout limit of
8::

   line_clk_repeater_egress/X                8     11     -3 (VIOLATED)

The sizing ECO's ``repair_design`` sized its buffers on wire-load estimates,
because new nets have no extracted wires (``EST-0027``), and the routed
result was worse than before::

   9    0.194    1.223    0.924    4.476 ^ fanout25831/X (sg13g2_buf_1)
   2    0.245    1.536    1.269    8.183 ^ u_core/egress_context/_3894_/Y (sg13g2_inv_1)

The setup ECO sizes again on a fresh extraction, and three gates took the
core from -0.628 ns to +0.061 ns.

The hold ECO's first detailed route left the fabric clock trunk open at its
pad buffer, a net that it had not changed::

   Error: checkConnectivity break, net fabric_clk_core
   [ERROR DRT-0206] checkConnectivity error.

The hold, setup and fanout ECOs now route every net with the trunk rule
again from its guides, and the route then closed.

The SRAM clock delay cells and their output nets had the same name, which
the Verilog netlist cannot hold, and Yosys refused the final netlist in the
first sign-off attempt::

   ERROR: Cannot add cell `\sram_clock_delay_2' because a signal with the same name was already created

The final stage now renames such nets.

4 Final database
================

The flow's own figures on the final database (``flow/final.tcl``, slow
corner for setup, both corners for hold) were:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk, line_clk, fabric_clk setup WNS
     - +0.012, -0.053, +3.601 ns
   * - Hold WNS
     - +0.032 ns
   * - Worst path
     - ``fabric_tx_data[13]``: register clock 1.615 ns after the pin,
       0.187 pF from its Q to the pad
   * - Egress registers after the ``line_clk`` edge at the port
     - 1.279 to 1.290 ns
   * - Line port registers, worst distance from the mean
     - 0.351 ns (fabric transmit)
   * - Antenna nets (``check_antennas``)
     - 0
   * - Utilization with tree, repair buffers and diodes
     - 57%

The fanout ECO added load to the line clock trunk, which moved the fabric
transmit registers behind ``line_clk_repeater`` about 0.05 ns later.

5 Sign-off run
==============

``signoff run signoff/vtsar_chip.toml -j 8`` read release2's final database
and GDS. Its verdicts, as far as the run had got when this record was
written, were:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, bench, parasitics, grid, coverage,
       corners, macros, constrained, exceptions, sdc
     - pass
   * - structure, antenna, equiv, power, ir, gatesim, rtl
     - pass (each failed only on its own pending row, now removed)
   * - mutants
     - pass
   * - crossings
     - failed on the entry ``wr_published[4]``; with ``wr_published[5]``,
       the top bit of the 6-bit pointers, ``--only crossings`` passed
       6 of 6
   * - slack
     - output setup -0.053 ns at ``fabric_tx_data[13]`` (slow), shift
       hold -0.054, -0.284 and -0.348 ns at slow, typical and fast on the
       scan input ``fabric_rx_data[3]``; functional setup and hold pass at
       every corner
   * - electrical
     - 25 slew and 24 capacitance misses at the slow corner, 10 and 2
       capacitance misses at typical and fast
   * - clocks
     - line_clk port registers 0.864 ns (slow) and 0.587 ns (typical)
       from the clock's mean of 1.759 ns, limit 0.5 ns; clock pin slew
       210 ps at 14 pins at typical, limit 150 ps
   * - routing
     - the ``tool:`` row: 72 ports on the TopMetal2 bond pads

Power on the workload was 83.0 mW, and the static drop 0.72% on VDD
(7.83 mV) and 0.64% on VSS (6.86 mV). Supply electromigration
(``make check-supply-em`` on the run's currents) passes at 0.872 of the
limit, on a Metal1 followpin of VSS.

The port register check takes the mean over every line_clk register, not
over the port registers alone as the flow's report did. The ingress
registers, hung from the trunk at 0.895 ns, are then 0.864 ns early, while
the egress registers must stay within 1.1 ns of the pin. Both hold only if
the line clock tree's own latency comes down by about 0.3 ns.

6 Buffer ECO after the sign-off run
===================================

``flow/eco_fix.tcl`` works on release2's fanout ECO database, in a copy of
the build folder so that the sign-off run's inputs stayed as they were. It
puts a ``sg13g2_buf_16`` (``sg13g2_buf_4`` at an SRAM output) beside each
of the 37 drivers that sign-off's slew and capacitance misses and the
failing output port named, and repairs hold on the shift constraints (5
buffers). Its first two attempts stopped, once in ``insert_buffer``::

   3# odb::_dbBlock::makeNewName ... 4# odb::dbBlock::makeNewInstName

and once on an instance name with brackets that the database holds
escaped. The buffers are now made through odb.

The flow's final views of that database were:

.. list-table::
   :header-rows: 1

   * - Figure
     - release2
     - After the buffer ECO
   * - core_clk setup WNS
     - +0.012
     - -0.349 (4 endpoints)
   * - line_clk setup WNS
     - -0.053
     - -0.027
   * - Hold WNS
     - +0.032
     - +0.001
   * - Slew and capacitance misses in the core
     - 49
     - 2
   * - Fanout misses
     - 0
     - 2 (buffers that took nets of 9 and 10 loads)

A last round (``flow/eco_final.tcl``) split the two buffers and resized 5
gates, and routed 26 nets again. The result is release3, the database that
the committed flow now makes.

7 Release3
==========

The flow's final views of release3 read core_clk +0.059 ns, line_clk
-0.027 ns (``fabric_tx_data[13]``), fabric_clk +3.600 ns and hold +0.001 ns.
``signoff run --only slack,electrical,clocks,antenna,placement,structure``
on it gave:

.. list-table::
   :header-rows: 1

   * - Check
     - release2 (whole run)
     - release3 (``--only``)
   * - structure, placement, antenna
     - pass
     - pass
   * - slack, output setup (slow)
     - -0.053 ns
     - -0.027 ns
   * - slack, shift hold (fast)
     - -0.348 ns
     - -0.331 ns
   * - electrical
     - 25 slew, 24 capacitance misses
     - 1 capacitance miss (320.4 fF against 300 fF)
   * - clocks, line_clk port registers from the mean
     - 0.864 ns
     - 0.863 ns
   * - clocks, clock pin slew at typical
     - 210 ps at 14 pins
     - 211 ps at 10 pins

The buffer ECO's shift hold repair did not mend the scan input: the path
from ``fabric_rx_data[3]`` to ``history_0_word[6]`` still misses by
0.331 ns at the fast corner in sign-off's shift mode, so the repair saw a
different path or bound in its own session. This is open, as are the port
register balance, the clock pin slew and the decks. release3's GDS (with
``scripts/fill_metal.py``) was not run through the decks, and the whole
run of release2 was still in its decks and LVS extraction when this record
was written. Its deck reports then held 26 density windows and 1,068
``Pad.fR`` items of the back-end deck, with the front-end, well and extra
decks empty.

8 Decks of release2
===================

The whole run of release2 ended after the record above was first written.
Its verdict was FAIL, with these results of the decks and of LVS:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lvs``
     - 202,283 instances, 50,509 nets and 76 ports compared, no open, short,
       port or device fault, every macro's edge clean
   * - ``drc``, density
     - 26 windows under 25%: ``M1Fil.h`` 1, ``M2Fil.h`` 6, ``M3Fil.h`` 7,
       ``M4Fil.h`` 6, ``M5Fil.h`` 6 (kit metal fill only)
   * - ``drc``, every other rule of the front-end, back-end, well and extra
       decks
     - none; the 1,068 ``Pad.fR`` markers lie inside the I/O cells, where a
       bond pad meets its cell, and the check does not count them (black
       boxes of the kit)
   * - ``goals``
     - ``bench_carried_paths`` 336, met

``drc`` took 7,883 s and ``lvs`` 3,694 s, in parallel with the other checks
at ``-j 8``. The decks' only finding on release2 is the metal density of
the core, which ``scripts/fill_metal.py`` addresses in the later releases.

