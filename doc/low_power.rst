Godavari-BRC low-power revision
===============================

The low-power revision, level ``godavari_lp``, draws less power on the
workload than the released chip at the same clock and with the same
function. The chip takes its supply over the trunk cable, so every milliwatt
counts. It runs the core at 117.5 MHz (8.5106 ns) with MDC at core / 48, in
the same 72-pin QFN, on the same 2,570.40 um square die, with the same pad
ring, pad order and SRAM sites. It is a full-mask layout of its own and carries
the function of release 1.1: the late change's ``CYCLE_AGE`` and the swap
hold's ``SWAP_HOLD`` are ordinary RTL in it, and every register is on the four
scan chains. Registers, counts in core cycles, ports and timing at the pins are
those of ``godavari_eco2``, so a board and its software see no difference.

The revision cuts the power on the workload from 13.31 mW (``godavari_eco2``,
run 19) to 9.28 mW (run 23), 30% less. Two changes make the cut: 129 clock
gates over register groups that load rarely, and clock tree settings that
drop the repeaters and large cells of the free-running top of the tree.

Sources
-------

The revision builds from a copy of the frozen sources with three sets of
patches applied in order: the late change's (``eco/``), the swap hold's
(``eco2/``) and its own (``lowpower/``). ``make lp-src`` writes the copy to
``build/godavari_lp/src``. The revision has no bench patch and runs the swap
hold level's bench exactly.

=====================  ========================================================
Patch                  Change
=====================  ========================================================
``rtl.patch``          clock gates over the register groups in the table
                       below, each group without its load mux
``design.patch``       the revision's layout settings and constraints in the
                       design description
``docs.patch``         DR-25 to DR-28 in the design review
``units.patch``        the branch engine's scan-mode case checks that
                       ``test_mode`` opens the group gates
=====================  ========================================================

The constraints in ``sdc/godavari_lp`` read the frozen chip's for each mode.
The clock gates are integrated clock gate cells, whose Liberty models carry
the gating checks, so the constraints add nothing for them.

Power before and after
----------------------

``scripts/power_breakdown.py`` books every instance of a sign-off folder to a
part of the chip. The first column is the released function (run 19), the
second the revision's first layout, with the frozen function and the frozen
chip's layout settings (run 20), the third the revision (run 23).

==================================================  ==========  ===========  ==========
Part (mW on the workload, typical corner)           Run 19      Run 20       Run 23
==================================================  ==========  ===========  ==========
``core_clk`` tree and gates, free running           0.280       0.307        0.148
``core_clk`` tree and unit gates behind the root    2.375       1.915        1.339
``core_clk`` tree and gates behind unit gates       1.985       2.358        1.710
``ref_clk`` tree and gates, free running            0.746       0.989        0.629
``ref_clk`` tree and gates behind a gate            0.413       0.592        0.492
``core_clk`` registers                              4.400       4.406        2.298
``ref_clk`` registers                               1.338       1.344        0.939
combinational cells                                 0.217       0.216        0.178
SRAM macros                                         0.276       0.276        0.276
signal pads                                         1.274       1.279        1.276
total (``power_mw``)                                13.306      13.682       9.283
==================================================  ==========  ===========  ==========

The registers behind the new gates took 2.61 mW on the first layout and take
0.29 mW now. The tree settings cut the free-running top of the ``core_clk``
tree, between the root gate and the unit gates, by 0.6 mW.

Gate groups
-----------

A group of registers that loads on one condition is clocked through its own
``clock_gate``, which sits behind the unit gate that clocked it before. The
enable is exactly the group's load condition, ORed with ``test_mode`` as the
unit gates are, and the group has no load mux, so a gate held open corrupts
its group. A group of fewer than eight flops keeps its load mux, and so do the
SRAM capture registers, the RMII port registers and every synchronizer. No
pipeline stage is added: trunk processing stays at 797 core cycles, swap
visibility at 2 and translation at one.

The table sums the instances of each gate. Enable is the share of time that
the enable is high in the workload, parent the share of clock edges at the
gate's clock pin, and the registers' power is their own, before (run 20) and
now (run 23), in mW.

==================================  =====  =====  =========================================  ========  ========  =========  ======
Gate                                Gates  Flops  Enable                                     Parent %  Enable %  Before mW  Now mW
==================================  =====  =====  =========================================  ========  ========  =========  ======
trunk buffers, ``rx_byte``          1      43     ``rx_accept``                              93.6      6.40      0.150      0.013
trunk buffers, ``pending``          1      41     ``rx_complete_word``                       93.6      1.60      0.138      0.004
trunk buffers, ``local_wdata``      1      32     ``|rx_grant``                              93.6      1.60      0.104      0.003
trunk buffers, ``local_addr``       2      18     ``rx_grant[b] || tx_grant[b]``             93.6      1.60      0.060      0.002
trunk buffers, ``tx_fifo``          2      64     push into entry *k*                        93.6      0.79      0.217      0.004
trunk buffers, ``length``           2      24     last byte of a frame into buffer *b*       93.6      0.01      0.096      0.001
trunk buffers, ``tx_remaining``     1      13     ``tx_take || tx_fire``                     93.6      6.36      0.052      0.008
trunk buffers, ``tx_read_addr``     1      9      ``tx_take || |tx_grant``                   93.6      1.60      0.034      0.001
trunk buffers, ``tx_last_word``     1      10     ``tx_take``                                93.6      0.01      0.041      0.000
trunk ``mac_tx``, CRC               1      32     byte into the CRC                          59.9      6.51      0.073      0.024
trunk ``mac_rx``, four gates        4      84     FIFO read, frame byte, count step, output  25.9      6.40      0.088      0.042
branch ``mac_tx``, CRC              4      129    byte into the CRC                          5.8       0.70      0.035      0.010
branch ``mac_rx``, four gates each  16     336    as the trunk's                             2.9       0.64      0.046      0.020
branch engine, ``word``             4      128    ``read_arrive``                            16.3      0.10      0.072      0.001
branch engine, ``timer``            4      92     ``start || !expired``                      16.3      91.47     0.081      0.079
branch engine, cycle counts         12     192    cycle end, clean, dirty or timed out       16.3      0.01      0.155      0.000
branch engine, working counter      8      64     its byte of the returned frame             16.3      0.01      0.045      0.001
branch engine, cycle start          4      80     ``start``                                  16.3      0.01      0.054      0.000
branch engine, six byte groups      24     248    byte or word loads of each                 16.3      0.1-0.6   0.183      0.010
FIFO read pointers, core side       5      50     pop or flush                               96.3      1-7       0.223      0.007
FIFO write pointers, core side      5      50     push or flush                              96.3      1-7       0.208      0.007
FIFO pointers, ``ref_clk`` side     10     100    push, pop or flush                         96.4      2-16      0.185      0.012
DC time fraction, a gate a byte     16     128    the byte's next value differs              100.0     11.12     0.272      0.043
total                               129    1,967                                                                     2.612      0.292
==================================  =====  =====  =========================================  ========  ========  =========  ======

The timer counts down in every cycle of a branch cycle until it expires, so
its gate saves almost nothing, and it stays for the exact enable that a
mutant held open would break. The DC units' time fraction steps by the drift
in every ``ref_clk`` cycle. A gate over the whole fraction opened in every
cycle once the workload had set a drift (run 21), so each byte now has its own
gate that opens only where the drift changes it: with the workload's drift
the low byte never changes and the top byte only on rare carries.

``make lp-clock-power`` and ``python3 scripts/power_breakdown.py FOLDER
--gates --before OTHER`` give these tables for any layout of the level.

Clock tree
----------

Every new ``core_clk`` gate sits beside the registers that it drives and is
the root of its own subtree, behind the unit gate. The gates get their clock
earlier than their registers, so the enables have less than a cycle; they
come from registers or short logic in the same unit. The worst enable path
into any clock gate has 1.817 ns of setup slack and 0.707 ns of hold slack at
the slow corner in both ``func`` and ``bist`` (``make lp-gate-enables``, run
23), from ``write_gray[0]`` of the branch 2 transmit FIFO to its write side
gate.

The tree builder picks its own distance between tree cells, and the tree's
cells stop at the 8x drive. On the frozen chip's settings it placed
repeaters every 160 um and used 16x cells in delay places, which cost about
1 mW (run 20).

==========================  ========  ========  ========  ========  ======  ========  ========
Clock, part                 Cells     Cells     Wire pF   Wire pF   Pin pF  mW        mW
                            at CTS    final     at CTS    final             at CTS    final
==========================  ========  ========  ========  ========  ======  ========  ========
``core_clk``, free          25        25        0.3       0.3       0.1     0.158     0.153
``core_clk``, behind root   230       230       4.2       3.6       1.9     1.490     1.390
``core_clk``, behind unit   3,159     3,159     43.1      37.6      61.2    1.841     1.788
``ref_clk``, free           207       207       4.6       3.9       1.7     0.705     0.653
``ref_clk``, behind a gate  1,146     1,146     15.4      13.0      19.4    0.536     0.516
==========================  ========  ========  ========  ========  ======  ========  ========

The CTS columns use the wires that the placement gives, the final ones the
extraction. Both use run 22's activity, so they differ from the sign-off's
figures by the constraints' own loads; ``make lp-clock-power
CLOCK_STAGE=4_cts`` and ``CLOCK_STAGE=6_final`` make them. The builder's log
gives a ``core_clk`` latency of 2.76 to 3.29 ns, where the frozen chip's
settings gave 3.97 to 4.49 ns on the same function.

Idle
----

The core root gate stops the whole ``core_clk`` tree in idle, so the idle
power is the free parts of both trees and the registers that run on the free
``ref_clk``: the DC units' time, the RMII pin registers and the
synchronizers. *Godavari-BRC specification* limits it to 16% of the full
load, and a cut of the full load lowers that bar.

==============================  =========  ========  ========
Figure (standard cells, mW)     Run 21     Run 22    Run 23
==============================  =========  ========  ========
full load                       7.98       8.25      8.25
idle                            1.42       1.32      1.32
idle against full load          17.8%      15.99%    15.99%
time fraction in idle           0.29       0.16      0.16
free trees in idle              0.69       0.78      0.78
hold cells, count               1,566      1,477     1,477
hold cells, full load           0.005      0.006     0.006
==============================  =========  ========  ========

Run 23 is the sign-off of run 22's layout, with the same figures. The hold
cells that the timing repair adds take a few microwatts: the revision's
1,477 against 2,268 in ``godavari_eco2`` and 4,285 on the revision's first
layout. The skew between a gate's subtree and the free registers that it
talks to stays small, so the repair needs no more of them. The
synthesized netlist's idle share is 11.6%. The free ``ref_clk`` tree is
balanced against the core tree's 3 ns latency, because the tree builder
reaches the ``ref_clk`` registers through the test clock mux, and it carries
68 delay cells that run in idle. Two ways to build that tree on its own did
not work (run 22), so the ``ref_clk`` gates stay where they are.

Budgets
-------

========================================  ==================  ===================
Figure                                    Target              Run 25
========================================  ==================  ===================
power on the workload, typical corner     at most 10.6 mW     9.046 mW
idle against full load, routed            at most 16%         15.95%
setup slack, slow corner, ``func``        at least 0          +0.096 ns
setup slack, slow corner, ``shift``       at least 0          +9.438 ns
setup slack, slow corner, ``bist``        at least 0          +0.096 ns
hold slack, slow / fast corner            at least 0          +0.155 / +0.047 ns
port skew                                 at most 0.6 ns      0.176 ns
static IR drop                            at most 3%          0.14% (1.71 mV)
trunk processing                          at most 800 cycles  797 cycles
cells after synthesis                     about 55,000        53,237
========================================  ==================  ===================

Run 25 is the layout of the mended RTL of release 1.3 with a timing repair on
the routed database. The sign-off reads the slow corner with more wire
capacitance than the flow's extraction, and the repair after global routing
had left one window table write path 0.030 ns short in run 24. The routed
repair keeps 0.5 ns in the flow's reading, and it sized one gate of that path.
The sign-off is SIGNOFF OPEN on the top-layer tool row alone, with DRC 0,
LVS clean, every register equivalent, coverage of 98.97% of lines and 98.10%
of branches, and 26 of 30 and 18 of 20 control mutants caught.

Layout
------

.. image:: layout_lp.png
   :width: 360px

Test
----

The revision runs the swap hold level's bench unchanged, with every run
passing on the RTL and in gate simulation. Three kinds of check cover the
gates:

- The sign-off's mutant draws. Six mutants survive in run 25, four of the
  whole draw and two of the control draw, and run 23 gives each reason. The
  seventh survivor of run 23 is caught.
- A held-open check of each new gate, run on scratch copies of the sources
  while the gates were written. The enable of each gate was tied high, and
  the unit benches and the chip bench were run. Ten of the branch engine's 14
  gates, nine of the 14 gates of the trunk buffers and MACs, and both FIFO
  pointer gates failed a bench. Eight gates passed every bench with the
  enable held high: the branch engine's ``word``, ``bank_addr`` and
  ``write_byte``, and the trunk's ``pending``, ``local_addr``,
  ``local_wdata``, ``mac_rx`` entry and ``mac_rx`` output gates. All but
  ``pending`` hold registers that are read only after a load of their own,
  under a valid flag, so an open gate cannot change what they give. The
  ``pending`` group would be overwritten while a write grant is held back
  for the transmitter, and no bench run holds a grant back that long. A gate
  of the time fraction held open is the released chip's behaviour, and no
  bench can tell it apart.
- The project's checks of the level, each with its bad input (``make
  project-checks-lp``, 15 of 15 in run 25).

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Item
     - Finding and fix
     - Covered by
   * - DR-25
     - A full load cut to about 10.6 mW lowers the idle bar to 1.70 mW,
       below the 1.73 mW that the released chip draws in idle. Idle gets its
       own budget of 16% of the full load reached, and the figure is measured
       at every step.
     - ``make lp-check CHECK=idle-power-routed`` at every layout (runs 21 and
       22) and in the sign-off run (run 23)
   * - DR-26
     - A ``core_clk`` gate near the tree root would take its enable from 1.2
       to 2.6 ns too late, and the core root gate already stops the core tree
       in idle. Every ``core_clk`` gate stays beside its registers.
     - worst gate enable path in ``func`` and ``bist`` at the slow corner,
       ``make lp-gate-enables`` (run 23)
   * - DR-27
     - The plan assumed that nearly every register is clocked in every
       cycle. A breakdown of the released function by unit, group and tree
       level came first and showed where the 2.7 mW lies.
     - the breakdown of run 20 and its tables, by
       ``scripts/power_breakdown.py``
   * - DR-28
     - A gate over a group without its load mux is functional: held open it
       corrupts the group. Each enable is exactly the group's load condition,
       and a group whose enable must be earlier or wider keeps its load mux.
     - the sign-off's mutant draws with each survivor's reason (run 23); the
       held-open check of each gate, with the eight gates that no bench
       catches listed above
