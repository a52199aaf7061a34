Godavari-BRC interface
======================

Godavari-BRC connects a PLC trunk to four device rings. Every port is 100 Mbit/s
RMII, system-synchronous to the 50 MHz ``ref_clk``. The trunk master sends
frames to the chip, the chip serves their datagrams from the shadow half of a
double-buffered process image and sends each frame back out on the trunk. Each
branch sends its own cyclic frame from the working half of its image and writes
the returning inputs back into it. This document gives what you see at the pins
and in the register space, in enough detail to verify the chip from.

Pins
----

All signal pins are 3.3 V CMOS. Outputs drive 10 pF, except ``mdio``, whose
board load stops at 9.5 pF: with the pad's own input capacitance the net then
stays inside the 10 pF to which the kit's bidirectional pads are characterised.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Function
   * - ``core_clk``
     - in
     - core clock, 117.5 MHz (8.5106 ns); 25 MHz in scan shift
   * - ``ref_clk``
     - in
     - RMII reference clock, 50 MHz, asynchronous to ``core_clk``
   * - ``reset_n``
     - in
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1 selects scan: scan chains on the branch 2 and 3 pins
   * - ``scan_en``
     - in
     - with ``test_mode`` 1 the scan shift enable; with ``test_mode`` 0 the BIST request
   * - ``trunk_rxd[1:0]``, ``trunk_crs_dv``, ``trunk_rx_er``
     - in
     - trunk RMII receive
   * - ``trunk_txd[1:0]``, ``trunk_tx_en``
     - out
     - trunk RMII transmit
   * - ``branchK_rxd[1:0]``, ``branchK_crs_dv``, ``branchK_rx_er``
     - in
     - branch K RMII receive (K = 0 to 3)
   * - ``branchK_txd[1:0]``, ``branchK_tx_en``
     - out
     - branch K RMII transmit
   * - ``mdc``
     - out
     - MDIO clock, ``core_clk`` / 48 (2.45 MHz), low when idle
   * - ``mdio``
     - inout
     - MDIO data, clause 22
   * - ``sync[3:0]``
     - out
     - SYNC pulse of distributed-clock unit K, in the ``ref_clk`` domain
   * - ``led_link[3:0]``
     - out
     - 1 while the last completed cycle of branch K was clean
   * - ``bist_done``, ``bist_fail``
     - out
     - memory BIST result, valid in BIST mode

RMII timing
~~~~~~~~~~~

Inputs are sampled on the rising edge of ``ref_clk`` and may change 2 to 14 ns
after it. Outputs change on the rising edge of ``ref_clk`` and are valid 2 to
12 ns after it at the pin. Receive and transmit use the usual RMII di-bit order:
``rxd[0]`` carries the lower bit of each pair, and bytes go least significant
pair first. A frame on receive is the time ``crs_dv`` is high, led by any number
of preamble di-bits (``01``) and the start-of-frame delimiter (last di-bit
``11``). A receive frame during which ``rx_er`` is high at any ``ref_clk`` edge
is an errored frame, and so is one with ``rx_er`` high at the first ``ref_clk``
edge after its last di-bit, where ``crs_dv`` is already low. A single low
``crs_dv`` sample on the first di-bit of a nibble inside a frame is data, because a PHY toggles ``crs_dv`` there while its
FIFO drains at the end of a frame. On transmit, ``tx_en`` is high from the first preamble
di-bit (7 bytes of 0x55, then 0xD5) to the last FCS di-bit, and at least 12 byte
times (96 bit times) separate two frames.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - functional
     - 0
     - 0
     - normal operation
   * - BIST
     - 0
     - 1
     - engines held in reset, March test of all ten SRAMs, result on ``bist_done`` and ``bist_fail``
   * - scan
     - 1
     - 0 capture, 1 shift
     - four scan chains; the ``ref_clk`` domain runs on ``core_clk``; resets come straight from ``reset_n``

In BIST mode the chip runs March C- on all ten SRAMs in parallel. ``bist_done``
rises about 5,133 core cycles after the request and, with ``bist_fail``, holds
until the next request. Both read back in ``CHIP_STATUS``.

In scan mode chain ``n`` enters on ``branch2_rxd[0]``, ``branch2_rxd[1]``,
``branch3_rxd[0]``, ``branch3_rxd[1]`` and leaves on ``branch2_txd[0]``,
``branch2_txd[1]``, ``branch3_txd[0]``, ``branch3_txd[1]`` for ``n`` from 0 to 3.

Frames
------

Every frame that the chip processes or sends has this layout after the
start-of-frame delimiter. Multi-byte fields of the EtherCAT header and of the
datagrams are little-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 5
     - destination address
   * - 6 to 11
     - source address
   * - 12, 13
     - EtherType, 0x88 then 0xA4
   * - 14, 15
     - EtherCAT header: bits 10:0 length, bits 15:12 type (1 for datagrams)
   * - 16 on
     - datagrams, then padding
   * - last 4
     - FCS (CRC-32 of bytes 0 to N-5, sent least significant byte first)

A datagram is a 10-byte header, the data and a 16-bit working counter (WKC).

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
   * - 0
     - command
   * - 1
     - index
   * - 2 to 5
     - address, 32 bits (for register commands: bits 15:0 station address ADP, bits 31:16 register offset ADO)
   * - 6, 7
     - bits 10:0 data length L, bit 14 circulating, bit 15 more datagrams follow
   * - 8, 9
     - interrupt
   * - 10 to 10+L-1
     - data
   * - 10+L, 11+L
     - working counter

Trunk frames
------------

Receive checks
~~~~~~~~~~~~~~

A trunk frame is stored whole in one of two frame buffers. When its last byte
arrives the chip checks it. A frame with a bad FCS, shorter than 64 bytes or
longer than 1,518 bytes (FCS included), or errored by ``rx_er``, is dropped and
counts in ``TRUNK_RX_ERRORS``. A frame that finds neither buffer free when its
first byte after the start-of-frame delimiter reaches the buffers (within 21
core cycles of the ``ref_clk`` edge that samples that byte's last di-bit) is
dropped whole and counts in ``TRUNK_RX_DROPS`` only, so a buffer that comes free
during the preamble takes the frame. A frame that catches up with the
transmitter's reads is dropped whole in the same way (see Frame buffers and
overload). A carrier event that ends before the first
whole byte after the start-of-frame delimiter is no frame. It takes no buffer
and counts nowhere. Every other frame is returned on ``trunk_txd`` with the
same length and a new FCS, in the order received.

A frame whose EtherType is not 0x88A4 or whose EtherCAT type is not 1 is
returned unchanged. Otherwise the chip processes its datagrams in order,
starting at byte 16, and the frame counts in ``TRUNK_RX_FRAMES``. The length
field of the EtherCAT header is not used.

Datagram processing
~~~~~~~~~~~~~~~~~~~

Before it executes a datagram the chip checks that the datagram, its working
counter included, ends at or before the start of the FCS. If it does not, the
chip stops processing, leaves that datagram and the rest of the frame as they
were received, counts the frame in ``TRUNK_OVERRUNS`` (as well as in
``TRUNK_RX_FRAMES``) and returns it. Processing
also ends after a datagram whose more-follows bit is 0.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Effect
     - WKC
   * - NOP
     - 0
     - none
     - unchanged
   * - FPRD, FPWR, FPRW
     - 4, 5, 6
     - register read, write, read then write, if ADP equals ``STATION_ADDRESS``
     - +1 read, +1 write, +3 read-write (+1 for the read part, +2 for the write part)
   * - BRD, BWR, BRW
     - 7, 8, 9
     - register access as above for every ADP; reads OR the register into the data
     - as above
   * - LRD, LWR, LRW
     - 10, 11, 12
     - logical access through the window table
     - +1 read, +1 write, +3 read-write (+1 for the read part, +2 for the write part)
   * - all others
     - 
     - none, datagram left unchanged
     - unchanged

A register read replaces each data byte by the register byte at ADO plus its
position, except for BRD and BRW, which OR it in. For read-write commands the
byte read is what the frame carries on, and the byte written is the byte that
arrived. The read part of a datagram counts in the WKC when the chip answered
it, which every register datagram that reaches the chip with L greater than 0
does. The write part counts when at least one of its bytes was accepted by a
writable register: a read-only or unlisted register never accepts, and a DC
register accepts only while its unit takes writes (see Distributed clocks). A
byte of a writable register counts as accepted even where it holds no listed
bit. Register bytes at ADO + i of 0x1000 or more read zero and ignore writes.
The address field, the index and the interrupt field are never changed.

Logical datagrams
~~~~~~~~~~~~~~~~~

Data byte ``i`` of a logical datagram with address ``A`` is logical byte
``A + i`` (modulo 2^32). Its logical word ``W = (A + i) >> 2`` is looked up in
the window table. The lowest-numbered enabled window with ``START <= W <= END``
wins. A byte whose word hits no window is left unchanged. A hit on window ``n``
selects branch ``BRANCH(n)`` and bank word ``(W + OFFSET(n)) mod 512`` of that
branch's shadow bank, byte lane ``(A + i) mod 4`` (lane 0 is bits 7:0).

* An input-area window (direction 1) is read by the master: LRD and LRW
  replace the data byte by the bank byte. LWR does nothing there.
* An output-area window (direction 0) is written by the master: LWR and LRW
  write the data byte into the bank byte. LRD does nothing there.

The read part counts in the WKC when at least one byte was read, the write part
when at least one byte was written. Windows must not overlap. Where they do,
the lowest-numbered window wins.

A window that a register datagram changes takes effect for the datagrams that
follow the writing datagram in the same frame and in later frames. The same
holds for ``STATION_ADDRESS``.

Processing time
~~~~~~~~~~~~~~~

A trunk frame that finds the transmitter idle starts on ``trunk_tx_en`` within
800 core cycles of its last received di-bit, for every frame up to 1,518 bytes.
Transmission starts only after the last datagram is processed.

Frame buffers and overload
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip has two frame buffers. A buffer passes from the receiver to processing
when the engine takes its frame, to the transmitter after processing, and back
to the receiver once the transmitter has read its first two words. A frame
received into a buffer that the transmitter is still reading is written behind
the reads. The transmitter can lag by up to about 2 us at the start of a frame,
while the bytes ahead of it in the transmit path leave the chip, so a frame
that arrives then can catch up with the reads. A frame that completes a word
while the word before it still waits for its read is dropped whole and counts
in ``TRUNK_RX_DROPS``. Frames are returned in the order received. Back-to-back
frames of one size are accepted at line rate.

A long frame holds the transmitter for up to 122 us. Short frames that arrive
during that time fill the second buffer and then the first one again as soon as
the long frame's transmission has started, and every further frame that finds
both buffers taken when its first byte reaches them is dropped (see Receive
checks). The master must therefore not send more than one frame behind a frame
that is still being returned. Frames that the chip returns are never corrupted
by overload, and the drop is counted.

Process image and swap
----------------------

Branch K owns image banks 2K and 2K+1 of 512 words. ``BANK_SELECT(K)`` names the
working bank, which the branch engine sends and fills, and the other bank is
the shadow bank, which trunk datagrams read and write.

At the end of a clean cycle of branch K the two banks swap: the select toggles,
so the inputs that the cycle received become visible to trunk reads and the
outputs that the master wrote go out in the next cycle. With no trunk frame in
process the swap is visible to trunk reads within 6 core cycles of the
cycle-end check. A trunk frame is in process from the moment the engine takes
it, which is its FCS check unless the frame before it is still in process or
its buffer is still being read for an earlier response, until its last datagram
has been processed. While one is, the swap waits for its end, so every frame
sees one image from its first datagram to its last. A dirty cycle leaves the
banks as they are.

The cycle-end check and the FCS check of a trunk frame follow their frames'
last di-bits by the same latency. A trunk frame that ends in the same
``ref_clk`` cycle as the returning frame, or later, therefore sees the new
image, and one that ends earlier and is taken at its FCS check sees the old.

The master must write every output area in every cycle, because nothing is
copied between the banks.

Branch cycles
-------------

Cyclic frame
~~~~~~~~~~~~

Branch K runs one cycle at each cycle event of distributed-clock unit K (the
start of each SYNC pulse) while ``CYCLE_ENABLE`` is set, the previous cycle has
ended and no swap of the branch is pending. A cycle event that finds these
conditions unmet is skipped. The frame sent is:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - destination
     - FF:FF:FF:FF:FF:FF
   * - source
     - 02:00:00:00:00:0K
   * - EtherType, header
     - 0x88A4, type 1 and length L + 12
   * - datagram
     - command LRW (12), index = cycle number (8 bits, +1 each cycle started, 0 for the first after reset), address = ``BRANCH_LOGICAL_ADDRESS``, length L = ``FRAME_LENGTH``, more-follows 0, interrupt 0
   * - data
     - byte ``i`` is working bank word ``i >> 2``, lane ``i mod 4``
   * - WKC
     - 0
   * - padding
     - zeros up to 60 bytes, then the FCS

``FRAME_LENGTH`` and ``BRANCH_LOGICAL_ADDRESS`` are taken at the start of each
cycle, so the frame carries the length and the whole address that held then.
L = 0 sends a datagram without data.

Return and cycle end
~~~~~~~~~~~~~~~~~~~~

The devices on the ring process the frame and return it to the branch's
receive pins. A received frame is the branch's returning frame if it starts
while the cycle waits for its return, its EtherType is 0x88A4, its first
datagram is LRW and its index equals the current cycle number. A cycle waits
for its return from its start, so a ring that returns the frame while the chip
is still sending it is served. Every other frame, a late return of an earlier
cycle included, is discarded and has no effect.

Data bytes ``INPUT_START`` to ``INPUT_START + INPUT_LENGTH - 1`` of the
returning frame that lie below L are written into the same positions of the
working bank as they arrive, until the cycle has its result. The cycle is clean
when the returning frame has a good FCS, no ``rx_er``, the length that was sent
(max(28 + L, 60) + 4 bytes), and a WKC equal to ``EXPECTED_WKC``. It is dirty
otherwise, and also when no returning frame has ended within ``TIMEOUT`` x 128
core cycles of the start of the cycle (the first byte handed to the transmit
MAC). A ``TIMEOUT`` shorter than the time to send the cyclic frame ends the
cycle as timed out once the frame has been sent. Like ``FRAME_LENGTH``,
``TIMEOUT`` is taken at the start of each cycle, while ``INPUT_AREA`` applies to
each input byte as it arrives and ``EXPECTED_WKC`` to the cycle-end check. The
swap follows the check by two core cycles, and a cycle event that comes while
the swap is requested or pending is skipped.

The cycle number, the cycle counters, the last-clean flag and ``led_link``
survive a software reset and the BIST hold, so the number of a cut-off cycle is
never reused. A dirty cycle's input bytes stay
in the working bank and are overwritten by the next cycle.

The first cycle after a reset sends zero outputs, because the memory clear
leaves every bank at zero.

Distributed clocks
------------------

Each of the four DC units keeps a 64-bit system time in nanoseconds with a
32-bit fraction. At each ``ref_clk`` edge the local time advances by 20 ns plus
``DRIFT`` x 2^-32 ns (``DRIFT`` is signed). System time is local time plus
``OFFSET`` (modulo 2^64). SYNC times, cycle events and timestamps are all in
system time.

SYNC
~~~~

When ``SYNC_ENABLE`` is set and system time reaches ``SYNC_START``, the unit
drives ``sync[K]`` high for ``PULSE_WIDTH`` ``ref_clk`` cycles (at least 1) and
raises a cycle event for branch K. The next SYNC time is then ``SYNC_START``
plus ``SYNC_PERIOD``, and so on. An offset write that moves system time past
one or more SYNC times gives one pulse for each, one after the other, each
``PULSE_WIDTH`` long with at least one low cycle between them, one more for
each register write that takes effect or time that is captured in that gap,
and a jump backward repeats none. Writing ``SYNC_START`` sets the next SYNC
time. System time has reached a SYNC time when their difference, taken as a
signed 64-bit number, is 0 or more, and ``sync`` rises at the edge after that
cycle. A ``SYNC_PERIOD`` of 0 gives a single pulse, armed again by the next
``SYNC_START`` write, and a ``PULSE_WIDTH`` of 0 counts as 1. ``SYNC_START``
resets to 0, so write it before ``SYNC_ENABLE``, or the unit catches up from
time 0.

Timestamps
~~~~~~~~~~

``TX_TIMESTAMP`` is the system time at the ``ref_clk`` edge where branch K's
``tx_en`` rises. ``RX_TIMESTAMP`` is the system time at the edge where the
start-of-frame delimiter of a frame received on branch K ends. Both are exact
to one ``ref_clk`` cycle (20 ns). ``RX_TIMESTAMP`` also takes a frame that
starts while the branch is in software reset, which the port drops.

Register writes and reads
~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to a DC register are staged byte by byte and take effect whole when the
most significant byte of that register is written (byte 7 of a 64-bit
register, byte 3 of a 32-bit one). A 64-bit value therefore never takes effect
in halves. Writes never stall processing. They cross into ``ref_clk`` through a
queue of four entries that drains one per ``ref_clk`` cycle. A write to a DC
unit whose ``ref_clk`` domain is in reset, or whose queue has fewer than two
free entries, is dropped whole and does not count in the WKC. Only a master that
writes more than three DC registers of one unit within a few core cycles meets
a full queue; the 8-byte writes of one register per datagram never do.

Every read of ``SYSTEM_TIME`` in one trunk frame returns the system time at
that frame's start of frame on ``trunk_rxd``, the edge where its start-of-frame
delimiter ends, as for ``RX_TIMESTAMP`` (to one ``ref_clk`` cycle), also when
the next frame has already started. Timestamps read in one frame are the
ones of the last branch frames that started before that frame's processing
began. Configuration registers read back the last value written. A read of a
DC register returns the bytes last written, also those of a write that has not
taken effect yet.

MDIO
----

Writing ``MDIO_CONTROL`` with ``START`` set begins a clause 22 transaction when
the master is idle and is ignored while it is busy. The other fields can be
written at any time and are taken at the start. ``mdc`` runs only during a
transaction: it rises at count 0 and falls at count 24 of each 48 core cycles.
A transaction is 65 ``mdc`` periods. In the first the chip leaves ``mdio``
released, so the pull-up adds one more preamble one.
The chip changes ``mdio`` in the core cycle where ``mdc`` falls and samples it
in the last core cycle before ``mdc`` rises. A transaction is 32 preamble ones,
start 01, op code (01 write, 10 read), PHY address, register address, turnaround
and 16 data bits, most significant first. In a read, the chip releases ``mdio``
from the turnaround on and latches the 16 data bits into ``MDIO_READ_DATA``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What it leaves
   * - ``reset_n``
     - everything; then the memory clear (525 core cycles, 512 of them writes) writes zeros to all ten SRAMs while the engines are held
     - nothing
   * - branch K software reset (``SOFTWARE_RESET`` in ``BRANCH_CONTROL``)
     - branch K's RMII logic, its receive and transmit FIFOs on both sides and its branch engine
     - its DC unit, its bank select and pending swap, its image banks and registers
   * - BIST request (``scan_en`` 1 with ``test_mode`` 0)
     - holds every engine, MAC and port in reset; on release the memory clear runs again
     - registers, counters included, DC units, bank selects and the MDIO master, so an MDIO transaction in progress completes

``reset_n`` is released into each clock domain by its own synchronizer, so with
one clock stopped the other domain leaves reset alone. A domain that is in
reset accepts no transfer: the core side of a port whose ``ref_clk`` logic is in
reset sees no received bytes, and a DC register write to a unit in reset is
dropped. A port whose core side is in reset (by ``reset_n``, its software reset
or the BIST hold) drops every frame that starts on its receive pins while that
reset lasts, and also the frame in progress when it ends, so the first frame
taken is the first that starts after the reset. After ``reset_n`` and after
BIST the ports stay in reset until the memory clear has ended (``CHIP_STATUS``
bit 0 rises). The release reaches a port's ``ref_clk`` logic within 5
``ref_clk`` cycles, so a frame that starts in that window may be taken or
dropped whole, and every later one is taken. A frame in transmission when a
port's reset begins is cut off. A frame that a reset drops counts in no
counter. The trunk port has no software reset, because the trunk is the only
way to the registers.

Registers
---------

The register space is 4 KB, reached by register datagrams at ADO. Registers are
32 bits wide and little-endian at 4-byte aligned addresses. Addresses that no
table below lists read zero and ignore writes, and so do bits that a table does
not list. Counters are 16 bits and wrap.

Chip registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``CHIP_ID``
     - RO
     - 0x4744_0001
     - identification
   * - 0x004
     - ``STATION_ADDRESS``
     - RW
     - 0
     - bits 15:0, compared with ADP of FPRD, FPWR and FPRW
   * - 0x008
     - ``CHIP_STATUS``
     - RO
     - 
     - bit 0 memory clear done, bit 1 BIST done, bit 2 BIST fail, bits 11:8 ``BANK_SELECT`` of branches 3 to 0, bits 15:12 swap pending of branches 3 to 0
   * - 0x00C
     - ``WINDOW_COUNT``
     - RO
     - 16
     - number of windows
   * - 0x010
     - ``TRUNK_RX_FRAMES``
     - RO
     - 0
     - frames processed. A read in a frame may or may not include that frame.
   * - 0x014
     - ``TRUNK_RX_ERRORS``
     - RO
     - 0
     - frames dropped for FCS, size or ``rx_er``
   * - 0x018
     - ``TRUNK_RX_DROPS``
     - RO
     - 0
     - frames dropped with no free buffer, or caught up with the transmitter
   * - 0x01C
     - ``TRUNK_OVERRUNS``
     - RO
     - 0
     - frames whose processing stopped at a datagram overrun
   * - 0x020
     - ``MDIO_CONTROL``
     - RW
     - 0
     - bits 4:0 PHY address, bits 9:5 register address, bit 10 write (1) or read (0), bit 31 write 1 to start, reads busy
   * - 0x024
     - ``MDIO_WRITE_DATA``
     - RW
     - 0
     - bits 15:0
   * - 0x028
     - ``MDIO_READ_DATA``
     - RO
     - 0
     - bits 15:0, data of the last read

Window table
~~~~~~~~~~~~

Window ``n`` (0 to ``WINDOW_COUNT`` - 1) has three registers at
0x100 + 16 x n. All reset to 0, so every window is disabled after reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Content
   * - +0
     - ``WINDOW_START``
     - bits 29:0, first logical word (logical byte address >> 2)
   * - +4
     - ``WINDOW_END``
     - bits 29:0, last logical word, inclusive
   * - +8
     - ``WINDOW_MAP``
     - bits 8:0 ``OFFSET``, bits 17:16 ``BRANCH``, bit 24 direction (1 input area, 0 output area), bit 31 enable

Branch registers
~~~~~~~~~~~~~~~~

Branch K has its registers at 0x400 + 0x80 x K.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - +0x00
     - ``BRANCH_CONTROL``
     - RW
     - 0
     - bit 0 ``CYCLE_ENABLE``, bit 1 ``SOFTWARE_RESET`` (held while 1); both change only when byte 0 is written
   * - +0x04
     - ``BRANCH_LOGICAL_ADDRESS``
     - RW
     - 0
     - address field of the cyclic datagram
   * - +0x08
     - ``FRAME_LENGTH``
     - RW
     - 0
     - bits 10:0, data length L in bytes, 1 to 1,486
   * - +0x0C
     - ``INPUT_AREA``
     - RW
     - 0
     - bits 10:0 ``INPUT_START``, bits 26:16 ``INPUT_LENGTH``
   * - +0x10
     - ``EXPECTED_WKC``
     - RW
     - 0
     - bits 15:0
   * - +0x14
     - ``TIMEOUT``
     - RW
     - 0x0100
     - bits 15:0, in units of 128 core cycles
   * - +0x18
     - ``BRANCH_STATUS``
     - RO
     - 0
     - bit 0 ``BANK_SELECT``, bit 1 swap pending, bit 2 last cycle clean, bit 3 cycle active, bits 15:8 number of the last cycle started (0 before the first)
   * - +0x1C
     - ``CLEAN_CYCLES``
     - RO
     - 0
     - clean cycles
   * - +0x20
     - ``DIRTY_CYCLES``
     - RO
     - 0
     - dirty cycles, timeouts included
   * - +0x24
     - ``TIMEOUTS``
     - RO
     - 0
     - cycles ended by timeout
   * - +0x28
     - ``CYCLE_AGE``
     - RO
     - 0
     - reserved, reads 0

Distributed-clock registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

DC unit K has its registers at 0x800 + 0x80 x K.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - +0x00
     - ``SYSTEM_TIME``
     - RO
     - 
     - 64 bits, system time at the start of the trunk frame being processed
   * - +0x08
     - ``OFFSET``
     - RW
     - 0
     - 64 bits
   * - +0x10
     - ``DRIFT``
     - RW
     - 0
     - 32 bits, signed, in 2^-32 ns per ``ref_clk`` cycle
   * - +0x18
     - ``SYNC_START``
     - RW
     - 0
     - 64 bits, system time of the next SYNC
   * - +0x20
     - ``SYNC_PERIOD``
     - RW
     - 0
     - 32 bits, ns
   * - +0x24
     - ``SYNC_CONTROL``
     - RW
     - 0
     - bit 0 ``SYNC_ENABLE``, bits 15:8 ``PULSE_WIDTH`` in ``ref_clk`` cycles; other bits read 0
   * - +0x28
     - ``TX_TIMESTAMP``
     - RO
     - 0
     - 64 bits
   * - +0x30
     - ``RX_TIMESTAMP``
     - RO
     - 0
     - 64 bits

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - swap of branch K and a trunk frame in process
     - the swap waits for the end of the frame, then takes effect within 6 core cycles; the next cycle of branch K does not start before it
   * - swap and a trunk frame taken by the engine in the same cycle
     - the swap takes effect first and the frame sees the new image
   * - window table write during a frame
     - takes effect from the next datagram of the same frame on
   * - DC register write while the unit's ``ref_clk`` domain is in reset
     - dropped, not counted in the WKC
   * - two writes to one DC register in one frame
     - both take effect, in order
   * - short frames after a long one
     - see Frame buffers and overload
   * - branch software reset during a cycle
     - A software reset that takes effect before the cycle-end check ends the cycle without a swap and without counting it. Once the check has been made, the cycle keeps its count, and a clean one its swap. The frame on the wire is cut off, and after release the branch waits for the next cycle event.
   * - BIST request during traffic
     - frames in progress on every port are cut off or dropped; the image is cleared when the request ends
   * - BIST request dropped before ``bist_done``
     - the test is abandoned, ``bist_done`` stays 0, and the memory clear runs
   * - two trunk datagrams in one frame that write and then read one bank word
     - the read returns the written data
