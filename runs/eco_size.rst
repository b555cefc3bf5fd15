..
   -----------------------------------------------------------------------------
   eco_size.rst : sign-off extraction in the flow and the sizing ECO
   -----------------------------------------------------------------------------

=========================================================
Extraction as for sign-off, runs run3 and release1
=========================================================

1 Cause
=======

The first whole sign-off run read setup 0.64 ns worse than the flow's own
extraction. Sign-off extracts with the kit's nominal rules, takes via
resistance from the technology LEF (20 ohm a cut on Via1 to Via4) and
scales capacitance by 1.12 at the slow corner and 0.88 at the fast one.
The flow extracted at nominal capacitance with the 2 ohm vias that
``setRC.tcl`` leaves in the database for estimates. ``extract_corners`` in
``flow/settings.tcl`` now extracts as sign-off does and reads one SPEF for
each corner.

Both runs were made on the back-end scripts of this record. run3 is built
from the RTL of ``7eaadc1`` at 8 threads, release1 from the frozen RTL
(``8deb38d``) at 6 threads.

2 Runs that failed
==================

The shift-mode hold stage first used a 0.2 ns margin and inserted 6,086 hold
buffers, one on nearly every chain link. At 0.05 ns it inserts 550 (run3)
and 573 (release1), and shift hold before repair was::

   core_clk           min       -3.275    -34.744      221

Antenna repair after the first detailed route stopped on the fill cells,
which leave no room for diodes::

   [ERROR DPL-0036] Detailed placement failed.

The routed database had not been written before the repair, so 22 minutes of
routing were lost. The route stage now writes its database without antenna
repair, and the ECO stage repairs antennas with the rows free of fill (run3:
14 nets, then 1, then none, one detailed route each).

3 First ECO round
=================

The first ECO round extracts, repairs and then removes every signal wire and
routes the chip again. Its figures, at the slow corner with sign-off
extraction, were:

.. list-table::
   :header-rows: 1

   * - Run
     - Global route WNS (ns)
     - Routed, before repair
     - Repair's own estimate
     - After the new route
   * - run3
     - -0.446
     - -2.243 (81 endpoints), hold -0.925
     - -0.081
     - -1.925 (67 endpoints), hold +0.007
   * - release1
     - -0.467
     - -2.617 (95 endpoints), hold -0.994
     - 
     - 

The worst path after the new route runs through a ``sg13g2_buf_1`` that
``repair_design`` put in on a wire-load estimate (``EST-0027``) and that
was then given a long route, and through a ``sg13g2_inv_1`` driving 0.33 pF::

   9    0.357    2.243    1.694    6.633 ^ fanout25632/X (sg13g2_buf_1)
   2    0.330    1.700    1.380    9.344 v u_core/egress_context/_3855_/Y (sg13g2_inv_1)

4 Sizing ECO
============

``flow/eco_size.tcl`` works on the routed database of the first round. It
extracts in a session of its own, because ``extract_parasitics`` drops the
router's patches and the router then stops on the kept wires::

   [ERROR DRT-1010] Unsupported non-orthogonal wire ... on net fabric_tx_data_core\[14\]

It then upsizes every driver over its slew or capacitance limit to the
largest size of its function, repairs setup by sizing only (no buffers, no
pin swaps, so every net keeps its extracted wires), legalizes with all
other cells locked, and routes again only the nets of changed cells. On
run3 it upsized 31 drivers and 21 more cells, and the estimate went from
-0.385 ns to -0.069 ns, the last misses on ``fabric_tx_data[11]``; 52 cells
changed and 110 nets were routed again.

5 Results
=========

The table gives run3's final views after each ECO round, with the flow's
extraction as sign-off makes it (``flow/final.tcl``), at the slow corner for
setup and both corners for hold. The port register arrival counts from the
``line_clk`` edge at the port. The electrical count includes the 42 output
pads at the board load, which sign-off holds to their tables' range.

.. list-table::
   :header-rows: 1

   * - Round
     - core_clk WNS / TNS (ns)
     - line_clk WNS (ns)
     - Hold WNS (ns)
     - Egress registers (ns)
     - Line port spread from the mean (ns)
     - Slew, capacitance misses
     - Antenna nets
   * - first ECO round
     - -1.925 / -57.483 (67)
     - -0.069
     - 0.007
     - 1.424 to 1.429
     - 0.372
     - 195 in all
     - 0
   * - sizing ECO
     - -0.036 / -0.211 (13)
     - 0.418
     - 0.007
     - 0.859 to 0.943
     - 0.205
     - 168 in all, 104 inside the core
     - 0

The sizing ECO also took the line port clock buffers from ``sg13g2_buf_8`` to
``sg13g2_buf_16``, because their nets were over the slew limit, and that
brought the egress registers under 1.1 ns. The remaining slew misses are in
the egress context, where gates with no larger size drive about 0.3 pF
(3.78 ns against 2.51 ns), so they need a buffer placed on the routed wire.

release1, on the frozen RTL, had reached the antenna rounds of its first ECO
round when this record was written. A net on which ``repair_antennas`` could
place no diode was left after four rounds. Its sizing ECO, final views, GDS
and the whole sign-off run were not made. None of the figures here comes
from a sign-off run, and the GDS of run3 was not written.

6 Grid check in CI
==================

The CI flow on the frozen RTL (6 threads, as release1) stopped in its own
grid check::

   [WARNING PSM-0039] Unconnected instance place22239/VSS at location (2254.037um, 589.982um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The rows between the egress context stack and the keep-out are 49.4 um
long. The TopMetal1 straps of each net lie 75.6 um apart, and the one
nearest these rows overlaps their east end by 0.48 um only, too little for a
via stack, so their followpins reach no strap. A buffer placed there had no
supply. ``flow/macros.tcl`` now removes every row shorter than the strap
pitch. run3 and release1 were placed before that change and keep the rows,
so release1 keeps the unconnected buffer.
