=============================
Trunkfish-VTSAR interface
=============================

.. contents::
   :depth: 2
   :local:

1 Overview
==========

The chip has three interfaces and a test port. The line ingress takes an
STS-12 Telecom bus from a framer, and the line egress drives one back, both
timed by ``line_clk``. The fabric transmit bus sends cells to a switch fabric
on ``line_clk`` against credits, and the fabric receive bus takes cells on
``fabric_clk``. Configuration and status travel as control cells on the
fabric. Everything that can be observed at the pins and in the registers is
specified here. The inside of the chip is described in the specification
(Trunkfish-VTSAR chip specification).

2 Pins
======

2.1 Signal ports
----------------

All 72 signal ports are listed below by pad side. Budgets are at 10 pF of
board load and count from the rising edge of the named clock at its pin.

The west side carries the line ingress, the core clock and two resets.

======================  =====  ==================  ============  =============
Port                    Dir    Pad cell            Clock         Budget
======================  =====  ==================  ============  =============
``ingress_data[7:0]``   in     sg13g2_IOPadIn      line_clk      input 5.6 ns
``ingress_parity``      in     sg13g2_IOPadIn      line_clk      input 5.6 ns
``ingress_spe``         in     sg13g2_IOPadIn      line_clk      input 5.6 ns
``ingress_c1j1``        in     sg13g2_IOPadIn      line_clk      input 5.6 ns
``line_clk``            in     sg13g2_IOPadIn      clock         77.76 MHz
``core_clk``            in     sg13g2_IOPadIn      clock         116.64 MHz
``core_rst_n``          in     sg13g2_IOPadIn      asynchronous  section 9
``line_rst_n``          in     sg13g2_IOPadIn      asynchronous  section 9
======================  =====  ==================  ============  =============

The east side carries the line egress and the test pins.

====================  =====  ====================  ============  =============
Port                  Dir    Pad cell              Clock         Budget
====================  =====  ====================  ============  =============
``egress_data[7:0]``  out    sg13g2_IOPadOut30mA   line_clk      output 6.2 ns
``egress_parity``     out    sg13g2_IOPadOut30mA   line_clk      output 6.2 ns
``egress_spe``        out    sg13g2_IOPadOut30mA   line_clk      output 6.2 ns
``egress_c1j1``       out    sg13g2_IOPadOut30mA   line_clk      output 6.2 ns
``test_mode``         in     sg13g2_IOPadIn        static        none
``scan_enable``       in     sg13g2_IOPadIn        static        none
``bist_start``        in     sg13g2_IOPadIn        asynchronous  section 8
``bist_done``         out    sg13g2_IOPadOut4mA    static        section 8
``bist_fail``         out    sg13g2_IOPadOut4mA    static        section 8
====================  =====  ====================  ============  =============

The north side carries the fabric transmit bus.

=========================  =====  ====================  ==========  =============
Port                       Dir    Pad cell              Clock       Budget
=========================  =====  ====================  ==========  =============
``fabric_tx_data[15:0]``   out    sg13g2_IOPadOut16mA   line_clk    output 5.2 ns
``fabric_tx_soc``          out    sg13g2_IOPadOut16mA   line_clk    output 5.2 ns
``fabric_tx_valid``        out    sg13g2_IOPadOut16mA   line_clk    output 5.2 ns
``fabric_tx_parity``       out    sg13g2_IOPadOut16mA   line_clk    output 5.2 ns
=========================  =====  ====================  ==========  =============

The south side carries the fabric receive bus, its clock and its reset.

=========================  =====  ================  ============  =============
Port                       Dir    Pad cell          Clock         Budget
=========================  =====  ================  ============  =============
``fabric_rx_data[15:0]``   in     sg13g2_IOPadIn    fabric_clk    input 6.4 ns
``fabric_rx_soc``          in     sg13g2_IOPadIn    fabric_clk    input 6.4 ns
``fabric_rx_valid``        in     sg13g2_IOPadIn    fabric_clk    input 6.4 ns
``fabric_rx_parity``       in     sg13g2_IOPadIn    fabric_clk    input 6.4 ns
``fabric_rx_credit``       in     sg13g2_IOPadIn    fabric_clk    input 6.4 ns
``fabric_clk``             in     sg13g2_IOPadIn    clock         77.76 MHz
``fabric_rst_n``           in     sg13g2_IOPadIn    asynchronous  section 9
=========================  =====  ================  ============  =============

In shift mode ``fabric_rx_data[7:0]`` are the scan inputs and
``fabric_tx_data[7:0]`` the scan outputs (section 10).

2.2 Timing at the pins
----------------------

Inputs are sampled on the rising edge of their clock. The outside device may
change an input from 0 ns after the edge at the clock pin and must have it
stable at the input budget after that edge, so the chip samples a window
from the budget to the next edge. Outputs change after the rising edge of
``line_clk`` at its pin and are stable no later than the period less the
output budget and the 0.39 ns uncertainty, which is 6.27 ns for the egress
bus and 7.27 ns for the fabric transmit bus. An output never changes before
the edge. The egress and fabric transmit buses have no clock of their own,
so the receiving devices must take ``line_clk`` from the same board net as
the chip.

The three clocks are asynchronous to each other and must all run whenever
the chip is out of reset or in any reset.

3 Telecom bus
=============

3.1 Frame
---------

The bus carries an STS-12 in 9 rows of 1080 bytes per 125 us frame, one byte
per ``line_clk`` cycle, byte-interleaved. Bus column ``c`` (0 to 1079) belongs
to STS-1 ``n = c mod 12`` at STS-1 column ``c div 12`` (0 to 89). Columns 0 to 2
of each STS-1 are transport overhead. The markers are defined below for both
directions.

==============  ========  ======================================================
Signal          Value     Meaning
==============  ========  ======================================================
``c1j1``        1         with ``spe`` = 0: first byte of row 0 (frame start)
``c1j1``        1         with ``spe`` = 1: J1 of the STS-1 that owns the byte
``spe``         1         byte belongs to the SPE of its STS-1
``parity``      odd       over ``data[7:0]``, ``spe`` and ``c1j1``
==============  ========  ======================================================

On the ingress any STS pointer is accepted, because the framer has resolved
it and the chip counts the ``spe`` bytes of each STS-1 from J1. A byte with a
parity error is used as received and counted in ``ingress_parity_errors``.

3.2 SPE and VT columns
----------------------

The STS-1 SPE has 87 columns and 9 rows counted from J1. SPE column 0 is the
path overhead (J1 in row 0, H4 in row 5), and SPE columns 29 and 58 are fixed
stuff. The other 84 columns are VT columns, numbered
``v`` = 0 to 83 in order.

H4 bits [1:0] in frame ``f`` give the VT superframe phase of frame ``f+1``
(0 for V1, 1 for V2, 2 for V3, 3 for V4). An STS-1's phase becomes valid when
the H4 of frame ``f+1`` equals the H4 of frame ``f`` plus 1 modulo 4, and until
then all its paths are treated as LOP-V. An H4 that does not follow the H4
before it makes the phase invalid from the next J1, until two consecutive H4
values count up again. The egress sends H4 in the same
way (section 3.6).

The table below gives the mapping of VT columns to tributaries.

======================  ============  ================  =================  =================
Mode                    Tributary     Columns of ``t``  Bytes per row (K)  Bytes per frame (S)
======================  ============  ================  =================  =================
VT1.5 (28 per STS-1)    ``v mod 28``  t, t+28, t+56     3                  27
VC-12 (21 per STS-1)    ``v mod 21``  t, t+21, t+42,    4                  36
                                      t+63
======================  ============  ================  =================  =================

Path ``sts * 28 + t`` is the path number (0 to 335). In a VC-12 STS-1,
tributaries 21 to 27 do not exist.

3.3 Slots
---------

The time slots of a path are numbered within its superframe as
``s = phase * S + row * K + i``, where ``i`` (0 to K-1) is the column index
within the row. The table below gives the special slots.

==========================  =================  =================
Slot                        VT1.5              VC-12
==========================  =================  =================
V1 (``0``)                  0                  0
V2 (``S``)                  27                 36
V3 (``2S``)                 54                 72
positive stuff (``2S+1``)   55                 73
V4 (``3S``)                 81                 108
slots per superframe        108                144
SPE bytes per superframe    104                140
==========================  =================  =================

Every other slot carries a VT SPE byte. V3 carries data in a superframe with
a negative justification, and slot 2S+1 carries no data in a superframe with
a positive justification.

3.4 V1/V2 pointer
-----------------

V1 is bits 15 to 8 and V2 bits 7 to 0 of a 16-bit word, as GR-253-CORE
(SONET Transport Systems: Common Generic Criteria) and ITU-T G.707 define
it. The fields are given below.

========  ==============================================================
Bits      Field
========  ==============================================================
15:12     NDF: 0110 normal, 1001 new data, decided by 3 of the 4 bits
11:10     size: 11 for VT1.5, 10 for VC-12
9:0       pointer value, I bits 9, 7, 5, 3, 1 and D bits 8, 6, 4, 2, 0
========  ==============================================================

Offset 0 is the first SPE slot after V2. Offsets count SPE slots and skip V3
and V4, as the table below shows. V5 is the byte at the offset that the
pointer gives. AIS-V is V1 = V2 = 0xFF with every byte of the VT at 0xFF.

================  ================  ===================================
VT1.5 offsets     VC-12 offsets     Slots
================  ================  ===================================
0 to 25           0 to 34           28 to 53 (VC-12: 37 to 71)
26 to 51          35 to 69          55 to 80 (VC-12: 73 to 107)
52 to 77          70 to 104         82 to 107 (VC-12: 109 to 143)
78 to 103         105 to 139        1 to 26 of the next superframe
                                    (VC-12: 1 to 35)
================  ================  ===================================

Offsets count data bytes, so a justification moves them. In a superframe
with a positive justification the stuff slot 2S+1 is empty, and the byte at
offset 26 (VC-12: 35) is the next data byte after it, in slot 56 (VC-12:
74). Every later offset of that superframe falls one data byte later than
the table shows. In a superframe with a negative justification V3 carries
the byte at offset 26 (VC-12: 35), and every later offset falls one data
byte earlier. Consecutive V5 bytes therefore stay exactly 104 (VC-12: 140)
data bytes apart.

3.5 Ingress pointer interpretation
----------------------------------

Each path is interpreted at its V2 slot, with V1 kept from the frame before
(the last V1 received, also across a realignment of the STS-1, and 0 after a
core reset).
Its state is NORM, AIS or LOP, and it starts in LOP after a core reset and
whenever its STS-1's phase is not valid. A normal pointer has NDF normal (3
of 4 bits), the size of the STS-1's mode and a value in range (0 to 103, or 0
to 139). The rules are listed below in the order in which they are checked.

#. An AIS pointer (0xFFFF) is counted, and the third in a row gives the AIS
   state.
#. NDF enabled with the right size and a value in range is accepted at once
   from any state, and V5 is relocated.
#. In NORM, with no adjustment (an accepted NDF, increment, decrement or new
   pointer, rules 2, 3, 4 and 6) in the two superframes before, NDF normal,
   the right size, at least 3 of the 5 I bits inverted against the current
   pointer and at most 1 D bit inverted, slot 2S+1 of this superframe
   carries no data (positive justification) and the pointer is increased
   by one (wrapping) from the next superframe.
#. In NORM, under the same conditions with the D bits, V3 of this superframe
   carries data (negative justification) and the pointer is decreased by one
   from the next superframe.
#. In NORM, a normal pointer equal to the current one clears the counts.
#. A normal pointer seen for the third time in a row is accepted, and V5 is
   relocated. In AIS or LOP this is how the path returns to NORM.
#. Any other pointer is invalid, and the eighth invalid pointer in a row
   gives the LOP state. A new normal pointer counts as invalid until it is
   accepted.

Accepted NDF pointers, increments and decrements are counted in
``pointer_events``.

3.6 Egress bus content
----------------------

The egress uses a fixed SPE whose J1 is at STS-1 column 3 of row 0, so each
SPE fills columns 3 to 89 of rows 0 to 8 exactly, with the same layout in
every STS-1. The bytes are sent as the table below gives.

==============================  ===================================================
Byte                            Sent as
==============================  ===================================================
transport overhead              0x00, ``spe`` 0, ``c1j1`` 1 on the first byte of row 0
J1                              0x00, ``spe`` 1, ``c1j1`` 1
H4 (row 5)                      bits [1:0] the phase of the next frame, bits [7:2] 0
other path overhead             0x00
fixed stuff                     0x00
V1, V2                          pointer (section 6.2), or 0xFF in AIS-V
V3 without data, V4             0x00
stuff slot 2S+1 without data    0x00
VT data                         the path's next byte from its elastic store
path in AIS-V                   0xFF in every slot of the VT
==============================  ===================================================

The egress frame starts at row 0 and phase 0 once the core has cleared its
contexts after a core reset.

4 Cells
=======

4.1 Format
----------

A cell is 9 words of 16 bits. Word 0 is the header, and words 1 to 8 carry
payload bytes 0 to 15, byte ``2k`` in bits 15 to 8 of word ``k+1``. The header
fields are given below.

=====  ==========  ============================================================
Bits   Field       Content
=====  ==========  ============================================================
15:7   path        data path (0 to 335) or 511
6:4    sequence    0 to 6 for data cells, 7 for structure cells, 0 on path 511
3:0    CRC-4       over bits 15 to 4, polynomial x^4 + x + 1, initial value 0,
                   message MSB first, no final inversion
=====  ==========  ============================================================

The headers below are examples of the CRC.

==========  ==========  ==========
Path        Sequence    Word 0
==========  ==========  ==========
0           0           0x0000
5           3           0x02B4
17          7           0x08FC
335         6           0xA7E5
511         0           0xFF87
==========  ==========  ==========

4.2 Windows and data cells
--------------------------

A payload window is 16 consecutive slots of one path. Let ``N`` be 108 (VT1.5)
or 144 (VC-12) and ``sfcount`` the STS-1's superframe count (4 bits). The
count is 0 after a core reset and steps by one at the J1 of every frame of
phase 0 while the STS-1's phase is valid. It is kept when the STS-1 loses
its alignment (section 9). The window closes after slot ``s``
when ``(sfcount * N + s + path) mod 16`` is 15, and the next window starts
with the following slot. Because ``4 * N`` is a multiple of 16, the windows
run on without a break across superframes. For example, path 17 of a VT1.5
STS-1 at superframe count 0 has a window that starts at slot 15 and closes
after slot 30.

A data cell carries the SPE bytes of its window in slot order, packed from
byte 0, and the unused trailing bytes are 0. A window holds 16 SPE bytes
unless it contains V1, V2, V3 or V4, or slot 2S+1 in a superframe with a
positive justification, and it gains V3 in a superframe with a negative
justification. The number of valid bytes is not sent, because it follows
from the window's first slot and its justification.

A path is in service while its STS-1's phase is valid, its pointer state is
NORM and ``enable`` bit 0 is set. A path joins at the start of a window, and a
data cell is built for every window that it spends wholly in service. A
window that the path leaves is dropped without a cell. Data cells carry
sequence numbers 0 to 6 counting modulo 7 per path, from 0 after a core
reset, and every window built takes the next number.

4.3 Structure cells
-------------------

A structure cell has the data path's number and sequence 7. Its payload is
given below, and the unused bytes are 0.

======  =====================================================================
Byte    Content
======  =====================================================================
0       0x5A
1       [2:0] sequence of the described data cell, [3] V5 is in that cell,
        [4] AIS-V, [5] LOP-V, [6] VC-12, [7] 0
2       first slot of the described window (0 to 107, or 0 to 143)
3       index of V5 among the valid bytes of that cell (0 to 15) when [3] is 1,
        otherwise any value
4       justification in that window: 0 none, 1 positive, 2 negative
======  =====================================================================

A path in NORM describes a window in a structure cell, which leaves ahead of
the window's data cell, in the cases below.

* The window contains V5, and V5 has been relocated since the path's last
  structure cell (start of service, NDF, a new pointer, a return from
  disable).
* The window contains the justification of its superframe (V3 with data, or
  the empty stuff slot).
* The window contains V5, and the path number modulo 16 equals the STS-1's
  superframe count modulo 16 (rotation).
* The path's last payload was dropped (section 4.5), or the transmit FIFO
  was flushed by a line reset after the path's last cell. V5 is then also
  described at the next window that holds it.

The structure cell is normally queued with the data cell when the window
closes. A relocation is described earlier when it can be. Once the pointer
has fixed V5, the structure cell is queued alone at the first byte of the
window with V5 at which the queue holds fewer than 8 entries, and the data
cell follows when the window closes. In a superframe with a justification
the relocation is described at the window end instead. An NDF or a new
pointer at the V2 of a window that was described early can move V5 into the
rest of that window, which then holds two V5 bytes. The window is then
described once more as a relocation, and byte 3 of that cell gives the
index of the relocated V5. A path that leaves
service after such an early description, before its window closes, skips
that window's sequence number, so the far end counts one lost cell and does
not apply the description to the next window. A window described early is
described again when it closes if the path's last payload was dropped or the
transmit FIFO was flushed meanwhile.

A path sends a structure cell with its alarm at the byte at which it enters
LOP or AIS, and again in rotation at its V2 slot while it stays there. Such a
cell names the sequence of the path's next data cell and has bytes 2 to 4 at
0. A path that returns to NORM is described by the structure cell of its next
window with V5.

While the cell queue holds 8 entries or more, a rotation cell is skipped, a
relocation waits (to the next window with V5 if its own window closes
first), and an alarm cell waits for a later byte of the path. A
justification and the description after a drop or a flush are always sent.

4.4 Control and response cells
------------------------------

A control cell has path 511 and sequence 0. Each control cell gets one
response cell, also on path 511 with sequence 0, and the responses leave in
the order of the control cells. The payloads are given below, with unused
bytes at 0.

======  ============================================  ===================================================
Byte    Control cell                                  Response cell
======  ============================================  ===================================================
0       opcode: 0x01 write, 0x02 read                 opcode with bit 7 set
1       register address                              register address
2..5    write data, big-endian                        data read, or the 32 bits of the write as received
6       tag                                           tag
7       0                                             status: 0 ok, 1 bad address or opcode
======  ============================================  ===================================================

A cell on path 511 with a sequence other than 0 is discarded without a
response and without a count.

A control cell is taken only when the control unit can execute it. Until
then it waits, and no further cell is read from ``fabric_rx_fifo``, so every
control cell gets exactly one response. A response waits for a credit like
any other cell. The fabric sends a control cell only after the response to
the previous one has arrived, because a control cell that waits holds up
``fabric_rx_fifo``. During a long credit stall the received cells therefore
back up in ``fabric_rx_fifo``, and cells that find it full are dropped and
counted (section 5.1).

4.5 Cell queue and drops
------------------------

The transmit side queues the closed windows in 16 entries, each holding a
data cell, a structure cell or both. Queued cells leave in order, and
response cells take turns with them when both wait. A payload that has not
been read out when its path writes the first byte of its next window is
dropped and counted in ``dropped_payloads``. A window that finds the queue
full is dropped with its structure cell and counted in the same way. The
sequence number of a dropped payload is not reused, so the far end counts
it as a lost cell, and the path's next window is described by a structure
cell (section 4.3). The structure cell of an entry whose payload is dropped
stays queued and leaves in its turn. While credits are withheld it can
therefore leave more than a superframe after its window, and its first slot
then names a window that many superframes back.

5 Fabric bus
============

5.1 Cell transfer
-----------------

Both directions use the same format. ``soc`` marks word 0 and ``valid`` marks
every word of a cell. A cell's 9 words are sent in 9 consecutive cycles with
``valid`` = 1, and cells may follow each other without a gap. ``parity`` is odd
parity over ``data[15:0]``. Between cells the transmit port drives ``valid``,
``soc`` and ``data`` at 0 and ``parity`` at 1.

The receive port drops a cell that has a parity error in any word, a ``soc``
in mid-cell or a missing word (``valid`` = 0 before the ninth word), and a
cell that finds ``fabric_rx_fifo`` full. Each such cell is counted once in
``fabric_rx_errors``. The FIFO can fill while the egress is held up, as by
a control cell that waits for its response (section 4.4), by a BIST run or
by the context sweep after a core reset. A ``soc`` in mid-cell starts a new
cell, and words with
``valid`` = 1 outside a cell are ignored. A cell whose header CRC fails is
dropped and counted in ``header_crc_errors``. Cells on paths 336 to 510 are
discarded without a count.

The fabric must deliver the cells of one source in order. A lost cell is
detected by its sequence number, and a reordered cell is taken as a loss.

5.2 Credits
-----------

``fabric_rx_credit`` high in a ``fabric_clk`` cycle returns one cell credit, so
a pulse held for several cycles returns as many credits. The transmit port
starts a cell only while it holds at least one credit, and a cell uses one
credit when it starts. The chip holds up to 255 credits, so the fabric may
keep a pool of at most 255 cell buffers for it.

The credit count starts at zero after a reset of the line or of the fabric
domain, at both of its ends. The fabric returns no credit while either reset
is asserted. After it releases either reset, the fabric restores its pool
by returning one credit per free cell buffer that it holds for this chip
(the testbench fabric model holds 8), and then one credit per buffer as the
buffer empties. A cell that the fabric is still receiving at the release
counts as holding a buffer, because returning a credit for it as well would
leave the chip one credit too many. Credit pulses during either reset are
lost, and those in the first 23 ``fabric_clk`` cycles (296 ns) after the later
release may be lost, so the fabric must return its pool from the
twenty-fourth cycle on. A core reset does not touch the credit count.

6 Egress reassembly
===================

6.1 Data and structure cells
----------------------------

The egress keeps for each path an expected sequence number, the first slot
and justification of the next window, the position of V5 in the path's byte
count, and a 32-byte elastic store. A structure cell sets the expected
sequence, the window description, the alarm state and, when it shows V5,
the V5 position. A structure cell whose first byte is not 0x5A or whose first
slot is out of range is discarded. One whose VC-12 flag differs from
``sts_mode`` for the STS-1 puts the path in AIS-V. A path has no structure
after a core reset and after a fabric reset, which can flush a structure
cell from ``fabric_rx_fifo``. Its data cells are then discarded, and it is
sent as AIS-V until its next structure cell arrives.

A data cell with the expected sequence writes its valid bytes into the store,
the count following from the window's first slot and justification. A data or
structure cell whose sequence is ahead of the expected one by ``g`` (1 to 6)
shows ``g`` lost cells, each counted in ``sequence_errors``. No fill is stored.
The byte count advances by the valid bytes of the lost windows, the store
restarts behind the next data cell, and the new V5 position is sent with
NDF. Seven or more lost cells can leave no sequence gap, so a structure cell
without an alarm whose first slot differs from the expected one also shows
lost windows, and the store restarts in the same way. Only the sequence gap
is counted in ``sequence_errors``. In both cases the byte count advances by
the SPE slots from the expected first slot to the first slot of the next
window. A justification is counted only in the first lost window, where a
structure cell can have described it. A cell that would fill the store
beyond 32 bytes also restarts it. A restart places the read pointer 24 bytes
behind the write pointer once the cell has landed, so the depth swings
around 16.

6.2 Egress pointer and justification
------------------------------------

The pointer and any justification of a superframe are decided at its V1
slot. The pointer is the offset of V5 from the slot after V2, which places V5
exactly. It is sent with NDF (1001) after a restart, after AIS-V, and when V5
has been relocated. Otherwise the mean depth decides, which is the depth
(write pointer minus read pointer) that the path's last data cell left when
it landed, less 8. Above 20 it sends a negative justification (D bits
inverted, V3 carries data, pointer decreased by one from the next
superframe), below 12 a positive one (I bits inverted, slot 2S+1 carries no
data, pointer increased by one). After a justification or NDF the next
justification waits for three superframes without one, so at most one is
sent in 4 superframes.

6.3 AIS-V
---------

A path is stopped, and sent as AIS-V, in the cases below.

* It has no structure (section 6.1).
* Its structure shows AIS-V or LOP-V.
* ``enable`` bit 1 is clear.
* Its V5 position or read count does not fit the VT size of its STS-1,
  which can happen after a write to ``sts_mode``. Every pointer sent
  therefore lies in 0 to 103 (VC-12: 0 to 139).
* It has underflowed. An underflow is a read at depth 0, and it is counted
  in ``egress_underflows``.

A path that is stopped, underflows or restarts inside a superframe sends all
ones in every slot up to its next V1, even when a cell starts it again
meanwhile. V2 still completes the pointer word that V1 began, so a pointer
word is never torn, except by a BIST run (section 8). The path keeps reading its store unseen, so its read
count stays right, and its next V1 carries the pointer with NDF. A path
that enters service, after its first structure and data cells, starts
sending at the first V1 after one of its own byte slots that follows the
landing of its first data cell. After an underflow or a disable the path
stays in AIS-V until its next data cell restarts the store.

7 Registers
===========

Registers are 32 bits wide and are reached by control cells only. The
counters count events in the core, stop at 0xFFFFFFFF and clear when read
(RC). They are listed below.

=======  =========================  ==========  ==============  ==============================================
Address  Name                       Access      Reset           Content
=======  =========================  ==========  ==============  ==============================================
0x00     ``id``                     RO          0x56545352      "VTSR"
0x01     ``sts_mode``               RW          0               bits 11:0, bit n = 1: STS-1 n is VC-12
0x02     ``enable``                 RW          0x3             bit 0 ingress, bit 1 egress
0x03     ``bist_control``           W1 / RO     0               bit 0 start (write 1), bit 8 done, bit 9 fail,
                                                                bits 26:16 failing macros
0x04     ``ingress_parity_errors``  RC          0               ingress bytes with a parity error
0x05     ``fabric_rx_errors``       RC          0               cells dropped for parity, framing or a full FIFO
0x06     ``header_crc_errors``      RC          0               cells dropped for a header CRC error
0x07     ``sequence_errors``        RC          0               lost cells found by sequence
0x08     ``dropped_payloads``       RC          0               payloads dropped in the cell queue
0x09     ``egress_underflows``      RC          0               elastic store underflows
0x0A     ``pointer_events``         RC          0               ingress NDF, increments and decrements
=======  =========================  ==========  ==============  ==============================================

A read or write of an address above 0x0A, or a cell with another opcode, is
answered with status 1 and data 0 and changes nothing. A write to a
read-only register or a counter changes nothing and is answered with status
0 and the data written. Unused register bits read 0.

The bits 26:16 of ``bist_control`` are ordered as in the table below.

=====  =====================
Bit    Macro
=====  =====================
16     ``ingress_context_0``
17     ``ingress_context_1``
18     ``ingress_context_2``
19     ``cell_assembly_0``
20     ``cell_assembly_1``
21     ``egress_context_0``
22     ``egress_context_1``
23     ``egress_context_2``
24     ``elastic_store_0``
25     ``elastic_store_1``
26     ``elastic_store_2``
=====  =====================

8 Memory BIST
=============

A run is started by a rising edge on ``bist_start``, which must stay low and
then high for at least 3 core cycles each (26 ns), or by writing 1 to bit 0
of ``bist_control``. A start during a run is ignored. A run tests every macro
with March C-, through port A of every macro and again through port B of the
two-port macros, and then with a masked-write pass. The masked pass writes 0,
writes ones under the bit mask 0x5555..., reads every word and expects
0x5555..., then repeats with the mask 0xAAAA.... A run takes 13,322 core
cycles (about 114.2 us) from the fall of ``bist_done`` to its rise, and the
contexts are cleared in the 512 core cycles after it.

A start clears ``bist_done``, ``bist_fail`` and the failing macro bits. At the
end of the run ``bist_done`` rises and ``bist_fail`` shows whether any macro
failed, and both hold until the next start. The register shows the same
result and the failing macros.

The two outputs are driven from core registers through 4 mA pads, which
take about 10 ns into 10 pF. They are therefore timed over two core cycles
(17.1 ns), and neither changes on two consecutive core cycles. They are
read as levels.

No traffic is carried during a run. Ingress bytes are dropped, the cell
queue is emptied, and the egress bus sends idle bytes (all 0, ``parity`` 1)
and then resumes its frame where it stopped. Received cells wait in
``fabric_rx_fifo``, and cells that find it full are dropped and counted, so the
fabric should send only control cells during a run. Control cells are
executed during the run, and ``bist_control`` then reads done 0. A cell
whose processing the start interrupts is processed again after the run, as
the waiting cells are. After the run the paths restart as after a core
reset, while the registers, counters and STS-1 alignment are kept.

Every egress path is in AIS-V after the run until its next structure and
data cells, so a V2 that follows the run is sent as 0xFF. A path that sent
its V1 as AIS-V before the run therefore sends a whole AIS-V pointer word.
A path that sent a pointer at that V1 gives the far end one pointer word
with V2 at 0xFF, which is an invalid pointer.

9 Resets at the pins
====================

Each reset pin is active low and is asserted asynchronously. Its minimum
length is given below. It is derived in the specification, section 5, as
the time that the other domains take to acknowledge the flush of every
crossing that the reset touches. A line or fabric reset must not be
released before that acknowledgement.

================  ===========  ====================================================
Reset             Minimum      Clears
================  ===========  ====================================================
``core_rst_n``    200 ns       core logic and registers, core side of every FIFO
``line_rst_n``    100 ns       ingress, egress and fabric transmit ports
``fabric_rst_n``  200 ns       fabric receive port
================  ===========  ====================================================

No port accepts a transfer while the logic behind it is in reset or its
crossing is still clear. The table below gives what each port does with a
transfer in the first cycle after its reset pin is released, and when it
takes transfers again.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Port
     - Reset
     - Transfer in the first cycle after release, and later
   * - ingress bus
     - ``line_rst_n``
     - dropped, and bytes are used again from the first frame start
       (``c1j1`` with ``spe`` at 0) after the release. The bytes received in
       the last 16 line cycles before the assertion may be used or lost
   * - ingress bus
     - ``core_rst_n``
     - dropped, and bytes are used again once the contexts are cleared,
       about 520 core cycles (4.5 us) after the release
   * - fabric receive bus
     - ``fabric_rst_n``
     - dropped, and a cell whose ``soc`` comes within 13 fabric cycles of the
       release can be dropped without a count. Every path is sent as AIS-V
       until its next structure cell (section 6.1), and data and structure
       cells taken from the FIFO in about 1,010 core cycles (8.7 us) after
       the flush are discarded without a count, while control cells are
       answered
   * - fabric receive bus
     - ``core_rst_n``
     - dropped, and cells are taken into the FIFO again from at most 8
       fabric cycles after the release. They wait there until the egress
       contexts are cleared (512 core cycles), and cells that find the FIFO
       full meanwhile are dropped and counted in ``fabric_rx_errors``
   * - ``fabric_rx_credit``
     - ``line_rst_n`` or ``fabric_rst_n``
     - not counted, and a pulse in the first 23 fabric cycles after the
       later release may be lost

Apart from the waits given in the table, every port takes transfers again
within 200 ns of the last release.

A frame start that does not come exactly 9,720 bytes after the previous one
shows that ingress bytes were lost, as in a line reset. Until that frame
start the bytes are demapped at the positions where they arrive, so paths
can fall to LOP earlier by the pointer and H4 rules. Every STS-1 then
loses its alignment and keeps only its superframe count, and its paths drop
to LOP. Each STS-1 aligns again at its next J1 and two consecutive H4 values
(section 3.2), and each path returns to NORM with an NDF or three identical
pointers (section 3.5). A line reset also flushes ``fabric_tx_fifo``, which
can take a structure cell with it. The data cell that is being written into
the FIFO when the flush starts is dropped without a count if none of it has
entered the FIFO. Every data cell still waiting in the cell queue is sent
after the release behind a structure cell that describes its window again.
Every path describes its next window in a structure cell, and a path in LOP or
AIS sends its alarm cell (section 4.3).

After a core reset the egress bus sends idle
bytes until the contexts are cleared and then starts a frame at row 0, and
after a line reset it resumes at an arbitrary frame position and marks the
next frame start with ``c1j1``. During a line reset the egress and fabric
transmit outputs are held at their idle values.

10 Scan
=======

Scan uses the pins below. ``test_mode`` and ``scan_enable`` are held at 0 in
functional operation.

==========================  =====================================================
Pin                         Use in shift mode
==========================  =====================================================
``test_mode``               1: resets from their pins, clock gates open, scan out
``scan_enable``             1: shift
``fabric_rx_data[7:0]``     scan in, chain n on bit n
``fabric_tx_data[7:0]``     scan out, chain n on bit n
``core_clk``                scan clock of chains 0 to 5, 25 MHz
``line_clk``                scan clock of chain 6, 25 MHz
``fabric_clk``              scan clock of chain 7, 25 MHz
the three reset pins        held at 1
==========================  =====================================================

11 Requests that meet
=====================

The outcome is fixed wherever two requests can meet on one address or
resource, as listed below.

11.1 Egress context word
------------------------

Byte operations and cell operations on one path's egress context word pass
through one pipeline in issue order. A cell operation reads the word and,
some cycles later, writes its new cell group, while byte operations in
between write only the line group. Each kind writes only its own group. An
operation that issues one to three cycles after an older one on the same
path takes the whole word from the newest older result, so the outcome equals
the operations applied one after another in issue order. When both kinds
are ready in the same cycle the cell operation issues first. A byte
operation therefore sees every cell write issued before it, and the order
between a cell and the bytes around it is otherwise free.

11.2 Elastic store
------------------

A byte read searches the store's pending cell writes, so a byte counted in
the depth is always read with the data of its cell, even when the cell's
write has not reached the macro yet. A byte read issued before a cell
operation never returns that cell's data. Where a cell that overflows the
store overwrites a byte that such a read takes, the read returns the byte
that the store held before the cell.

11.3 Cell assembly
------------------

The assembly word of a path holds one payload. The write of the first byte
of the path's next window is the deadline for its read. A payload whose read
has started before that write is sent whole. Otherwise the payload is dropped
and counted, and the write goes ahead. Byte writes take the macro whenever
they come, and a payload read waits for a cycle without one, so a read and a
write never meet in one cycle.

11.4 Configuration against traffic
----------------------------------

A write to ``sts_mode`` takes effect at the next byte of each STS-1 in the
ingress, and at most one bus byte later in the egress. The paths of a changed STS-1 then see pointers of the wrong
size and fall to LOP after eight superframes at most, the far end sends
them as AIS-V once their structure cells show the other mode, and they
return as their new pointers are accepted. At the egress, a path of a
changed STS-1 whose V5 position or read count does not fit the new VT size
is stopped from its next byte (section 6.3). A write to ``enable`` takes
effect at the next byte of each path. A path that loses ingress enable drops
its open window and sends nothing, and when it comes back it joins at the
next window and describes V5 again. Alarm cells that fall due while ingress
enable is clear are sent once it is set again. A path that loses egress enable is sent
as AIS-V from its next byte and resumes with NDF after its next data cell.
A counter event in
the same cycle as the read that clears the counter is kept, so the read
returns the count without it and the counter restarts at 1.

11.5 Resets against transfers
-----------------------------

Credit pulses around a reset of the line or fabric domain are lost, or may
be lost, as section 5.2 gives. A reset of the line domain cuts off a cell on
the fabric transmit bus, which the fabric must drop as a cell with a missing
word. A core or fabric reset lets a started transmit cell finish. A cell on
the fabric receive bus that is partly received when the fabric or core reset
is asserted is dropped.
