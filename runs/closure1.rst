..
   -----------------------------------------------------------------------------
   closure1.rst : the changed flow from the clock tree on
   -----------------------------------------------------------------------------

=====================================================
Closure1: the changed flow from the clock tree on
=====================================================

1 What ran
==========

Closure1 runs the flow of commit ``eb82a66`` (SRAM clock taps on a global
route at the tree, ``repair_design`` on the global route, stage 5_14
removed, stage 5_18 for the trunk widths) from release10's
``3_3_place.odb``, whose placement scripts equal release11's, at 14 threads
in ``/var/cache/vtsar/flowtrial``. The trim fix of ``e605b3a`` came after it
started and is not in it. A follow-on step builds 5_18, the final stage,
the GDS and a whole ``signoff run`` once 5_17 is written.

The run started at 22:00 UTC. The clock tree took 13 minutes, the global
route with its repair 17 and the detailed route 14; the ECO stages took 7
to 15 minutes each. A CI run and other runs shared the machine, and no
record names them.

2 SRAM clocks
=============

At the tree, the global-route report placed every SRAM clock pin 0.842 to
0.933 ns ahead of the register mean, and after the detailed route the trim
of 5_3 found cell_assembly_0 and 1 within 0.026 ns of the 0.9 ns target.
The same trim then moved the taps of elastic_store_0 and 1 onto
``clknet_1_0_3_core_clk_core_regs`` for a predicted gain of 0.1 ps, and put
a delay gate in front of ingress_context_2's buffer. The log reads::

   sram_clock_buffer_5 (u_core/egress_context/elastic_store_0/macro/A_CLK): 0.063 ns off the target, sg13g2_buf_8 on clknet_1_0_3_core_clk_core_regs, 0.063 ns predicted
   sram_clock_buffer_10 (u_core/pointer_interpreter/ingress_context_2/macro/B_CLK): 0.107 ns off the target, sg13g2_buf_2 behind sg13g2_dlygate4sd1_1, 0.080 ns predicted

The two moved branches, about 950 um each, are not in the extracted
network that the trim reads. After 5_3's reroute the net carried 0.357 pF
instead of 0.091 pF, its buffer's output slew rose from 0.067 to 0.152 ns,
and the tree below it, elastic_store_2's tap included, came 0.117 ns later.
The delay gate saw a slower input than predicted and added 0.06 ns more. On
5_11 ``make check-clock-targets`` (with that stage's extraction) reads::

   FAIL u_core/egress_context/elastic_store_0/macro/A_CLK 0.797 ns ahead of the core_clk register mean (0.8 to 1.0)
   FAIL u_core/egress_context/elastic_store_2/macro/A_CLK 0.775 ns ahead of the core_clk register mean (0.8 to 1.0)
   FAIL u_core/pointer_interpreter/ingress_context_2/macro/A_CLK 0.670 ns ahead of the core_clk register mean (0.8 to 1.0)
   egress registers: latest 1.265 ns after the line_clk pin at u_core/egress_port/egress_data[0]$_DFF_PN0_/CLK (reported, no target)

with cell_assembly_0 and 1 at 0.911 and 0.913 ns. Commit ``e605b3a`` keeps
a pin's tap while it is inside the window, allows a move only for a gain of
0.02 ns and a branch short beside both tap nets, adds ``sg13g2_buf_1`` as
the shortest delay step and lets 5_4 resize a delay already in place. A
replay of that trim on closure1's ``5_2_route.odb``, with only the changed
nets routed again and extracted, put all 17 pins 0.848 to 0.949 ns ahead.
That replay is not a flow stage, so its figures are indicative.

3 Timing along the ECO stages
=============================

The table below gives the worst slack that each stage read before its
changes, at the slow corner for setup and at the fast corner for hold,
against release10's stages (equal to release11's).

.. list-table::
   :header-rows: 1

   * - Stage input
     - closure1 core setup (ns, endpoints)
     - closure1 core hold
     - closure1 line setup
     - release10 core setup
     - release10 core hold
   * - 5_2 (5_3's extraction)
     - -0.763 (47)
     - -0.184 (23)
     - -0.142 (5)
     - -1.621 (68)
     - -0.029 (11)
   * - 5_3
     - -0.092 (16)
     - -0.120 (32)
     - -0.120 (12)
     - -0.945 (64)
     - -0.047 (39)
   * - 5_6
     - -1.021 (4)
     - +0.017
     - -0.130 (1)
     - -0.536 (10)
     - +0.036
   * - 5_9
     - +0.031
     - -0.038 (1)
     - -0.173 (1)
     - +0.001
     - -0.062 (4)
   * - 5_11
     - +0.042
     - +0.052
     - +0.061
     - -0.085 (2)
     - +0.041

The -1.02 ns path into 5_6 is ``cell_result_word[77]``, which 5_6's sizing
took to within 0.13 ns, as in release11. Stage 5_9 changed nothing in
closure1 and 5_7 one cell.

4 Stage 5_13 stopped
====================

Stage 5_13 stopped at its incremental global route after 57 nets were
routed again::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run again with ``-allow_congestion`` on that route, the stage ended with the
warning GRT-0115, and the detailed route cleared the overflow (613 markers
after its first pass, then 47, 37 and 0), with 23 antenna nets left for the
last stages as usual. Every ECO stage's incremental route now takes
``-allow_congestion`` (``5e3aad6``); a stage that meets no overflow is
unchanged by it. The run went on from that 5_13 database with the
committed scripts.

5 Not run
=========

The stages after 5_13, stage 5_18 on this layout, the GDS, the sign-off run
and the own checks on the final database had not ended when this record was
written. Closure1 carries the trim that left three SRAM pins late, so its
layout is not the one to release; the next run is a clean ``make signoff``
of the commit that holds the trim fix.
