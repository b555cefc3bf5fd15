===============================
Trunkfish-VTSAR design review
===============================

1 Findings
==========

The plan was reviewed before any design work (findings R1 to R12), and the
revised plan was reviewed again (findings R13 to R17). Findings R18 to R21
come from a review of release 1.0's hand-off, with the clock tree rebuild of
section 4.6 of the specification. Each finding below
gives the failing case, its severity, the fix now in the specification (or
the reason for none), the test or run that covers it, and its status. Every
fix is in the design. Bench runs are named by their ``+test=`` plusarg, and
their status is that of the five runs at commit ``02f3e74``, which all
passed. At commit ``198bfc9``, with the longer credit stall and the model
cases added to the bench, four runs pass and ``control_faults`` fails:
after a stall in which a path drops eight or more payloads in a row, its
V5 is misplaced at the egress (57 paths), and a structure cell after a drop
breaks the window alignment of STS-1 2. That failure is listed in
``signoff/pending`` and bears on R14. After ``7eaadc1``, with the lost
windows counted from the structure cell's first slot and the testbench
placing a structure cell held through the stall in its own superframe, all
five runs pass. The Murphi results are those of the last ``make model`` run, and the
flow runs are described in the run records under ``runs/``. A check that
has not been run is marked so, and no status is inferred from another
check. The specification, section 12, lists the same results by check.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 22 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - All 336 paths start together with equal pointers, so all payloads
       complete in the same round, against 37 cells of fabric capacity.
       Each path's next byte overwrites its only payload buffer, and about
       299 cells are lost.
     - serious
     - Windows spread by path number, a queue of completed paths, and a
       payload that cannot leave within one round is dropped and counted.
     - ``workload`` (336 paths from equal pointers and aligned STS-1s),
       ``vc12`` (252 paths), ``control_faults`` (credit stall of
       several windows, drops counted)
     - passes (336 and 252 paths carried)

   * - R2
     - After an NDF, a lost cell or a far-end core reset, the egress has no
       V5 position, and ingress AIS-V and LOP-V never reach it, because the
       header is full and the payload holds only SPE bytes.
     - serious
     - Structure cells carry the V5 position and the alarm state. The
       egress counts 104 or 140 bytes and sends AIS-V until it has
       structure.
     - Murphi link model, ``pointer_events``, ``control_faults`` (lost
       cells, every path described again after the credit stall),
       ``resets``
     - passes, link model without error in 3,575,904 states

   * - R3
     - A fabric reset clears the credit count while it holds 5 (Gray 0111),
       so the line side can capture 7 and add phantom credits. A line reset
       alone leaves 5 phantom credits.
     - serious
     - Both ends of the credit count restart from zero under the reset
       handshake, and the fabric restores its pool after the release.
     - Murphi link model (link faults 1 and 7), ``resets`` (pool of 8
       after each reset)
     - passes, both seeded faults found

   * - R4
     - A core reset mid-cell leaves a runt on the fabric bus, and waiting
       for a whole 9-word cell deadlocks at depth 8.
     - serious
     - Two words per fabric FIFO entry (a cell is 5 entries), cells start
       only when whole, and the receive side commits whole cells.
     - ``resets`` (core reset swept over a control cell's round trip
       without traffic, and at a random word of a response cell in
       traffic), Murphi link model (link faults 2 and 3), ``workload`` at
       ``CDC_FIFO_DEPTH`` 8 and 32
     - passes at depth 16, depths 8 and 32 not run

   * - R5
     - A byte operation issued 3 cycles after a cell operation on the same
       path reads the word on the edge where the cell operation writes it,
       and the macro gives no defined result. The kit's model hides it.
     - serious
     - Whole-word forwarding from the newest older result, write-back of
       the own group only, and an SRAM model that returns unknown data on
       that collision.
     - Murphi pipeline model (forwarding off, two sources, search off),
       ``vc12`` (cells retimed so that byte and cell operations on one
       path come a few core cycles apart)
     - passes, forwarding-off variant fails in 171 states

   * - R6
     - At depth 8 the egress FIFO's refill loop takes 7.3 to 9 byte times,
       so the egress bus runs dry. At depth 24 the Gray wrap changes three
       bits.
     - minor
     - A skid buffer keeps only the synchronizer round trip in the loop,
       and the depth is 8, 16 or 32.
     - ``workload`` at ``CDC_FIFO_DEPTH`` 8, no underrun
     - not run (depth 16 passes)

   * - R7
     - With the SRAM clock 0.5 ns early, about 1,400 DIN and BM pins fail
       the macros' slow-corner hold of 1.02 ns.
     - serious
     - SRAM clocks 0.8 to 1.0 ns ahead of the register leaves, hold
       checked at both corners.
     - flow clock tree and SRAM clock trim on extracted wires,
       ``make check-clock-targets`` and the whole sign-off runs (release2,
       release6 to release12, settle1, release-1.0)
     - functional hold passes at all three corners in sign-off (release2,
       release6 to release12, settle1, release-1.0). With the SRAM taps chosen on a
       global route at the tree and the trim of ``e605b3a``, all 17 SRAM
       clock pins lie 0.827 to 0.944 ns ahead, inside the window (release12
       and release-1.0, ``make check-clock-targets``). Before that the two cell assembly SRAMs
       were 1.079 and 1.078 ns ahead, missing by 0.079 ns (release10 and
       release11; release9 read 1.086 ns, release7 1.080 ns, release2
       1.078 ns)

   * - R8
     - At 10 pF the egress output path left 1.15 ns for the clock, and the
       planned 1.0 ns after the pad failed by up to 0.24 ns.
     - serious
     - ``sg13g2_IOPadOut30mA`` on the egress outputs and a buffer at the
       clock pad. The 1.1 ns from the ``line_clk`` pin to the egress
       registers was a planning budget, derived from an estimate of the
       output pad delay, toward the 6.2 ns egress output budget. That budget
       is the requirement, and sign-off times it with the pads at every
       corner, so the 1.1 ns target is dropped from the clock target check
       and from the specification, and the latency is kept as a reported
       figure.
     - flow placed timing (run place4), clock tree (run cts1), the egress
       clock repeater of the sizing ECO, sign-off timing of the egress
       ports (release2)
     - egress outputs pass in sign-off (release2, release6, release7,
       release9 to release12, settle1, release-1.0; +0.023 ns at
       ``egress_spe`` in release10 and release11, +0.118 ns in release12
       and release-1.0); the egress registers are 1.273 ns after the
       ``line_clk`` edge at the port at the latest in release12 and
       release-1.0 (``make check-clock-targets``, reported with no
       target; release10 and release11 read 1.365 ns, release9 1.374 ns,
       release7 1.325 ns). In release7's sign-off the earliest egress
       register is at 1.226 ns, 0.436 ns ahead of the mean of all line_clk
       registers (1.662 ns), against the 0.5 ns port register limit. Every
       egress register at 1.1 ns would put the earliest about 0.2 ns
       further ahead, outside that limit, so the target would have needed
       the rest of the line clock tree earlier as well. An OpenSTA report on release7's
       sign-off SPEF (slow corner) shows where the time goes: the pad and
       its buffer take 0.579 ns, the 2.5 mm of ``line_clk_core`` to the
       egress repeater 0.396 ns (0.756 ns slew at the repeater) and the
       repeater 0.337 ns.

   * - R9
     - Macros on the east edge left 588 um of rows for 11 egress pads
       (880 um), so four outputs faced a macro and lost 0.42 ns.
     - serious
     - No macro on the east edge, the egress contexts moved to the south
       edge west of the keep-out.
     - floorplan check, flow placed timing (run place4)
     - passes, egress outputs +0.178 ns placed

   * - R10
     - A 100 um pin channel with 40 um halos keeps 20 um of rows, while a
       macro pair needs about 5,760 um of row against 3,425 um.
     - serious
     - Channels of at least 120 um with halos of at most 10 um on the pin
       edges, sized to 60 % row use.
     - floorplan check, flow placed density, global route congestion
       (run grt2)
     - passes, utilization 53 %, no overflow

   * - R11
     - A grid that drops 18 mV passes 1.6 % of 1.2 V but drops 2.08 % of
       the specified 1.08 V at 1.25 times the load.
     - serious
     - Power and IR at the slow corner, limit 1.6 % of 1.08 V (17.3 mV).
     - sign-off ir and power checks
     - not run

   * - R12
     - The 10 pF load exceeds the output pads' own limits,
       ``sg13g2_slgcp_1`` is on the platform's list of cells not to use,
       and the SRAM clock-to-output was understated.
     - minor
     - Pad outside pins held to their tables' range, the flow frees the
       clock gate, and 6.42 to 6.86 ns is used.
     - sign-off electrical check, flow synthesis report
     - not run

   * - R13
     - Structure cells on path 511 are routed by the fabric to the control
       processor, so they never reach the egress that needs them.
     - serious
     - Structure cells carry the data path number with sequence 7, and
       only control and response cells use path 511.
     - Murphi link model, ``workload``, ``pointer_events``
     - fix in the design, passes

   * - R14
     - Three lost cells in a row fill 48 bytes into a 32-byte elastic
       store, so the write pointer passes the read pointer and the depth
       wraps.
     - serious
     - No fill. ``w5`` advances by the lost windows' valid bytes, the store
       restarts at a mean depth of 16 and the new V5 goes out with NDF.
     - ``control_faults`` (four lost cells in a row on one path, credit
       stall)
     - fix in the design; passed at ``02f3e74``, fails at ``198bfc9`` for
       runs of eight or more lost cells, whose structure cell does not yet
       resynchronize the egress byte count

   * - R15
     - A core reset while the transmit port is sending a cell clears the
       FIFO under it, so the cell goes out with wrong words.
     - serious
     - FIFO storage has no reset, the port finishes its cell from storage
       before it acknowledges, and the core writes nothing until then.
     - ``resets``, Murphi link model (link faults 2 and 3)
     - fix in the design, passes, both seeded faults found

   * - R16
     - Windows that start at a byte offset move with each justification,
       so after different justification histories many paths complete in
       one round again.
     - serious
     - Windows of 16 slots aligned to a running slot count, independent of
       justifications.
     - ``pointer_events`` (justifications and NDF from the script),
       ``workload``
     - fix in the design, passes

   * - R17
     - March C- writes whole words, so a stuck bit mask passes BIST while
       byte writes to the cell assembly RAM and group writes to the egress
       context fail.
     - serious
     - A masked-write pass after March C- with the masks 0x5555... and
       0xAAAA....
     - BIST unit bench (ignored mask bit), ``control_faults`` (BIST by
       pin and by register)
     - fix in the design, passes (unit bench fail mask 0x718, first in
       element 14), one mutant of ``memory_bist`` survives

   * - R18
     - The specification's table of timing exceptions bounds
       ``fabric_rx_data[7:0]`` to core and line registers at 12.86 ns, while
       the functional SDC sets 25.72 ns.
     - minor
     - The table gives the SDC's two fabric periods, with the reason (scan
       data pins only, room for the shift hold cells, one period missed by
       0.224 ns in release4).
     - ``signoff run`` exceptions and sdc checks read the SDC; the table
       is documentation
     - fixed in the specification
   * - R19
     - The LVS netlist of ``make views`` is written but never read back, so
       a wrong supply connection in it would reach the integrator.
     - moderate
     - ``scripts/views_readback_lvs.tcl`` compares instances, signal pins and
       supply pins with ``6_final.odb``.
     - ``make views``, and ``make views-cases`` with one SRAM's
       ``VDDARRAY!`` moved to ``VSS``
     - passes on release 1.0's views, bad input caught
   * - R20
     - The clock network takes 20.00 mW of 82.54 mW at the workload, with
       2,694 ``sg13g2_buf_16`` among 2,712 clock buffers.
     - moderate
     - Trees built from their loads (specification section 4.6).
     - ``make report-clock-tree``, the sign-off's power check
     - see ``runs/tree1.rst`` and the release 1.1 record
   * - R21
     - The README's utilization row mixes the sign-off's figure over the
       whole core with the flow's over the core less the keep-out, and a run
       record speaks of unnamed runs sharing the machine.
     - minor
     - Each figure is named with its area, and the record says that no
       record names the other runs.
     - documentation
     - fixed
