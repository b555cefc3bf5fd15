..
   -----------------------------------------------------------------------------
   trunk1.rst : clock trunks at full width into their pins
   -----------------------------------------------------------------------------

==============================================
Trunk1 and trunk2: trunk wires at full width
==============================================

1 Cause
=======

In release11, ``make check-clock-trunks`` missed the double width on 40
segments of five trunk nets: the pad nets of ``core_clk`` (2 of 9 segments)
and ``line_clk`` (3 of 4), ``line_clk_core`` (5 of 69) and the two egress
repeater nets (17 of 30 and 13 of 24). Every one of them is a Metal1 to
Metal3 stretch of 0.3 to 2.5 um at a pin. The nets carry the ``clock_trunk``
rule everywhere else. The detailed router draws a net's non-default rule
except inside a taper box of a few tracks around each pin access point
(``FlexDRWorker::isInsideTaperBox`` in the router's binary; its source is
not on this machine), where it falls back to the layer's width, and it has no
option to keep the rule there. Every ECO stage routes the trunks again, and
stages 5_4, 5_7 and 5_10 create or change trunk nets after the route, so a
pre-route of the pin entries would not last. The widths are therefore set
in a last stage, 5_18 (``flow/eco_trunks.tcl``), once no stage routes the
trunks again.

2 Runs
======

Both runs start from release10's ``5_17_eco_last.odb``, the layout of
release11, as the table below lists.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage 5_18
     - Checked by
   * - trunk1
     - every trunk path written again with its rule, as FIXED wire, then a
       detailed route (8 threads)
     - ``final.tcl``, the GDS and a whole ``signoff run -j 8``; ``make
       check-clock-trunks``
   * - trunk2
     - as trunk1, and pad entries lifted to the pad pin's Metal3 tab, slots
       inside a trunk filled, and the signal nets that come within the LEF
       spacing of a trunk routed again around it (6 threads)
     - ``final.tcl``, the GDS, ``signoff run --only routing``, ``--only
       drc`` and ``--only antenna``; ``make check-clock-trunks``

A try with the rewritten wires left as ROUTED was stopped: the router found
39 spacing markers (most against the rule's doubled spacing) and cleared them
by tapering the trunks again, so 10 segments stayed narrow. With FIXED wires
the router reports nothing, because it does not judge a wire already drawn
next to a fixed one, so trunk2 measures each trunk shape against the other
nets, the rails and nearby pins itself, by the LEF spacing table.

3 Results
=========

trunk1's sign-off run ended in::

   SIGNOFF FAIL vtsar_chip (not signed off): 27 passed; failed: routing, drc

with these markers::

   Short/Metal2: core_clk_trunk24384 and inst:u_pad_core_clk at 319.960 829.803 um
   Short/Metal2: fabric_clk_trunk24386 and inst:u_pad_fabric_clk at 1384.803 319.915 um
   Metal Spacing/Metal2: line_clk_core and u_core/net22289 at 760.510 1604.400 um
   Metal Spacing/Metal2: line_clk_core at 761.040 1604.548 um
   Metal Spacing/Metal2: line_clk_egress and u_core/egress_port/net24392 at 2501.088 1433.040 um
   fail rule/M2.b: 4 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (761.04, 1604.84) ...

Its slack, electrical, antenna, LVS (26 of 26), IR and power checks passed
with release11's figures (setup +0.023 ns, hold +0.044 ns, 82.651 mW).
trunk2's stage log reads::

   Trunk core_clk_trunk24384 enters u_pad_core_clk on Metal3, not Metal2
   Trunk line_clk_core: 6 slots filled
   Signal nets too close to a trunk: u_core/net22289, u_core/egress_port/net24392
   Trunk segments written FIXED: 237 at the rule's width, 0 at the layer's width

The table below compares the checks.

.. list-table::
   :header-rows: 1

   * - Check
     - release11
     - trunk1
     - trunk2
   * - ``make check-clock-trunks``
     - fail, 40 narrow segments on 5 nets
     - pass
     - pass, 0 narrow segments on 8 trunk nets
   * - sign-off routing, rule markers
     - 0
     - 9
     - 0
   * - sign-off DRC (main and density rules)
     - clean
     - 4 markers of M2.b
     - clean
   * - sign-off antenna
     - pass
     - pass
     - pass

The kit's extra DRC rules were run once on trunk2's GDS, with the
configuration of ``make drc-extra`` (``signoff run -D decks=extra --only drc
-j 4``), and passed: 3 of 3 items in 5,776 s, with the 1,068 markers where a
bond pad meets its I/O cell noted and not counted, as in every run.

The charging current in both checks rests on release10's sign-off SPEF, so
it leaves out the capacitance that the wider pin entries add. The vias are
the router's single-cut vias, inside the wide metal, and are not sized to
the rule. trunk2 ran no LVS, IR or timing sign-off. Stage 5_18 runs at 14
threads in the flow; the trunk wires it writes do not depend on the thread
count, but the two neighbour nets it routes again may come out otherwise.
