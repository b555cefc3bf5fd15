==================================
Trunkfish-VTSAR chip specification
==================================

.. contents::
   :depth: 2
   :local:

1 Design
========

Trunkfish-VTSAR segments the VT1.5 or VC-12 paths of one STS-12 into fabric
cells and reassembles them on the way back. It sits between an STS-12 framer
(8-bit Telecom bus at 77.76 MHz) and a cell switch fabric (16-bit bus with
credit flow control) on a grooming-shelf line card, one device per STS-12
port. The chip is built in IHP SG13G2 with a 90-pad ring, 11 SRAM macros and
about 31,000 standard cells (estimate), and it is signed off flat as one
level, ``vtsar_chip``. The pins, cell formats and registers are specified in
the interface document (Trunkfish-VTSAR interface), and this document covers
the inside of the chip.

1.1 Data flow
-------------

In the ingress direction, ``ingress_port`` captures the Telecom bus on
``line_clk`` and writes one entry per byte into ``ingress_fifo``. In the core
clock domain the ``demapper`` gives every byte its STS-1, VT column, path and
time slot, the ``pointer_interpreter`` runs the V1/V2 state machine of each
path and decides which window each byte belongs to, and the ``cellizer``
collects the bytes of each window in the cell assembly RAM and queues the
finished cells. Cells cross back to ``line_clk`` through ``fabric_tx_fifo``,
and ``fabric_tx_port`` sends them against credits.

In the egress direction, ``fabric_rx_port`` captures the fabric receive bus
on ``fabric_clk`` and writes whole cells into ``fabric_rx_fifo``. The
``decellizer`` checks each cell and turns it into cell operations on the
egress context pipeline (``egress_context``), which writes the payload into
the path's elastic store. The ``pointer_generator`` builds the outgoing
STS-12 frame byte by byte, and for every VT byte it issues a byte operation
on the same pipeline, which reads the store and produces the byte, the V1/V2
pointer or AIS-V. The bytes cross to ``line_clk`` through a skid buffer and
``egress_fifo``, and ``egress_port`` drives them out with parity.

The ``control_unit`` decodes control cells from the fabric, holds the
registers and hands a response cell to the cellizer for each control cell.
The ``memory_bist`` controller tests all 11 macros through the wrapper
multiplexers.

1.2 Paths, slots and windows
----------------------------

A path is numbered ``sts * 28 + tributary`` (0 to 335), so one numbering
serves VT1.5 (28 tributaries in an STS-1) and VC-12 (21 tributaries, numbers
21 to 27 unused). Path 511 is reserved for control cells. The mode is set per
STS-1 by register ``sts_mode`` and holds for both directions.

Each path owns one byte in every round of its STS-1 (28 VT columns for
VT1.5, 21 for VC-12), so its bytes are at least 336 bus bytes (VT1.5) or 252
bus bytes (VC-12) apart. The time slots of a path are numbered within the
500 us superframe (0 to 107 for VT1.5, 0 to 143 for VC-12). A payload window
is 16 consecutive slots, aligned to a slot count that runs on across
superframes, and each window that a path spends wholly in service becomes
one data cell. Because a window is a run of slots and not of bytes, its
bounds do not move when the pointer justifies. The slot and window rules are
given exactly in the interface document, sections 3 and 4.

1.3 Throughput
--------------

Each direction carries a fully provisioned STS-12. The Telecom bus moves
9 x 1080 bytes per 125 us frame, one byte per ``line_clk`` cycle and so one
byte per 1.5 core cycles. Of the 9,720 bytes of a frame, 9,072 are VT bytes
(12 STS-1s of 84 VT columns and 9 rows). The payload and the cell rate follow
from that count, as the table below shows for the two modes with every STS-1
in the same mode.

==========================  ====================  ====================
Figure                      VT1.5                 VC-12
==========================  ====================  ====================
Paths                       336                   252
SPE bytes per superframe    104 per path          140 per path
Payload                     69.89 Mbyte/s         70.56 Mbyte/s
Slots per superframe        108 per path          144 per path
Data cells per superframe   6.75 per path         9 per path
Data cells                  4.536 M cells/s       4.536 M cells/s
Rotation structure cells    0.042 M cells/s       0.032 M cells/s
Justification structure     0.224 M cells/s       0.168 M cells/s
Total, worst case           4.802 M cells/s       4.736 M cells/s
Fabric capacity             8.64 M cells/s        8.64 M cells/s
Load                        56 %                  55 %
==========================  ====================  ====================

The data cell rate is the number of VT slots divided by 16, 9,072 x 8,000 /
16 = 4.536 M cells/s, whatever the mode. The justification row assumes that
every path justifies as often as the pointer rules allow, once in three
superframes. The fabric capacity is one 9-word cell per 9 cycles of
77.76 MHz. Control responses are not counted, because one is sent for each
control cell that the fabric delivers.

Inside the core, the ingress pipeline accepts one byte per core cycle
against an average of 0.67. The egress context pipeline issues one operation
per cycle. Byte operations take 0.62 of its cycles (one per VT byte) and cell
operations about 0.08 (two per cell), so 0.30 of the issue slots are free.

1.4 Cell queue and drop rule
----------------------------

A window closes for path ``p`` after the slot at which the running slot count
plus ``p`` is 15 modulo 16. Within one round all tributaries of an STS-1 are
at the same slot, so a window closes only for the tributaries whose path
number has one residue modulo 16. Of 28 consecutive path numbers (21 for
VC-12) at most 2 have the same residue, so an STS-1 closes at most 2 windows
in one of its rounds. Within any run of one STS-1's VT columns as long as a
round, the residue moves by one at the round boundary, which allows 3. Up to
36 data cells can therefore fall due within one round, which lasts at least
252 bus bytes (VC-12) or 336 bus bytes (VT1.5), while the fabric takes 28 or
37 cells. The queue then holds at most 8 cells more than it has sent, and a
cell waits at most about 9 cell times (81 line cycles), well inside the
round before the path's next slot.

The cellizer queues the closed windows in 16 entries. An entry holds the
data cell of one window and, ahead of it, the structure cell that describes
that window, or a structure cell alone. A payload stays in the cell assembly
RAM until its cell is read out. If the path writes the first byte of its
next window before that, the payload is dropped and counted (register
``dropped_payloads``) instead of being overwritten, and its sequence number
is skipped, so the far end sees a lost cell. A window that finds the queue
full is dropped with its structure cell and counted in the same way. At
full load payloads are dropped only while the fabric withholds credits, and
when aligned STS-1s justify together (below).
After a drop the path describes its next window in a structure cell,
because seven drops in a row would otherwise wrap the sequence number
unseen.

Structure cells that the far end can do without are held back while the
queue holds 8 entries or more. A rotation cell is then skipped, a
relocation waits, and an alarm waits. A justification and the description
after a drop or a flush are always sent, because the far end needs them to
place the bytes of the window. A relocation is queued alone, ahead of its
data cell, at the first byte of the window with V5 at which the queue has
room, once the pointer has fixed V5. When every path starts in the same
superframe, relocations left to the window ends would come at up to 42
cells a round for 16 rounds, more than the fabric takes, and many would
wait a whole superframe. In a superframe with a justification the
relocation is left to the window end, where the window is described anyway.
When every path justifies in the same superframe, the windows that hold
the justification carry two cells each for 16 rounds. With the STS-1 frames
at different phases (J1 up to three rows apart in the testbench) these
windows spread over more rounds, and no payload is dropped at any FIFO
depth. When the STS-1s are aligned as well, they ask for 42 cells a round
for 16 rounds against the 37 that the fabric takes, the queue fills, and a
few windows are dropped with their structure cells and counted (5 at depth
32 and 9 at depth 8 in the testbench).

1.5 Clock-crossing FIFO depth
-----------------------------

``CDC_FIFO_DEPTH`` is a parameter of ``vtsar_core`` (8, 16 or 32). It was
planned at 16 and is set to 32, which brings the first synthesis nearest the
planned 31,000 logic cells: 26,801 at depth 16 and 30,526 at depth 32
(runs/fifo_depth32.rst, RTL with the pipelined BIST compare).
Gray pointers need a power of two, and a fabric FIFO must hold one whole cell
of 5 entries, which sets the lower bound. Throughput does not depend on the
depth within that range, for the reasons below.

* ``ingress_fifo`` is written once per line cycle and read by a core that is
  1.5 times faster, so it holds at most the few entries that the write
  pointer's synchronizer delays.
* ``egress_fifo`` is read once per line cycle. A freed entry is published at
  the edge of the pop and seen by the core after at most 3 core cycles. The
  skid buffer refills it in the next core cycle, the entry is published one
  core cycle later and seen by the line side after at most 3 line cycles.
  This loop of 5 core and 3 line cycles (81 ns, 6.3 line cycles) is shorter
  than 8 entries, so the bus never runs dry.
* ``fabric_tx_fifo`` carries two words per entry and publishes each entry
  as it is written, because its writer never aborts and the port waits for
  all five entries of a cell itself. At depth 8 only one cell and three
  entries fit, so the last entry of the next cell waits for the pop after
  the fourth word of the current one. The core sees that pop after at most
  2 core cycles, writes the entry in the next and publishes it one cycle
  later, and the line side sees it after at most 2 more line cycles, at
  most 7.7 line cycles after the current cell started. The next cell can
  therefore start in the tenth cycle, back to back, at every depth. From
  depth 16 on two cells fit.
* ``fabric_rx_fifo`` is written at most one entry every 2 fabric cycles and
  read one entry per core cycle. It takes entries as long as one is free,
  and a cell that finds it full is dropped and counted.

2 Units and pipelines
=====================

The chip is divided into the units below, one module per file. SRAMs, clock
gates and synchronizers are used only through their wrappers
(``sram_2p_512x32``, ``sram_1p_512x64``, ``clock_gate``, ``sync_cell`` and
``reset_sync``). Every core stage holds about 20 gate levels or fewer at the
slow corner.

==========================  ============  =====================================================
Unit                        Clock         Function
==========================  ============  =====================================================
``ingress_port``            line          captures the Telecom bus, checks parity
``demapper``                core          STS-1 position, H4 phase, path and slot of each byte
``pointer_interpreter``     core          V1/V2 state per path, V5, windows, structure requests
``cellizer``                core          cell assembly RAM, cell queue, drop rule, header CRC
``fabric_tx_port``          line          sends whole cells against credits
``fabric_rx_port``          fabric        captures cells and credit returns
``decellizer``              core          header CRC, cell kind, sequence, window byte count
``egress_context``          core          shared context pipeline and elastic stores
``pointer_generator``       core          egress frame, pointer, justification, byte requests
``egress_port``             line          drives the egress Telecom bus with parity
``control_unit``            core          control cells, registers, counters, responses
``memory_bist``             core          March C- and masked-write test of all macros
``cdc_fifo``                two           Gray-pointer FIFO with reset handshake, 4 instances
``reset_handshake``         two           request and acknowledgement between two domains
==========================  ============  =====================================================

2.1 Ingress port
----------------

The pins are captured in flops with no logic in front of them. The next
stage checks odd parity over data, ``spe`` and ``c1j1`` and writes
``{parity_error, c1j1, spe, data}`` (11 bits) into ``ingress_fifo``, one entry
per line cycle from the first frame start after a reset. Each entry is
published at once. The core cannot see the bytes lost in a line reset, and
without the wait it would count the bytes after the gap into the wrong
STS-1 and SPE column up to the next frame start.

2.2 Demapper
------------

The demapper pops ``ingress_fifo`` whenever it is not empty and passes each
byte through five stages (entry, STS-1 interleave, SPE position, column
decode, path and slot). The frame start restarts the interleave count, and
bytes ahead of the first frame start after a reset are not used. A frame
start that does not come exactly 9,720 bytes after the previous one shows
lost bytes. It clears the state of every STS-1 except its superframe count,
so each STS-1 waits for its next J1 and two H4 values again. For
each STS-1 it keeps the SPE row and column of the next byte, counted from
J1, the last H4, the superframe phase and a 4-bit superframe count, and the
bytes of one STS-1 are 12 bus bytes apart, so this state needs no
forwarding. At each J1 the phase becomes the one that the last H4 announced,
and it is valid when that H4 followed the one before it. The output gives
each VT byte its path, slot, superframe count, mode and data (``vt_*``), and
a pulse marks each ingress parity error.

2.3 Pointer interpreter
-----------------------

The per-path state lives in ``ingress_context_0`` to ``_2`` (96 bits at word =
path, written whole). Each VT byte passes six stages: issue (context read on
port A), fetch, decode (read data registered, pointer word and slot
decoded), evaluate (pointer state machine at the V2 slot), pack (window,
lane and structure decisions) and write (write-back on port B). Two bytes of
one path are at least 252 bus bytes (378 core cycles) apart, against six
cycles from read to write-back, so the loop needs no forwarding. The stage
issues assembly writes, window completions (``cell_done``) and structure
requests to the cellizer, and a pulse for each accepted pointer event. The
all-zero context word is a path in LOP with no structure.

A path whose far end may hold a stale description carries a resync bit, and
its next window is always described in a structure cell. The bit is set by
the first byte of a window whose previous payload is still queued, since
the cellizer drops that payload, and in every word by a flush of
``fabric_tx_fifo``. The flush sets it with one masked write in each cycle
that the byte pipeline leaves port B free, skipping for a cycle the word
that the next issue reads. Every byte packed while the flush runs, and for
the length of the pipeline after it, sets its own bit too, because it would
otherwise write its old word back over the bit.

2.4 Cellizer
------------

The cellizer writes each SPE byte into the path's word of
``cell_assembly_0`` (lanes 0 to 7) or ``cell_assembly_1`` (lanes 8 to 15) with
a byte mask. Byte writes take the port whenever they come, and a payload read
waits for a cycle without one. To send a data cell the builder copies the
queue head, reads both macros (128 bits), zeroes the bytes past the window's
count, adds the header and its CRC-4, and writes 5 entries into
``fabric_tx_fifo``, committing on the fifth. A structure cell is built from the
queue entry without a read, and a response cell from the control unit's
payload. Responses and queued cells take turns when both wait.

The cellizer takes a stop of ``fabric_tx_fifo`` after it has once been ready
as a flush by a line reset (the stop after a core reset is not, because every
path restarts then). The data cell that the builder is writing into the FIFO
is dropped if it has no entry there yet, because the structure cell ahead of
it may have been flushed, and every queued data cell gets its structure cell
again. A cell with entries in the FIFO is finished, and the FIFO discards its
rest.

2.5 Fabric transmit and receive ports
-------------------------------------

``fabric_tx_port`` starts a cell only when all 5 entries are published in
``fabric_tx_fifo`` and at least one credit is held. It then drives the 9 words
in 9 consecutive cycles from flops placed at the pads, popping an entry
after its second word. It reads the credit count through a two-stage
synchronizer as a Gray count and keeps its own count of credits used.
Both counts are 8 bits wide, so the port holds up to 255 credits, and the
interface limits the fabric's pool to that. A pool only has to cover the
credit round trip, and 255 cells last 29.5 us on the bus at one cell per
9 cycles, so a fabric whose buffers come back within that time gets the
full rate and a larger pool would add no throughput.

``fabric_rx_port`` captures the bus in flops at the pads, checks parity and
framing, pairs the words into entries and commits a cell only after its
ninth good word. A bad cell, or one that loses a write to a full FIFO, is
aborted, which takes the FIFO's write pointer back to the last commit, so
its entries are never published. Such drops cross to the core as toggles of
one signal. The port also counts credit pulses in a Gray count.

Credit pulses are not counted during a reset of either end of the count,
nor for a blank after it, when the fabric may still be returning credits of
the old pool. After a fabric reset the blank runs for 16 fabric cycles from
the local release, so it does not depend on the handshake round trip. A
clear that is still raised when that round trip must be over comes from the
line side, and the blank then runs for 10 cycles from its end. A pulse is
therefore counted from the seventeenth fabric cycle after the later release,
or from the twentieth when ``line_rst_n`` is released two or more fabric
cycles after ``fabric_rst_n``. The wait of 23 cycles (296 ns) that the
interface document sets covers both cases. The open flag
is registered together with the input flop, so the pulse of the last closed
cycle is never counted.

2.6 Decellizer
--------------

The decellizer collects the 5 entries of a cell, checks the header CRC and
sorts the cell by its header. Path 511 goes to the control unit, a data path
with sequence 7 is a structure cell, a data path with sequence 0 to 6 is a
data cell, and paths 336 to 510 are discarded, as is a cell on path 511
with a sequence other than 0. A control cell is held, and the receive FIFO
is not read, until the control unit asserts ``ctl_ready``, so every control
cell is answered exactly once. For a structure or data cell
it issues a read of the path's context, computes the window's byte count
from the window's first slot and justification, and issues a write of the
new cell group together with the store write of the payload. A structure
cell that shows lost cells leaves the store restart to the next data cell,
because the store restarts behind a landed cell.

Lost windows are shown by a sequence gap, or by a structure cell whose
window does not start at the expected slot, which covers runs of seven or
more lost cells that leave no sequence gap. Three more cycles count them,
whatever their number. The first finds the first slot of the next window
(from the structure cell, or 16 slots on per lost cell), the second its SPE
index (the slot less the V1 to V4 slots before it), and the third adds the
difference to the expected slot's index to the byte count, modulo the VT
size. A justification described for the first lost window moves the
expected slot's index by one. The counter pulses for the sequence gap run
alongside.

The table below gives the core cycles that a cell takes in the decellizer, from
the cycle in which its second FIFO entry is seen to its write, with the 3
cycles that the collector then takes to read the next header. One cell per
9 fabric cycles is 13.5 core cycles, so a structure cell with lost windows
and the data cell behind it (25 cycles) still keep up with the fabric at its
full rate.

==============================================  ===========
Cell                                            Core cycles
==============================================  ===========
data or structure cell                          12
structure cell with lost windows                13
data cell with lost windows                     15
==============================================  ===========

A fabric reset clears ``fabric_rx_fifo``, which can take a structure cell
with it. The decellizer then clears the cell group of every path, so each
path is sent as AIS-V until its next structure cell. The sweep starts when
the clear has ended and issues one blind cell group write every third
cycle, which leaves the byte operations enough issue slots, so the 336
paths take about 1,010 core cycles (8.7 us). Data and structure cells read
meanwhile are discarded, and control cells are executed, so that the FIFO
keeps draining. A clear during the context sweep after a core reset needs
no sweep of its own, and a clear during a sweep starts it again.

2.7 Egress context pipeline
---------------------------

``egress_context`` holds ``egress_context_0`` to ``_2`` (96 bits at word =
path) and ``elastic_store_0`` to ``_2``. Byte operations from the pointer
generator and cell operations from the decellizer share one pipeline of the
four stages below, with one issue per cycle. A cell operation wins the issue
slot when both are ready.

=======  ====================================================================
Stage    Action
=======  ====================================================================
issue    operation registered, context read on port A
access   macro read in progress
data     read data registered, forwarding, new field group computed
result   new word registered and written on port B to the own group only
=======  ====================================================================

The loop is three cycles from read to write-back, inside the four allowed.
The cell group (write pointer, byte count, V5 position,
expected sequence, next window phase and justification, structure and alarm
flags, restart and NDF requests) lies in ``egress_context_0`` and ``_1`` and
is written only by cell operations. The line group (read pointer, read
count, pointer value, justification and its spacing, NDF pending, AIS and
running state) lies in ``egress_context_2`` and is written only by byte
operations. An operation that issues one to three cycles after an older one
on the same path would read a stale word, and at three cycles its read meets
the older write on the same edge, where the macro gives no defined result.
It therefore takes the whole word from the newest such older result, held in
the result register and a two-deep history of written results, and writes
back only its own group.

A cell's payload is rotated into a window of three store words at the offset
of its first byte. The words drain into the bank in cycles that no byte read
claims, and a byte read searches the words not yet written, so a byte is
never read before the write of its cell lands. The byte operations issued in
the three cycles ahead of the cell operation skip the new words in their
search, and the first word waits one cycle, so that these operations read
the bank as it was before the cell.

2.8 Pointer generator and egress port
-------------------------------------

The pointer generator counts the egress frame (row, column, STS-1) and for
every byte decides its kind: transport overhead, path overhead, fixed stuff
or a VT slot. A VT slot becomes a byte operation, and its result follows the
pipeline into an 8-entry skid buffer in front of ``egress_fifo``. The
generator holds one credit per skid buffer entry, so only the synchronizer
round trip lies inside the FIFO's flow control, and it advances whenever it
holds a credit, which ties the egress frame rate to ``line_clk``. The frame
starts once the egress contexts have been cleared after reset.
``egress_port`` pops one entry per line cycle, adds odd parity and drives the
bus from flops placed at the pads.

The pointer and any justification are decided at the V1 slot, because V1
already carries the NDF and the inverted bits. The pointer is the distance
from the slot after V2 to V5, taken from the V5 position that the cells
gave and the path's read count, so V5 is placed exactly. The depth (write
pointer minus read pointer, 6 bits over 32 bytes) decides the
justification: above 20 negative and below 12 positive. A restart places the
read pointer 24 bytes behind the write pointer right after the cell that asks
for it has landed, so the store swings around a mean depth of 16 between
cells. A restart is asked for after lost cells, when a cell would overfill
the store, and by the first data cell of a path that is not running.

A path runs while it has structure without an alarm, is enabled, and has a
V5 position and read count that fit the VT size of its STS-1. The last
condition stops a path whose counts were kept under the other size after an
``sts_mode`` write, so every pointer sent lies inside the superframe. A path
that stops, underflows or restarts inside a superframe sends all ones up to
its next V1, even when a cell starts it again meanwhile, because a restart
moves the read pointer away from the pointer already sent. It keeps reading
unseen, so that the NDF pointer at that V1 is right. V2 still carries the
low byte of the word that V1 began.

2.9 Control unit and memory BIST
--------------------------------

The control unit takes control cells from the decellizer in arrival order,
executes each on the registers and hands one response to the cellizer. The
event counters take single-cycle pulses from the
core units and the fabric drop toggle through a synchronizer, saturate at
0xFFFFFFFF, and clear when read. The control unit drops ``ctl_ready`` from
the cycle in which it takes a control cell until its response has been
handed to the cellizer.

``memory_bist`` drives every macro through the BIST side of its wrapper
multiplexer. One set of request registers holds the element, address and
operation. Each macro has its own launch registers for the test enable
(about 150 multiplexer selects per macro), the data pattern and the mask,
and the copies are kept from being merged in synthesis. The read check takes
three registered steps, which summarise each read at the macro, register
the verdict of each macro between the macro and the center, and collect the
failing macros. The macros' own BIST ports are tied inactive.

A start raises ``hold`` in every request at once, and the units stop
issuing on it and sweep their contexts when it falls. The test enable, which
turns the wrapper multiplexers, rises five cycles after ``hold`` because the
first element waits three settle cycles. The last elastic store read of an
egress byte operation issued before the hold has then left its macro, so
no operation of a unit meets the turn. ``hold`` falls with the test enable.

3 Memories
==========

All 11 macros are the kit's and 512 words deep, with ``A_DLY`` and ``B_DLY``
tied to 1. Each sits in a wrapper that holds the functional and BIST input
multiplexer and registers the read data in the first flop after the macro,
with no logic in between. The table below gives the organisation.

========================  ==================================  ==========================================
Instances                 Macro                               Organisation
========================  ==================================  ==========================================
``ingress_context_0..2``  RM_IHPSG13_2P_512x32_c2_bm_bist     96 bits per path at word = path
``cell_assembly_0..1``    RM_IHPSG13_1P_512x64_c2_bm_bist     16 bytes per path at word = path
``egress_context_0..2``   RM_IHPSG13_2P_512x32_c2_bm_bist     96 bits per path, cell group in _0 and _1,
                                                              line group in _2
``elastic_store_0..2``    RM_IHPSG13_1P_512x64_c2_bm_bist     32 bytes per path, 4 words of 8 bytes
========================  ==================================  ==========================================

The two-port macros are read on port A and written on port B. An elastic
store byte of path ``p`` at store pointer ``q`` (5 bits) is in bank ``p mod 3``,
word ``(p div 3) * 4 + q[4:3]``, lane ``q[2:0]``, which uses 448 of the 512
words. The macros have no reset, and BIST leaves its patterns in them, so
the ingress and egress context words are cleared by a sweep of 512 core
cycles after every core reset and after every BIST run.

The slow-corner clock-to-output of these macros is 6.42 to 6.86 ns against
the 8.573 ns core period, which is why nothing but a flop follows the
macro. The read path is budgeted below.

============================================  ==========
Item                                          ns
============================================  ==========
Core period                                   8.573
Setup uncertainty                             -0.26
SRAM clock ahead of the register leaves       +0.80
Clock-to-output, worst                        -6.86
Derate of 5 % on it                           -0.34
Left for the wire and the capture setup       1.91
============================================  ==========

The capture flop's setup takes about 0.3 ns of what is left (estimate), and
the wire runs across the pin channel only.

4 Clocks
========

The three clocks are asynchronous to each other. The table below gives
their sources and limits.

==============  =============  ==========  ==========  =============  ==================================
Clock           Source         Frequency   Period      Setup / hold   Drives
==============  =============  ==========  ==========  =============  ==================================
``core_clk``    own pad        116.64 MHz  8.573 ns    0.26 / 0.05    processing, SRAMs, BIST
``line_clk``    ingress bus    77.76 MHz   12.86 ns    0.39 / 0.05    ingress, egress, fabric transmit
``fabric_clk``  fabric bus     77.76 MHz   12.86 ns    0.39 / 0.05    fabric receive
==============  =============  ==========  ==========  =============  ==================================

4.1 Trunks
----------

``core_clk`` and ``line_clk`` enter on the west. From the pad to the first
buffer level each trunk is routed at least double width on Metal4 and
Metal5, and its one-way charging current (C x V x f) stays under the derated
limit of section 9. The line clock trunk starts with a buffer at the pad and
runs east along the middle of the die, with branches to the ingress (west),
fabric transmit (north) and egress (east) port registers. ``fabric_clk``
enters on the south and drives only the receive port and its side of the
crossings.

4.2 Port registers
------------------

Registers on port paths must lie within 500 ps of their mean clock arrival
at every corner. The egress outputs must meet their 6.2 ns output budget at
every corner, which sign-off times with the pads and a 10 pF load. The
clock latency of the egress registers after the ``line_clk`` pin is a
reported figure, not a target. The table below gives the split of the
egress output budget that the plan started from, with an estimate of the
pad delay.

==================================================  ==========
Item                                                ns
==================================================  ==========
Line period                                         12.86
Outside setup (output budget)                       -6.20
Setup uncertainty                                   -0.39
Room inside the chip                                6.27
``sg13g2_IOPadOut30mA`` into 10 pF, 5 % derate      -4.39
Register clock-to-output                            -0.53
Left for the clock from the pin (estimate)          1.35
==================================================  ==========

The output registers therefore sit at their pads with nothing between Q and
the pad. The fabric transmit outputs have 12.86 - 5.2 - 0.39 = 7.27 ns of
room, of which the ``sg13g2_IOPadOut16mA`` pad takes 4.56 ns with the derate
and the register 0.53 ns, leaving 2.18 ns for the clock. The input ports have
6.87 ns (ingress) and 6.07 ns (fabric receive) of room after the outside
delay and the uncertainty. With a minimum input delay of 0, an input
register whose clock arrives later than its data at the fast corner fails
hold, so hold buffers are expected on the input paths.

4.3 SRAM clock advance
----------------------

The SRAM clock pins hang from the core tree 0.8 to 1.0 ns ahead of the
register leaves at the slow corner. The advance adds to the SRAM read path
of section 3 and covers the macros' input hold (DIN and BM 1.02 to 1.05 ns at
the slow corner, 0.34 ns at the fast corner, where the advance is about
half). Hold is checked at both corners.

4.4 Clock gates
---------------

Register banks with a common enable (FIFO entries, pipeline stages, queue
entries, BIST) are gated by ``clock_gate``, which wraps ``sg13g2_slgcp_1``. Its
test enable is ``scan_enable | test_mode``, so every gate is open in test.

The read side of a clock-crossing FIFO can still be taking a cell from its
entries while the write side's reset asserts. The entry that a write
selects and the full flag therefore come only from flops without an
asynchronous reset. These are the write pointers, which the clear zeroes
from the first write clock edge of the reset, and the write side's copy of
the read pointer. While the reset asserts, the write strobe can then enable
only the entry at the write pointer, and only while that entry is free. A
pointer cleared through asynchronous reset arcs would pass its decode
through other entries on the way to zero, ahead of the fall of the write
strobe.

4.5 Timing exceptions
---------------------

The functional mode has the timing exceptions below. Every other path is
timed in one cycle of its clock, and the port budgets of the interface
document count from the clock pin.

========================================  ==========================================  =============================================
Paths                                     Exception                                   Reason
========================================  ==========================================  =============================================
``bist_done``, ``bist_fail``              setup over 2 core cycles, hold on the       the 4 mA pads take about 10 ns into 10 pF,
                                          launching edge                              and neither output changes on consecutive
                                                                                      core cycles (RTL assertion)
``fabric_rx_data[7:0]`` to core and       max delay 25.72 ns (two fabric              with ``scan_enable`` at 0 these paths reach
line registers                            periods), no hold check                     only the scan data pins of the first flops
                                                                                      of chains 0 to 6 and carry nothing, and the
                                                                                      shift mode times them. The bound leaves room
                                                                                      for the delay cells that fix shift hold there
                                                                                      (one period was missed by 0.224 ns in run
                                                                                      release4)
reset pins                                max delay of one own-clock period, no       asynchronous assertion, synchronized release
                                          hold check
crossings between the three clocks        max delay 8.573 ns, no hold check           Gray pointers and synchronizers, bits kept
                                                                                      within one capture cycle of each other
========================================  ==========================================  =============================================

4.6 Clock trees
---------------

The clock tree stage builds each tree from its loads. The table below gives
its parts, from the pad to the clock pins.

=========================  ==============================================  ===========================
Part                       Structure                                       Cells
=========================  ==============================================  ===========================
Pad buffer and trunk       one buffer at each clock pad, trunk rule of     ``sg13g2_buf_16``
                           section 4.1 up to the first buffer level
Register trees             ungated flops of each clock, levels at most     ``sg13g2_buf_8`` levels,
                           250 um apart, leaves of at most 8 flops         ``sg13g2_buf_4`` leaves
                           within 60 um
Gated subtrees             one per clock gate, leaf groups of at most 8    ``sg13g2_buf_4`` leaves,
                           registers split by location, each leaf at its   ``sg13g2_buf_8`` root and
                           group's centre; a single leaf hangs on the      middle level
                           gate, more on a root buffer beside it, and
                           more than 8 on a middle level
Line port clocks           ingress and fabric transmit registers in        ``sg13g2_buf_8`` port
                           groups of at most 8 on the trunk or on the      buffers, ``sg13g2_buf_16``
                           line clock repeater; egress registers on two    repeaters
                           repeaters of their own on the trunk, each 0.9
                           of the way from the pad buffer to its
                           registers' centre
Line clock balance         tree levels that the parent net can take        ``sg13g2_dlygate4sd3_1``
                           within the fanout limit removed; a delay cell   ahead of each ingress
                           ahead of each ingress port buffer, a buffer     port buffer,
                           ahead of the fabric transmit port buffer on     ``sg13g2_buf_1`` ahead of
                           the trunk                                       the transmit one
Far clock loads            a buffer that drives a clock pin over 150 ps    the buffer's own cell
                           (placement estimates, slow corner) moves to
                           its loads if none is within 150 um, or gives
                           its far loads to a twin beside them
SRAM taps                  one buffer beside each SRAM's clock pins,       ``sg13g2_buf_2`` to
                           tapped for the advance of section 4.3           ``sg13g2_buf_16``
=========================  ==============================================  ===========================

A clock wire on Metal4 and Metal5 reads about 0.18 fF and 1.27 ohm per
micron at the slow corner (release 1.0's tree level nets over 300 um, 205
nets). 250 um of it adds about 45 fF and 10 ps, so each buffer is sized for
its load and not for the wire. A leaf of eight flops (22 fF of clock pins
and 30 to 40 fF of wire) gives ``sg13g2_buf_4`` a slew of about 110 ps at the
slow corner, and eight buffer inputs over 250 um give ``sg13g2_buf_8`` about
80 ps. ``sg13g2_buf_16`` takes 3.7 times the internal energy of
``sg13g2_buf_4`` for each edge and its input 4.6 times the capacitance, so it
is kept where delay matters more than power: the pad buffers, the line clock
repeater and the egress repeaters, which together take under 0.1 mW.

A clock gate's own subtree is built before the tree builder runs, which then
builds only the three register trees and treats each gate as a sink. The
gated flops of ``core_clk`` therefore arrive about 0.1 ns before the ungated
ones at the tree stage, where release 1.0's tree put them 0.24 ns before
(``runs/tree1.rst``). The SRAM clock pins stay 0.8 to 1.0 ns ahead of the
register mean, so the register tree's stem needs no added delay.

A gate's registers are not placed together, so a leaf group is split again
until its loads span at most 120 um. Without that limit, in run tree2
(``runs/tree2.rst``), the gated leaves spanned 205 um at the median, and the
route's twin stages left 9 clock pins over the slew limit and 4 drivers over
the fanout limit. That run's clock network took 8.77 mW of 71.06 mW at the
workload, against 20.00 of 82.54 mW in release 1.0.

The line clock is balanced at the tree, for the port register spread of
section 4.2, where stage 5_10 balanced it after the route until run tree2.
The tree builder's binary top levels of the line register tree and of the
tree of the line clock gates, behind which two thirds of the line registers
hang, are removed below the trunk's own loads where the parent net can take
the loads (five buffers, ``runs/tree3.rst``), each ingress port buffer takes
a delay cell ahead of it, and the fabric transmit port buffer on the trunk a
small buffer. The egress repeaters stand a tenth of the way back toward the
pad buffer, which shortens the trunk's longest wire. On the tree stage of
the release 1.1 run (placement estimates, slow corner, the sign-off's
arrival) the line mean is 1.645 ns and the ingress, egress and fabric
transmit registers lie 0.021, 0.447 and 0.421 ns from it, against 0.763,
0.516 and 0.621 ns on run trB's tree without these changes. Buffers whose
clock pins are slow on placement estimates because their loads are far are
moved or twinned at the tree too (five moves and four twins, largest clock
pin slew 188 ps at the slow corner against 366 ps), where stages 5_10, 5_12
and 5_15 did it after the route; those stages keep their rules for what
only the routed wires show.

5 Resets
========

Each clock has its own active-low reset pin (``core_rst_n``, ``line_rst_n``,
``fabric_rst_n``). Assertion is asynchronous and release passes a two-stage
synchronizer in the reset's own domain (``reset_sync``). A reset of one
domain raises a request on every crossing it touches (the four FIFOs and the
credit count) through ``reset_handshake``. The other side stops, drops any
partial transfer, finishes what it must finish and acknowledges, and both
sides stay clear until the request has been withdrawn and the
acknowledgement seen to fall. Every level is held until the far side has seen
it, so no pulse depends on the clock ratio. All three clocks must run while
any reset is asserted.

5.1 Effect of each reset alone
------------------------------

The table below lists what each reset does when it is asserted alone. The
SRAM contents are never cleared by a reset, and the context sweep of
section 3 follows every core reset.

==================  ===========================================================
Reset               Effect
==================  ===========================================================
``core_rst_n``      All core logic and registers return to their reset values.
                    The contexts are swept, so every ingress path starts in
                    LOP and every egress path sends AIS-V until structure
                    arrives, and sequence numbers restart at 0. FIFO contents
                    on the core side are dropped. The transmit port finishes
                    the cell it has started and then sends nothing until the
                    core queues cells again. Ingress bytes and received cells
                    are dropped until the crossings reopen, and ingress bytes
                    also until the sweep ends. Credits keep counting.
``line_rst_n``      The ingress, egress and fabric transmit ports and the line
                    side of their FIFOs clear. A cell on the fabric transmit bus
                    is cut off. Both ends of the credit count restart from zero.
                    The core drops a partial cell write to ``fabric_tx_fifo``
                    and any data cell not yet in it, and every path describes
                    its next window in a structure cell. The core stalls its
                    egress output until the crossings reopen, so the egress
                    bus resumes at an arbitrary frame position. Ingress bytes
                    are taken again from the next frame start, and every
                    STS-1 realigns.
``fabric_rst_n``    The fabric receive port and its side of ``fabric_rx_fifo``
                    clear, a partly received cell is dropped, and both ends of
                    the credit count restart from zero. A cell already started
                    on the fabric transmit bus is finished first. The egress
                    clears the structure of every path, which then sends
                    AIS-V until its next structure cell.
==================  ===========================================================

After a core or line reset each STS-1 is aligned again at the next frame
start, J1 and two H4 values, and each path returns to service with one NDF
or three identical pointers. At the egress a path is without structure
after a core or fabric reset, and its data cells are discarded until its
next structure cell arrives. Every flush that can lose a structure cell is
thus followed by a new description or by AIS-V, never by data placed under
an old V5.

5.2 Minimum reset length
------------------------

A reset must stay asserted until every other domain has seen the request,
finished what it must finish and cleared its side, and has returned the
acknowledgement. The domain in reset takes that acknowledgement in through
its own synchronizer once it is released. A two-stage synchronizer takes up
to 3 cycles of the receiving clock (2 stages and 1 cycle of phase). The
transmit port holds its acknowledgement to a core or fabric reset until the
cell it has started is out, up to 8 more line cycles. The slowest clock is
12.86 ns. The table below derives each minimum from the slowest crossing that
the reset touches.

.. list-table::
   :header-rows: 1
   :widths: 16 60 14

   * - Reset
     - Step (cycles of the clock named)
     - Time
   * - ``core_rst_n``
     - request reaches the transmit port through ``fabric_tx_fifo`` (3 line)
     - 38.6 ns
   * -
     - started transmit cell finished (8 line)
     - 102.9 ns
   * -
     - line side clears and acknowledges (1 line)
     - 12.9 ns
   * -
     - acknowledgement returns through the core synchronizer (3 core)
     - 25.7 ns
   * -
     - total
     - 180.0 ns
   * - ``line_rst_n``
     - request reaches the fabric end of the credit count (3 fabric)
     - 38.6 ns
   * -
     - fabric side clears and acknowledges (1 fabric)
     - 12.9 ns
   * -
     - acknowledgement returns through the line synchronizer (3 line)
     - 38.6 ns
   * -
     - total
     - 90.0 ns
   * - ``fabric_rst_n``
     - request reaches the line end of the credit count (3 line)
     - 38.6 ns
   * -
     - started transmit cell finished (8 line)
     - 102.9 ns
   * -
     - line side clears and acknowledges (1 line)
     - 12.9 ns
   * -
     - acknowledgement returns through the fabric synchronizer (3 fabric)
     - 38.6 ns
   * -
     - total
     - 192.9 ns

The other crossings that a reset touches have no cell to finish and take
at most 77.2 ns, within these figures. The specified minimum lengths are
rounded up from the totals, as the table below shows. Shorter pulses are not
specified. The Murphi link model (section 11) relies on the line and fabric
resets lasting until their flush is acknowledged, and on the fabric
returning no credit while either is asserted (rule L8).

================  ===========  ===========================
Reset             Minimum      Cycles of its own clock
================  ===========  ===========================
``core_rst_n``    200 ns       24 core cycles
``line_rst_n``    100 ns       8 line cycles
``fabric_rst_n``  200 ns       16 fabric cycles
================  ===========  ===========================

The interface document gives the resulting timing at the pins after the
release.

6 Modes
=======

The chip has the two sign-off modes listed below.

==========  ===============  =================  =====================================
Mode        ``test_mode``    ``scan_enable``    Clocks
==========  ===============  =================  =====================================
func        0                0                  as in section 4
shift       1                1                  every clock pin at 25 MHz (40 ns)
==========  ===============  =================  =====================================

In shift mode each clock pin carries the tester's scan clock and each chain
stays inside one clock domain, so no lockup latch is needed. ``test_mode``
takes every reset straight from its pin (bypassing the synchronizers), opens
every clock gate through its test pin and selects the scan outputs onto
``fabric_tx_data[7:0]``.

7 Test
======

7.1 Scan
--------

Full scan uses muxed-D flops (``sg13g2_sdfrbp``) in 8 chains that the flow
stitches: chains 0 to 5 in the core domain, 6 in the line domain and 7 in the
fabric domain. Chain ``n`` enters on ``fabric_rx_data[n]`` and leaves on
``fabric_tx_data[n]`` through ``scan_mux``. No chain ends on the first stage
of a synchronizer. Every output register is placed at its pad and must
drive little else, so the output registers of a chain are linked pad to
pad in ring order, one pad pitch apart, and the chain's own scan-out
register ends that run.

7.2 Memory BIST
---------------

``memory_bist`` runs March C- through port A of every macro, repeats it
through port B of the two-port macros, and then runs a masked-write pass.
The masked pass writes a background, writes its inverse under the bit mask
0x5555... and checks that only the enabled bits changed, then repeats with
the mask 0xAAAA.... It exists because March C- writes whole words and would
never see a bit-mask fault, while the cell assembly RAM and the egress
context depend on masked writes. The 18 march elements take 13,312 core
cycles for all macros in parallel, and with the launch and check stages a
run lasts 13,322 core cycles (about 114.2 us). The context sweep follows.
The run is started by ``bist_start`` or a control cell, and the result
appears on ``bist_done`` and ``bist_fail`` and in register ``bist_control``.
Operation is specified in the interface document, section 8.

7.3 Netlist checks
------------------

Scan shift, memory BIST and the reset state are checked on the netlist
written from the final database (``make netlist-checks``), because the
sign-off checks do not trace scan chains. The three benches run in Icarus on
the kit's cell models and the project's SRAM models. Their flop and latch
outputs are given a delay of 0.1 ns in a run-time copy of the cell models,
because with zero delay a flop behind more clock buffers takes the new value
of the flop before it. The table below gives what each check drives and
what it requires.

==================  ==========================================================  ============================================================
Check               Stimulus                                                    Requirement
==================  ==========================================================  ============================================================
``scan-shift``      ``test_mode`` and ``scan_enable`` at 1, resets at 1, all    every chain's output follows its input exactly L cycles
                    three clocks at 25 MHz, a flush of zeros, a walking one     later, L being the chain's flop count, before and after one
                    through 8 bytes and 64 random bits on each scan input       capture cycle with ``scan_enable`` at 0, which must leave
                                                                                some flop other than 0
``bist-netlist``    functional clocks, resets for 400 ns, ``bist_start`` 5 us   ``bist_done`` within 13,322 to 13,330 core cycles of the
                    later                                                       start pin, ``bist_fail`` at 0, both held for 600 cycles
``four-state``      functional clocks, resets for 400 ns, idle inputs for       no output other than the two data buses is X or Z at any
                    10 us                                                       edge of ``core_clk`` or ``line_clk`` after the release
==================  ==========================================================  ============================================================

The chain lengths are counted in the netlist by following the scan data
from each ``fabric_rx_data[n]`` pad through buffers to the next flop's
``SCD`` pin and on to the scan-out multiplexer. Every scan flop must be in
exactly one chain, and where the scan stage's log is present its lengths
must agree. The count from the pin to ``bist_done`` includes the start
synchronizer, since ``bist_done`` is already low after reset.
``make netlist-checks-cases`` runs the checks on four inputs made from the
good netlist, each of which must fail: chain 3 with the scan data of its
100th flop cut, the same flop with its scan enable tied low, a stuck output
bit in the model of ``elastic_store_1`` (``tests/cases/sram_stuck_bit.sed``)
and resets that are never asserted.

8 Floorplan
===========

8.1 Core and die size
---------------------

The core is square, and its side is set from the synthesized and
scan-inserted cell area so that (standard cells + macros) / (core -
keep-out) is 53 % after placement and before the clock tree. The table below
gives the first estimate.

==========================================  ===============
Item                                        Value
==========================================  ===============
Standard cells (estimate)                   0.61 mm2
Macros, 6 x 150,650 + 5 x 150,102 um2       1.654 mm2
Core less keep-out at 53 %                  4.272 mm2
Keep-out, 250 x 250 um                      0.0625 mm2
Core                                        4.334 mm2
Core side                                   about 2,080 um
Core to pads                                40 um
Pad depth                                   180 um
Bond pad                                    70 um
Seal ring offset                            70 um
Die side, 2,080 + 2 x 360                   about 2,800 um
==========================================  ===============

The longest pad side (south, 26 pads of 80 um, 2,080 um) fits the 2,160 um
between the corner cells with 80 um to spare.

8.2 Macro placement
-------------------

The macros are grouped near the interface they serve, and each pad group
enters the core through a macro-free corridor in the middle of its side. The
east edge holds no macro, so that every egress output register has rows
beside its pad. The IHP macros have all their signal pins on one long edge
and block Metal1 to Metal4, so pairs face each other across a shared pin
channel in which their capture and drive registers and BIST multiplexers are
placed. A channel is at least 120 um wide, with halos of at most 10 um on the
pin edges, sized so that its registers fill no more than 60 % of its rows.
Macros are never rotated by 90 degrees (R0, MX, MY and R180 only). The table
below gives the stacks.

========================  ================  ===============================================
Place                     Group             Stack from the core edge inward
========================  ================  ===============================================
northwest corner          ingress context   R0, channel, MX, then R0 with pins to the center
northeast corner          cell assembly     R0, channel, MX
southwest corner          elastic store     MX, channel, R0, then MX with pins to the center
south edge, west of the   egress context    MX, channel, R0, then MX with pins to the center
keep-out
========================  ================  ===============================================

The context macros measure 685 x 220 um and the single-port macros
784 x 191 um. Ingress data flows from the west corridor through the demapper
and pointer interpreter (northwest) to the cellizer (northeast) and the
fabric transmit port in the north corridor. Egress data flows from the south
corridor, between the elastic stores and the egress contexts, through the
decellizer to both groups, then through the pointer generator to the egress
port along the east edge. Control, configuration and BIST sit in the
center. Rows fill every space that is not a macro, halo or keep-out.

8.3 Keep-out
------------

The 250 x 250 um process monitor keep-out is the core's southeast corner. It
holds no cell, macro or signal wire on any layer, and only the TopMetal grid
crosses it. The three south pads nearest to it are supply pads.

9 Power grid, IR drop and electromigration
==========================================

The grid uses TopMetal1 (vertical) and TopMetal2 (horizontal) straps and a
core ring on both, Metal5 straps across the macros to reach their Metal4
supply pins, and Metal1 followpins in the rows. Signals use Metal1 to
Metal5. Power and IR are analysed at the slow corner (1.08 V, 125 C), with
the activity of the full-load workload.

The ring's VDD and VSS lines are 10 um wide on each layer and 5 um apart,
with the inner line 4.5 um outside the core, so the outer line ends 29.5 um
outside it, within the 40 um between core and pads. Beside a TopMetal2 line
wider than 5 um over a parallel run of more than 50 um the kit's spacing is
5 um (rule TM2.bR), and the ring's north and south sides are such runs.
The kit's KLayout deck, which the sign-off runs, gives no TM2.bR marker
where both lines are wide, so ``make check-topmetal2`` measures the rule on
the final GDS (section 12).

The requirement of 2 % drop at 1.25 times the full-load power becomes a
limit at the workload's own power, because the drop is linear in current:
2 % / 1.25 = 1.6 % of 1.08 V, which is 17.3 mV per rail. The chip is signed
off as one level, so the whole limit is its own.

Interconnect lifetime falls with temperature and with narrower lines
(Ceric and others, Review: Modeling Methods for Analysis of Electromigration
Degradation in Nano-Interconnects, section Theoretical Background), so the
current limit is derated. Every strap, rail and via must stay under 70 % of
a derated limit that is 60 % of the LEF figure, at 1.25 times the full-load
current. At the workload's own current this is 0.7 x 0.6 / 1.25 = 0.336
times the LEF's DCCURRENTDENSITY, as the table below gives per layer.

===============  ================  ==========================================
Layer            LEF limit         Allowed at the workload
===============  ================  ==========================================
Metal1           1 mA/um           0.336 mA/um (0.148 mA in a 0.44 um rail)
Metal2..Metal5   2 mA/um           0.672 mA/um
Via1..Via4       0.4 mA per cut    0.134 mA per cut
TopVia1          1.4 mA per cut    0.470 mA per cut
TopMetal1        15 mA/um          5.04 mA/um
TopVia2          10 mA per cut     3.36 mA per cut
TopMetal2        16 mA/um          5.38 mA/um
===============  ================  ==========================================

The binding places are the via stacks above the macros' supply pins and the
rails of dense flop rows. With five pads per rail, each supply pad feeds the
ring at its own position, which is where sign-off feeds each supply net.

10 Decisions
============

The decisions below change the first plan. Each came from a fault found in
the plan review (Trunkfish-VTSAR design review).

* Payload windows are 16 slots aligned to a running slot count, not 16 bytes
  from a start offset. Their bounds do not move with justifications, and the
  egress derives the number of valid bytes from the window's first slot and
  its justification.
* Structure cells carry the data path number with sequence 7, so the fabric
  routes them with the path's data cells. Control and response cells use
  path 511 with sequence 0.
* The egress pointer is computed from the store's read count and the V5
  position carried by the cells, so V5 is placed exactly without a stored
  offset.
* On a sequence gap the egress stores no fill. It counts the valid bytes of
  the lost windows, restarts the store at a mean depth of 16 and sends the
  new V5 position with NDF, because a 32-byte store cannot take the fill of
  several lost cells.
* BIST adds a masked-write pass after March C-, because March C- never
  exercises the bit masks on which the design depends.
* FIFO storage has no reset. On a core reset the transmit port finishes the
  cell it has started from storage before it acknowledges, and the core
  writes nothing until the acknowledgement.
* ``CDC_FIFO_DEPTH`` is 8, 16 or 32, and the fabric FIFOs carry two words
  per entry so that a whole cell fits at depth 8.

11 Murphi models
================

Two Murphi models are checked with Rumur on 2 threads (``make model``), and
the full description is kept with them in ``model/README.rst``. The fabric
link model follows cells, credits and flushes from the cellizer of one chip
to the egress of another, one transfer at a time. The egress pipeline model
follows the egress context loop one core clock at a time. The sizes are cut
to the smallest at which the requests of interest can meet, and the results
of the last run are given below.

====================  =========================================  ==========================  ===========  =======  =======================
Model                 Checks                                     Size against the chip       States       Time     Result
====================  =========================================  ==========================  ===========  =======  =======================
``fabric_link``       credits never exceeded or counted twice,   pool 2 (8), 2 cells in      3,575,904    57.1 s   no error, liveness
                      whole and unmixed cells, no data under a   the transmit FIFO, 2                              proved
                      stale structure, every loss seen in the    entries per cell (5),
                      sequence, data keep flowing                sequence modulo 3 (7),
                                                                 1 data path (336)
``egress_pipeline``   each operation sees the newest line and    2 paths, store of 4 bytes   3,391,008    41.9 s   no error
                      cell group, a colliding read is never      (32), cells of 2 bytes
                      used, a byte read sees its cell's write,   (16)
                      depth in range, no pending-write overflow
====================  =========================================  ==========================  ===========  =======  =======================

Every rule that the models forced has a seeded variant that removes it, and
each variant must fail. All ten fail as intended: with forwarding off
(R5) the pipeline model fails in 171 states, with two forwarding sources
instead of three in 517, and with the pending-write search off in 453,
where a byte read comes before its cell's write has landed. The seven link
variants fail in 232 to 2,191,895 states. The rules are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Rule
     - Statement
     - Where
   * - L1
     - a dropped payload makes its path describe its next window in a
       structure cell, because seven drops in a row would wrap the
       sequence unseen
     - pointer interpreter, section 2.3
   * - L2
     - after a flush of ``fabric_tx_fifo`` by a line reset every path
       sends a structure cell before its next data cell
     - pointer interpreter and cellizer, sections 2.3 and 2.4
   * - L3
     - after a flush of ``fabric_rx_fifo`` every path is without
       structure at the egress and is sent as AIS-V until its next
       structure cell
     - decellizer, section 2.6
   * - L4
     - a side keeps its last view of the other side's pointer or credit
       count until it acknowledges the flush, and both restart from zero
       at the acknowledgement
     - ``cdc_fifo`` and the credit count, section 5
   * - L5
     - on a core reset the transmit port finishes its started cell before
       it acknowledges, and the core writes nothing before that
     - section 5.1
   * - L6
     - a fabric reset clears the credits of the line side too, under the
       handshake
     - section 5.1
   * - L7
     - after a line or fabric reset the fabric returns one credit per
       free buffer, counting a cell that it is receiving as holding one
     - interface document, section 5.2
   * - L8
     - the line and fabric resets last until the flush is acknowledged,
       and the fabric returns no credit while either is asserted
     - section 5.2
   * - E1
     - a store restart is a toggle in the cell group, answered by the
       next byte operation, which alone writes the read pointer
     - section 2.8
   * - E2
     - forwarding takes the result register and two written results,
       newest first
     - section 2.7
   * - E3
     - byte reads search the pending cell writes
     - section 2.7
   * - E4
     - whole-word write-back would also pass with complete forwarding, so
       the mask is kept but forwarding is what keeps the loop correct
     - section 2.7
   * - E5
     - a cell that would overflow the store asks for a restart
     - section 2.8
   * - E6
     - two pending cell writes are enough at the chip's issue rates
     - section 2.7

Note that with L1 to L3 every lost cell starts a new description, so the
egress meets a sequence gap only through errors on the receive link. A run
of seven or more errored cells of one path is then seen only at the path's
next structure cell, at the latest with its rotation 16 superframes later.

The models leave out the points below, which are left to the testbench.

* The link model has one data path and control cells. With two data paths
  the safety checks found no error in 197.9 million states (30 minutes on 2
  threads), and the liveness proof was stopped, so two-path liveness is not
  checked.
* One reset or flush at a time, and the flush handshake as one request and
  one acknowledgement without synchronizer delays.
* One control cell in flight, and a fabric that holds delivery while the
  receive FIFO is full.
* Parity, framing, header CRC, payload bytes, alarms and the V5 position
  itself, and in the pipeline model the expected sequence, pointer value,
  justification and counts, which travel in the same two groups as the
  fields kept.
* In the pipeline model an underflow has no later restart, and the three
  store banks are one port.

12 Status of verification
=========================

The back end is built from the RTL of commit ``c82b005``, which repairs nine
defects of release 1.0's RTL (``runs/defects1.rst``). Every bench run passes
on it, with coverage and mutants above their limits. A later RTL change
needs a reason from a report, a review finding or a failing test.

The checks that have been run are listed below with their latest result.
Bench runs are named by their ``+test=`` plusarg, flow runs by the names of
their run records, and timing is at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 46

   * - Check
     - Tool
     - Run or commit
     - Result
   * - bench: ``workload``, ``vc12``, ``pointer_events``, ``control_faults``,
       ``resets +seed=1``
     - Verilator, sign-off bench step
     - ``02f3e74``
     - passes, 5 of 5 in about 24 s, 336 paths carried in VT1.5 and 252
       in VC-12
   * - bench, same runs with the model cases, a 660 us credit stall, lost
       justified windows and withheld frame starts
     - Verilator, sign-off bench step
     - after ``7eaadc1``, lost windows counted by first slot
     - passes, 5 of 5, 336 paths carried in VT1.5 and 252 in VC-12. The
       runs simulate 16.9 ms and took 87 s of CPU time in all, over the 40 s
       that the sign-off's bench check asks for, which it notes without
       failing
   * - bench: the ten runs of ``make bench``, adding ``window_relocation``,
       ``receive_reset``, ``credit_pools``, ``egress_store`` and
       ``bist_traffic`` to the five above
     - Verilator, ``make bench`` and the sign-off bench step
     - ``c82b005``
     - passes, 10 of 10 in 103 s (``make bench``), and 15 of 15 items of
       the sign-off bench step in CI, with 88 s of simulation in all
   * - every path justifying in one superframe at full load
     - Verilator, ``make bench-justify``
     - ``c82b005``
     - passes at ``CDC_FIFO_DEPTH`` 8 and 32, no payload dropped
   * - seeded RTL faults: no justification in the first lost window, a gap
       of five lost cells counted short, bytes used ahead of the first
       frame start
     - Verilator, ``make bench-faults``
     - after ``7eaadc1``
     - each fails its run (``pointer_events``, ``control_faults``,
       ``resets``)
   * - ``cdc_fifo`` entry enables at a write-side reset whose handshake
       request rises 0.1 to 3 ns after the FIFO's own flops are reset
     - unit bench, ``make bench-fifo``
     - 300 trials at depth 8 and at depth 32
     - passes, no entry enabled other than the one at the write pointer or
       while it holds an unread word, and every word of the cell being
       read intact
   * - ``workload`` and ``vc12`` at ``CDC_FIFO_DEPTH`` 8 and 16
     - Verilator, ``make bench-depth``
     - after ``7eaadc1``
     - pass
   * - coverage
     - sign-off, ``-j 8``
     - ``c82b005``, CI
     - passes, 98.2 % of lines and 97.0 % of branches
   * - mutants
     - sign-off, ``-j 2``
     - ``c82b005``
     - passes, 29 of 30 and 18 of 20 control mutants. The first survivor
       inverts the clock of entry 16 of ``fabric_tx_fifo``, whose inputs
       come from flops and hold through the cycle, so the entry takes the
       same word half a cycle early and no zero-delay simulation can tell it
       apart. The second makes ``second_op`` of ``memory_bist`` toggle
       while no element steps, which changes only the mask sent to the
       macros in cycles without a read or write, so no output can show it.
       The third lets ``fabric_rx_port`` write the bad words of a received
       cell into ``fabric_rx_fifo``. They go only to entries past the
       committed pointer, which the abort of the cell takes back before
       they are published, so the read side never takes them
   * - fabric link model
     - Rumur
     - ``make model``
     - passes, 3,575,904 states in 57.1 s, liveness proved with one data
       path
   * - egress pipeline model
     - Rumur
     - ``make model``
     - passes, 3,391,008 states in 41.9 s
   * - seeded model variants
     - Rumur
     - ``make model``
     - each of the ten fails as intended, forwarding off in 171 states
       (R5), pending-write search off in 453 states (early read), the
       seven link faults in 232 to 2,191,895 states
   * - BIST masked pass
     - unit bench of ``memory_bist``
     - not recorded
     - passes, an ignored mask bit that March C- alone misses is found
       (fail mask 0x718, first in element 14)
   * - BIST at the chip pins
     - ``control_faults``
     - ``02f3e74``
     - passes, run by pin and by register
   * - floorplan check
     - flow
     - place4
     - passes (macros, keep-out, pin sides, 8 chains)
   * - placed timing with planned latencies
     - OpenROAD
     - place4
     - passes, WNS core +0.561 ns, line +0.178 ns, fabric +4.897 ns,
       egress outputs +0.178 ns, fabric transmit +0.246 ns, utilization
       53 %
   * - clock tree
     - OpenROAD
     - cts1
     - fails, core -0.141 ns and line -0.010 ns (2 endpoints each), hold
       passes at both corners, egress register clock 1.34 ns from the pin
       against 1.1 ns, 3 of 11 SRAM clocks outside 0.8 to 1.0 ns
   * - global route
     - OpenROAD
     - grt2
     - fails, core -0.176 ns on the BIST status outputs, line +0.056 ns,
       fabric +3.895 ns, hold +0.030 ns, no overflow and no antenna
       violation
   * - routed timing, extracted
     - OpenROAD, OpenRCX
     - route1, eco3
     - fails, eco3 core -0.064 ns at 8 endpoints, line +0.082 ns, fabric
       +3.855 ns, hold +0.004 ns at both corners, no router violation, 17
       nets over the antenna limit, egress register clock 1.28 ns from the
       pin against 1.1 ns, utilization 56 % of the core less the keep-out.
       The netlist predates the latest ``decellizer`` and ``vtsar_core``
       changes

   * - scan shift, memory BIST and four-state reset on the netlist
       (section 7.3)
     - Icarus 13, kit cell models
     - ``6_final.odb`` of release2 (frozen RTL)
     - passes, 8 chains of 989 (5), 987, 540 and 1,207 flops shift out
       after exactly their length, ``bist_done`` 13,323 core cycles after
       the start pin with ``bist_fail`` at 0, no unknown control output in
       10 us after the resets. The four bad inputs failed as intended on
       run3's netlist
   * - whole sign-off run
     - ``signoff run``
     - release2
     - 22 checks pass (timing corners, parasitics, SDC, exceptions,
       structure, equivalence, RTL match, gate-level simulation, antenna,
       placement, grid, macros, power 83.0 mW, IR 0.72 % and 0.64 %);
       slack fails on one output (-0.053 ns) and one scan input in shift
       mode (-0.348 ns, fast), electrical on 49 pins, clocks on the line
       port register balance (0.864 ns from the clock's mean) and on the
       clock pin slew at typical (210 ps); DRC and LVS had not ended
   * - sign-off timing after the buffer ECO
     - ``signoff run --only``
     - release3
     - one capacitance miss, output setup -0.027 ns, shift hold -0.331 ns,
       clocks as in release2
   * - whole sign-off run after the clock ECO
     - ``signoff run``
     - release4
     - DRC clean with every density window filled, LVS 26 of 26 items, IR
       0.72 % and 0.63 %; open on output setup (-0.020 ns, ``bist_done``),
       2 capacitance pins (301.5 fF) and 4 clock pins at 201 ps (typical)
   * - whole sign-off run after the trim, repair and slew ECO stages
     - ``signoff run``
     - release6
     - every check passes but the clock slew of one register at typical
       (196 ps, the reset synchronizer's second stage) and the ``tool:``
       routing row: slack in both modes at all corners, electrical,
       DRC clean, LVS 26 of 26 items, IR 0.72 % and 0.63 %, power
       82.65 mW, gate-level simulation, RTL match, mutants
   * - whole sign-off run of the committed flow's layout
     - ``signoff run``
     - release7
     - SIGNOFF OPEN, open only on the ``tool:`` routing row and the run
       record: setup +0.015 ns, hold +0.035 ns (fast), line port registers
       within 0.436 ns of the mean, clock slew 130 ps at worst (typical),
       DRC clean, LVS 26 of 26 items, IR 0.72 % and 0.63 %, power
       82.66 mW, gate-level simulation, RTL match, mutants
   * - whole sign-off run of a clean ``make signoff`` at 14 threads
     - ``make signoff``, ``signoff run``
     - release8
     - SIGNOFF OPEN on the ``tool:`` routing row and three pending rows:
       output setup -0.100 ns (``bist_fail``), one slew pin (0.639 ns) and
       one capacitance pin (308.9 fF); DRC clean, LVS 26 of 26 items, IR
       0.72 % and 0.63 %, power 82.70 mW, the rest pass
   * - whole sign-off run of the release layout (release8 with stage 5_17)
     - ``make signoff SIGNOFF_ARGS=--record``, ``signoff run``
     - release9
     - SIGNOFF OPEN, open only on the ``tool:`` routing row: setup
       +0.018 ns (registers) and +0.015 ns (outputs), hold +0.051 ns
       (fast), no electrical miss, port registers within 0.436 ns of their
       clock's mean, clock slew 131 ps at worst (typical), DRC clean, LVS
       26 of 26 items, IR 0.71 % and 0.63 %, power 82.68 mW, gate-level
       simulation, RTL match, mutants
   * - whole sign-off run of the flow with antenna repair in its last two
       ECO stages (``1077b5d`` on release8's results up to the route)
     - ``make signoff``, ``signoff run`` (the kit's main and density DRC
       rules; the extra rules left out, as in a release run)
     - release10
     - SIGNOFF OPEN, open only on the ``tool:`` routing row: setup
       +0.107 ns (registers) and +0.023 ns (outputs), hold +0.044 ns
       (fast), no electrical miss, port registers within 0.436 ns of their
       clock's mean, clock slew 134.8 ps at worst (typical), DRC clean, LVS
       26 of 26 items, IR 0.72 % and 0.63 %, power 82.65 mW, record 19 of
       19, gate-level simulation, RTL match, mutants
   * - one uninterrupted ``make signoff`` of ``5bb04db`` from a clean
       checkout at 14 threads (4 h 01 min; ``runs/release11.rst``)
     - ``make signoff``, ``signoff run`` (main and density DRC rules)
     - release11
     - SIGNOFF OPEN, open only on the ``tool:`` routing row, with
       release10's figures (its databases equal release10's byte for
       byte), the bench in 79 s; ``make`` ends with status 2 on the clock
       target and clock trunk own checks
   * - one uninterrupted ``make signoff`` of ``6deba8a`` from a clean
       checkout at 14 threads (3 h 40 min; ``runs/release12.rst``)
     - ``make signoff``, ``signoff run`` (main and density DRC rules)
     - release12
     - SIGNOFF FAIL: setup -0.006 ns at ``cell_result_word[77]`` (slow),
       one Metal2 spacing marker at a widened trunk end (routing and DRC
       M2.b), and the ``tool:`` routing row; netlist checks 3 of 3, own
       checks 0 of 5 failed, views 0 of 5 failed
   * - ``92caf06``'s stages from 5_16 on release12's databases, then
       ``make signoff`` (``runs/settle1.rst``)
     - ``make signoff``, ``signoff run`` (main and density DRC rules)
     - settle1
     - SIGNOFF OPEN, open only on the ``tool:`` routing row: setup
       +0.050 ns (registers) and +0.067 ns (outputs), hold +0.023 ns
       (fast), no electrical miss, port registers within 0.448 ns of their
       clock's mean, clock slew 144.2 ps (typical), DRC clean, no router
       marker, LVS 26 of 26, IR 0.71 %, power 82.54 mW; netlist checks 3 of
       3, own checks 0 of 5 failed, views 0 of 5 failed. Not a clean run
       in one piece
   * - release 1.0: one uninterrupted ``make signoff`` of ``ae3feb2`` from
       a clean checkout at 14 threads (3 h 55 min;
       ``runs/release-1.0.rst``)
     - ``make signoff``, ``signoff run`` (main and density DRC rules),
       ``make drc-extra`` (the extra rules)
     - release-1.0
     - SIGNOFF OPEN, open only on the ``tool:`` routing row, with
       settle1's figures (its ``6_final.odb`` equals settle1's byte for
       byte), the bench in 63 s, ``lock`` 2 of 2; netlist checks 3 of 3,
       own checks 0 of 5 failed, views 0 of 5 failed, ``make views-cases``
       6 of 6 bad inputs caught; ``make drc-extra`` on its GDS passes 3 of
       3 items (863 rules and density, 5,352 s at 4 threads)
   * - clock trees built from their loads: one uninterrupted ``make
       signoff`` of ``161445e`` from a clean checkout at 14 threads (3 h
       37 min; ``runs/tree2.rst``)
     - ``make signoff``, ``signoff run``
     - tree2
     - SIGNOFF FAIL on fanout (4 pins, gated subtree buffers at 12 and 10
       loads) and clock pin slew (235.2 ps at typical, 9 pins), both listed
       pending, and the ``tool:`` routing row: setup +0.082 ns (registers)
       and +0.057 ns (outputs), hold +0.042 ns (fast), clock network
       8.77 mW, power 71.06 mW, DRC clean, LVS 26 of 26; netlist checks 3
       of 3, own checks 0 of 5 failed, views 0 of 6 failed. The fix is
       judged at the global route only (run trB)
   * - line clock balance and far clock loads at the tree: one ``make
       signoff`` of ``0c1d63e`` from a clean checkout at 14 threads,
       continued from stage 5_9 on ``e1ed30d`` (``runs/tree3.rst``)
     - ``make signoff``
     - tree3
     - tree stage: ingress, egress and fabric transmit registers 0.021,
       0.447 and 0.421 ns from the line mean, largest clock pin slew 188 ps
       (placement estimates, slow), 9.08 mW; global route without overflow;
       ``line_clk`` setup +0.075 ns on the extraction of stages 5_4 to
       5_9. Not yet at sign-off at this record
   * - the repaired RTL: one uninterrupted ``make signoff`` of ``c82b005``
       from a clean checkout at 14 threads (4 h 8 min;
       ``runs/repair1.rst``)
     - ``make signoff``, ``signoff run``
     - repair1
     - SIGNOFF FAIL only on the two pending rows under which nothing failed
       any more (fanout and clock pin slew), and open on the ``tool:``
       routing row: setup +0.061 ns (registers) and +0.048 ns (outputs),
       hold +0.050 ns (fast), no electrical miss, clock slew 109.5 ps,
       port registers within 0.439 ns, clock network 8.64 mW, power
       70.84 mW, IR 0.52 %, DRC clean, LVS 26 of 26; netlist checks 3 of
       3, own checks 1 of 5 failed (clock targets), views 0 of 6 failed
   * - the core ring at 5 um spacing, trunk diodes at the global route and
       the output repairs of stage 5_17: ``make signoff`` of ``6583510``
       from stage 5_17 on run ring2's databases (``runs/ring.rst``)
     - ``make signoff``, ``signoff run``
     - ring3
     - SIGNOFF OPEN, open only on the ``tool:`` routing row: setup
       +0.140 ns (registers) and +0.021 ns (outputs), hold +0.051 ns
       (fast), no electrical miss, clock slew 111.9 ps, port registers
       within 0.414 ns, clock network 8.64 mW, power 70.85 mW, IR 0.52 %,
       DRC clean, LVS 26 of 26; netlist checks 3 of 3, own checks 1 of 6
       failed (clock targets, one pin), views 0 of 6 failed. Runs ring1
       (``66db9e9``) and ring2 (``e9d4fd4``) before it missed output setup
       by 0.048 and 0.014 ns
   * - TopMetal2 space beside wide lines (rule TM2.bR)
     - ``make check-topmetal2``, ``make case-topmetal2``
     - ring1, ring3; the ring at 2 um on ring1's ``2_4_power.odb``
     - 0 markers on the final GDS of ring1 and ring3; 2 markers, at
       (1438.56, 347.38) and (1438.56, 2532.98), on the ring at 2 um, where
       the kit's deck gives none; the case's two breaking pairs both named
   * - supply electromigration
     - ``make check-supply-em``
     - release12, settle1, release-1.0 (release6 to release11 at 0.868)
     - passes, 0.867 of the limit at worst (Metal1 followpin of VSS)
   * - clock targets and trunks
     - ``make check-clock-targets``, ``make check-clock-trunks``
     - release12, settle1, release-1.0 (failed in release6 to release11)
     - pass: all 17 SRAM clock pins 0.827 to 0.944 ns ahead (0.8 to
       1.0 ns), every trunk net at double width with its charging current
       under the limit; the egress register latency (1.273 ns) is reported
       with no target. Up to release11 the cell assembly SRAM clocks were
       1.079 ns ahead and the trunks narrow at the pin tapers and on the
       egress repeaters' nets
   * - clock targets and trunks of the repaired RTL
     - ``make check-clock-targets``, ``make check-clock-trunks``
     - repair1
     - clock targets fail: 4 of 17 SRAM clock pins 0.568 to 0.717 ns ahead
       (``cell_assembly_0`` and ``_1``, ``ingress_context_1``), the other
       13 at 0.833 to 0.905 ns; egress registers 1.324 ns after the pin.
       Trunks pass
   * - clock trunks after stage 5_18
     - ``make check-clock-trunks``, ``signoff run --only routing,drc,antenna``
     - trunk2 (stage 5_18 on release10's ``5_17_eco_last.odb``)
     - trunk check passes with no narrow segment; routing, DRC and
       antenna pass (``runs/trunk1.rst``); in the whole runs release12,
       settle1 and release-1.0 the trunk check passes too
   * - SRAM clock advance of the changed flow
     - ``make check-clock-targets`` on the ECO stages
     - closure1
     - cell assembly SRAMs 0.911 and 0.913 ns ahead; elastic_store_0 and 2
       and ingress_context_2 late at 0.797, 0.775 and 0.670 ns after the
       trim's tap moves, fixed in the trim since (``runs/closure1.rst``)
   * - signal layers
     - ``make check-signal-layers``
     - release11's layout, release12, settle1, release-1.0
     - passes, every signal and clock wire and via on Metal1 to Metal5,
       only the 72 bond-pad port pins above
   * - hand-off views
     - ``make views``
     - release11's layout, release12, settle1, release-1.0
     - 5 of 5 read-backs pass: LEF, GDS, netlist with SPEF and SDC within
       1 ps of sign-off's slacks, Liberty models within 2 ps of the
       netlist, pinout table
   * - scan shift, memory BIST and four-state reset on the netlist
     - Icarus 13, kit cell models
     - ``6_final.odb`` of release6 to release12, settle1 and release-1.0
     - pass, as on release2

The checks below have not been run to a verdict.

* Liveness of the link model with two data paths.

13 Implementation flow
======================

Release 1.0 (commit ``ae3feb2``) is built by ``flow/flow.mk``: synthesis
in ORFS, then the project's own OpenROAD stages for floorplan, pad ring,
macros and grid (2_1 to 2_4), placement and scan (3_1 to 3_3), clock trees
and shift hold (4_cts, 4_2), global and detailed route (5_1, 5_2), fourteen
ECO stages (5_3 to 5_17, without 5_14), the trunk stage 5_18 and the final
stage with GDS, seal ring and fill. The table of section 13.1 gives
release11's layout, the one that the stages were judged on; section 13.2
lists the changes since.

13.1 Post-route ECO stages
--------------------------

Each ECO stage reads the database of the stage before it, extracts it as
sign-off does (from 5_4 on in an OpenROAD session of its own), makes its
changes and legalizes only the changed cells, with every other cell locked.
The nets of those cells, and from 5_5 on the ten double-width trunk nets,
lose their wires and are routed again by an incremental global route and a
detailed route of the whole die. A stage therefore costs about 7 minutes at
14 threads even when it changes nothing (5_14 took 7.6 minutes). Stage 5_3
removes every signal wire after its repair and routes the die again.
Antennas on the detailed route are repaired only in 5_16 and 5_17, and the
stages before them count the nets and leave them. In release11 the fifteen
stages took 142.1 minutes and 17 detailed routes (``runs/release11.rst``).

The table below gives, for each stage, the class of miss that it fixes, its
changes in release11, the cause of the class and whether that cause can be
removed before routing. The counts are read from release10's logs, whose
databases equal release11's byte for byte, and were checked against those
databases instance by instance. Delay cells are counted in the databases,
because the hold repair's own summary line counts fewer in 5_5, 5_11 and 5_13
(27, 16 and 8). Timing figures are at the slow corner for setup and at the
fast corner for hold, as each stage read them before its changes.

.. list-table::
   :header-rows: 1
   :widths: 11 17 25 25 22

   * - Stage
     - Class
     - Changes in release11
     - Cause
     - Before routing
   * - 5_3 ``eco.tcl``, 18.9 min, 1 route of every signal net
     - Setup, hold, slew, load and fanout on the first extraction, SRAM and
       port clock trim, antennas at the global route
     - 81 hold delay cells, 16 cells sized up and 5 pin swaps for setup,
       22 buffers and 5 resized cells from ``repair_design``, 7 SRAM clock
       buffers resized, 2 delay cells ahead of SRAM clock buffers and 2
       buffers moved to another tap, 7 port clock buffers resized, 11
       diodes and 16 jumpers
     - The placement and global-route estimates (``setRC.tcl``, with a
       tenth of the LEF's via resistance and no capacitance scale) are
       optimistic, and wires round the SRAM strips run longer than
       estimated. The first extraction reads core setup at -1.621 ns (68
       endpoints) where the global route read -0.344 ns (3). The 12 fanout
       misses are nets over 8 loads only when the SRAM pin diodes of
       ``grt.tcl`` are counted
     - Routed wire lengths, coupling and SRAM clock pin arrivals are known
       only after the detailed route. The fanout misses are a pre-route
       cause, because the diodes are added after placement's
       ``repair_design``
   * - 5_4 ``eco_size.tcl``, 9.7 min, 1 route
     - Slew and load after the full route, setup by sizing, SRAM clock
       trim, egress register clock
     - 27 drivers to their largest size, 4 buffers and 1 resized cell from
       ``repair_design``, 4 SRAM clock buffers resized, 11 egress registers
       moved from 2 port clock buffers (removed) to one new repeater, 5
       cells sized up for setup
     - 5_3 repairs on its first extraction and then routes every net
       again, and its ``repair_design`` sizes new buffers on wire-load
       models (EST-0027). Core setup read -0.945 ns (64 endpoints). The
       egress registers must see their clock within 1.1 ns of the
       ``line_clk`` pin, and the port clock buffer level cost 0.2 ns on
       placement estimates
     - The sizing follows 5_3's route. The egress repeater is a clock tree
       structure and can be built in ``cts.tcl``
   * - 5_5 ``eco_hold.tcl``, 8.4 min, 1 route
     - Hold, functional and shift values
     - 87 delay cells (91 endpoints)
     - 5_3's full route after its hold repair, and 5_4's larger drivers.
       Core hold read -0.076 ns (26 endpoints)
     - Hold at the fast corner follows the routed wires. A larger hold
       margin before routing pads every scan chain link near zero (a shift
       margin of 0.2 ns put in 6,086 hold buffers)
   * - 5_6 ``eco_setup.tcl``, 8.0 min, 1 route
     - Setup, slew and load by sizing
     - 3 drivers to their largest size, 5 cells sized up
     - 5_4's buffers, sized on wire-load models, and 5_5's delay cells.
       Core setup read -0.536 ns (10 endpoints)
     - Caused by the earlier ECO stages
   * - 5_7 ``eco_fanout.tcl``, 7.3 min, 1 route
     - Fanout over the Liberty limit of 8
     - 1 twin of ``line_clk_repeater_egress``, which takes 6 of its 11
       loads
     - The egress repeater of 5_4 drives all 11 egress registers
     - Not a routing effect. The repeater can be built at the clock tree
       as two buffers of at most 8 registers (``cts.tcl``)
   * - 5_8 ``eco_fix.tcl``, 7.2 min, 1 route
     - Slew and load misses whose drivers have no larger size, shift hold
     - 42 buffers (35 ``sg13g2_buf_16``, 7 ``sg13g2_buf_4`` at SRAM data
       outputs), 5 shift hold delay cells
     - Registers and gates of the egress context, cellizer, BIST and
       pointer interpreter drive nets of 230 to 960 um (half-perimeter as
       placed) across the SRAM strips. SRAM data outputs allow 64 fF
     - Before routing, ``repair_design`` runs only at placement, on
       placement estimates. ``grt.tcl`` repairs timing on the global
       route's parasitics, not slew or load
   * - 5_9 ``eco_final.tcl``, 7.1 min, 1 route
     - Fanout and sizing after 5_8's buffers
     - 1 buffer sized up, no fanout split
     - 5_8's buffers take whole nets
     - Caused by 5_8
   * - 5_10 ``eco_clock.tcl``, 7.2 min, 1 route
     - Clock pin slew, line clock balance, output budgets, load limit
     - 9 clock buffers moved 55 to 666 um to their loads (2 legalized back
       to their own sites), 31 ``line_clk`` tree buffers removed, 3 clock
       delay cells, 6 side-load buffers and 4 pad buffers on fabric
       transmit registers (the 4 stand 268 um from their pads), 1 load
       split buffer
     - The tree builder leaves some buffers far from loads that lie across
       SRAMs, and builds the ``line_clk`` register tree from
       ``sg13g2_buf_16`` levels a few microns apart.
       ``fabric_tx_data[13]`` read -0.110 ns
     - The buffer distances (the same in ``4_cts.odb``), the tree levels
       and the delay cells are clock tree results (``cts.tcl``). Only the
       output budget needs routed wires
   * - 5_11 ``eco_close.tcl``, 10.2 min, 1 route
     - Setup and hold after the clock changes, shift hold at scan inputs
     - 46 delay cells (47 endpoints), no setup or scan input change
     - 5_10's ingress delay cells move the capture clock later.
       ``line_clk`` hold read -0.285 ns (10 endpoints)
     - Follows 5_10. Made at the clock tree, those changes would be
       covered by its hold repair
   * - 5_12 ``eco_trim.tcl``, 8.8 min, 1 route
     - Output register size, load limit with a 7 % margin, clock pin slew
     - 22 buffers for drivers at 281 to 300.5 fF of 300 fF with loads 380
       to 911 um away, 5 clock twins, no output register resized
     - Long wires to loads across the SRAM strips, and leaf buffers with
       loads on both sides of an SRAM
     - Load as in 5_8. The far clock loads are a clock tree result
   * - 5_13 ``eco_close.tcl``, 8.7 min, 1 route
     - Setup and hold after 5_12
     - 14 cells sized up (``cell_result_word[77]`` from -0.402 to
       +0.055 ns), 11 delay cells (12 endpoints)
     - 5_12's clock twins and load split buffers
     - Follows 5_12
   * - 5_14 ``eco_slew.tcl``, 7.6 min, 1 route
     - Slew at SRAM inputs, by a stronger buffer or inverter
     - None. Its two pins (``ingress_context_1`` ``B_DIN[19]`` and
       ``B_DIN[20]``, 0.622 and 0.637 ns) are driven by
       ``sg13g2_nand2_2``, which it leaves. Its layout equals 5_13's
       (``write_def`` of both databases is identical)
     - SRAM inputs allow 0.595 ns. The two nets keep the wires of 5_3's
       full route, which comes after 5_3's electrical repair
     - No ``repair_design`` runs on the global route's parasitics, the
       first estimate that follows the wires round the macros
   * - 5_15 ``eco_twin.tcl``, 7.0 min, 1 route
     - Clock pin slew where far loads include tree buffers
     - 1 twin of ``clkbuf_6_4_0_core_clk_core_regs``, which takes 3 of its
       6 loads at 335 um
     - ``core_reset_sync`` second stage clock pin at 180 ps (typical),
       behind a buffer whose loads lie across the elastic store SRAMs
     - A clock tree result (``cts.tcl``)
   * - 5_16 ``eco_close.tcl``, 19.0 min, 3 routes
     - Setup and hold after 5_15, antennas
     - 1 cell resized, 11 delay cells (10 endpoints), 62 diodes in two
       rounds (33 nets, then 1)
     - 5_15's twin moves the far subtree's clock (hold -0.062 ns, 5
       endpoints). Every ECO route since 5_3 adds antenna nets
     - Antenna ratios follow the detailed route's layers
   * - 5_17 ``eco_last.tcl``, 6.8 min, 1 route
     - Output ports behind hold buffers, early register clock, slew and
       load by buffering
     - 2 buffers at the drivers of 5_14's two SRAM pins, no port change
       (``egress_spe`` at +0.024 ns), no antenna net
     - As in 5_14
     - As in 5_14

Stage 5_14 changed nothing in release11, and stage 5_17 buffered the two
pins that it found. Three classes have a cause that is set before the
detailed route: fanout (the egress repeater of 5_4 and the SRAM pin diodes
of ``grt.tcl``), slew at SRAM pins and load (no ``repair_design`` on the
global route's parasitics), and clock buffers with far loads or extra tree
levels (5_10, 5_12 and 5_15, whose geometry is already in ``4_cts.odb``).
Setup and hold on the extracted wires, the SRAM clock trim and antennas
depend on the detailed route.

13.2 Changes after release11
----------------------------

The flow was changed at the causes that the table names, as listed below.

* Stage 5_14 is removed, because it changed nothing in release11. Stage
  5_17 buffers the drivers of slow SRAM inputs that remain.
* ``grt.tcl`` runs ``repair_design`` with a slew margin of 40% and a load
  margin of 30% on the global route's parasitics, after the SRAM pin diodes,
  for the slew at SRAM inputs, the load near the Liberty limits and the
  fanout that the diodes add. The diodes stay after placement, because on
  the placed database they raise the utilization of section 8.1 from 53.87%
  to 54.15%.
* The SRAM clock taps are chosen at the tree on a global route, not on
  placement estimates, and the trim of 5_3 and 5_4 judges a move to another
  tap by the extracted delay per micron of the present tap wire.
* Stage 5_18 writes the trunk wires at the rule's width into every pin
  (``runs/trunk1.rst``), once no later stage routes them again.
* After release12 (``runs/release12.rst``): the sizing repair of 5_16, the
  stage that the antenna rounds follow, keeps a setup margin of 0.05 ns,
  since their diodes and reroutes took 0.017 ns from the worst path with no
  repair behind them; and 5_18 covers each trunk shape that a moved net came
  too close to with a routing obstruction while it routes that net again,
  since the router put one back 0.18 um from a widened segment's end. Both
  ran in settle1 (``runs/settle1.rst``) and in release 1.0
  (``runs/release-1.0.rst``).

* After release 1.0 (``runs/tree1.rst``): the clock trees are built from
  their loads (section 4.6), and the egress repeater of 5_4 and its twin of
  5_7 are built at the tree as two repeaters on the line trunk. Stage 5_4
  keeps its sizing and trims, and stage 5_7 splits any driver that is still
  over the fanout limit. In run tree2 (``runs/tree2.rst``) the fourteen
  ECO stages took 99.4 minutes; 5_7 split three gated clock nets whose ninth
  load was an antenna diode, 5_10 moved 10 clock buffers, and 5_12 and 5_15
  gave 146 and 4 buffers a twin. Stages 5_12 and 5_15 now give no twin to a
  buffer whose input net already has eight loads.

* After run tree2 (``runs/tree3.rst``): the line clock balance of 5_10 (tree
  levels, the ingress delay cells, the fabric transmit clock buffer) is made
  at the tree and removed from 5_10, and the far-load moves of 5_10 and the
  twins of 5_12 and 5_15 are made at the tree on placement estimates, with
  the same rules kept in those stages for the routed wires (section 4.6).
  Stage 5_7 no longer counts antenna diodes as fanout, as sign-off does not.
  The sizing repair of 5_16 keeps 0.10 ns of setup margin, for the outputs'
  +0.067 ns of release 1.0. In the whole run of ``0c1d63e`` (continued from
  5_9 on ``e1ed30d``, ``runs/tree3.rst`` section 6) stage 5_10 moved no clock
  buffer, 5_7, 5_9, 5_11 and 5_15 changed nothing, and 5_12 made one clock
  twin; the stages are kept until that run has reached sign-off, and the
  table of 13.1, which gives release11, is to be replaced by that run's.

* After run repair1 (``runs/ring.rst``): the core ring's lines are 5 um
  apart (section 9). The global route stage places a diode beside every
  gate on a clock trunk net, so that no later antenna repair routes a trunk
  again with new pins after the last setup repair. Stage 5_17 gives an
  output port that is short behind its register either the scan flop with a
  Q_N output, in place of a flop and an inverter, or a buffer beside the
  register for the pad alone.
