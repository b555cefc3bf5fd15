===============================
Trunkfish-VTSAR integration
===============================

.. contents::
   :depth: 1
   :local:

1 Device
========

Trunkfish-VTSAR is a pad-limited square die of about 2,800 um (estimate) in
IHP SG13G2, with 90 pads of 80 um on a ring of 180 um deep pad cells, 70 um
bond pads and a seal ring. It keeps the pinout corner of the part it replaces,
including the empty 250 x 250 um keep-out for the process monitor. The top
cell is ``vtsar_chip``.

2 Pinout
========

The pads are placed in the order below, which is the order of the pad lists
in ``flow/settings.tcl``. The west and east sides are listed from south to
north, and the north and south sides from west to east. Supply pads are
named by their net.

The west side holds 20 pads.

=====  =====================  ==================
Pos    Pad                    Cell
=====  =====================  ==================
1      VDD                    sg13g2_IOPadVdd
2      IOVSS                  sg13g2_IOPadIOVss
3      ``core_rst_n``         sg13g2_IOPadIn
4      ``line_rst_n``         sg13g2_IOPadIn
5      ``core_clk``           sg13g2_IOPadIn
6-9    ``ingress_data[0:3]``  sg13g2_IOPadIn
10     ``line_clk``           sg13g2_IOPadIn
11-14  ``ingress_data[4:7]``  sg13g2_IOPadIn
15     ``ingress_parity``     sg13g2_IOPadIn
16     ``ingress_spe``        sg13g2_IOPadIn
17     ``ingress_c1j1``       sg13g2_IOPadIn
18     VSS                    sg13g2_IOPadVss
19     IOVDD                  sg13g2_IOPadIOVdd
20     VDD                    sg13g2_IOPadVdd
=====  =====================  ==================

The east side holds 21 pads.

=====  =====================  ====================
Pos    Pad                    Cell
=====  =====================  ====================
1      VSS                    sg13g2_IOPadVss
2      IOVDD                  sg13g2_IOPadIOVdd
3      ``bist_done``          sg13g2_IOPadOut4mA
4      ``bist_fail``          sg13g2_IOPadOut4mA
5      ``bist_start``         sg13g2_IOPadIn
6-9    ``egress_data[0:3]``   sg13g2_IOPadOut30mA
10     ``egress_c1j1``        sg13g2_IOPadOut30mA
11     ``egress_spe``         sg13g2_IOPadOut30mA
12     ``egress_parity``      sg13g2_IOPadOut30mA
13-16  ``egress_data[4:7]``   sg13g2_IOPadOut30mA
17     ``scan_enable``        sg13g2_IOPadIn
18     ``test_mode``          sg13g2_IOPadIn
19     IOVSS                  sg13g2_IOPadIOVss
20     VDD                    sg13g2_IOPadVdd
21     VSS                    sg13g2_IOPadVss
=====  =====================  ====================

The north side holds 23 pads.

=====  ==========================  ====================
Pos    Pad                         Cell
=====  ==========================  ====================
1      VDD                         sg13g2_IOPadVdd
2      IOVSS                       sg13g2_IOPadIOVss
3-10   ``fabric_tx_data[0:7]``     sg13g2_IOPadOut16mA
11     ``fabric_tx_soc``           sg13g2_IOPadOut16mA
12     ``fabric_tx_valid``         sg13g2_IOPadOut16mA
13     ``fabric_tx_parity``        sg13g2_IOPadOut16mA
14-21  ``fabric_tx_data[8:15]``    sg13g2_IOPadOut16mA
22     IOVDD                       sg13g2_IOPadIOVdd
23     VSS                         sg13g2_IOPadVss
=====  ==========================  ====================

The south side holds 26 pads. Its last three pads face the keep-out and are
supply pads.

=====  ==========================  ==================
Pos    Pad                         Cell
=====  ==========================  ==================
1      IOVDD                       sg13g2_IOPadIOVdd
2      ``fabric_rst_n``            sg13g2_IOPadIn
3-10   ``fabric_rx_data[0:7]``     sg13g2_IOPadIn
11     ``fabric_rx_soc``           sg13g2_IOPadIn
12     ``fabric_rx_valid``         sg13g2_IOPadIn
13     ``fabric_clk``              sg13g2_IOPadIn
14     ``fabric_rx_parity``        sg13g2_IOPadIn
15     ``fabric_rx_credit``        sg13g2_IOPadIn
16-23  ``fabric_rx_data[8:15]``    sg13g2_IOPadIn
24     VSS                         sg13g2_IOPadVss
25     IOVSS                       sg13g2_IOPadIOVss
26     VDD                         sg13g2_IOPadVdd
=====  ==========================  ==================

Gaps between pads are closed with ``sg13g2_Filler`` cells, which also keep
supply pads from abutting. The corners are ``sg13g2_Corner`` cells.

3 Supplies
==========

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
all ten core pads are bonded. The static drop limit of 17.3 mV at the
workload's power belongs to the chip alone. A package or board drop comes on
top of it.

4 Clocks
========

The chip needs three clocks, which are asynchronous to each other. Their
sources are given below.

==============  ==========  ================================================
Clock           Frequency   Source
==============  ==========  ================================================
``core_clk``    116.64 MHz  board oscillator, on its own pad
``line_clk``    77.76 MHz   forwarded by the framer with the ingress bus
``fabric_clk``  77.76 MHz   forwarded by the fabric with the receive bus
==============  ==========  ================================================

The egress bus and the fabric transmit bus are timed by ``line_clk`` at the
chip's pin and have no clock of their own. The framer's egress input and the
fabric's receive input must therefore take ``line_clk`` from the same board
net, and the board skew between the chip's ``line_clk`` pin and theirs comes
out of the output budgets (6.2 ns and 5.2 ns). In shift mode every clock pin
carries the tester's 25 MHz scan clock.

5 Reset sequencing
==================

The three resets are independent, and any one can be asserted alone in
operation. At power-up the sequence below applies.

#. Hold ``core_rst_n``, ``line_rst_n`` and ``fabric_rst_n`` low while the
   supplies ramp, with ``test_mode`` and ``scan_enable`` at 0.
#. Start all three clocks. Every clock must run while any reset is asserted,
   because the reset handshakes cross between the domains.
#. Keep each reset low with the clocks running for at least its minimum
   length: 200 ns for ``core_rst_n`` and ``fabric_rst_n``, 100 ns for
   ``line_rst_n``.
#. Release the resets in any order.
#. From 16 ``fabric_clk`` cycles (206 ns) after the later of the
   ``line_rst_n`` and ``fabric_rst_n`` releases, let the fabric return its
   credit pool, one credit per free buffer (interface document, section
   5.2). The same applies after any later reset of either domain.
#. Set ``sts_mode`` by a control cell if any STS-1 carries VC-12. Both
   directions are enabled from reset, with every STS-1 in VT1.5.

A memory BIST run can be started by ``bist_start`` before traffic. It takes
about 120 us with the context sweep that follows, and the chip carries no
traffic during the run. ``bist_done`` and ``bist_fail`` change only at the
start and the end of a run and are read as levels.

6 Process monitor keep-out
==========================

The southeast corner of the core, 250 x 250 um, is kept free for the process
monitor of the earlier part. It holds no cell, macro or signal wire on any
layer. Only the TopMetal1 and TopMetal2 straps of the core grid cross it. In
die coordinates it spans x = 2,190 to 2,440 um and y = 360 to 610 um for the
estimated 2,080 um core and 2,800 um die, and it moves with the core's
southeast corner when the final core size is set. The flow writes the exact
box into the floorplan as a placement blockage and as routing obstructions
on Metal1 to Metal5.

7 Hand-off views
================

The views below are handed to chip integration. They are built from the
repository with the installed tools under ``build/``, which is not part of
the repository, and the table shows which the Makefile builds at present.

========  =============================================  ==========================================
View      Content                                        Built by
========  =============================================  ==========================================
GDS       full chip with seal ring and fill              no target yet
LEF       abstract of ``vtsar_chip`` with its pads       no target yet
Liberty   timing model of ``vtsar_chip``, slow and fast  no target yet
netlist   Verilog netlist of ``vtsar_chip``              ``make synth`` (synthesized netlist only)
SPEF      extracted parasitics, slow and fast corners    no target yet
SDC       constraints of the func and shift modes        kept in ``constraints/func`` and
                                                         ``constraints/shift``
========  =============================================  ==========================================
