Godavari-BRC specification
==========================

Godavari-BRC is a four-branch industrial Ethernet controller with a
double-buffered process image, built as a complete IHP SG13G2 chip in a 72-pin
QFN at 117.5 MHz. It sits between a PLC trunk and four device rings. Each port
is 100 Mbit/s RMII. The chip is one flat level, ``godavari``, whose top module
``godavari_chip`` holds the pad ring around ``godavari_core``.

What the chip does at its pins and registers is given in *Godavari-BRC
interface*, and the signals between its units in *Godavari-BRC unit
interfaces*. This document is the plan behind them: units, clocks, resets,
modes, floorplan, power, clock tree, test and the budgets that size them.

Data flow
---------

A trunk frame enters on ``trunk_rxd``, crosses from ``ref_clk`` into
``core_clk`` in a byte FIFO, passes the receive MAC and is stored whole in one
of two 512x32 frame buffers. After its FCS check the trunk engine takes the
buffer, parses the datagrams, translates logical addresses through the window
table and reads or writes the shadow image banks, and register datagrams reach
the register file. The transmitter then sends the buffer back out through the
transmit MAC and FIFO.

Each branch engine sends a cyclic frame from its working bank at every cycle
event of its distributed-clock (DC) unit, and writes the input area of the
returning frame back into the working bank. A clean cycle ends in a swap of
the branch's two banks.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Clock
     - Job
   * - ``rmii_port``
     - 5
     - ``ref_clk``
     - di-bits to bytes and back, start-of-frame strobes, port registers at the pads
   * - ``byte_fifo``
     - 10
     - both
     - dual-clock byte FIFO with start and end flags and Gray pointers
   * - ``mac_rx``, ``mac_tx``
     - 5 each
     - ``core_clk``
     - FCS check and generation, length rules, preamble and padding
   * - ``trunk_buffers``
     - 1
     - ``core_clk``
     - ownership of the two frame buffers between receiver, engine and transmitter
   * - ``trunk_engine``
     - 1
     - ``core_clk``
     - datagram parsing, translation, image and register access, working counter
   * - ``window_table``
     - 1
     - ``core_clk``
     - ``WINDOWS`` windows matched in parallel
   * - ``reg_file``
     - 1
     - ``core_clk``
     - the register space
   * - ``swap_ctrl``
     - 4
     - ``core_clk``
     - bank select, swap request, deferral and visibility
   * - ``bank_port``
     - 8
     - ``core_clk``
     - ownership mux of one image bank and its read capture register
   * - ``branch_engine``
     - 4
     - ``core_clk``
     - cyclic frame, return check, input write-back
   * - ``dc_unit``
     - 4
     - both
     - system time, drift, offset, SYNC, timestamps, posted writes, snapshot
   * - ``mdio_master``
     - 1
     - ``core_clk``
     - clause 22 MDIO master
   * - ``mbist``
     - 1
     - ``core_clk``
     - memory clear after reset and March C- of all ten SRAMs

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper
(``sram_512x32``, ``clock_gate``, ``clock_mux``, ``sync_2ff``,
``reset_sync``). The SRAMs are ``RM_IHPSG13_1P_512x32_c2_bm_bist``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - pad ``core_clk``
     - 8.5106 ns (117.5 MHz); 40 ns in scan shift
     - engines, registers, SRAMs, BIST
   * - ``ref_clk``
     - pad ``ref_clk``
     - 20 ns (50 MHz)
     - RMII port registers and the four DC time accumulators
   * - ``mdc``
     - ``core_clk`` / 48 in a register, forwarded on pad ``mdc``
     - 408.51 ns
     - MDIO timing only

``ref_clk`` is asynchronous to ``core_clk``. Every crossing goes through a
two-flop synchronizer, a Gray-coded FIFO pointer, or held data whose load
enable follows from a synchronized signal. Crossing paths are bounded to one
``core_clk`` period.

In scan mode the ``ref_clk`` domain runs on ``core_clk`` through the test clock
mux, so that one clock shifts every chain. Every unit's clock passes a clock
gate whose enable is the unit's activity and whose test enable is
``test_mode``.

Resets and modes
----------------

``reset_n`` is asserted asynchronously and released by one synchronizer per
clock domain, which ``test_mode`` bypasses. The test pins are decoded beside
their pads: the scan enable at the flops is ``scan_en AND test_mode``, and the
BIST request is ``scan_en AND NOT test_mode``, so BIST never shifts the chains.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - ``func``
     - 0
     - 0
     - normal operation at 117.5 MHz and 50 MHz
   * - ``shift``
     - 1
     - free
     - scan shift and capture at 25 MHz, ``core_clk`` only
   * - ``bist``
     - 0
     - 1
     - memory BIST at 117.5 MHz, functional engines held in reset

After every reset ``mbist`` writes zeros to all ten SRAMs through their BIST
pins (512 cycles) and holds the engines until it ends. Bank selects reset to 0.
The first branch cycle therefore sends zero outputs and never unknown ones.

Image and swap
--------------

Branch ``k`` owns banks ``2k`` and ``2k+1``. The branch engine touches only its
working bank and the trunk engine only shadow banks, so a ``bank_port`` selects
by ownership and never arbitrates. A swap is requested at the end of a clean
cycle and toggles the select in the next core cycle when no trunk frame is in
process. The request follows the check by one cycle and the toggle by two, and
a trunk read presented from then on reads the new shadow bank, so the swap is
visible within 3 core cycles of the check, inside the 6 that the interface
promises. The pipeline model measures the same 3. While a trunk frame is in process the swap waits for
its end, which is bounded by one frame's processing (at most 800 cycles). The
next cycle of the branch does not start while its swap is pending.

The engine makes no bank access in the cycle in which it takes a frame, so a
swap and a frame start in one cycle give the frame the new image from its
first access on. The protocol is model-checked in Murphi before its RTL, as
*Godavari-BRC protocol models* describes, and each counterexample found there
is a directed case of the testbench.

Trunk budget
------------

The frame buffer port is the bottleneck, because each buffer is single-port.
The engine reads each header word, output-area word and working-counter word
once, writes each input-area word and working counter once with the byte mask,
and never reads a word that it will overwrite whole.

.. list-table::
   :header-rows: 1

   * - Worst 1,518-byte frame
     - Buffer accesses
   * - about 115 datagrams of one data byte
     - about 375 reads and 173 writes (548)
   * - about 124 empty datagrams
     - about 504
   * - one logical read of 1,486 bytes
     - about 380
   * - one register datagram of 1,486 bytes (BRD, BRW or FPRW, at any register address), or one LRW of 1,486 bytes over input areas
     - about 750, each data word read and written back

The datagram of 1,486 bytes that is read and written back is the worst frame.
It is served at about half a core cycle a byte, about 745 cycles. Crossing
into ``core_clk``, the FCS check, the hand-over to the transmitter and the
start of transmission add about 50, so the frame starts on ``trunk_tx_en``
about 797 core cycles after its last di-bit (796.6 at 117.5 MHz), against the
800 required. The 548 accesses of the one-byte datagrams take about 610 cycles
at nine busy port cycles in ten. The testbench measures the figure at the
pins.

A misaligned logical address is handled at one logical word per cycle, with a
carry register that rotates bytes between the frame and the bank word.

Register writes to a DC unit are posted through a four-entry dual-clock queue
that drains one entry per ``ref_clk`` cycle (2.35 core cycles). A datagram
writes at most four DC registers, one every two core cycles at most, and two
datagrams are at least five words apart, so the queue never fills and the
engine never waits. A frame of 83 back-to-back 8-byte DC writes costs no more
than other register traffic.

Every ``SYSTEM_TIME`` read in one trunk frame returns the time at that frame's
start of frame. The time is captured in ``ref_clk`` at the start of frame and
copied into a core-side copy of the receiving buffer at the FCS check, at
least 5.76 us later (64 bytes and preamble at 80 ns a byte), and at least
1.6 us before the next frame's start of frame can change the capture. Each
buffer has its own copy, so a frame that waits behind another one keeps its
time.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Budget
   * - ``trunk_*``, ``branch*``, ``sync*``
     - ``func``, ``bist``
     - inputs 2 to 14 ns after the ``ref_clk`` pin edge, outputs valid 2 to 12 ns after it, into 10 pF
   * - ``mdio``
     - ``func``, ``bist``
     - against ``mdc`` at its pin: outputs with 10 ns setup and hold, inputs 0 to 300 ns after the rising edge, into a board load of at most 9.5 pF in every mode
   * - every port
     - ``shift``
     - inputs 2 to 20 ns after the ``core_clk`` pin edge, outputs valid 2 to 20 ns after it
   * - ``led_link*``, ``bist_done``, ``bist_fail``, ``reset_n``
     - ``func``, ``bist``
     - asynchronous, bounded by ``set_max_delay`` of 20 ns with hold cut

An output pad (``sg13g2_IOPadOut16mA``) takes about 4.3 ns into 10 pF at the
slow corner, so a port register must sit next to its pad: with about 2 ns of
clock insertion and 0.5 ns from the register to the pad, an output is valid
about 7 ns after the ``ref_clk`` edge against the 12 ns allowed. An input
arriving 14 ns after the edge leaves 6 ns to the next edge, less the input
pad, the 0.6 ns uncertainty and the register's setup.

``mdio`` changes in the core cycle where ``mdc`` falls (count 24 of 48) and is
sampled in the last core cycle before ``mdc`` rises. Both directions are
therefore multicycle paths between ``core_clk`` and ``mdc``, each with its
reason in the constraints and an assertion in ``mdio_master`` on the phase it
relies on.

The one-cycle translation gathers every window, and its registered result
drives all eight banks across the die. The farthest bank pins are about
1,200 um from the result register, which is about 4 ns of wire and buffers, so
nothing but the ``bank_port`` ownership mux lies between the register and the
SRAM pins. SRAM read data (clock to ``A_DOUT`` 6.4 to 6.6 ns at the slow corner)
goes straight into a capture register beside the macro, and all muxing follows
in the next cycle.

Floorplan
---------

The die is square, set by the package cavity, so that standard cells fill 53%
of the core area that SRAMs and their halos leave. Utilization is counted as
the flow counts core utilization, on the netlist that enters placement with
every flop already a scan flop, and without tree, repair or fill cells. The
die size is fixed at RTL freeze. The layout is described in *Godavari-BRC
floorplan*, which gives the derivation of the die size, the pad order and the
channel sizes.

::

                 north pads: trunk RMII, clocks, reset, MDIO
      +-------------------------------------------------------+
      |        [ frame buffer 0 ] [ frame buffer 1 ]          |
      |               pins facing south                       |
      |  [bank 5]                                  [bank 1]   |
   w  |  ==ch 2==     trunk engine, window table   ==ch 0==   | e
   e  |  [bank 4]     register file, MDIO          [bank 0]   | a
   s  |                                                       | s
   t  |  [bank 7]                                  [bank 3]   | t
      |  ==ch 3==     memory BIST                  ==ch 1==   |
      |  [bank 6]                                  [bank 2]   |
      |        DC units near their ports, SYNC and LEDs south |
      +-------------------------------------------------------+
                 south pads: SYNC, LEDs, test, BIST

Each branch's two banks are placed one above the other, the lower one in MX and
the upper one in R0, so that their pin edges face a shared channel about
100 um high. The channel holds their ``bank_port``\ s, ``swap_ctrl``, hold
buffers and the spare cells of the late change. Pin edges keep a 5 um
keep-out and other macro edges a halo of 20 to 30 um. The channel opens toward
the pads at one end, where the branch engine and ``rmii_port`` sit, and toward
the trunk engine at the other. Channel mouths get soft blockages.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed from the ten core supply pads.
Straps run on TopMetal1 and TopMetal2 over the core and on Metal5 over every
SRAM, crossing its Metal4 supply pins. Signals route on Metal1 to TopMetal1.
The static drop limit is 3% (36 mV of 1.2 V) per rail. The chip is one level,
so the whole limit belongs to it. The current densities in the grid stay
within the technology LEF's DC limits.

Clock tree and idle power
-------------------------

Both trees start at the north pads and are balanced over the die, since the
RMII port registers on three sides are held to the pin budgets and to each
other's skew. The ``core_clk`` tree starts behind one clock gate next to the
pad, ``u_core_clock_gate``, so the whole tree stops in idle. Register and
window-table clocks run only on writes.

Every unit drives ``clock_request``, its gate enables without the reset term.
The core registers the OR of the ``core_clk`` requests as ``core_busy``, and
the ``ref_clk`` side registers its ports', FIFO sides' and DC units' requests
as ``ref_busy``. Each flag crosses to the other domain in a ``sync_2ff``. The
core gate opens on ``core_busy``, on ``ref_busy`` from the other side and on
the BIST request. Each FIFO side and each DC write queue side has its own gate,
opened by its own request or the other domain's flag. A receive frame wakes the
core from ``crs_dv``, 32 di-bits before its first byte. An enabled SYNC keeps
the core awake, since its pulse comes without warning.

In idle, with all ports silent and SYNC off, only these stay clocked: the DC
time fractions, bits 4:0 of each time accumulator (the bits above count on
carry gates), the RMII pin registers and port reset synchronizers, the reset,
BIST and wake synchronizers, ``core_busy`` and ``ref_busy``. That comes to 190
flops. The target is standard-cell power in idle at most 16% of full load,
from two windows of the workload run.

Scan and BIST
-------------

Flops are swapped for ``sg13g2_sdfrbpq_1`` after the floorplan and stitched by
location into four chains of equal length after the first global placement.
The scan enable gets its own buffer tree, no chain ends on a synchronizer's
first stage, and lockup latches go where a chain crosses between tree branches
of large skew. A project script shifts a pattern through every chain in
simulation. The BIST runs March C- on all ten SRAMs in parallel and drives
``bist_done`` and ``bist_fail``.

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (plan)
     - Cells (measured)
   * - window table, 24 windows of about 330
     - 8,000
     - 12,764 at 24 windows, about 8,500 at 16
   * - four DC units
     - 6,000
     - 12,460
   * - five ports with FIFOs and MACs
     - 4,500
     - about 10,600
   * - four branch engines
     - 4,000
     - 5,392
   * - trunk engine and buffer control
     - 4,000
     - 7,961
   * - bank ports, swap control, register file
     - 3,000
     - about 8,200
   * - BIST and memory clear, MDIO, test logic, clock gates
     - 2,500
     - about 900
   * - total
     - 32,000, corrected to about 55,000
     - 55,333 at the first synthesis with 16 windows; 55,228 at release 1.0

The measured counts of the parts are each unit synthesized alone (run record
*Run 01: first synthesis and the window count*, "Where the cells go"); the totals are the whole chip synthesized flat. The first
synthesis counted the cells, and ``WINDOWS`` was then set within 16 to 32 to
come nearest 32,000: each window costs about 530 cells, not 330, so the nearest
is the floor of 16. The planned size was then corrected to about 55,000; nothing
was padded or cut to move the count. The measured counts are also recorded in
the run table.

Late change
-----------

After sign-off an 8-bit cycle-age count per branch joins ``swap_ctrl``. It
counts cycle ends since the last swap, saturates at 255, clears on swap and is
read at ``CYCLE_AGE``, which is reserved now and reads zero. Spare flops and
gates are placed in each bank channel and beside the register read mux after
global placement, and the change lands as an ECO on the frozen database.

Status
------

The RTL is frozen. The last change before the freeze placed received bytes
into the frame buffer word by a case on the byte lane, which the sign-off's
mutant check needed (run 05). From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

At the freeze the die was sized on the netlist that enters placement, as
*Godavari-BRC floorplan* derives it: 55,192 standard cells (55,274 with
the pads and SRAMs), of which 13,642 flops count as scan flops, with
1,258,259 um2 of standard cells, and a core side of
1,844.64 um that they fill to 53.1% of the area that the SRAMs and their
halos leave. With 362.88 um of seal ring, bond pad, pad ring and supply ring
on each side, the die is 2,570.40 um square, 6,606,956 um2.
