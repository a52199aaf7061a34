Godavari-BRC unit interfaces
============================

``godavari_core`` is built from the units below. This document gives the
signals between them, so that each unit can be built and tested on its own.
Every unit is clocked on the rising edge. ``rst_n`` is an active-low reset,
asserted asynchronously and released synchronously to the unit's clock by a
``reset_sync``. Every unit that has a clock gate takes ``test_mode`` for the
gate's test enable.

Conventions
-----------

* A pulse is high for exactly one cycle of its clock.
* A byte stream carries ``valid``, ``data[7:0]`` and ``last``. A stream with
  ``ready`` transfers when ``valid`` and ``ready`` are both high. A stream
  without ``ready`` must be taken in the cycle it is offered.
* Bank and buffer accesses carry ``en``, ``we``, ``addr[8:0]``,
  ``wdata[31:0]`` and ``wmask[3:0]`` (byte enables, bit 0 for bits 7:0). An
  access presented in cycle t is taken by the SRAM at the end of cycle t, and
  read data is in the capture register beside the macro at the end of cycle
  t+1, so it can be used in cycle t+2.
* Fields that the register file drives are registers and change only on
  register writes.
* Every clock gate is also open while its unit is in reset. A flop behind a
  closed gate would otherwise keep its start state in a two-state simulation,
  where a reset that is low from time zero has no edge.
* Every unit with a clock gate drives ``clock_request``: its gate enables,
  without the reset term. A FIFO side or branch engine in reset requests
  nothing, so that a branch held in software reset lets the core clock stop.
  ``godavari_core`` collects the requests into the gate at the root of the
  ``core_clk`` tree. ``byte_fifo`` drives ``write_clock_request`` and
  ``read_clock_request`` and takes ``write_wake`` and ``read_wake``. The
  ``ref_clk`` half of ``dc_unit`` drives ``ref_clock_request`` and takes
  ``ref_wake``; the ``core_clk`` half drives ``core_clock_request`` and takes
  ``core_wake``. A wake is the other domain's requests, registered and
  synchronized, and it keeps a side's synchronizers running while the other
  side moves.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Content
   * - ``sram_512x32``
     - ``clk``, ``en``, ``we``, ``addr[8:0]``, ``wdata[31:0]``, ``wmask[3:0]``, ``rdata[31:0]``, ``bist_en``, ``bist_we``, ``bist_re``, ``bist_addr[8:0]``, ``bist_wdata[31:0]``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` as ``u_macro``, ``A_DLY`` tied high, byte enables widened to bit masks, BIST pins with a full mask, ``rdata`` straight from ``A_DOUT``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - ``sg13g2_slgcp_1`` as ``u_cell``
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - ``sg13g2_mux2_2`` as ``u_cell``; ``clk1`` when ``select`` is 1
   * - ``test_mux``
     - ``in0``, ``in1``, ``select``, ``out``
     - ``sg13g2_mux2_1`` as ``u_cell``; the reset synchronizer's bypass and the scan output muxes at the pads
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two flops, reset to 0; parameter ``WIDTH`` for independent bits
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
     - two flops, asynchronous assertion; ``rst_n_in`` passes straight through when ``test_mode`` is 1

Clocks and resets in the core
-----------------------------

``ref_clk_int`` is ``clock_mux`` (``u_ref_clock_mux``) of ``ref_clk`` and
``core_clk`` selected by ``test_mode``. ``reset_sync`` instances
``u_core_reset_sync`` and ``u_ref_reset_sync`` give ``core_rst_n`` and
``ref_rst_n``. ``scan_enable`` is ``scan_en & test_mode`` and
``bist_request`` is ``scan_en & ~test_mode``, synchronized into ``core_clk``.

``engine_rst_n`` is ``core_rst_n`` with the BIST hold (``mbist.engines_hold``),
registered in ``core_clk``. Each port ``p`` has ``port_rst_n[p]``: ``engine_rst_n``
and, for branches, not ``SOFTWARE_RESET``, registered in ``core_clk``. The
core side of port ``p`` (its MACs, FIFO core sides and engine) is reset by
``port_rst_n[p]``, except the branch engine's status and swap request, which
only ``core_rst_n`` resets. ``rmii_port`` synchronizes the same signal into
``ref_clk_int`` for its own logic and the FIFO ``ref_clk`` sides. ``dc_unit``,
``reg_file``, ``swap_ctrl`` and ``mbist`` are reset by ``core_rst_n`` and
``ref_rst_n`` only.

Ports
-----

``rmii_port`` (5, ``ref_clk_int``)
  ``clk``, ``rst_n`` (``ref_rst_n``), ``test_mode``, ``core_rst_n`` (the core
  side's ``port_rst_n``, synchronized inside), pins ``rxd[1:0]``, ``crs_dv``,
  ``rx_er``, ``txd[1:0]``, ``tx_en`` (registered), receive FIFO write side
  ``rx_fifo_write``, ``rx_fifo_data[10:0]`` (``{error, end, start, byte}``),
  transmit FIFO read side ``tx_fifo_read``, ``tx_fifo_data[9:0]`` (``{end,
  start, byte}``), ``tx_fifo_empty``, and strobes ``rx_sof`` and ``tx_sof``
  (pulses in ``ref_clk_int``: the edge where the start-of-frame delimiter ends,
  and the edge where ``tx_en`` rises). Preamble and delimiter are stripped on
  receive. A frame is marked ``error`` on its ``end`` entry if ``rx_er`` was
  seen. On transmit the port starts a frame once the FIFO holds its first 8
  entries or an ``end`` entry, drives ``tx_en`` until the ``end`` entry, and
  keeps 48 ``ref_clk`` cycles of gap after each frame.

``byte_fifo`` (10, both clocks)
  Parameters ``WIDTH``, ``DEPTH`` (16). ``write_clk``, ``write_rst_n``,
  ``write``, ``write_data``, ``full``, ``read_clk``, ``read_rst_n``, ``read``,
  ``read_data``, ``empty``. Gray pointers cross through ``sync_2ff``. A reset
  of either side empties the FIFO on both sides: each side synchronizes the
  other's reset and holds its pointer at zero while it lasts.

``mac_rx`` (5, ``core_clk``)
  ``clk``, ``rst_n``, ``test_mode``, FIFO read side (``fifo_read``,
  ``fifo_data[10:0]``, ``fifo_empty``), output stream without ready:
  ``rx_valid``, ``rx_data[7:0]``, ``rx_first`` (byte 0), ``rx_last`` (last FCS
  byte), and with ``rx_last`` the status ``rx_good`` (FCS right, 64 to 1,518
  bytes, no error) and ``rx_length[10:0]`` (bytes, FCS included). Bytes include
  the FCS. ``rx_error`` pulses with ``rx_last`` when ``rx_good`` is 0.

``mac_tx`` (5, ``core_clk``)
  ``clk``, ``rst_n``, ``test_mode``, input stream with ready (``tx_valid``,
  ``tx_data[7:0]``, ``tx_last``, ``tx_ready``) carrying bytes 0 to N-5 of the
  frame, and the FIFO write side (``fifo_write``, ``fifo_data[9:0]``,
  ``fifo_full``). It adds preamble and delimiter, pads with zeros to 60 bytes
  and appends the FCS.

Trunk
-----

``trunk_buffers`` (``core_clk``)
  Holds ``u_sram_0`` and ``u_sram_1`` (frame buffers 0 and 1) with their
  capture registers, takes the trunk ``mac_rx`` stream and feeds the trunk
  ``mac_tx`` stream, and gives the engine ``frame_ready``, ``frame_buffer``,
  ``frame_length[10:0]`` and buffer accesses. It counts ``rx_drop`` (no free
  buffer) and ``rx_error``. ``frame_checked`` pulses at the FCS check of every
  frame that is kept, with ``checked_buffer``.

``trunk_engine`` (``core_clk``)
  Parses and executes datagrams. Drives the eight banks with a registered
  access (``bank_en[3:0]`` one bit per branch, ``bank_we``, ``bank_addr[8:0]``,
  ``bank_wdata[31:0]``, ``bank_wmask[3:0]``) and takes ``bank_rdata[255:0]``
  (bank ``b`` at bits ``32b+31:32b``) with ``bank_select[3:0]``.
  ``frame_in_process`` is a register, set in the cycle after a frame is taken
  and cleared after the last bank access of the frame has been taken by the
  SRAM. The engine makes no bank access in the cycle in which it takes a frame.
  Register accesses go to ``reg_file`` one word per cycle: ``reg_read``,
  ``reg_write``, ``reg_address[11:2]``, ``reg_wdata[31:0]``,
  ``reg_wmask[3:0]``; ``reg_rdata[31:0]`` is registered and valid in the cycle
  after ``reg_read``, and ``reg_write_accepted`` is high in the same cycle as
  ``reg_write`` when at least one written byte landed in a writable register
  that took it (this is what the WKC counts). Reads have no side effect.
  ``frame_take`` pulses when the engine takes a frame, with ``frame_buffer``.
  ``frame_processed`` and ``frame_overrun`` pulse once for each processed or
  overrun frame, for the counters in ``reg_file``.

``window_table`` (``core_clk``)
  Parameter ``WINDOWS``. Registered logical word address in, registered
  ``hit``, ``branch[1:0]``, ``bank_word[8:0]`` and ``direction`` out, one cycle
  later.

``reg_file`` (``core_clk``)
  The register space. Drives the branch, DC and MDIO fields below and reads
  back their status.

Image
-----

``bank_port`` (8, ``core_clk``)
  Parameter ``PARITY`` (bank ``2K + PARITY`` of branch K). ``clk``, ``rst_n``,
  ``test_mode``, ``bank_select``, trunk access (``trunk_en``, ``trunk_we``,
  ``trunk_addr``, ``trunk_wdata``, ``trunk_wmask``), branch access
  (``branch_en`` ...), BIST access (``bist_en``, ``bist_we``, ``bist_re``,
  ``bist_addr``, ``bist_wdata``), ``rdata[31:0]`` from the capture register.
  The bank is the working bank when ``bank_select == PARITY``: it then takes
  the branch access and ignores the trunk access, and otherwise the reverse.
  Holds ``u_sram``.

``swap_ctrl`` (4, ``core_clk``)
  ``clk``, ``rst_n``, ``test_mode``, ``swap_request`` (pulse),
  ``trunk_busy`` (``frame_in_process``), ``bank_select``, ``swap_pending``.
  On ``swap_request`` or while pending, with ``trunk_busy`` low, it toggles
  ``bank_select`` at the end of that cycle and clears pending. With
  ``trunk_busy`` high it sets pending.

``branch_engine`` (4, ``core_clk``)
  ``clk``, ``rst_n`` (``port_rst_n``), ``core_rst_n``, ``test_mode``, configuration
  (``cycle_enable``, ``logical_address[31:0]``, ``frame_length[10:0]``,
  ``input_start[10:0]``, ``input_length[10:0]``, ``expected_wkc[15:0]``,
  ``timeout[15:0]``), ``cycle_event`` (pulse), ``bank_select``,
  ``swap_pending``, ``swap_request``, the ``mac_tx`` stream, the ``mac_rx``
  stream, the branch access to both bank ports and both ``rdata``, and status
  (``cycle_active``, ``last_clean``, ``cycle_number[7:0]``,
  ``clean_count[15:0]``, ``dirty_count[15:0]``, ``timeout_count[15:0]``,
  ``led_link``). All its bank writes are taken by the SRAM before it raises
  ``swap_request``. ``logical_address`` and ``frame_length`` are taken at the
  start of each cycle.

``mbist`` (``core_clk``)
  ``clk``, ``rst_n`` (``core_rst_n``), ``test_mode``, ``bist_request``,
  broadcast BIST access (``bist_en``, ``bist_we``, ``bist_re``,
  ``bist_addr[8:0]``, ``bist_wdata[31:0]``), ``bist_rdata[319:0]`` (banks 0 to
  7, then frame buffers 0 and 1, from their capture registers),
  ``engines_hold``, ``clear_done``, ``bist_done``, ``bist_fail``. After reset
  and when ``bist_request`` falls it writes zeros to all ten SRAMs and holds the
  engines until it ends. While ``bist_request`` is high it holds the engines and
  runs March C- on all ten in parallel.

Time and management
-------------------

``dc_unit`` (4, both clocks)
  ``ref_clk`` side: ``ref_clk``, ``ref_rst_n``, ``tx_sof``, ``rx_sof`` (its
  branch port), ``trunk_sof`` (the trunk port's ``rx_sof``), ``sync_out``.
  ``core_clk`` side: ``core_clk``, ``core_rst_n``, ``test_mode``, posted write
  ``write_valid`` (pulse), ``write_select[2:0]`` (0 offset, 1 drift, 2 SYNC
  start, 3 SYNC period, 4 SYNC control), ``write_data[63:0]``;
  ``snapshot_load`` (``frame_checked``) with ``snapshot_buffer``
  (``checked_buffer``), ``read_buffer`` (the buffer being processed) and
  ``frame_in_process``. The system time captured at the trunk start of frame
  is copied at ``snapshot_load`` into a core-side copy for that buffer, and
  ``read_buffer`` selects the copy that is read. Timestamps reach their
  core-side copies only while ``frame_in_process`` is low. Outputs are ``system_time[63:0]``, ``tx_timestamp[63:0]``,
  ``rx_timestamp[63:0]``, ``domain_ready`` and ``cycle_event`` (pulse in
  ``core_clk``). The posted writes cross in a dual-clock queue of 4 entries.

``mdio_master`` (``core_clk``)
  ``clk``, ``rst_n``, ``test_mode``, ``start`` (pulse), ``write``,
  ``phy_address[4:0]``, ``register_address[4:0]``, ``write_data[15:0]``,
  ``busy``, ``read_data[15:0]``, ``mdc``, ``mdio_out``, ``mdio_oe``,
  ``mdio_in``.
