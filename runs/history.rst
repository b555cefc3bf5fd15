..
   -----------------------------------------------------------------------------
   history.rst : release runs of vtsar_chip in order
   -----------------------------------------------------------------------------

=================================
Release history of vtsar_chip
=================================

The frozen RTL (commit ``8deb38d``) was taken to a sealed and filled GDS
through the flow's ECO stages in the release runs below. Each section names
the record that holds the tool's lines and figures, and ``runs/runs.rst``
holds the run table. The release layout is release11.

1 Release2
==========

Run release2 took the frozen RTL from a clean build folder through every
stage to a sealed GDS with the kit's metal fill and the project's Activ and
GatPoly fill (``runs/release2.rst``). Its whole ``signoff run`` passed lock,
design, size, structure, antenna, placement, equivalence, bench, parasitics,
grid, coverage, corners, macros, constrained, exceptions, SDC, power, IR,
gate-level simulation, the RTL match and mutants. It was open on one output
port 0.053 ns short and one scan input 0.348 ns short of hold in shift mode
(slack), 25 slew and 24 capacitance misses on drivers with no larger size
(electrical), the line port registers 0.864 ns from their mean and 14 clock
pins with a 210 ps slew at typical (clocks), the crossing entry for the FIFO
pointers' top bit (since corrected) and the routing row. Its decks then
found LVS clean and 26 metal density windows under 25%.

2 Release3
==========

The flow went two ECO rounds further in release3. ``flow/eco_fix.tcl``
buffers the 37 slew, capacitance and port drivers, and ``flow/eco_final.tcl``
splits and resizes after it. On release3, ``signoff --only`` left one
capacitance miss, output setup -0.027 ns and shift hold -0.331 ns (the
buffer ECO's shift repair missed that path), with the clock items as before.
``scripts/fill_metal.py`` fills the core's metal more densely (5 of 24 low
density windows left on release1's layout).

3 Release4
==========

The clock ECO of release4 (``flow/eco_clock.tcl``, ``runs/release4.rst``)
removes buffer levels of the line clock register tree and delays the ingress
and fabric transmit clock buffers, so the line port registers lie within
0.436 ns of the line_clk mean (sign-off, slow). The last hold ECO
(``flow/eco_close.tcl``) mends shift hold at the scan inputs. The whole
``signoff run`` passed DRC with every density window filled
(``scripts/fill_metal.py``), LVS, IR (VDD 0.721%, VSS 0.633%), power
(82.66 mW), gate-level simulation, the RTL match and mutants. It was open on
``bist_done`` output setup (-0.020 ns), 2 capacitance pins at 301.5 fF (limit
300 fF) and 4 clock pins at 201 ps (limit 150 ps) on a leaf net split by an
SRAM. The crossings and constrained checks failed in that run on a false
path of the SDC and pass with the committed SDC (rerun of the checks that
read it).

4 Releases 5 to 7
=================

Four more ECO stages ran on release4's routed database
(``runs/release5.rst``). The trim ECO (``flow/eco_trim.tcl``) resizes the
``bist_done`` register, splits 21 drivers near their load limit and gives
five slow clock leaves a twin buffer for their far loads. The slew ECO
(``flow/eco_slew.tcl``) sizes up the two SRAM address buffers over their slew
limit. The twin ECO (``flow/eco_twin.tcl``) gives the reset synchronizer and
one leaf buffer, 450 um from their clock buffer, a twin, and
``flow/eco_close.tcl`` repairs hold and setup after each.

release6's whole ``signoff run`` passed every check but the clock slew of
that one pin (196 ps at typical), with DRC clean, LVS, IR (VDD 0.72%, VSS
0.63%), power (82.65 mW), gate-level simulation and mutants. release7, the
flow's layout at 8 threads before stage 5_17, then passed its whole
``signoff run`` but for the ``tool:`` routing row and the run record: setup
+0.015 ns, hold +0.035 ns, line port registers within 0.436 ns of the mean,
clock slew 130 ps at worst, DRC clean, LVS 26 of 26 items, IR 0.72% and
0.63%, power 82.66 mW, gate-level simulation and mutants. The scan shift,
BIST and four-state checks passed on both final netlists.

5 Releases 8 and 9
==================

release8 is a clean ``make signoff`` of ``5c20606`` at 14 threads, with the
flow and GDS in 5 h 38 min (``runs/release8.rst``). The session that started
it ended in its sign-off run. The same checkout, moved on by commits that
change only documents, the run record and ``signoff/pending``, ran
``make signoff`` again, which found every flow stage and the GDS up to date by
their content stamps and ran the whole ``signoff run``, the netlist checks
and the own checks. It ended SIGNOFF OPEN on four misses that release7
(built at 8 threads) does not have: ``bist_fail`` output setup -0.100 ns
behind a hold buffer, ``bist_done`` -0.040 ns, one SRAM data pin at 0.639 ns
of slew (0.595 ns) and one register output at 308.9 fF (300 fF). DRC, LVS,
IR, power and the rest passed.

The last ECO stage 5_17 (``flow/eco_last.tcl``) gives such a port a driver of
its own ahead of the hold buffer, clocks a short port register one leaf
buffer earlier where its slacks and the port-register limit allow, and
buffers a driver over its slew or capacitance limit. release9, release8's
flow results with stage 5_17, final stage and GDS rebuilt by ``make signoff``
at ``e40f2ac``, passed its whole ``signoff run`` but for the ``tool:`` routing
row: setup +0.018 ns (registers) and +0.015 ns (outputs), hold +0.051 ns, no
electrical miss, port registers within 0.436 ns of their clock's mean, clock
slew 131 ps, DRC clean including the kit's extra rules, LVS 26 of 26 items,
IR 0.71% and 0.63%, power 82.68 mW. ``runs/signoff.csv`` holds the 17 main
figures of release9's run, written by ``make signoff SIGNOFF_ARGS=--record``,
and is remade the same way after a change that moves them. A clean
``make route`` of ``e40f2ac`` at 14 threads rebuilt ``5_2_route.odb`` byte for
byte equal to release8's, and ``FLOW_THREADS`` has defaulted to 14 since.

6 Release10
===========

``flow/settings.tcl`` repairs antennas only in the last two ECO stages (5_16
and 5_17) from release10 on (``runs/release10.rst``). In release8 twelve
antenna rounds in the intermediate stages each cost a whole detailed route,
about two hours in all, and an intermediate stage's diodes serve no later
stage, since each stage routes again only the nets it touches. release10 ran
``1077b5d``'s stages 5_3 to 5_17, the final stage and the GDS on release8's
results up to ``5_2_route.odb``, which those stages do not touch and which a
clean build repeats byte for byte. The ECO chain took 2 h 52 min (release8
with release9's 5_17: 4 h 20 min), with 17 detailed routes instead of 27.

Its whole ``signoff run -j 14`` took 48 minutes and ended SIGNOFF OPEN on the
``tool:`` routing row alone: setup +0.107 ns (registers) and +0.023 ns
(output ``egress_spe``), hold +0.044 ns, no electrical miss, port registers
within 0.436 ns of their clock's mean, clock slew 134.8 ps, DRC clean (main
and density rules), LVS 26 of 26, IR 0.72% and 0.63%, power 82.65 mW, record
19 of 19 within 2% of release9's figures. ``detailed_route -no_pin_access``
was tried to save the pin access of each ECO route and stopped (abort in the
router's guide processing) on a stage that adds cells, so it is not used.

7 Release11
===========

release11 (``runs/release11.rst``) is one uninterrupted
``make signoff THREADS=14`` of ``5bb04db`` in a fresh clone with an empty
build folder. It ran from synthesis to the end of the own checks in
4 h 00 min 46 s: 44 min to the routed database, 2 h 22 min of ECO stages,
12 min of final stage and GDS, 38 min of ``signoff run -j 14`` and 4.5 min of
netlist and own checks. Its 27 databases equal release10's byte for byte,
and its GDS equals release10's but for the dates in its BGNLIB and BGNSTR
records. Its sign-off figures equal release10's but for the bench time
(79 s). ``make`` ended with status 2 on the two own checks that miss (clock
targets and trunks), the ``signoff run`` ended SIGNOFF OPEN on the ``tool:``
routing row alone, and the netlist checks passed. The kit's extra DRC rules
were left out, as in every release run since release10.

Before release11, a clone of ``971c09a`` (release3's flow) ran
``make signoff`` in 5 h 50 min at 8 threads, release8 ran it in two
invocations in one checkout, and release9 and release10 ran in folders
seeded with release8's flow results.

8 Open items across the releases
================================

The own layout checks (``make own-checks``) gave the same figures on
release7 to release11. Supply electromigration passes at 0.868 of the limit
(Metal1 followpin of VSS). The clock trunks miss their double width at the
pin tapers and on the egress repeaters' nets. 15 of 17 SRAM clock pins lie
within 0.8 to 1.0 ns and the cell assembly SRAMs at 1.079 ns, and the egress
registers are 1.365 ns after the pin against the 1.1 ns that the check then
held them to (review R8).

The five bench runs took 79 s in release11's whole ``signoff run`` (93 s in
release10's, 81 s in release9's, 90 s in release7's, 66 s on a lighter load)
against the 40 s that row ``bench_seconds`` then named. A profile of the
workload run (callgrind, one run) puts 91% of the instructions in the RTL
model, much of it in the triggers of its 178 clock gates at every edge of
the three clocks, and under 1% in the testbench, so no change to the
testbench alone can reach 40 s. The runs simulate 16.9 ms, of which
``pointer_events`` needs 4.7 ms to reach LOP-V after eight superframes of
invalid pointers, and every other run needs about 1.2 ms before its paths
are carried. The one surviving mutant inverts the clock of one transmit FIFO
entry, whose inputs are held by flops through the whole cycle, so no
zero-delay simulation can tell it apart.

The routing check counts the I/O cells' TopMetal2 bond pads as signal
routing above Metal5. signoff 1.6d, tried again on release9's, release10's
and release11's databases, still counts the same 72 ports. That row starts
with ``tool:``, and the router's own report shows every signal wire on
Metal1 to Metal5. The locked limits set 62,000 cells, twice the planned
31,000 (row ``planned_cells``).

9 Release12 and settle1
=======================

release12 is a clean ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of
``6deba8a`` in a fresh clone, 3 h 40 min in one invocation
(``runs/release12.rst``). It was the first whole run of the SRAM taps chosen
at the tree, the fixed trim, ``repair_design`` on the global route and the
trunk stage 5_18. All five own checks passed in it for the first time: every
trunk net at double width, and all 17 SRAM clock pins 0.827 to 0.944 ns
ahead. Its ``signoff run`` failed on one register path, 0.006 ns short
after stage 5_16's antenna rounds, and on one Metal2 spacing marker (routing
and DRC M2.b) where the router had put a signal net back 0.18 um from a
widened trunk segment's end.

Commit ``92caf06`` keeps a 0.05 ns setup margin in the sizing repair ahead
of the antenna rounds, and covers the conflicting trunk shapes with
obstructions while the trunk stage reroutes the nets near them. settle1 ran
that commit's stages from 5_16 on release12's databases
(``runs/settle1.rst``): SIGNOFF OPEN on the ``tool:`` routing row alone,
setup +0.050 ns, hold +0.023 ns, DRC and router markers 0, own checks 0 of
5 failed and views 0 of 5 failed. The ``tool:`` row, tried again in both
runs with signoff 1.6d, still counts the 72 bond-pad ports. Release 1.0,
a clean run of the fixed commit, is still to be made.

10 Release 1.0
==============

Release 1.0 is a clean ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of
``ae3feb2`` (whose flow files are ``92caf06``'s) in a fresh clone, 3 h 55
min in one invocation (``runs/release-1.0.rst``). Every database up to
``5_15_eco_twin.odb`` came out byte for byte release12's, and from
``5_16_eco_settle.odb`` to ``6_final.odb`` settle1's, so settle1's
prediction held. Its ``signoff run`` ends in SIGNOFF OPEN on the ``tool:``
routing row alone (28 passed, ``lock`` 2 of 2): setup +0.050 ns, hold
+0.023 ns, no router or DRC marker, LVS 26 of 26. The netlist checks pass 3
of 3, the own checks 0 of 5 failed and the views 0 of 5 failed. The chip is
not signed off, because the routing row stays open. ``make drc-extra`` on
its GDS passed the kit's extra rules, 3 of 3 items (863 rules and density,
5,352 s at 4 threads).

11 Clock trees from the loads, tree1 and tree2
==============================================

Release 1.0's clock network took 20.00 mW of 82.54 mW at the workload. The
tree stage was rebuilt from its loads (``runs/tree1.rst``): five trials on
release 1.0's placement took the tree stage's clock power from 19.99 to
8.62 mW on placement estimates, with each clock gate's subtree built before
the tree builder runs and ``sg13g2_buf_4`` leaves under ``sg13g2_buf_8``
levels. The egress repeater and its twin moved from stages 5_4 and 5_7 into
the tree stage.

Run tree2, a clean ``make signoff`` of ``161445e`` (``runs/tree2.rst``),
gave 8.77 mW for the clock network and 71.06 mW in all, register setup
+0.082 ns, output setup +0.057 ns, hold +0.042 ns and no hold cell on the
100 worst setup paths. Its ``signoff run`` failed fanout (4 pins) and clock
pin slew (235.2 ps at the typical corner), both on gated leaves whose loads
lay far apart, which the route's twin stages then hung on full parent nets.
The gated leaves are now split to a 120 um span and the twins keep their
parent within the fanout limit; those two misses stand in
``signoff/pending`` until a whole run of the fix. Release 1.0 stays the
hand-off.

12 Clock ECO changes at the tree, tree3
=======================================

The clock changes that the route's ECO stages made until run tree2 were
moved into the tree stage (``runs/tree3.rst``): the line clock balance of
stage 5_10 (tree levels below the trunk, a delay cell ahead of each ingress
port buffer, a buffer ahead of the fabric transmit port buffer on the
trunk), and the moves and twins of clock buffers with far loads of stages
5_10, 5_12 and 5_15, judged on placement estimates. The egress repeaters
stand a tenth of the way back toward the pad buffer, and stage 5_16's sizing
keeps 0.10 ns of setup margin for the outputs. On trB's placement the tree
stage then put the ingress, egress and fabric transmit registers 0.021,
0.447 and 0.421 ns from the line mean (0.763, 0.516 and 0.621 ns before),
with a largest clock pin slew of 188 ps at the slow corner (366 ps before)
and 9.08 mW of clock power on placement estimates. Two whole runs were
stopped: one of ``613adee`` in stage 5_11, to start one of ``5ab86d8``, and
that one in the detailed route, when its global route showed the line pad
buffer with ten loads. Commit ``0c1d63e`` keeps the trunk's own loads, and
its whole run started at 23:39. Its stage 5_9 split the line pad buffer
for an antenna diode; 5_9 now counts loads as 5_7 does (``e1ed30d``), and
the run was continued from 5_9. There stage 5_10 moved no clock buffer,
5_15 made no twin, and 5_16's sizing left the worst path at +0.101 ns ahead
of its antenna rounds. It had not reached sign-off at this record.

13 RTL repairs and run repair1
==============================

Nine defects of release 1.0's RTL were repaired at commit ``c82b005``, each
with a bench test that failed before its repair (``runs/defects1.rst``):
the receive FIFO's discard after a core reset, the early V5 at the egress,
a relocation inside a window already described, a restart pending during
lost windows, byte reads next to an overflowing cell, BIST in traffic, the
credit count, the FIFO entry enables at a reset assertion, and the transmit
FIFO at depth 8. The run of ``0c1d63e`` was not taken further. Run repair1,
a clean ``make signoff`` of ``c82b005`` with the tree of section 12, passed
every sign-off check but the ``tool:`` routing row, with setup +0.061 ns
(registers) and +0.048 ns (outputs), hold +0.050 ns, clock pin slew
109.5 ps, 8.64 mW in the clock network and 70.84 mW in all. The fanout and
clock slew items that tree2 had failed now passed, and the sign-off failed
the run only because their pending rows were still listed; they were
removed. Its own checks failed on four SRAM clock pins outside the 0.8 to
1.0 ns advance (``runs/repair1.rst``).

14 Core ring spacing, runs ring1 to ring3
=========================================

The core ring's TopMetal2 lines on the north and south sides were 10 um
wide and 2 um apart over 2,189.5 um, against the kit's 5 um beside a line
wider than 5 um over a run of more than 50 um (rule TM2.bR); the sign-off's
DRC had passed them. The ring's lines are now 5 um apart, and the project's
own check ``make check-topmetal2`` measures the rule on the final GDS. Run
ring1, a clean ``make signoff`` of ``66db9e9`` on this machine, laid out
that ring, but its antenna repair of stage 5_16 routed the line clock trunk
again with two new diodes and left ``egress_parity`` at -0.048 ns, and its
trunk stage left Metal1 spacing markers at the core clock pad buffer. The
global route stage now puts a diode beside every gate of a clock trunk (run
ring2), and stage 5_17 takes the inverter of a register that stores the
complement of its port into a flop with a Q_N output and gives a register
that drives its pad net itself a buffer. Run ring3, ``6583510`` from stage
5_17 on ring2's databases, ended in SIGNOFF OPEN, 28 passed, open on the
``tool:`` routing row alone, with setup +0.140 ns (registers) and +0.021 ns
(outputs), hold +0.051 ns, 70.85 mW, no TM2.bR marker, and one SRAM clock
pin outside the 0.8 to 1.0 ns advance (``runs/ring.rst``). Ring3 is the
hand-off.
