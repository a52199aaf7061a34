Bank swap protocol models
=========================

Each branch k owns two 512x32 image banks, 2k and 2k+1. The branch engine
works on the bank that ``bank_sel[k]`` selects and the trunk engine works on
the other one, the shadow bank. After a clean branch cycle, ``swap_ctrl``
toggles ``bank_sel[k]`` so that the trunk reads the new inputs, and it waits
while a trunk frame is in process so that one frame always sees one image.

Two Murphi models check this protocol before the RTL is written. The message
model (``model/swap_messages.m``) covers the protocol between the processes,
including lost, bad and stale frames, software reset and liveness. The
pipeline model (``model/swap_pipeline.m``) follows the trunk engine pipeline
cycle by cycle, together with ``swap_ctrl`` and one branch engine.

Running the models
------------------

You run both models from the repository root with::

    make -C model check

The Makefile installs rumur from the Debian archive when it is missing,
generates a C verifier for each model, compiles it with
``cc -O2 -mcx16 ... -lpthread`` and runs it with 4 threads. Progress lines are
printed while the verifier runs, and the full log is kept in
``model/build/NAME.log``. A model passes only when its verifier exits with 0
and its log reports ``No error found``. An error, a liveness failure, a cover
point that is never hit, a crash or the 600 s time-out fails the target.

The following results were measured on the 15-core development machine with
4 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``swap_messages``
     - 5,735,370
     - 62,838,552
     - 94 s
   * - ``swap_pipeline``
     - 776,832
     - 8,645,616
     - 44 s

About two thirds of each run time is the final liveness proof.

Message model
-------------

The message model has two branches, a master that sends trunk frames into the
two ping-pong trunk buffers, the trunk engine and one ``swap_ctrl`` per
branch. Each process reacts to the messages below in every one of its states.
A message that a state does not expect stops the check with an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From
     - To
   * - cycle event
     - distributed-clock unit
     - branch engine
   * - cyclic frame (index)
     - branch engine
     - branch ring
   * - returned frame (good or bad)
     - branch ring
     - branch engine
   * - timeout
     - branch timer
     - branch engine
   * - ``swap_request``
     - branch engine
     - ``swap_ctrl``
   * - software reset
     - trunk register write
     - branch engine and port
   * - trunk frame
     - master
     - trunk buffers and engine

``bank_sel``, ``swap_pending`` and ``frame_in_process`` are registers, so they
are read as levels and are not sent as messages. The ring holds a frame for at
most one further send of its branch, so a frame can return good, return bad,
be lost, or return late in the next cycle. A trunk frame makes up to two bank
accesses, each a read of the input area or a write of the output area of
either branch.

The model checks the following properties.

* A branch cycle sees one bank, a trunk frame sees one ``bank_sel`` for each
  branch from its first access to its last, and no bank is used by a branch
  cycle and a trunk frame at the same time.
* The trunk reads only the published image. After a clean cycle and its swap
  this holds the inputs of that cycle, after a dirty cycle it is still the previous
  image. A swap only publishes an image that passed the cycle-end check.
* The trunk never reads an older image after a newer one, and a stale frame is
  never accepted.
* Outputs never step back silently (see the decision on output freshness).
* A pending swap always completes and every branch keeps running its cycles,
  also when frames are lost or a branch is reset. These are checked as
  liveness properties, and deadlock detection is on.

The model leaves out the following, so you must cover them in simulation.

* Branches 2 and 3. The branches are symmetric, and two are enough for two
  swaps to wait behind one trunk frame.
* Timing. The model has no cycle counts, so it cannot check the 6-cycle bound.
* The ring latency. The datagram index counts modulo 2 and a frame lives for
  at most one further send, which stands for the 8-bit index and a ring
  latency below 255 cycles.
* Frames with more than two bank accesses, and partial writes of the output
  area. The output area of a branch is treated as one unit.
* Counters and status bits.

Pipeline model
--------------

The pipeline model advances one core clock cycle per transition. In every
cycle a trunk frame can arrive, the engine can issue one word or a gap, and
the branch engine can start a cycle, read, write, end its cycle clean or dirty,
or be reset. The trunk pipeline is modelled as designed, without stalls or
bypasses.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Trunk engine
   * - T
     - Takes the frame at its FCS check. No bank access.
   * - T+1
     - ``frame_in_process`` is high. Stage 1 registers the logical word
       address of word 0.
   * - T+2
     - Stage 2 translates it and registers {hit, branch, bank word}.
   * - T+3
     - Stage 3 drives both bank_ports of the branch. The shadow one takes the
       access and the SRAM registers it.
   * - T+4
     - Stage 4 loads the SRAM output into the capture register beside the
       macro.
   * - T+5
     - Stage 5 muxes the captured word into the frame.

The branch writes its inputs through a two-stage write pipeline, reads its
working bank for the cyclic frame, and raises a one-cycle ``swap_request``
once its pipeline is empty after a clean check. ``swap_ctrl`` toggles
``bank_sel`` at the end of a cycle in which it sees the request or a pending
swap and ``frame_in_process`` low.

The model checks that every access of one frame goes to one bank, that a
branch access and a trunk access in one cycle go to different banks, that a
branch write lands in the bank of its own cycle, that each trunk read returns
the word it addressed, and that a read returns the data an earlier write of
the same frame put there. It also measures the swap delay after the
cycle-end check in cycle C. Deadlock detection is on here as well.

.. list-table::
   :header-rows: 1

   * - Case
     - Required
     - Worst case in the model
   * - No trunk frame in process
     - ``bank_sel`` new by C+6
     - new in C+3
   * - Trunk frame in process
     - bounded by one frame
     - new in the second cycle after the last stage-3 access of the frame
       (C+8 for a frame of 2 words and 1 gap)

In the idle worst case both stages of the branch write pipeline hold a write
at the check. The last write reaches the SRAM in C+1, ``swap_request`` is high
in C+2 and ``bank_sel`` is new in C+3. Each further pipeline stage adds one
cycle, so a branch write pipeline of up to 5 stages meets the bound. For a
real trunk frame the busy case lasts one cycle per word plus the header gaps,
of the order of 3.5 µs for a 1500-byte frame at 117.5 MHz.

The model leaves out the following.

* Each bank has one word, and the table has one logical word that hits and
  one that misses. With two words per bank the model explored 13.8 million
  states in about 350 s without an error, but its liveness proof had not
  finished after 15 minutes, so that size is not part of ``make check``. You
  can set ``BANK_WORDS`` to 2 to run it.
* Frames have at most 2 words and 1 gap. Longer frames only stretch the busy
  case.
* One branch, so a frame touches one branch and the table is fixed.
* The branch writes a constant, makes at most one port access per cycle and
  can end a cycle at any time. Real cycles are longer.
* The trunk side of the frame (forwarding, FCS insertion) and chip reset.

Decisions for the specification
--------------------------------

The models needed the following decisions, which the design leaves open. Each
one has to go into the specification.

#. **trunk_busy is global.** ``frame_in_process`` is one register that every
   ``swap_ctrl`` reads, so a swap also waits for a trunk frame that does not
   touch its branch.
#. **A due swap goes first.** When ``swap_ctrl`` sees a request or a pending
   swap with ``frame_in_process`` low, it toggles at the end of that cycle,
   even if the engine takes a frame in the same cycle. The first bank access of
   the engine is in the third cycle after the take, which leaves two cycles of
   margin.
#. **frame_in_process timing.** It is set at the end of the take cycle and
   falls at the end of the cycle in which the last word of the frame makes its
   stage-3 access, that is when no word of the frame remains in stages 1 to 3.
   The model shows that it may fall at most one cycle earlier without harm,
   but not when the last word leaves stage 1 (test 6).
#. **One frame at a time.** The engine takes a frame only while
   ``frame_in_process`` is low. Between two frames ``swap_ctrl`` therefore
   sees ``trunk_busy`` low for at least one cycle, which bounds the wait to
   one frame (test 8).
#. **Stage-5 select.** The stage-5 mux selects the capture register by the
   bank registered with the word at stage 3, not by the current ``bank_sel``
   (test 7).
#. **Capture register.** It loads only for trunk reads. After a swap the
   branch reaches the former shadow bank no earlier than the third cycle
   after the last stage-3 read, two cycles after the capture.
#. **Read after write without a bypass.** Reads and writes of a frame pass
   stage 3 one per cycle in frame order, and the SRAM writes at the end of
   stage 3. A read in a later cycle therefore sees the new word. This holds
   only while writes are not posted, no stall reorders stage-3 accesses, and
   partial-word writes use the bit mask of the SRAM macro. If byte writes
   ever need a read-modify-write, a bypass from the pending write to stage 3 is
   required.
#. **Own request counts as pending.** The branch engine starts a cycle only
   when both ``swap_pending`` and its own ``swap_request`` are low, because in
   the request cycle ``bank_sel`` has not toggled yet (test 5).
#. **Cycle events.** The model holds one cycle event while the swap is
   pending and starts the cycle once ``swap_pending`` falls. The chip is
   simpler and skips such an event, as it skips one that comes while a cycle
   runs, so the next cycle starts at the following SYNC. Both orders keep one
   image per cyclic frame, which is what the model checks.
#. **Datagram index.** The index increments at each send and is kept through
   a branch software reset (test 3). A frame must not return more than 255
   sends after it was sent.
#. **Late frames.** The engine accepts a returned frame only while it waits
   for one. A frame that returns after its timeout is discarded, also when its
   index is still the current one.
#. **Receive window.** No frame can arrive between the last input write and
   the cycle-end check, because the inter-frame gap (96 bit times, about 113
   core cycles at 100 Mbit/s) is far longer than the drain.
#. **Timeout.** The frame timeout is always armed and shorter than the cycle
   period. A zero or disabled timeout would stop the branch for good after a
   lost frame.
#. **Software reset.** The reset is synchronous. A ``swap_request`` already
   asserted in the reset cycle is honoured. A software reset that takes effect
   before the cycle-end check ends the cycle without a swap and without
   counting it. Once the check has been made, the cycle keeps its count, and a
   clean one its swap. The reset clears only the branch side of the
   bank_ports, and trunk accesses through them are not affected.
#. **Trunk buffers.** When both ping-pong buffers are occupied, a new trunk
   frame is dropped and counted.
#. **Output freshness.** The trunk writes outputs into the shadow bank, and the
   branch sends them after the next swap. If a branch swaps twice without a
   trunk write in between, it sends the older output image again (test 4).
   The specification therefore requires the master to write every output
   area in every cycle. The chip has no flag for a master that breaks the
   rule. The model leaves the master free and marks such a swap in an
   observer variable ``out_reused`` of its own, and it checks that outputs
   never step back while that variable is clear.

Counterexamples and directed tests
----------------------------------

Each broken variant below was checked once and then removed from the models.
Every variant failed within about one second, except test 8 (about 15 s) and
the liveness failure in the message model (about 100 s). The test that
follows each one is meant for the chip-level testbench. In all of them, the
branch ring model writes the branch cycle number into every input word, so
you can see from the trunk read data which cycle an image comes from. Branch
k is any branch, and cycles are counted from the cycle-end check C unless
stated.

1. Swap during a trunk frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Variant* (message model): ``swap_ctrl`` toggles on a request although
``frame_in_process`` is high. *Trace*: a trunk frame reads the input area of a
branch from its shadow bank, the branch passes its clean check and toggles, and
the second read of that branch goes to the other bank ("trunk frame
sees two banks"). With the toggle on a pending swap also removed, the check
reports the liveness failures "pending swap completes" and "branch keeps
cycling".

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected
   * - Send a trunk frame with two read datagrams for branch k's input area,
       separated by another datagram. Return the branch k frame good so that the
       cycle-end check falls between the two reads. Repeat with the check
       moved over the whole frame in 8-cycle steps.
     - Both reads return the same cycle number. ``bank_sel[k]`` shows the new
       value in the cycle after the first cycle with ``frame_in_process``
       low, and the next trunk frame reads the new cycle number.

2. Frame take in the swap cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Variant* (both models): the engine accesses the shadow bank in its take
cycle. *Trace*: in the pipeline model the branch raises ``swap_request`` in
the cycle the engine takes a frame, ``bank_sel`` toggles at its end, and the
branch then reads the bank the frame already used ("branch touches the bank
of a trunk frame"). In the message model a clean check that falls while the
frame is taken makes the next access of the frame go to the other bank ("trunk
frame sees two banks").

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected
   * - Return the branch k frame good and send a trunk frame that reads branch
       k's input area twice, so that the trunk FCS check lands on each cycle
       from C-4 to C+8 in turn.
     - Every trunk frame returns one cycle number in all its words. A frame
       taken in or after the ``swap_request`` cycle returns the new cycle
       number, a frame taken earlier returns the old one. ``bank_sel[k]``
       does not change between the first and the last bank access of a
       frame.

3. Stale frame after a software reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Variant* (message model): the branch software reset clears the datagram
index. *Trace*: a branch sends index 1, times out, is reset (index 0), and
sends index 1 again. The late first frame returns and is accepted as the
current one ("stale frame accepted").

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected
   * - Set branch k's ring model to delay the frame of cycle n past the
       timeout. Write the branch software reset during the timeout window,
       then let cycle n+1 run with an undelayed frame, so that the delayed
       frame returns first.
     - The delayed frame is discarded. The inputs of cycle n+1 appear after
       the swap, never those of cycle n. The datagram index of the next frame is
       one more than the last one sent before the reset.

4. Outputs step back after two swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Design as described* (message model, with the ``out_reused`` condition removed
from the check): the trunk writes outputs into the shadow bank, the branch
swaps and sends them, then swaps again without a trunk write in between and
sends the older outputs of the other bank ("outputs step back").

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected
   * - Start with output value 0 in both banks of branch k. Write output
       value A in one trunk frame, let two clean branch cycles pass without a
       trunk frame, then write value B.
     - The cyclic frames carry A after the first swap, 0 after the second
       and B after the third, as the specification states for a master that
       skips its output writes. If the master writes the outputs between
       every two swaps, the frames never go back to an older value.

5. Cycle event in the swap_request cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Variant* (pipeline model): the branch engine looks only at
``swap_pending`` and ignores its own ``swap_request``. *Trace*: the clean
check is in cycle C, ``swap_request`` is high in C+1 and a cycle event comes
in the same cycle. The branch starts on the old working bank, ``bank_sel``
toggles at the end of C+1, and the first branch read in C+2 goes to the
other bank ("branch read from the other bank"). The message model finds the
same error when the engine starts a cycle while the swap is pending ("swap
during a branch cycle").

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected
   * - Program the cycle period of branch k so that the next cycle event lands
       on each cycle from C to C+4 in turn. Keep the trunk idle, then repeat
       with a long trunk frame in process.
     - Every cyclic frame carries outputs from one bank. A cycle starts no
       earlier than the cycle in which ``bank_sel[k]`` shows the new value.
       With the trunk busy, the start waits for the toggle, and the events
       that come meanwhile are skipped.

6. frame_in_process falls at the last issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Variant* (pipeline model): ``frame_in_process`` falls when the last word
leaves stage 1 rather than after its stage-3 access. *Trace*: a frame reads
two words. The branch raises ``swap_request`` in the cycle after the last word
was issued, when ``frame_in_process`` is already low. ``bank_sel`` toggles at
the end of the cycle in which word 0 makes its access, and word 1 reads the
other bank in the next cycle ("trunk frame sees two banks").

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected
   * - Send a trunk frame whose last datagram reads two words of branch k's
       input area. Sweep the clean check of branch k over the last 8 cycles of
       the frame.
     - All words of the frame return one cycle number. ``frame_in_process``
       stays high until the cycle of the last stage-3 access, and
       ``bank_sel[k]`` changes only after it has fallen.

7. Swap between capture and mux
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Variant* (pipeline model): stage 5 selects the capture register by the
current ``bank_sel``. *Trace*: the last read of a frame goes to one bank in
stage 3. The branch raises ``swap_request`` in the next cycle, when
``frame_in_process`` is already low, so ``bank_sel`` toggles at the end of
the capture cycle and stage 5 takes the capture register of the other bank
("trunk read returns no data").

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected
   * - Send a trunk frame that ends with a single read of branch k's input
       area, with a swap pending from a clean check during the frame.
     - The last word returns the same cycle number as the rest of the frame,
       although ``bank_sel[k]`` toggles before stage 5 of that word.

8. Back-to-back frames starve the swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Variant* (pipeline model): the engine takes the next frame as soon as the
previous one has issued its last word. *Trace*: ``frame_in_process`` stays
high across the two frames, and the pending swap waits longer than one frame
("pending longer than one frame").

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected
   * - Let the master send trunk frames back to back so that both ping-pong
       buffers stay full, and run clean cycles of branch k under this load for
       at least 1000 cycles.
     - ``frame_in_process`` is low for at least one cycle between frames.
       Every swap shows in ``bank_sel[k]`` in the second cycle after the last
       bank access of the frame in process, and branch k never misses a cycle
       because of a pending swap.

With the trunk idle, the visibility bound itself is a further test. Return
the branch k frame good with no trunk frame in process, then send a trunk frame
that reads the input area. ``bank_sel[k]`` must show the new value by C+6,
and the pipeline model predicts C+3 with two writes in flight at the check.
