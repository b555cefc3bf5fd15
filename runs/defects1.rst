..
   -----------------------------------------------------------------------------
   defects1.rst : RTL repairs after release 1.0 and their bench runs
   -----------------------------------------------------------------------------

==========================================
RTL repairs after release 1.0
==========================================

1 Cause and repair
==================

Release 1.0's RTL lost or corrupted data in nine cases with legal input at
the ports. Each was repaired at its cause, and each repair came with a bench
test that failed on the RTL of release 1.0 and passes after the repair. The
repairs were merged at commit ``c82b005`` and laid out together in one whole
run (``runs/repair1.rst``).

1. A core reset during a received cell left the write discard of
   ``cdc_fifo`` armed, because the abort of ``fabric_rx_port`` came while
   the clear was still high and the clear had priority. The next cell was
   swallowed without a count. A commit or abort now ends the discard first.
2. A V5 described early by a structure cell waited in the decellizer until
   the next data cell, so a V1 between the two carried the old pointer. The
   V5 now takes effect when the structure cell is processed.
3. An NDF that moved V5 inside a window already described early left
   ``struct_sent`` set, so the window was never described again and the
   assertion ``early_index_kept`` fired. A relocation now clears it, and a
   new context bit (``sequence_named``) keeps the sequence skip of a path
   that leaves service.
4. A structure cell that showed lost windows while a restart was pending
   set no restart, because the path was not yet running. It now also sets
   one while a restart is pending.
5. Byte reads issued in the three cycles before an overflowing cell's store
   write could return the new cell's bytes through the pending-write search.
   Those reads now skip the cell's pending words, and the cell's first word
   is written one cycle later.
6. The context sweep after a BIST run cleared ``pointer_ais``, so a V2 that
   followed an AIS-V V1 went out as 0x00. The sweep now leaves every path
   in AIS-V. BIST also holds the units for three cycles before it takes
   the macros, so operations already issued finish with their own data,
   the sweep writes only after that hold, and a cell whose processing the
   start interrupts is read again after the sweep.
7. The credit and used counts were 6 bits, so a pool of 64 credits or more
   wrapped. Both counts and the Gray crossing are now 8 bits, for pools up
   to 255.
8. A write-side reset cleared the write pointer of each ``cdc_fifo``
   through its asynchronous reset while the write strobe fell later, so the
   entry decode could glitch. The write pointers and the write side's
   read-pointer synchronizer no longer have an asynchronous reset, because
   the clear already zeroes the pointers at every edge of the reset.
9. At ``CDC_FIFO_DEPTH`` 8 the transmit FIFO published a cell only after
   its fifth entry, which left the port idle between cells (78 against 87
   cells in 10 us). ``fabric_tx_fifo`` now publishes each entry as it is
   written, and the port still waits for a whole cell.

2 Bench results
===============

The table gives each test with its result on the RTL before the repair and
after it. The runs before the repair were made in each repair's own tree on
the RTL of release 1.0 (or, for the later parts of item 6, on the RTL with
the earlier parts repaired). The runs after are ``make bench``,
``make bench-fifo`` and ``make bench-justify`` on the merged tree
``c82b005``.

.. list-table::
   :header-rows: 1
   :widths: 6 22 40 32

   * - Item
     - Test
     - Before
     - After (``c82b005``)
   * - 1
     - ``+test=receive_reset``
     - no response to the control cells interrupted at words 3 to 9,
       ``BENCH FAIL``
     - ``BENCH PASS``, 0.5 s
   * - 2, 4, 5
     - ``+test=egress_store``
     - the V1 after a relocation structure cell without NDF (paths 56, 168,
       280, 60); 22 pointers marking a data byte as V5 after the rejoin;
       32 wrong bytes next to overflowing cells; ``BENCH FAIL``
     - ``BENCH PASS``, 18 s
   * - 3
     - ``+test=window_relocation``
     - assertion ``early_index_kept`` fails and the simulation stops
     - ``BENCH PASS``, 11 s
   * - 6
     - ``+test=bist_traffic``
     - V2 0x00 after an AIS-V V1 and 336 VT bytes other than all ones
       around the run; with that part repaired, wrong data bytes (path 323
       0xFC for 0x4E) 0.47 us after a start in traffic; ``BENCH FAIL``
     - ``BENCH PASS``, 7 s
   * - 7
     - ``+test=credit_pools``
     - no response to the read after a pool of 128, 382 errors,
       ``BENCH FAIL``
     - ``BENCH PASS``, 0.4 s
   * - 8
     - ``make bench-fifo``
     - 272 and 295 wrong entry enables at depth 8 and 32, 107 and 18 words
       corrupted, ``BENCH FAIL``
     - ``BENCH PASS`` at both depths, no wrong enable
   * - 9
     - ``make bench-justify``
     - 44 payloads dropped at depth 8, ``BENCH FAIL`` (depth 32 passed)
     - ``BENCH PASS`` at depth 8 and 32, no payload dropped

All ten bench runs of ``make bench`` pass on ``c82b005`` in 103 s, and the
three seeded faults of ``make bench-faults`` are caught. Because the test of
item 5 depends on the timing of the repeated cell, it was run again on
``c82b005`` with only the repair of item 5 taken out (commit ``4ad255b``
reverted on a copy): it fails with 24 wrong bytes next to overflowing cells
(``BENCH FAIL``).

3 Not covered
=============

* Item 6: a path that sent a real pointer at V1 just before a BIST run
  sends its V2 as 0xFF after the run, which gives the far end one invalid
  pointer. The run tests the macro that holds the pointer, and keeping it
  would take about 3,700 flops or a delayed start. Interface section 8
  states it.
* Item 6: the forwarding hazard at the start of the sweep and the cell
  read again after the sweep have no test in the bench. A test would have
  to reach inside the design to time the start to the cycle, which the
  sign-off's design check refuses. The cell read again was shown by such a
  run outside the repository (path 141 wrote its old context after the
  sweep before the repair, and was read again after it). The forwarding
  hazard was not reproduced, and its repair rests on reading the code.
* Item 9: with the STS-1 frames also aligned, every path justifying in one
  superframe asks for 42 cells a round for 16 rounds against the 37 that
  the link takes, and 5 (depth 32) or 9 (depth 8) windows are dropped.
  This is the link's capacity and the 16-entry queue, not the FIFO depth.
  Specification section 1.4 gives it.
* Item 8: the unit bench models the skew between the FIFO's own reset and
  the handshake request. It does not prove the decode free of hazards that
  synthesis may build, which rests on the entry select having no input with
  an asynchronous arc.
* Item 3: the route of a new pointer seen three times has no test of its
  own, because the pointer script sends new pointers only with NDF. It
  sets the same flag as an NDF.
* Item 5: the test's timing of the repeated cell against the egress slot
  is tuned to the present latencies.
