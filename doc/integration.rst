..
   -----------------------------------------------------------------------------
   integration.rst : chip integration notes for vtsar_chip
   -----------------------------------------------------------------------------

===============================
Trunkfish-VTSAR integration
===============================

.. contents::
   :depth: 1
   :local:

1 Device
========

Trunkfish-VTSAR is a square die in IHP SG13G2 with 90 pads, a seal ring at
the die edge and metal, Activ and GatPoly fill. Its size is set by the core,
since the longest pad side (south, 26 pads) needs a die of only 2,720 um. It
keeps the pinout corner of the part it replaces, including the empty
250 x 250 um keep-out for the process monitor. The top cell is
``vtsar_chip``. The hand-off is run repair1, a clean ``make signoff`` of
commit ``c82b005`` (``runs/repair1.rst``), whose RTL repairs nine defects of
release 1.0's. The scan chains and the BIST figures below are repair1's.
The other figures below are release 1.0's (``ae3feb2``,
``runs/release-1.0.rst``) unless another run is named, and repair1's own
are in ``runs/repair1.rst``. The chip is not signed off (see the README).

The outline is given below.

=================================  ===================================
Item                               Value
=================================  ===================================
Die                                2,881 x 2,881 um (8,300,161 um2)
Core, lower left corner            (362.88, 362.88) um
Core                               2,152.8 x 2,154.6 um
Core to pad cells                  40 um
Pad cells (``sg13g2_IOPad*``)      180 um deep, 80 um pitch at least
Bond pads (``bondpad_70x70``)      70 x 70 um, 70 to 140 um from the
                                   die edge, outside their pad cells
Seal ring                          within 70 um of the die edge
=================================  ===================================

2 Pinout
========

The pads are placed in the order of the pad lists in ``flow/settings.tcl``.
The tables below are generated from the final database and checked against
it by ``make views``. Supply pads are named by their net, and the drive of an
output is that of its pad cell. The last three pads of the south side face
the process monitor keep-out and are supply pads.

.. include:: pinout_table.rst

Gaps between pads are closed with ``sg13g2_Filler`` cells, which also keep
supply pads from abutting. The corners are ``sg13g2_Corner`` cells.

3 Clocks and I/O timing
=======================

The chip needs three clocks, which are asynchronous to each other. Their
sources are given below.

==============  ==========  ================================================
Clock           Frequency   Source
==============  ==========  ================================================
``core_clk``    116.64 MHz  board oscillator, on its own pad (west)
``line_clk``    77.76 MHz   forwarded by the framer with the ingress bus (west)
``fabric_clk``  77.76 MHz   forwarded by the fabric with the receive bus (south)
==============  ==========  ================================================

``line_clk`` times three buses. The ingress bus is captured on it, and the
egress bus and the fabric transmit bus are launched on it, so neither output
bus has a clock of its own. The framer's egress input and the fabric's
receive input must therefore take ``line_clk`` from the same board net as the
chip, and the board skew between the chip's ``line_clk`` pin and theirs comes
out of the output budgets. The fabric receive bus is captured on
``fabric_clk``. In shift mode every clock pin carries the tester's 25 MHz scan
clock.

Every budget counts from the rising edge of its clock at the chip's pin, at
10 pF of board load, with a minimum delay of 0 ns. An input may change from
the edge and must be stable from its budget after it. An output changes
after the edge and is stable from the period less its budget and the 0.39 ns
setup uncertainty, 6.27 ns for the egress bus and 7.27 ns for the fabric
transmit bus (interface document, section 2.2). The table below gives each
interface's budget and the worst slack that release 1.0's sign-off found on
its ports in the functional mode, setup at the slow corner and hold at the
fast corner, which are the worst corners of every interface.

===============  ==================  ==========  =============  ==========  ======================  =========  =====================
Interface        Ports               Clock       Budget         Setup (ns)  Worst setup port        Hold (ns)  Worst hold port
===============  ==================  ==========  =============  ==========  ======================  =========  =====================
line ingress     ``ingress_*``       line_clk    input 5.6 ns   +4.399      ``ingress_data[1]``     +0.023     ``ingress_parity``
line egress      ``egress_*``        line_clk    output 6.2 ns  +0.118      ``egress_spe``          +2.098     ``egress_parity``
fabric transmit  ``fabric_tx_*``     line_clk    output 5.2 ns  +0.067      ``fabric_tx_data[12]``  +2.294     ``fabric_tx_data[0]``
fabric receive   ``fabric_rx_*``     fabric_clk  input 6.4 ns   +3.609      ``fabric_rx_data[14]``  +0.054     ``fabric_rx_credit``
BIST start       ``bist_start``      core_clk    input 4.0 ns   +1.017      ``bist_start``          +0.380     ``bist_start``
BIST status      ``bist_*`` outputs  core_clk    output 4.0 ns  +0.105      ``bist_done``           +4.849     ``bist_fail``
===============  ==================  ==========  =============  ==========  ======================  =========  =====================

The BIST status outputs are timed over two core cycles (specification,
section 4.5). ``test_mode`` and ``scan_enable`` are static in both modes and
are not timed. The reset pins are bounded by one period of their own clock,
and their least slack is +2.754 ns (``core_rst_n``, at the slow corner). The slacks are the worst
over each interface's endpoints in the sign-off's timing reports of the
functional mode at the three corners (``timing/func/*/sta.tsv`` in the
sign-off folder). Section 8.1 gives the scan ports in shift mode.

The fabric transmit and egress buses keep the least setup slack. On their
worst paths the pad takes 4.55 ns (``fabric_tx_data[12]``,
``sg13g2_IOPadOut16mA``) and 4.38 ns (``egress_spe``,
``sg13g2_IOPadOut30mA``) into 10 pF, and the register receives ``line_clk``
1.58 ns and 1.26 ns after the edge at the pin. The latest egress register is
clocked 1.273 ns after the pin (``egress_data[0]``, own clock target check),
and the ``line_clk`` port registers lie within 0.448 ns of their clock's
mean, both at the slow corner. The least hold slack of any port,
+0.023 ns at ``ingress_parity`` (fast corner), leaves the board little room
for ingress data that changes early.
These clock latencies are reported figures, and the output budgets are the
requirement.

4 Resets
========

Each clock domain has its own active-low reset pin. Assertion is
asynchronous, and the release is synchronized inside the chip. Every clock
must run while any reset is asserted, because the reset handshakes cross
between the domains. The minimum lengths below are derived in the
specification (Trunkfish-VTSAR chip specification, section 5.2) from the
slowest crossing that each reset must clear, and shorter pulses are not
specified.

================  ===========  ==================  ========================================================
Reset             Minimum      Own clock cycles    Effect at the ports
================  ===========  ==================  ========================================================
``core_rst_n``    200 ns       24 core cycles      The egress bus sends idle bytes and ingress bytes are
                                                   dropped until the contexts are cleared, about 520 core
                                                   cycles (4.5 us) after the release. A started fabric
                                                   transmit cell is finished. Received cells are taken
                                                   again from at most 8 fabric cycles after the release.
                                                   Registers and counters return to their reset values,
                                                   and ``bist_done`` and ``bist_fail`` are 0. Credits keep
                                                   counting.
``line_rst_n``    100 ns       8 line cycles       The egress and fabric transmit outputs are held at their
                                                   idle values, and a cell on the fabric transmit bus is
                                                   cut off, so the fabric must drop it as a cell with a
                                                   missing word. The credit count restarts from zero.
                                                   Ingress bytes are used again from the first frame start
                                                   after the release, and the egress bus resumes at an
                                                   arbitrary frame position.
``fabric_rst_n``  200 ns       16 fabric cycles    The fabric receive port drops a partly received cell,
                                                   and a cell whose ``soc`` comes within 13 fabric cycles
                                                   of the release can be dropped. The credit count
                                                   restarts from zero. A started fabric transmit cell is
                                                   finished. Every egress path is sent as AIS-V until its
                                                   next structure cell.
================  ===========  ==================  ========================================================

Credit pulses are not counted while the line or fabric reset is asserted,
and may be lost in the first 23 fabric cycles (296 ns) after the later
release, so the fabric must return its whole credit pool, one credit per
free buffer, from the twenty-fourth cycle on. The pool may hold up to 255
buffers, as many credits as the chip holds. Apart from the waits in the
table, every port takes transfers again within 200 ns of the last release.
The interface document, section 9, gives the outcome of a transfer in the
first cycle after each release.

At power-up the sequence below applies.

#. Hold ``core_rst_n``, ``line_rst_n`` and ``fabric_rst_n`` low while the
   supplies ramp, with ``test_mode`` and ``scan_enable`` at 0.
#. Start all three clocks, and keep each reset low with the clocks running
   for at least its minimum length.
#. Release the resets in any order.
#. From 23 ``fabric_clk`` cycles (296 ns) after the later of the
   ``line_rst_n`` and ``fabric_rst_n`` releases, let the fabric return its
   credit pool. The same applies after any later reset of either domain.
#. Set ``sts_mode`` by a control cell if any STS-1 carries VC-12. Both
   directions are enabled from reset, with every STS-1 in VT1.5.

5 Power
=======

5.1 Supplies
------------

The core runs from VDD at 1.2 V nominal and is specified down to 1.08 V. The
pad ring runs from IOVDD at 3.3 V nominal. The supply pads are listed below.

=========  ======  ======  ======  ======  ======
Net        West    East    North   South   Total
=========  ======  ======  ======  ======  ======
VDD        2       1       1       1       5
VSS        1       2       1       1       5
IOVDD      1       1       1       1       4
IOVSS      1       1       1       1       4
=========  ======  ======  ======  ======  ======

Every core supply pad feeds the core ring at its own position, and the IR
and electromigration limits of the specification (section 9) hold only when
all ten core pads are bonded.

5.2 Power, IR drop and electromigration
---------------------------------------

Power and IR drop are analysed by the sign-off at the slow corner (1.08 V,
125 C) with the activity of the full-load workload run, and the supply
electromigration by the project's own check on the sign-off's currents. The
table below gives release 1.0's figures. ``runs/power_integrity.rst`` has the
IR maps, the worst place of every layer and the clock trunk currents.

========================================  ==================================  =========================================
Figure                                    Limit                               release 1.0
========================================  ==================================  =========================================
workload power                            reported                            82.54 mW, of which 24.29 mW in the pads
                                                                              and 58.3 mW in the core
static IR drop, VDD                       1.6 % (17.3 mV)                     0.710 % (7.67 mV), in the rows 15 um
                                                                              north of ``egress_context_2``
static IR drop, VSS                       1.6 % (17.3 mV)                     0.606 % (6.54 mV), in the rows 19 um
                                                                              north of ``egress_context_2``
supply electromigration, wires            0.336 x DCCURRENTDENSITY            0.867 of it (Metal1 followpin of VSS at
                                                                              the core's west edge)
supply electromigration, vias             0.336 x DCCURRENTDENSITY            0.165 of it (TopVia2 of VDD over
                                                                              ``ingress_context_0``)
clock trunk charging current              same derated limit                  0.151 of it (``line_clk_core``)
========================================  ==================================  =========================================

The static drop limit belongs to the chip alone, and a package or board drop
comes on top of it. The analysis feeds each rail at its five pads with an
ideal supply, leaves out the pads' own current and does not analyse IOVDD
and IOVSS. The electromigration check does not judge the current in pad,
cell and macro pins. Stage 5_18 draws every clock trunk segment, from the
pad to the first buffer level and on the egress repeaters' nets, at double
width, and ``make check-clock-trunks`` finds no narrower segment on the 8
trunk nets.

6 Process monitor keep-out
==========================

The southeast corner of the core, 250 x 250 um, is kept free for the process
monitor of the earlier part. In die coordinates it spans x = 2,265.68 to
2,515.68 um and y = 362.88 to 612.88 um. The flow writes the box into the
floorplan as a placement blockage and as routing obstructions on Metal1 to
Metal5, ends the rows at its west edge and marks it as no-fill (datatype 23)
on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 before any fill
is placed. The kit's metal fill and the project's core fill skip those marks.

The release GDS holds the shapes below inside the box, which were read from
release 1.0's ``6_final.gds`` with KLayout.

=====================  ==================================================
Layer                  Content
=====================  ==================================================
TopMetal1, TopMetal2   the core grid's straps, 8.1 % and 7.7 % of the area
TopVia2                25 via arrays where the straps cross
NWell                  3 slivers at the west edge, from the
                       standard cells whose rows end there (1.7 um2 in all)
no-fill marks          the whole box on the 9 layers above
=====================  ==================================================

Apart from these and the outline layers of the die and the seal ring, the
box is empty. It holds no cell, row, Activ, GatPoly, contact or fill and no
shape on Metal1 to Metal5 or TopVia1. The three south pads in front of the
keep-out are supply pads. A process monitor placed here at chip level must
keep clear of the TopMetal1 and TopMetal2 straps or have them removed with
the grid's IR and electromigration figures analysed again.

7 Seal ring label
=================

The seal ring is made by the kit's generator (``sealring.py`` among the
kit's KLayout scripts), which ``make flow-final`` runs at the die size. The
generator writes two text labels, 5 um high, on the TEXT layer (63/0) of the
``sealring`` cell, and release 1.0's ``6_final.gds`` holds them as below.

================  ===========================================================
Position (um)     Text
================  ===========================================================
(5, 2871)         ``PDK version: Unknown (Not a Git repo or Git not installed)``
(5, 5)            ``Device registration size: x=2881.0 um ; y=2881.0 um``,
                  then ``Calculated area: 8.3e-06 sq mm``
================  ===========================================================

The generator takes the version from the git history of the kit's
installation, and the kit on the build machine is installed without one
(its change log names no release either), so the label names no version.
The area line is wrong by a factor of 10\ :sup:`6`, because the generator
divides the area in um2 by 10\ :sup:`12`, and the die is 8.30 mm2. Before the
GDS is submitted, integration must establish which kit release the chip was
built and checked with, write that release into the version label or
regenerate the seal ring from an installation that carries it, and correct
the area line. DRC must then be run again on the GDS that is submitted.

8 Test
======

8.1 Scan
--------

Full scan runs in 8 chains on muxed-D flops. Shift mode has ``test_mode`` and
``scan_enable`` at 1 and the three reset pins held at 1, and every clock pin
carries the tester's clock at 25 MHz. ``test_mode`` takes every reset straight
from its pin, opens every clock gate and selects the chains onto
``fabric_tx_data[7:0]``. The chains are listed below with the lengths of
repair1's final netlist.

=======  ==============  ======================  ======================  ======
Chain    Clock           Scan in                 Scan out                Flops
=======  ==============  ======================  ======================  ======
0 to 5   ``core_clk``    ``fabric_rx_data[n]``   ``fabric_tx_data[n]``   984
6        ``line_clk``    ``fabric_rx_data[6]``   ``fabric_tx_data[6]``   547
7        ``fabric_clk``  ``fabric_rx_data[7]``   ``fabric_tx_data[7]``   1,212
=======  ==============  ======================  ======================  ======

A full load of the longest chain takes 1,212 shift cycles (48.5 us at
25 MHz). The scan ports are timed in shift mode against a 40 ns period with
10 ns input and output budgets. In release 1.0 the scan inputs keep
+25.251 ns of setup slack (slow) and +0.188 ns of hold slack (fast,
``fabric_rx_data[4]``), and the scan outputs +20.683 ns (slow,
``fabric_tx_data[0]``) and +2.388 ns (fast, ``fabric_tx_data[7]``). The scan
shift simulation of repair1's final netlist (``make netlist-checks``)
passed, with every chain shifting out after exactly its length in 2,584 and
1,292 shift cycles around one capture.

8.2 Memory BIST
---------------

The table below gives the BIST pins. A run tests all 11 macros with March
C- and a masked-write pass, and the chip carries no traffic during it
(interface document, section 8).

================  =====  ===================================================
Pin               Dir    Use
================  =====  ===================================================
``bist_start``    in     a rising edge starts a run, with the pin low and
                         then high for at least 3 core cycles (26 ns) each
``bist_done``     out    falls at the start and rises at the end of a run
``bist_fail``     out    cleared at the start, 1 at the end if a macro failed
================  =====  ===================================================

A run takes 13,322 core cycles (114.2 us) from the fall of ``bist_done`` to
its rise, and the contexts are cleared in the 512 core cycles after it.
``bist_done`` and ``bist_fail`` hold until the next start and are read as
levels, because their 4 mA pads take about 10 ns into 10 pF. A run can also
be started by writing bit 0 of register ``bist_control``, which holds the
same result and the failing macros. In the simulation of repair1's final
netlist (``make netlist-checks``), ``bist_done`` rose 13,326 core cycles after
the ``bist_start`` edge, a count that includes the start synchronizer, with
``bist_fail`` at 0.

9 Hand-off views
================

``make views`` writes the views below from the final database
(``6_final.odb``) and GDS into ``build/views/``, and ``make signoff`` runs
it after the sign-off run. They are built from the repository with the
installed tools and are not part of the repository.

==================================  ==============================================================
File                                Content
==================================  ==============================================================
``vtsar_chip.gds``                  the chip with seal ring and fill (``6_final.gds``)
``vtsar_chip.lef``                  abstract: outline, the 76 signal pins on their bond pads,
                                    obstructions on the routing layers
``vtsar_chip_CORNER.lib``           timing model at each corner (``slow_1p08V_125C``,
                                    ``typ_1p20V_25C``, ``fast_1p32V_m40C``), with an
                                    ``_early`` twin for hold (``read_liberty -min``)
``vtsar_chip.v``                    the final netlist for timing (without filler and corner cells)
``vtsar_chip_lvs.v``                the netlist with supply pins and every physical cell, for LVS
``vtsar_chip_CORNER.spef``          parasitics of each corner, with the sign-off's extraction
                                    settings
``vtsar_chip_func.sdc``,            the constraints of each mode as the sign-off reads them, with
``vtsar_chip_shift.sdc``            the clocks propagated
==================================  ==============================================================

Each timing model is written in a session of its own with one corner
loaded. Its arcs count from the pad pins, so a board driver that the
integrator's constraints set is not counted twice, and its port checks
are taken against ``core_clk``, ``line_clk`` and ``fabric_clk`` at their
pins.

In the same target each view is read back by the tool that uses it.

* The LEF is read into OpenROAD, which must find one pin for each port,
  each on its bond pad.
* The LVS netlist is parsed in OpenROAD and compared with the final
  database. Every instance (fillers, pads and SRAMs too) must have the
  database's name and master, every signal pin must be on the same net, and
  every supply pin (``VDD`` and ``VSS`` of the standard cells, ``VDD!``,
  ``VSS!`` and ``VDDARRAY!`` of the SRAMs, ``vdd``, ``vss``, ``iovdd`` and
  ``iovss`` of the pad cells) must be on its supply net in the database. A
  line that the parser does not know fails the read-back.
* The GDS is opened in KLayout, which must find one top cell, the
  outline, the seal ring and fill.
* The netlist is timed in OpenSTA with each corner's SPEF and each mode's
  SDC, one session for each of the six points, and must give the sign-off
  run's worst setup and hold slacks within 1 ps.
* Each Liberty model is timed on a board netlist that holds only the chip,
  and each port check must lie within 2 ps of the netlist's.
* ``doc/pinout_table.rst`` must equal the table that
  ``scripts/pinout_table.tcl`` makes of the final database.

``make views-cases`` feeds each read-back a bad input (an abstract without
a pin, an LVS netlist with ``VDDARRAY!`` of one SRAM on ``VSS``, a model
with a shifted setup arc, the typical SPEF timed as the slow corner, a
sign-off report of another database, a GDS with a second top cell and a
pinout with a wrong drive), each of which must fail.

In release 1.0 every read-back passed (``views: 0 of 5 read-backs
failed``): the netlist was 0.0 ps from the sign-off's worst setup and hold
slack at all six mode and corner points, no port check of the three models
lay more than 2 ps from the netlist's, and the six bad inputs of
``make views-cases`` each failed (``runs/release-1.0.rst``, section 4).
The LVS read-back was added after release 1.0, so these figures cover the
other five read-backs and six bad inputs.
