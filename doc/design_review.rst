Godavari-BRC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. A second review of the plan
added the cases marked R2. Each row gives the failing case, its severity, the
fix, and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A 1,518-byte frame holds the transmitter for 122 us, two 64-byte frames fill both buffers behind it, and every further frame finds no buffer.
     - serious
     - Buffers stay ping-pong. A buffer returns to the receiver once transmission has read its first two words, a frame with no free buffer is dropped and counted, and the interface states the traffic that the master may send.
     - bench ``overload``
   * - DR-02
     - A 64-byte frame behind a 1,518-byte one reaches ``trunk_tx_en`` about 14,000 cycles after its FCS check although it was processed in about 40.
     - moderate
     - The processing figure is the largest count over frames that find the transmitter idle.
     - bench ``workload``, goal ``bench_trunk_process_cycles``
   * - DR-03
     - Idle kept whole DC units and a refreshed core-side copy clocked, about 25% of full load.
     - serious
     - Only the four time accumulators run in idle, and the core-side snapshot is taken per trunk frame.
     - idle power script on the workload's two windows
   * - DR-04
     - An offset written low half first gives a time 4.29 s wrong for a few cycles, and a read of two halves across a carry is 4.29 s off.
     - moderate
     - 64-bit writes are staged and cross whole, and reads in one frame come from one snapshot.
     - bench ``clocks``
   * - DR-05
     - The working-counter word was never read, and the planned worst frame was not the worst (548 accesses for 115 one-byte datagrams).
     - minor
     - The working counter is always read, and the engine keeps the buffer port busy in nine cycles of ten.
     - bench ``workload`` (worst frames with nonzero incoming counters)
   * - DR-06
     - A software reset of the trunk port from a trunk datagram can never be cleared.
     - serious
     - The trunk port has no software reset. Branch ports keep theirs.
     - bench ``resets``
   * - DR-07
     - 83 DC write datagrams in one frame with 9-cycle handshakes took about 1,500 cycles.
     - serious
     - DC writes are posted through a four-entry dual-clock queue.
     - bench ``workload`` (DC write frame timed and read back)
   * - DR-08
     - SRAMs have no reset, so the first branch cycle sent an unknown image and four-state simulation went X.
     - serious
     - ``mbist`` clears all ten SRAMs after every reset and holds the engines meanwhile.
     - four-state simulation script; bench ``branch_faults`` (first cycle carries zeros)
   * - DR-09
     - BIST mode (``scan_en`` 1, ``test_mode`` 0) put every flop into scan shift.
     - serious
     - The scan enable is ``scan_en AND test_mode``, the BIST request ``scan_en AND NOT test_mode``.
     - bench ``bist``; ``bist`` mode timing
   * - DR-10
     - During BIST or with ``core_clk`` stopped, a trunk frame filled the receive FIFO, lost its end flag and joined the next frame.
     - moderate
     - Each port's core-side reset is synchronized into ``ref_clk``, and the port drops whole frames until the next start of frame.
     - bench ``bist``, bench ``resets``
   * - DR-11
     - With 20 um halos on both pin edges a 60 um channel left 20 um of rows for the bank ports.
     - serious
     - Channels are about 100 um with 5 um keep-outs on pin edges.
     - floorplan check in CI; channel density at placement
   * - DR-12
     - Swapping 8,000 flops for scan flops after the floorplan lifted utilization to about 62%.
     - serious
     - Utilization is counted on the netlist that enters placement with every flop a scan flop.
     - utilization script at the floorplan and on the final layout
   * - DR-13
     - The size table summed to 28,500 cells, and 32,000 needed 35 windows.
     - moderate
     - The table is corrected, and the first synthesis sets ``WINDOWS``.
     - run table, first synthesis and chosen ``WINDOWS``
   * - DR-14
     - Upper bank in MX and lower in R0 turned both pin edges away from the channel.
     - moderate
     - The lower bank is MX and the upper R0.
     - floorplan check in CI
   * - DR-15
     - Timed against the next ``mdc`` edge one core cycle later, ``mdio`` missed setup by 1.8 ns and hold by 10 ns.
     - moderate
     - ``mdio`` changes when ``mdc`` falls and is sampled before it rises, as multicycle paths with reasons and assertions.
     - assertions in ``mdio_master``; bench ``mdio``; ``func`` timing of ``mdio``
   * - R2-1
     - Two back-to-back 1,518-byte frames: the second frame's start of frame, 188 cycles after the first's FCS check, replaced the snapshot while the first was still being read.
     - serious
     - The time is captured in ``ref_clk`` at each start of frame and copied into a core-side copy per frame buffer at the FCS check.
     - bench ``clocks`` (snapshot in back-to-back frames)
   * - R2-2
     - A branch frame that never returns had no defined cycle end, so the branch stopped or never reported the lost cycle.
     - serious
     - The cycle ends dirty after a configured timeout and counts, and a returning frame with a stale index is discarded.
     - bench ``branch_faults``
   * - R2-3
     - A datagram length past the frame end (2,036 bytes at byte 16 of a 64-byte frame) looped the engine and stopped every swap.
     - serious
     - Each datagram's end, working counter included, is checked against the received length before it executes. An overrun stops processing, leaves the rest unchanged, counts and returns the frame.
     - bench ``trunk_errors``
   * - R2-4
     - SYNC compared against the bare accumulator put a branch with an offset of 1 ms 1 ms late.
     - moderate
     - SYNC times, cycle events and timestamps are in offset-corrected system time, and an offset jump past SYNC times gives one pulse for each.
     - bench ``clocks`` (two branches with different offsets pulse together)
   * - DR-18
     - A fill rule of 0.42 um space for every metal would break the kit's extra rules on TopMetal1 and TopMetal2, whose fill must be 5 um wide and 3 um apart, on both levels.
     - moderate
     - Metal1 to Metal5 fill is 1 to 5 um wide and 0.42 um apart, and TopMetal fill 5 to 10 um wide and 3 um from other fill and from drawn TopMetal.
     - sign-off of both levels with the kit's extra rules on (run 10); ``make fill-rules`` on both GDS files
