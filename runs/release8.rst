..
   -----------------------------------------------------------------------------
   release8.rst : the clean make signoff at 14 threads (release8) and the last
   ECO stage on it (release9)
   -----------------------------------------------------------------------------

================================================================
Releases 8 and 9: a clean make signoff and the last ECO stage
================================================================

1 Runs
======

.. list-table::
   :header-rows: 1

   * - Run
     - Folder and commit
     - What ran
   * - release8
     - a clone of ``5c20606`` into an empty folder, with an empty
       ``build/``; then the same checkout moved to ``2c2bf42``
     - ``make signoff THREADS=14 FLOW_THREADS=14`` from 2026-12-24
       22:01:55 UTC: every flow stage, the sealed and filled GDS (03:39:40,
       5 h 38 min) and the first 26 checks of the whole ``signoff run``,
       until the session that ran it ended in the DRC check. The checkout
       was then moved to ``2c2bf42``, which changes only documents, the run
       record and ``signoff/pending`` (two rows for the misses below), and
       ``make signoff THREADS=10 FLOW_THREADS=14`` ran again from
       2026-12-25 04:36:14: make found every flow stage and the GDS up to
       date by their content stamps, and ran the whole ``signoff run``, the
       netlist checks and the own checks.
   * - release9
     - a copy of release8's ``build/flow`` beside a clone of ``e40f2ac``
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 2026-12-25
       05:25: make ran the new stage 5_17 (``flow/eco_last.tcl``), the
       final stage and the GDS again, since their stamps changed, then the
       whole ``signoff run --record``, the netlist checks and the own
       checks.

release8 is the flow's result at 14 threads; release7, whose stages ran at
8 threads, is not. ``FLOW_THREADS`` now defaults to 14, the count that every
stage's stamp records.

Stage times of release8 (from the results' dates, 14 threads, nothing else
heavy on the machine):

.. list-table::
   :header-rows: 1

   * - Stages
     - Minutes
   * - synthesis to power grid
     - 1.7
   * - global placement, scan, placement
     - 10.0
   * - clock tree, shift hold
     - 20.0
   * - global route, detailed route
     - 42.4
   * - ECO stages 5_3 to 5_16
     - 250.3 (5_3 42.1, 5_8 54.0, 5_9 21.9, the others 7 to 17 each)
   * - final views, GDS with seal ring and fill
     - 13.2

2 release8's misses and their causes
====================================

The flow's own report of release8 (``reports/6_timing.txt``) gave core
setup -0.100 ns at 2 endpoints; release7's gave +0.015 ns. The whole
``signoff run`` found the same four misses, all at the slow corner and, for
the electrical ones, in both modes:

::

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/pointer_interpreter/ingress_context_1/macro/B_DIN[20] 0.6388 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/egress_context/store_din[27]$_DFF_P_/Q 308.9 fF (at most 300)
   FAIL  slack        38 of 39 items passed
           fail output_setup/func/slow_1p08V_125C: -0.099897 ns (at least 0), u_core/memory_bist/bist_fail$_DFFE_PN0P_/Q to bist_fail; 2 of 32 endpoints miss, by 0.1401 ns in all

(first invocation's log; the second, with the two pending rows, printed
them as OPEN with the same figures.) The paths, read in OpenROAD on
release8's ``6_final.odb`` with its slow and fast SPEF:

* ``bist_fail``, -0.100 ns. The register (``sg13g2_sdfrbpq_2``) drives
  ``hold25920`` (``sg13g2_buf_8``, 0.136 ns), which drives ``place22252``
  (``sg13g2_buf_16``), whose net goes to the pad and 720 um west to the
  scan input of ``egress_context_1/b_data[15]``. The hold buffer was put
  there by the hold repair for that scan input (0.186 ns of fast hold
  slack with it); the pad's own hold slack is 4.96 ns. release7 has no such
  buffer.
* ``bist_done``, -0.040 ns. Only a ``buf_16`` lies between the register
  (already at drive 2, by the trim stage) and its 4 mA pad; the register's
  clock arrives 3.276 ns after the pin, 0.27 ns after the mean of the
  core_clk registers, behind ``clkbuf_6_42_0_core_clk_core_regs``
  (0.286 ns slow, 0.122 ns fast).
* ``B_DIN[20]`` of ``ingress_context_1``, 0.639 ns against 0.595 ns. Its
  driver is a ``nand2_2`` (no larger size in the library) 830 um from the
  SRAM pin, with an antenna diode 320 um away on the same net; setup slack
  4.56 ns.
* ``store_din[27]`` Q, 308.9 fF against 300 fF. A ``sdfrbpq_1`` drives a
  scan input 10 um away and three nands 190 to 600 um away; setup slack
  5.96 ns.

The settle stage (5_16) repairs setup by sizing only, and none of the four
drivers had a larger size that helps.

3 The last ECO stage (5_17)
===========================

``flow/eco_last.tcl`` runs after the settle stage, on a fresh extraction,
and acts only on lists read from it:

* an output port under 0.03 ns of setup slack whose pad is driven, through
  buffers, by a hold buffer gets a ``buf_16`` of its own fed from the net
  ahead of that buffer, if the port's hold slack is over 1 ns; the hold
  buffer keeps its other loads;
* an output port still short, with no hold buffer on its path, has its
  register clocked from the input net of its leaf clock buffer, if the
  setup slack into the register and the hold slack out of it keep 0.1 ns
  beyond the buffer's delay, and the register's clock lies after the mean
  of its clock's registers and stays within 0.35 ns of it (sign-off holds
  port registers within 0.5 ns of that mean);
* a driver whose net misses its slew or capacitance limit gets a
  ``buf_8`` beside it, which takes the loads more than 50 um away, if its
  setup slack is over 0.3 ns.

Nothing after it repairs hold. On release8's 5_16 database the stage gave
``bist_fail`` a port driver, clocked the ``bist_done`` register from
``clknet_5_21_0_core_clk_core_regs`` and buffered the two electrical
drivers; it left ``egress_spe`` (+0.015 ns, within the margin but met) alone,
since the earlier-clock rule takes only ports that miss. Its log:

::

   Port bist_fail: setup slack -0.100 ns through hold25920, hold slack 4.958 ns; port_driver_0 (sg13g2_buf_16) drives the pad from bist_fail_core
   Port bist_done: setup slack -0.040 ns, clkbuf_6_42_0_core_clk_core_regs gives 0.286 ns slow and 0.122 ns fast, setup in 5.234 ns, hold out 0.374 ns, clock at 3.276 ns against the core_clk mean of 3.003 ns; u_core/memory_bist/bist_done$_DFFE_PN0P_ clocked from clknet_5_21_0_core_clk_core_regs
   Electrical: u_core/pointer_interpreter/ingress_context_1/_423_/Y misses at u_core/pointer_interpreter/ingress_context_1/macro/B_DIN[20], setup slack 4.563 ns; last_buffer_0 (sg13g2_buf_8) beside it takes 2 loads over 50.0 um away
   Electrical: u_core/egress_context/store_din\[27\]$_DFF_P_/Q misses at u_core/egress_context/store_din[27]$_DFF_P_/Q, setup slack 5.964 ns; last_buffer_1 (sg13g2_buf_8) beside it takes 3 loads over 50.0 um away

The first trial read its path points with ``get_property $path points``
and crashed in ``sta::Properties::getProperty`` (signal 11); the port
search also read a path's slack after a second ``find_timing_paths``, which
frees the first search's paths. The committed stage reads the ports and
slacks out first and walks the netlist back from the pad instead. A trial
that also took ports within the margin moved ``egress_spe``'s register
0.355 ns earlier, which would have pushed the egress registers, already
0.436 ns ahead of the line_clk mean in release7, past the 0.5 ns port
limit; the committed rule takes only ports that miss and keeps the mean
window.

Before and after, on a trial run of the stage (4 threads) and its own
extraction, flow STA:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - 5_16 (release8)
     - after 5_17
   * - ``bist_fail`` setup slack
     - -0.100 ns
     - +0.142 ns
   * - ``bist_done`` setup slack
     - -0.040 ns
     - +0.307 ns
   * - slew and capacitance pins over their limit (pads aside)
     - 2
     - 0
   * - func setup WNS, core / line
     - -0.100 / +0.015 ns
     - +0.018 / +0.015 ns
   * - func hold WNS (fast), core / line
     - +0.054 / +0.051 ns
     - +0.054 / +0.051 ns
   * - shift hold WNS (fast)
     - not read
     - +0.051 ns
   * - router violations after the ECO route
     - (5_16's route: 0)
     - 0 (antenna round 0: 0 nets)

The stage in release9's ``make signoff`` (14 threads) printed the same
decisions, and the final stage's report (``reports/6_timing.txt``) gives
the same group figures as the trial.

4 release8's sign-off
=====================

The second invocation's whole ``signoff run -j 10`` (2026-12-25 04:36 to
06:45, DRC 7,606 s of it) ended in::

   SIGNOFF OPEN vtsar_chip (not signed off): 27 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults

with slack and electrical open on their two rows and routing on its
``tool:`` row. The figures, all from that run:

.. list-table::
   :header-rows: 1

   * - Check
     - release8
   * - slack, func setup (slow)
     - +0.017 ns on the register paths; output setup -0.100 ns at
       ``bist_fail`` (2 of 32 outputs miss, 0.140 ns in all)
   * - slack, hold (fast, both modes)
     - +0.051 ns at ``ingress_data[0]``
   * - electrical (slow, both modes)
     - 1 slew pin (0.639 ns for 0.595 ns), 1 capacitance pin (308.9 fF for
       300 fF)
   * - clocks
     - port registers within 0.436 ns (line_clk), 0.196 ns (fabric_clk) and
       0.257 ns (core_clk, ``bist_done``) of their clock's mean; clock pin
       slew 119.5 ps at typical
   * - IR
     - VDD 0.716% (7.73 mV), VSS 0.634% (6.85 mV)
   * - power
     - 82.70 mW (workload, slow)
   * - DRC, LVS
     - clean (3 of 3 items; 1,068 markers inside the bond pads' black
       boxes not counted); 26 of 26 items
   * - bench, coverage, mutants, gatesim, RTL match, equivalence and the
       other structural checks
     - pass; the bench runs took 79 s
   * - record
     - 19 of 19 items within 2% of ``runs/signoff.csv`` (release7's)

Then ``make netlist-checks`` passed 3 of 3 on release8's netlist: 8 chains
of 989, 989, 989, 989, 989, 987, 540 and 1,207 flops shift out after
exactly their length; ``bist_done`` 13,323 core cycles after
``bist_start`` with ``bist_fail`` 0; no control output unknown in 10 us.
``make own-checks`` failed 2 of 4, as release7 did:

* supply electromigration passes at 0.869 of the limit (Metal1 followpin of
  VSS, 0.292 mA/um), vias 0.165 at most;
* clock trunks: charging current under the limit on every trunk net, width
  missed at the pad nets' pin tapers (3 of 8 and 3 of 4 segments), on
  ``line_clk_core`` (3 of 69) and on the egress repeaters' nets (17 of 30,
  13 of 24);
* clock targets: 15 of 17 SRAM clock pins within 0.8 to 1.0 ns ahead of the
  register mean, the cell assembly SRAMs at 1.087 ns; the 11 egress
  registers at 1.374 ns after the pin, against 1.1 ns;
* utilization 53.87% placed, 57.49% on the final layout.

``make signoff`` exited 2: the ``signoff run`` ended OPEN (exit 0) and the netlist checks passed, so the two failing own checks set it.

5 release9's sign-off
=====================

release9 is release8 with stage 5_17: its flow results are release8's up to
stage 5_16, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at
``e40f2ac`` ran stage 5_17, the final stage and the GDS (05:28 to 05:52),
then the whole ``signoff run -j 8 --record`` (to 07:40, DRC 6,368 s of
it), the netlist checks and the own checks (to 07:45). The run ended in::

   SIGNOFF OPEN vtsar_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Only the ``tool:`` routing row is open. The record check is not applicable
in a run that writes the record; that run wrote ``runs/signoff.csv``
(17 main figures), which is committed as it came out.

.. list-table::
   :header-rows: 1

   * - Check
     - release8
     - release9
   * - setup, func, slow: registers / outputs
     - +0.017 / -0.100 ns (``bist_fail``)
     - +0.018 / +0.015 ns (``egress_spe``)
   * - hold, fast, both modes
     - +0.051 ns
     - +0.051 ns
   * - slew, capacitance, fanout pins over (both modes)
     - 1, 1, 0
     - 0, 0, 0
   * - port registers from their clock's mean (slow): line / fabric / core
     - 0.436 / 0.196 / 0.257 ns
     - 0.436 / 0.196 / 0.099 ns
   * - clock pin slew at typical
     - 119.5 ps
     - 131.4 ps (``bist_done``'s clock pin, now on the longer net)
   * - IR, VDD / VSS
     - 0.716% / 0.634%
     - 0.712% (7.69 mV) / 0.634% (6.85 mV)
   * - power (workload, slow)
     - 82.70 mW
     - 82.68 mW
   * - DRC, LVS
     - clean, 26 of 26
     - clean (863 rules, density included), 26 of 26 (202,261 instances,
       50,652 nets, 76 ports)
   * - bench runs (time)
     - pass (79 s)
     - pass (81 s)

The netlist checks passed 3 of 3 on release9's netlist, with the same chain
lengths, BIST count and four-state result as release8. The own checks gave
release8's figures to within 2 ps: supply electromigration 0.869 of the
limit (passes); trunk width missed at the same segments; SRAM clocks of the
cell assembly at 1.086 ns ahead (0.8 to 1.0 ns), the other 15 pins within
the range; egress registers 1.374 ns after the pin (1.1 ns); utilization
53.87% placed and 57.49% final. ``make signoff`` exited 2, set by the two
failing own checks.

``runs/release9_reports.rst`` holds the worst slack rows, paths, congestion
and IR rows of this run (``make report-excerpts RUN=release9``);
``doc/images/ir_vdd.png`` and ``ir_vss.png`` are its IR maps
(``make report-images``) and ``doc/images/routed.png`` its GDS
(``scripts/gds_image.py``).

6 Determinism at 14 threads
===========================

A third clone, of ``e40f2ac``, into an empty folder ran ``make route``
(default ``FLOW_THREADS`` 14) while release9's sign-off ran. Its databases
are byte for byte release8's (md5) from synthesis through the shift hold
stage (``1_synth.v`` to ``4_2_shift_hold.odb``) and at the routed
database ``5_2_route.odb`` (flow to there in 46 min). The global route
database ``5_1_grt.odb`` differs: release8's is 24 bytes longer, and the
cause was not found; the detailed route built on each is the same. The ECO
stages after 5_2 were not repeated, so that release9 equals a single
clean run of ``e40f2ac`` rests on these stages and on each ECO stage
reading only its input database and scripts.

7 Open
======

* The ``make signoff`` of release8 ran in two invocations in one checkout:
  the session that started it ended during its sign-off run, and the second
  invocation found the flow and GDS up to date by their content stamps and
  ran the sign-off run and the own checks. release9 ran in a third folder
  seeded with release8's flow results. No single uninterrupted
  ``make signoff`` of the current flow has run: it needs about 5 h 50 min
  of flow and GDS at 14 threads and about 2 h of sign-off, longer than one
  session. The ECO stages take 4 h 10 min of it (section 1).
* Review targets R7 (cell assembly SRAM clocks 1.086 ns ahead, 0.8 to
  1.0 ns wanted) and R8 (egress registers 1.374 ns after the pin, 1.1 ns
  wanted) and the trunk width at the pin tapers and on the egress
  repeaters' nets stay missed (rows ``clock_targets`` and
  ``clock_trunks``).
* The ``tool:`` routing row: signoff 1.6d still counts the 72 bond-pad
  ports on TopMetal2.
