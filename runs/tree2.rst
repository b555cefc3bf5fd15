..
   -----------------------------------------------------------------------------
   tree2.rst : whole run of the clock trees built from their loads
   -----------------------------------------------------------------------------

==============================================
Clock trees from the loads, whole run tree2
==============================================

Run tree2 is a clean ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of
commit ``161445e``, the first commit with the trees of ``runs/tree1.rst``,
in a fresh clone with an empty ``build/`` folder. It was meant as release
1.1. It meets the power targets, with register setup and hold above
release 1.0's and output setup 0.010 ns below, but its ``signoff run`` fails
two checks that the new gated subtrees caused
(section 3), so it is not a release and release 1.0 stays the hand-off.

1 What ran
==========

``make signoff THREADS=14 SIGNOFF_ARGS=--record``, one invocation, from
2026-12-26 16:43:44 to 20:20:42 UTC (3 h 37 min), ended with status 2 on
the sign-off's failures. Every stage ran, then the whole ``signoff run -j
14 --record``, ``make netlist-checks``, ``make own-checks`` and ``make
views``. ``make views-cases``, the report targets and ``make drc-extra
THREADS=4`` ran afterwards in the same clone. ``3_3_place.odb`` equals
release 1.0's byte for byte, so the trials of ``runs/tree1.rst`` started
from this run's placement. The run's ``runs/signoff.csv`` was not
committed, since the run is no release.

From the results' dates, the tree stage took 19.5 minutes, the global and
detailed route 27.8, the fourteen ECO stages 5_3 to 5_17 99.4 (release 1.0:
119.7), stage 5_18 6.4, and the final stage with the GDS 11.3.

.. image:: ../doc/images/tree2_routed.png
   :width: 360
   :alt: vtsar_chip of run tree2, routed, sealed and filled

The picture is ``scripts/gds_image.py`` on this run's ``6_final.gds``.

2 Figures
=========

The table compares the run with release 1.0. Sign-off figures are from
``report.json``; the clock buffer counts, arrivals and the power split are
from ``make report-clock-tree`` on this run's ``4_cts.odb`` (placement
estimates) and ``6_final.odb`` (the sign-off's slow SPEF and the run's own
workload activity).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - release 1.0
     - tree2
   * - clock network power at the workload
     - at most 10.0 mW
     - 20.00 mW
     - 8.77 mW
   * - total power at the workload
     - at most 72.5 mW
     - 82.54 mW
     - 71.06 mW
   * - setup slack, slow corner, registers / outputs
     - not lower
     - +0.050 / +0.067 ns (``fabric_tx_data[12]``)
     - +0.082 / +0.057 ns (``egress_data[1]``), outputs 0.010 ns lower
   * - hold slack, fast corner
     - not lower
     - +0.023 ns
     - +0.042 ns
   * - clock buffers at ``4_cts.odb``
     - reported
     - 2,712 (2,694 ``sg13g2_buf_16``)
     - 1,611 (1,143 ``sg13g2_buf_4``, 457 ``sg13g2_buf_8``, 9
       ``sg13g2_buf_16``, 2 ``sg13g2_buf_2``)
   * - clock buffers at ``6_final.odb``
     - reported
     - 2,690
     - 1,767
   * - register clock arrival, slow, mean (min to max), ``core_clk``
     - reported
     - 2.799 ns (2.329 to 3.979)
     - 2.718 ns (2.092 to 3.637)
   * - the same, ``line_clk``
     - reported
     - 1.625 ns (1.177 to 1.728)
     - 1.688 ns (1.223 to 1.798)
   * - the same, ``fabric_clk``
     - reported
     - 1.706 ns (1.481 to 1.803)
     - 1.619 ns (1.294 to 1.753)
   * - register clock skew (``clock_skew_ns``)
     - reported
     - 1.650 ns
     - 1.546 ns
   * - hold cells on the 100 worst setup paths (func, slow)
     - reported
     - 10 on 2 paths (6 on the worst, ``cell_result_word[77]``)
     - none
   * - delay cells, ``4_cts.odb`` and ``6_final.v``
     - reported
     - 497 and 1,283
     - 441 and 1,438
   * - clock pin slew, typical corner
     - at most 150 ps
     - 144.2 ps
     - 235.2 ps (9 of 7,679 pins over)
   * - fanout
     - at most 8
     - 0 pins over
     - 4 pins over (``gated_root_228`` 12, ``gated_middle_306`` 10)
   * - static IR drop
     - 1.6%
     - 0.710%
     - 0.515%
   * - cell area
     - reported
     - 971,900 um2
     - 882,194 um2
   * - ECO stages 5_3 to 5_18
     - reported
     - 127.3 min
     - 105.8 min

At ``6_final.odb`` the clock network splits into 6.73 mW for the ungated
trees (2.88 mW internal, 3.85 mW switching), 1.76 mW for the gated
subtrees and 0.28 mW for the 178 clock gates. Release 1.0 had 13.67, 6.03
and 0.30 mW. The gated flops of ``core_clk`` arrive 0.29 ns before the
ungated ones (2.619 against 2.909 ns), as in release 1.0 (0.26 ns).

``make report-setup-hold-cells`` finds no hold cell on the 100 worst setup
paths of func mode at the slow corner (+0.057 to +0.463 ns). In release 1.0
it found ten on two paths (+0.050 to +0.595 ns), six of them on the worst
one, ``data_from_history_1`` to ``cell_result_word[77]``, where they took
3.93 ns of the 8.573 ns period; the short paths that they served
(``history_0_word[77]``, ``pointer_generator/data_stuff`` and others to the
result words) had +0.26 to +1.00 ns of hold slack with them. The worst
register path of this run is ``cell_result_word[43]`` to
``lookup_address[0]`` at +0.082 ns, and the nine paths before it are
outputs (``egress_*`` and ``bist_fail``). The egress registers, now on the
two repeaters that the tree stage builds, are clocked 1.225 ns after the
``line_clk`` edge (mean, slow corner) against 1.181 ns in release 1.0, and
the egress outputs lost about 0.06 ns with it (``egress_spe`` +0.118 ns in
release 1.0).

The sign-off's other checks passed as in release 1.0: lock, design, bench,
coverage, mutants, gate-level simulation, RTL match, equivalence,
structure, crossings, placement, macros, grid, antenna, power, IR,
parasitics, corners, slack (39 of 39), constrained, exceptions, SDC, DRC (3
of 3, 2,178 s) and LVS (26 of 26). Routing is open on its ``tool:`` row
alone. ``netlist checks: 3 of 3 passed``, ``own checks: 0 of 5 failed``
(SRAM clock pins 0.851 to 0.943 ns ahead, clock trunks 0 narrow segments)
and ``views: 0 of 6 read-backs failed``, the LVS netlist read-back among
them.

3 The two failures
==================

::

   FAIL  electrical   13 of 19 items passed, 162 s
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst gated_root_228/X 12 (at most 8), gated_middle_306/X 10 (at most 8)
   FAIL  clocks       20 of 22 items passed, 246 s
           fail slew/func/typ_1p20V_25C: 235.21 ps (at most 150), u_core/egress_context/history_1_word[78]$_DFF_P_/CLK; 9 of 7679 pins over

Both come from the gated leaves. A leaf group is split from its gate's
registers by count alone, and a gate's registers are not placed together,
so the loads of the 752 gated leaves at ``4_cts.odb`` spanned a median
half-perimeter of 205 um and up to 883 um. ``gated_leaf_254`` drove eight
``history_1_word`` registers in two clusters 550 um apart. Stage 5_10 moved
it to their centre, which left both clusters far away, and stages 5_12 and
5_15 then gave 150 buffers a twin for their far loads, on the same input
net as the buffer. Neither stage looked at that net's fanout, so the twins took
``gated_root_228`` to 12 loads and ``gated_middle_306`` to 10.

4 Fix, not yet run whole
========================

* ``flow/cts.tcl`` splits a gated leaf group again until its loads span at
  most 120 um (``gated_leaf_span``). This is trial ctv7 of
  ``runs/tree1.rst``: at the tree stage 3,139 clock buffers and 9.03 mW,
  and a largest clock pin slew of 366 ps against 421 ps on placement
  estimates.
* Stages 5_12 and 5_15 give a buffer no twin where its input net already
  has eight loads (antenna diodes aside), and 5_15 also takes the gated
  subtrees' buffers among the far loads that it may move.

The fix was judged at the global route (run trB, ``make grt`` with the flow
files of ``2acc45c`` at 14 threads, from synthesis). Its 2,042 gated leaves span a
median of 59 um (at most 120 um), the tree stage gives 3,139 clock buffers
and 9.07 mW on placement estimates with this run's workload activity, and
the global route has no overflow:

.. list-table::
   :header-rows: 1

   * - Global route, slow corner
     - release 1.0
     - tree2
     - trB (fix)
   * - core_clk setup WNS
     - -0.111 ns
     - -0.192 ns
     - +0.176 ns
   * - line_clk setup WNS
     - -0.067 ns (9 endpoints)
     - -0.004 ns (1)
     - -0.001 ns (1)
   * - hold WNS, both corners
     - +0.043 ns
     - +0.041 ns
     - +0.044 ns
   * - wire length
     - 4,115,073 um
     - 3,922,207 um
     - 3,967,747 um

The route, the ECO stages and the sign-off of the fix have not run yet, so
whether it closes the fanout and slew misses is still open.

5 Not run
=========

* The skew between the gated subtrees and the registers that they exchange
  data with was not chosen path by path at the tree.
* The line clock balance, the ingress clock delay cells, the fabric
  transmit clock buffers and the far-load moves of stage 5_10, and the
  twins of 5_12 and 5_15, are still made after the route.
