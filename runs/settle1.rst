..
   -----------------------------------------------------------------------------
   settle1.rst : the fixes of 92caf06 on release12's databases
   -----------------------------------------------------------------------------

==========================================================
Settle1: the fixes of ``92caf06`` on release12's databases
==========================================================

1 What ran
==========

Settle1 runs the flow files of commit ``92caf06`` (the 0.05 ns setup margin
of the sizing repair ahead of the antenna rounds, and the trunk stage's
obstructions while it reroutes nets that came too close to a trunk) from
release12's ``5_15_eco_twin.odb``, at 14 threads, and then
``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in the same folder.

* The folder is a copy of release12's flow results in a clone of
  ``6deba8a`` with ``92caf06``'s three changed files applied (their contents
  equal ``92caf06``'s, compared with ``cmp``).
* Because ``flow/settings.tcl`` changed, every stage's input stamp changed.
  The stamps were written again and the copied results given later dates in
  their own order, and ``5_16_eco_settle.odb`` and everything after it was
  removed, so ``make`` built stages 5_16, 5_17, 5_18, the final stage and
  the GDS, and nothing before them.
* Stages 5_11 and 5_13 of the new commit run the same commands as
  release12's (setup margin 0, stated in the log), so a clean run of
  ``92caf06`` at 14 threads is expected to reach the same 5_15 database;
  that was not run.
* It is not a clean ``make signoff`` in one piece, so it is not the closing
  run of the closure work, and not release 1.0.

The flow part started at 04:22 UTC beside release12's sign-off run, at
``nice`` 10: 5_16 took 26 minutes, 5_17 7, 5_18 8 and the final stage with
the GDS 11. ``make signoff`` then ran from 05:15:18 to 06:01:54 UTC, the
whole ``signoff run -j 14 --record`` taking 2,323 s (38.7 minutes) of it,
with a CI run beside the own checks and views. ``make`` ended with status
0.

2 Stages
========

* 5_16 read +0.011 ns on the worst core_clk path
  (``data_from_result`` to ``cell_result_word[77]``), as release12's did.
  With the margin its sizing resized one cell and reached +0.053 ns. Its
  antenna rounds left 21 and then 1 net, as release12's.
* 5_17 read core_clk setup +0.050 ns, hold +0.051 ns, line_clk +0.066 and
  +0.023 ns, fabric_clk +3.609 and +0.054 ns, and changed nothing.
* 5_18 found the same three signal nets too close to a trunk, covered 7
  trunk shapes while it routed them again, and ended with ``Signal nets too
  close to a trunk after the reroute: 0`` and no router marker after its
  second optimisation pass.

3 Sign-off
==========

The whole ``signoff run -j 14 --record`` ended in::

   SIGNOFF OPEN vtsar_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

with routing open only on its ``tool:`` row (``fail top_layer: 72 nets
above Metal5``, the bond-pad ports) and no router marker, DRC 3 of 3 items
(main and density rules; the extra rules not run), LVS 26 of 26 and
``lock`` 2 of 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - settle1
     - release12
   * - func setup, slow, registers
     - +0.050 ns (``data_from_history_1`` to ``cell_result_word[77]``)
     - -0.006 ns
   * - func output setup, slow
     - +0.067 ns (``fabric_tx_data[12]``); ``egress_spe`` +0.118 ns
     - the same
   * - hold, fast, func and shift
     - +0.023 ns (``ingress_parity`` to ``capture_parity``)
     - the same
   * - slew and capacitance pins over their limit
     - 0
     - 0
   * - port registers from their clock's mean, slow (line / fabric / core)
     - 0.448 / 0.200 / 0.145 ns
     - the same
   * - clock pin slew, typical
     - 144.2 ps
     - 144.2 ps
   * - static IR drop, worst rail
     - 0.710% (7.67 mV)
     - the same
   * - workload power
     - 82.54 mW (24.29 mW in the pads)
     - 82.54 mW
   * - router markers, DRC markers
     - 0, 0
     - 1, 1
   * - bench runs, in all
     - 66 s
     - 72 s
   * - wire length, vias
     - 3.144 m, 344,892
     - 3.144 m, 344,892
   * - placed instances, cell area
     - 52,196; 971,900 um2
     - 52,196; 971,898 um2

The figures that ``--record`` wrote went into the run folder's
``runs/signoff.csv``; the repository keeps release9's file, since settle1
is not the release run.

4 Netlist checks, own checks and views
======================================

Netlist checks: ``netlist checks: 3 of 3 passed``, with the same chain
lengths, BIST cycle count and four-state result as release12.

Own checks: ``own checks: 0 of 5 failed``.

* Supply electromigration: every layer under 0.336 x DCCURRENTDENSITY,
  0.867 of it at worst (a Metal1 followpin of VSS at (356.05, 2268.00) um),
  vias 0.165 at most (TopVia2 of VDD).
* Clock trunks: 0 narrow segments on all 8 trunk nets, charging current
  under the limit on each.
* Clock targets: all 17 SRAM clock pins 0.827 to 0.944 ns ahead of the
  core_clk register mean; the egress registers at most 1.273 ns after the
  ``line_clk`` pin (reported).
* Signal layers: 316,746 segments and 344,892 vias on Metal1 to Metal5,
  and above Metal5 only the 72 port pins on bond pads.
* Utilization: 53.87% placed (release12's placement), 57.39% final
  (reported).

Views: ``views: 0 of 5 read-backs failed``. The netlist with SPEF and SDC
is 0.0 ps from sign-off's slacks at all six mode and corner points, the
three Liberty models have no port check more than 2 ps from the netlist,
and ``doc/pinout_table.rst`` equals the database's table.

5 What it shows and what it does not
====================================

settle1 shows that the two fixes of ``92caf06`` close release12's two
misses without a new one, on the same layout up to 5_15. It is not a clean
``make signoff`` of ``92caf06`` in one piece, so neither the closure work
nor release 1.0 rests on it. The kit's extra DRC rules were not run on its
GDS.
