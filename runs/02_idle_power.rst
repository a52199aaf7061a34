Run 02: idle power and the core clock gate
==========================================

The idle power check (``make idle-power``) simulates the workload run of the
chip bench on a netlist, dumps the full-load and idle windows and takes the
standard-cell power of each. On the synthesized netlist of the first RTL, idle
came to 53.1% of full load against a limit of 16%. On the routed netlist with
parasitics it came to 68.6%, and 5.52 mW of the 9.73 mW of idle went into
4,376 tree buffers.

::

   idle_power: full: standard cells 10.297 mW (sequential 9.147, combinational 0.167, clock 0.983, ...)
   idle_power: idle: standard cells 5.463 mW (sequential 4.787, combinational 0.051, clock 0.625, ...)
   idle_power:   u_core.u_dc_unit_0      idle   0.553 mW, full   0.535 mW
   idle_power:   u_core.u_trunk_tx_fifo  idle   0.300 mW, full   0.304 mW
   FIGURE idle_power_pct 53.05

Cause
-----

Every unit had a clock gate, but each gate hung off the free ``core_clk`` or
``ref_clk`` tree, so the trees from the pads down to all 292 gates kept
switching. Below the gates, 1,150 flops ran on free clocks:

* the 96-bit local time of each DC unit (384);
* the control, pointer and synchronizer flops of the ten byte FIFOs (540) and
  of the four DC write queues (120);
* the DC event synchronizers, the RMII pin and reset synchronizers and the
  release registers (106).

The FIFOs and the DC units burned the same power in idle as at full load.

Fix
---

``core_clk`` now passes ``u_core_clock_gate`` in ``godavari_core`` before it
reaches any unit. Every unit drives ``clock_request``, which is its own gate
enables without the reset term. The core registers the OR of the requests as
``core_busy``. The ``ref_clk`` side registers the requests of its ports, FIFO
sides and DC units as ``ref_busy``. Each flag crosses to the other domain in a
``sync_2ff``. The root gate opens on ``core_busy``, on ``ref_busy`` from the
other side and on the BIST request.

A unit's request in one cycle keeps the root open for the next cycle.
``core_busy`` also holds the gate open one cycle past each wake. The release
registers report their own pending change.

Each side of a ``byte_fifo`` has its own gate, and its entry gates sit behind
it. A side requests its clock while its pointer moves, while a flush handshake
is open, and, on the write side, while entries wait unread. It also runs on a
wake from the other domain, so that its synchronizers follow every change on
the other side. Gray pointers and flush flags are held levels, so a late wake
costs latency and never a byte.

In ``dc_unit``, bits 9:5 of local time count on a gate that opens on the carry
out of bit 4. Bits 63:10 count on a gate that opens on the carry out of bit 9,
about once in fifty ``ref_clk`` cycles. The DC unit reports SYNC enable, SYNC
pulses, captures and its queue to ``ref_busy``. With SYNC on, the core
therefore stays awake. A receive frame wakes the core from ``crs_dv``, one
preamble ahead of its start-of-frame capture.

The unit benches of ``byte_fifo``, ``dc_unit`` and ``rmii_port`` now model the
wake (the other side's request through two flops of the own clock). The benches
that connect by ``.*`` now declare ``clock_request``. No check changed.

Result
------

Both measurements were taken on the same bench and windows: full load 181,879
to 1,438,039 ns, and idle 1,493,859 to 1,553,859 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - flops on free-running clocks
     - 1,150
     - 190
   * - clock gates on free-running clocks
     - 292
     - 64
   * - cells, flops (synthesis)
     - 55,333, 13,636
     - 55,586, 13,642
   * - full load, standard cells (synthesized)
     - 10.297 mW
     - 10.158 mW
   * - idle, standard cells (synthesized)
     - 5.463 mW
     - 0.857 mW
   * - idle share (synthesized)
     - 53.1%
     - 8.4%
   * - idle share (routed)
     - 68.6%
     - not measured

::

   idle_power: idle: standard cells 0.857 mW (sequential 0.680, combinational 0.046, clock 0.130, ...)
   idle_power:   u_core.u_dc_unit_2          idle   0.145 mW, full   0.411 mW
   idle_power:   u_core.u_ref_clock_mux      idle   0.069 mW, full   0.069 mW
   idle_power:   u_core.u_trunk_port         idle   0.018 mW, full   0.190 mW
   FIGURE idle_power_pct 8.43

The 190 free flops are:

* the DC fractions and time bits 4:0 (148);
* the RMII pin registers and port reset synchronizers (30);
* the reset, BIST and wake synchronizers (10);
* ``core_busy`` and ``ref_busy``.

The four DC units now draw 0.58 mW of the 0.86 mW idle.

Function was checked three ways:

* All 16 unit benches pass.
* The chip bench passes 11 of 11 runs in Verilator.
* The chip pins were traced at every clock edge of both clocks, on the
  committed bench, for the old and the new RTL. The traces are identical in
  all 11 runs, those that stop at a known bench fault included.

The constraint check passes in all three modes. Lint of the chip shows no
errors.

Not checked
-----------

* The layout's clock tree has not been rebuilt. Before the routed figure means
  anything, ``u_core_clock_gate`` must sit next to the ``core_clk`` pad, with
  the tree built below it. The ``ref_clk`` tree still reaches about 250 free
  sinks in the DC units and ports.
* The equivalence proof of the new netlist was not run.
* The bench runs in the second simulator were not repeated.
* A frame whose delimiter follows ``crs_dv`` by less than two di-bits, while
  the core sleeps, can lose its one-cycle trunk-time capture strobe. The core
  would then keep the previous frame's time. The bench's shortest preamble is
  3 di-bits.
* A branch held in software reset no longer holds the core awake. Only the
  bench's reset cases cover that.
