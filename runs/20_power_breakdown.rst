Run 20: power breakdown of the swap hold level, before any RTL change
=====================================================================

The low-power revision must bring the sign-off's ``power_mw`` on the workload
from 13.31 mW (``godavari_eco2``, run 19) to at most 10.6 mW at the same clock,
so 2.7 mW has to go. This run splits the 13.31 mW by clock domain, tree level,
unit and register group, lists the register groups worth a gate with their net
saving, and measures what the clock tree settings alone can save (DR-27).

``scripts/power_breakdown.py`` reads one level's sign-off folder: the final
netlist (``layout/final.v``), the workload's pin activity
(``activity/activity.tcl``) and the power of each instance
(``power/instances.tsv``). It walks both clock trees from their pads, through
tree cells, the clock muxes on their selected input and the clock gates, and
books every instance to a part. Its sum is the sign-off's figure to the last
digit (13.306 mW). The tables below are its output on run 19's sign-off
folder of ``godavari_eco2`` (commit d94c0c7). ``flow/clock_power.tcl`` gives
the same tables at any stage of a layout, with the wires estimated from the
placement or read from the extraction, and adds the clock wire and pin
capacitance.

Power by part
-------------

======  ====================================================  =========  =======
Clock   Part                                                  Instances  mW
======  ====================================================  =========  =======
core    tree cells and root gate, free running                50         0.280
core    tree cells behind the root gate (up to unit gates)    221        2.163
core    unit gates                                            89         0.212
core    tree cells behind unit gates                          1,737      1.820
core    gates behind unit gates (FIFO entries, DC bits)       96         0.163
core    tree cells behind a unit gate and a second gate       571        0.002
ref     tree cells and gates, free running                    276        0.746
ref     tree cells and gates behind one or two gates          931        0.413
core    registers                                             10,147     4.40
ref     registers                                             3,551      1.34
\-      combinational cells                                   52,054     0.217
\-      SRAM macros                                           10         0.276
\-      signal pads                                           52         1.274
\-      total                                                            13.306
======  ====================================================  =========  =======

The clock tree with its gates takes 5.80 mW and the registers 5.74 mW, almost
all of it internal power at their clock pins. Combinational logic takes only
0.22 mW, and the pads and SRAMs, which the revision does not change, 1.55 mW.
Of the standard cells' 11.76 mW the revision must save 2.7 mW, about 23%.

The registers that are clocked most are few: the sum over all registers of
their share of clocked edges is about 1,000 registers clocked in every core
cycle and about 600 in every ``ref_clk`` cycle. A register clocked in every
core cycle takes about 4.1 uW of its own and, through its leaf cell, about
1 uW of tree power.

Clock tree by gate depth
------------------------

=====  ===========  ====  =====  ========  =========  =====
Clock  Gates above  Kind  Cells  Fanout 1  Clocked %  mW
=====  ===========  ====  =====  ========  =========  =====
core   0            cell  49     42        100.0      0.275
core   1            cell  221    143       96.4       2.163
core   1            gate  89     89        96.4       0.212
core   2            cell  1737   180       13.9       1.820
core   2            gate  96     96        96.3       0.163
core   3            cell  571    40        0.1        0.002
ref    0            cell  213    112       99.5       0.669
ref    0            gate  63     63        100.0      0.077
ref    1            cell  594    56        19.6       0.354
ref    1            gate  80     80        96.4       0.058
=====  ===========  ====  =====  ========  =========  =====

The root gate stops the core tree in idle, so depth 0 and 1 of the core tree
run in every cycle of the full load. Between the root gate and the 89 unit
gates the tree has 221 cells for 89 gates and 38 registers, 143 of them with a
fanout of one, and they take 2.16 mW, more than the 1,737 cells behind the
unit gates. The free ``ref_clk`` tree has 213 cells, 112 of them with a
fanout of one, for 183 registers and 63 gates. A cell with a fanout of one on
a short wire is a delay cell that balances a shallow branch against the
deepest one. Every register lies 22 to 25 cells from its pad, and the
builder's log gives a latency of 3.97 to 4.49 ns on the revision's first
layout, half the core period.

What the tree can save
----------------------

The revision's first layout (the frozen function alone, full mask, the frozen
chip's layout settings, ``build/signoff/lp_power_base``) measured 13.682 mW by
the sign-off's power check, with 4,967 tree cells. Two changes of the tree
settings were tried on its placement and judged at the clock tree stage with
``flow/clock_power.tcl``, which takes the activity of that sign-off run and
the wires of the placement:

* No fixed buffer distance. The frozen chip's 160 um made the builder place
  repeaters on short wires. The builder picks its own distance, and the log
  shows cells up to 256 um apart anyway.
* No 16x cells in the tree. A buf_16 or inv_16 in a delay or repeater place
  takes 10 to 20 uW of internal power for a load that an 8x cell drives.

================================  =========  =============  ============  ==========
Tree settings at the clock tree   Tree       Latency (ns)   Clock power   Total
stage, on the same placement      cells                     (estimate)    (estimate)
================================  =========  =============  ============  ==========
frozen chip's                     4,635      3.97 to 4.49   6.65 mW       14.2 mW
no distance, no 16x cells         3,934      2.80 to 3.35   5.71 mW       13.2 mW
as above, with delay cells        3,933      2.77 to 3.30   5.68 mW       13.2 mW
================================  =========  =============  ============  ==========

The two changes save about 1.0 mW, and the revision takes them. Delay cells
in the cell list save nothing more, so the tree keeps plain buffers and
inverters. The estimate at the clock tree stage runs about 0.5 mW above the
sign-off's figure on the routed layout, from the placement's wire estimate
and the constraints' own loads, so it serves to compare settings.

Candidate gate groups
---------------------

A group of eight flops or more in one instance that loads on one condition
saves its registers' clock power and its leaf cells' share in the cycles in
which it does not load, and pays for the new gate at its parent's rate (2.12
uW at full clock, the mean of this layout's gates that run at least 90% of the
time). The load duty here is a lower bound from the activity: the larger of the
busiest bit's toggles and twice the mean toggles per edge. Synchronizers, the
SRAM capture registers and the RMII port registers keep their clocks and are
left out. The binary and Gray pointers of each FIFO side load together and are
one group.

=====  ================================  =====  =====  =========  ===========  ======  ======
Clock  Group                             Flops  Gates  Clocked %  Load duty %  Net mW  Sum mW
=====  ================================  =====  =====  =========  ===========  ======  ======
core   u_trunk_buffers.tx_fifo           64     1      93.6       0.4          0.310   0.310
ref    u_dc_unit_N.local_fraction        128    4      100.0      24.9         0.269   0.579
core   u_branch_rx_fifo_N.read_pointer   40     4      96.3       0.7          0.209   0.788
core   u_branch_tx_fifo_N.write_pointer  40     4      96.3       0.8          0.207   0.995
core   u_trunk_buffers.pending_data      32     1      93.6       0.6          0.149   1.144
core   u_trunk_buffers.local_wdata       32     1      93.6       0.6          0.149   1.293
core   u_trunk_buffers.rx_word           32     1      93.6       0.6          0.147   1.440
core   u_branch_engine_N.word            128    4      16.3       0.1          0.104   1.544
core   u_trunk_buffers.length            22     1      93.6       0.0          0.104   1.647
ref    u_branch_rx_fifo_N.write_pointer  40     4      96.4       1.7          0.095   1.743
core   u_trunk_mac_tx.crc                32     1      59.9       6.4          0.092   1.835
ref    u_branch_tx_fifo_N.read_pointer   40     4      96.4       1.9          0.082   1.917
core   u_trunk_buffers.local_addr        18     1      93.6       2.2          0.079   1.995
core   u_branch_engine_N.dirty_count     64     4      16.3       0.0          0.062   2.058
core   u_branch_engine_N.timeout_count   64     4      16.3       0.0          0.062   2.120
core   u_branch_engine_N.wkc             64     4      16.3       0.0          0.061   2.180
core   u_branch_engine_N.clean_count     64     4      16.3       0.0          0.058   2.239
core   u_trunk_tx_fifo.write_pointer     10     1      96.3       6.5          0.048   2.286
core   u_trunk_buffers.tx_remaining      11     1      93.6       6.4          0.047   2.334
core   u_trunk_buffers.rx_count          11     1      93.6       6.4          0.046   2.379
core   u_trunk_buffers.tx_last_word      9      1      93.6       0.0          0.043   2.423
core   u_branch_engine_N.length          44     4      16.3       0.0          0.042   2.465
core   u_trunk_rx_fifo.read_pointer      10     1      96.3       6.4          0.042   2.507
core   u_branch_mac_tx_N.crc             128    4      5.8        0.6          0.042   2.549
=====  ================================  =====  =====  =========  ===========  ======  ======

Sixteen more groups of the branch engines, the MACs and the trunk buffers
bring the sum to 3.0 mW (``python3 scripts/power_breakdown.py FOLDER
--candidates 40``). The ``local_fraction`` groups load in every ``ref_clk``
cycle while the drift is nonzero, and the workload sets a drift late in its
full load, so their duty is higher than the table's lower bound for most of
the window and their saving smaller.

Sum against the target
----------------------

=================================================  =======
Source                                             mW
=================================================  =======
register-group gates (40 groups)                   3.0
tree settings (no fixed distance, no 16x cells)    1.0
sum                                                4.0
needed from ``godavari_eco2`` (13.31 to 10.6)      2.7
needed from the revision's first layout (13.68)    3.1
=================================================  =======

The sum exceeds the cut needed by about 0.9 mW, so the revision takes the
gates and the tree settings together, largest savings first. The group
estimates rest on load duties that are lower bounds, and the new gates add
depth behind the unit gates, which the tree balances with cells of its own,
so the measured saving will be smaller than the sum.

Not checked
-----------

* The load duties are lower bounds from the activity, not the groups' load
  conditions counted in simulation. The revision's own sign-off runs give the
  new gates' enable duty.
* The tree settings were judged at the clock tree stage with a wire estimate,
  not on routed layouts.
