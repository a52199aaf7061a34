Godavari-BRC 125 MHz grade
==========================

The 125 MHz grade, level ``godavari_125``, runs the core of Godavari-BRC at
8.0 ns in the same 72-pin QFN, on the same 2,570.40 um square die, with the
same pad ring and pad order and the same ten SRAM sites and orientations. It
is a full-mask layout of its own, not an ECO, and it carries the function of
release 1.1: the late change's ``CYCLE_AGE`` and the swap hold's
``SWAP_HOLD`` are ordinary RTL in it, and every register is on the scan
chains. A board that takes the 117.5 MHz chip takes this grade unchanged
apart from the faster core clock, and *Godavari-BRC integration notes* gives
what it sees differently.

Sources
-------

The grade builds from a copy of the frozen sources with three sets of
patches applied in order: the late change's (``eco/``), the swap hold's
(``eco2/``) and the grade's own (``grade_125/``). ``make g125-src`` writes the
copy to ``build/godavari_125/src``. The patch step stops at any hunk that does
not apply exactly, so no file or hunk that the ECO patches touch is changed in
the frozen sources.

=====================  ========================================================
Patch                  Change
=====================  ========================================================
``rtl.patch``          ``mdio_master`` divides by 52, with an assertion on its
                       counts
``bench.patch``        the MDC divider that the PHY model expects (52, high for
                       26 cycles), the SYNC period of the swap hold's run
                       (850 ``ref_clk`` cycles) and the cycle-age checks'
                       branch ``TIMEOUT`` (15 units of 128 core cycles)
``design.patch``       ``core_clk`` at 8.0 ns in the design description, and
                       the grade's layout settings and constraints
``docs.patch``         the specification and the interface at 8.0 ns, and
                       DR-24 in the design review
``units.patch``        the ``mdio_master`` unit test at 8.0 ns and 26 cycles
=====================  ========================================================

The bench patch changes no other line and weakens no check. In the
swap hold's run, SYNC is calibrated against ``core_clk`` once, so its period
must be a whole number of both clocks: 850 ``ref_clk`` cycles are 17,000 ns,
exactly 2,125 core cycles at 8.0 ns, where the released levels' 851 cycles
would move the phase by 4 ns from one SYNC edge to the next. The cycle-age
checks' ``TIMEOUT`` counts core cycles while the ring model's return keeps its
time in ns, so the grade takes 15 units (15,360 ns) where the released levels
take 14 (15,251 ns); "Bench at 8.0 ns" gives the reason.

Clocks
------

==============================  =================  ==================  ==========================================
Clock                           ``godavari``       ``godavari_125``    Notes
==============================  =================  ==================  ==========================================
``core_clk``, func and bist     8.5106 ns          8.0 ns
``core_clk``, shift             40 ns              40 ns
``ref_clk``                     20 ns              20 ns               RMII and DC units unchanged
``mdc``                         core / 48,         core / 52,          IEEE 802.3 clause 22 sets a minimum MDC
                                408.51 ns          416.0 ns            period of 400 ns
==============================  =================  ==================  ==========================================

At 125 MHz a divider of 48 would give an MDC period of 384 ns, under the
clause 22 minimum, so ``mdio_master`` counts 52 core cycles: ``mdc`` is high
in counts 0 to 25 and low in counts 26 to 51. ``mdio`` is driven in the core
cycle where ``mdc`` falls (count 26) and sampled in the last core cycle before
it rises (count 51). The constraints' multicycle paths between ``core_clk``
and ``mdc`` take 26 and 51 in place of 24 and 47, and the assertion in
``mdio_master`` holds those counts in every bench run. ``make
g125-mdio-assertion-bad`` shows it failing on a master whose ``mdc`` falls one
count late.

The grade's constraints are the frozen chip's SDC files with the core period
and the MDC divider given as values. ``sdc/godavari_125/`` sets 8.0 ns and 52
and reads the frozen mode files, which keep 8.5106 ns and 48 when read alone.
The crossings between ``ref_clk`` and ``core_clk`` are bounded at 8.0 ns.
Uncertainty, OCV, corners, port budgets and board loads are those of the
frozen chip.

RTL changes
-----------

The divider is the grade's only RTL change. The trial layout (run 14) placed
the grade with the frozen chip's floorplan and settings and met the period
without a change to the logic. The worst placed path missed 8.0 ns by
0.192 ns, 2.4% of the period, and every class was positive once the clock
tree was built. Every figure that the specification counts in core cycles
therefore holds as it is: trunk processing (798 cycles in the bench for a
register read of 1,486 bytes, at most 800), the swap within 6 cycles, and window translation in one.

Setup budget at 8.0 ns
----------------------

Slack of the worst path of each class at the slow corner in ``func``, with
scan flops, clock gates, 5% OCV and 0.3 ns of setup uncertainty. The routed
column reads the flow's own extraction (run 14); the sign-off figure is the
worst of every mode and corner (run 15).

=================================  =======================  ==========  ==========
Class                              Budget                   Placed      Routed
=================================  =======================  ==========  ==========
SRAM capture, image banks          about 0.5 ns             +0.515 ns   +0.409 ns
SRAM capture, trunk buffers        about 0.5 ns             +0.611 ns   +0.449 ns
Register read                      about +0.2 ns            -0.089 ns   +0.436 ns
Window translation                 one cycle                -0.044 ns   +0.362 ns
Bank address and control           buffered channels        +1.687 ns   +1.583 ns
Swap path with the hold gate       within 6 cycles          +4.171 ns   +4.339 ns
``CYCLE_AGE`` count                with ``swap_ctrl``       +2.923 ns   +2.586 ns
MDIO                               26 and 51 cycles         +3.140 ns   +2.109 ns
Any ``core_clk`` path                                       -0.192 ns   +0.256 ns
=================================  =======================  ==========  ==========

The sign-off of run 24, on the mended RTL, met every mode at every corner.
Its worst setup path is a register read, from the trunk engine's register
address to the register file's read data, with +0.147 ns at the slow corner,
close to the budget's estimate of +0.18 ns.

=============================================  ==================  ==================
Figure                                         Target              Run 24
=============================================  ==================  ==================
setup slack, slow corner, ``func`` / ``bist``  at least 0          +0.147 / +0.147 ns
setup slack, slow corner, ``shift``            at least 0          +9.046 ns
hold slack, slow corner (``func``, ``shift``)  at least 0          +0.171, +0.033 ns
hold slack, fast corner, every mode            at least 0          +0.059 ns
port skew of the ``ref_clk`` port registers    at most 0.6 ns      0.334 ns
static IR drop, worst rail                     at most 3%          0.12% (1.43 mV)
power on the workload, typical corner          about 14.2 mW       13.97 mW
trunk processing                               at most 800 cycles  798 cycles
DRC with the kit's extra rules and density     0                   0
LVS                                            clean               24 of 24
=============================================  ==================  ==================

Size
----

The grade synthesizes to 55,713 cells with 13,678 registers (52,022 without
buffers and ties), against 55,435 for the swap hold's RTL at 8.51 ns. Each part
synthesized alone, as ``tools/unit_sizes.sh`` measures it (the window table and
the register file at their module default of 24 windows):

=================================================  ==========
Part                                               Cells
=================================================  ==========
window table (24 windows)                          12,856
four DC units                                      12,752
five ports with FIFOs and MACs                     11,055
four branch engines                                5,428
trunk engine and buffer control                    7,949
bank ports, swap control, register file            8,465
BIST and memory clear, MDIO                        837
=================================================  ==========

Floorplan and clock tree
------------------------

The floorplan, pad ring, SRAM sites and orientations, power grid, placement
density and clock tree settings are the frozen chip's. No report of the grade
gave a reason to move an SRAM. The clock tree keeps leaf clusters of 8 sinks,
160 um between buffers and a skew bound of 0.25 ns. In the worst SRAM
capture the macro's clock pin sees 4.22 ns of late latency and its capture
flop 3.52 ns of early latency, with 0.57 ns of common path credited back, and
the path keeps 0.4 ns. Design area rose from 2,180,733 um2 (64%) to
2,220,010 um2 (65%) for the registers of the two changes and the repair of the
faster clock. The spare cells follow the frozen chip's plan: 517 cells, 52 of
them flops, in the four bank channels and beside the register read mux, so the
grade can take metal-only ECOs as the frozen chip does.

.. image:: layout_125.png
   :alt: Layout of the 125 MHz grade (godavari_125)
   :width: 360px

Scan
----

Every register is a scan flop: 13,678 flops, the 32 ``CYCLE_AGE`` bits and the
4 ``SWAP_HOLD`` bits among them, on the four chains of the frozen chip with
3,419, 3,420, 3,419 and 3,420 flops and one lockup latch each. Shift runs at
25 MHz as before. ``make project-checks-125`` shifts a pattern through every
chain of the placed netlist.

Bench at 8.0 ns
---------------

The sign-off runs the grade's bench with ``+period_ns=8``. In release 1.2
two runs of the bench failed at exactly 8.0 ns for two lines that depend on
the core period (DR-24), and both stood in the list of open items with the
gate simulation, coverage and mutant checks that need them:

- ``test=mdio``: the MDIO PHY model counted an ``mdc`` interval as
  ``int'(dt / core_period + 0.5)``. The cast rounds as well, so an interval
  of exactly 26 core cycles read as 27: ``mdc: high for 27 core cycles,
  expected 26`` at 14,564 ns (run 17), while the chip's ``mdc`` edges in the
  same log are 208 ns apart. At 8.5106 ns the bench's half period is cut to
  4.255 ns, every interval is slightly short, and the count came out right.
- ``test=swap``: the late change's cycle-age checks set the branch
  ``TIMEOUT`` to 14 units of 128 core cycles, 14,336 ns at 8.0 ns against
  15,251 ns at 8.5106 ns. The ring model found no room for branch 0's return
  before the timeout and withheld it (``ring 0: no return for cycle 29 (no
  room before the timeout)``), and the run ended at its watchdog at
  4,370 us (run 17).

Release 1.2.1 changes the two lines and nothing else:

- The model's count rounds once, ``int'(dt / core_period)``, in the common
  bench, so the released levels run it too. On the grade's sources at
  8.0 ns, ``test=mdio`` fails with the old line and passes with the new one
  and no other change (run 18). The released levels' bench passes at
  8.5106 ns with the new count (runs 18 and 19).
- The grade's bench patch sets the cycle-age checks' ``TIMEOUT`` to 15 units,
  15,360 ns at 8.0 ns, since the timeout counts core cycles and the ring
  model's return keeps its time in ns. The released levels keep 14 units.
  The SYNC period of those checks stays 16,000 ns, and no check is weakened.

The grade's bench patch now changes these lines of the patched sources, and
no other:

=====================================  ================================================
File and line                          Change
=====================================  ================================================
``tb/godavari_eco_tests.svh`` 4        comment: 15 units of 128 core cycles
``tb/godavari_eco_tests.svh`` 8        ``AGE_TIMEOUT`` 14 to 15 units
``tb/godavari_hold_tests.svh`` 3 to 7  SYNC period of the swap hold's run, 851 to 850
                                       ``ref_clk`` cycles, with its comment
``tb/godavari_mdio_phy.sv`` 98, 99     ``mdc`` period 48 to 52 core cycles
``tb/godavari_mdio_phy.sv`` 155, 156   ``mdc`` high phase 24 to 26 core cycles
=====================================  ================================================

With both lines changed, every run of the grade's bench passes at 8.0 ns on
the RTL and in gate simulation of both netlists from every start, and
coverage and mutants are measured against the same bars as the released
levels:

==============================  ==================  ============================  ======
Figure                          Bar                 ``godavari_125``              Run
==============================  ==================  ============================  ======
bench runs at 8.0 ns            every run passes    12 of 12                      18, 19
gate simulation, both netlists  every run passes    96 of 96 (12 runs, 4 starts)  18, 19
line coverage                   at least 90%        99.4% (1,505 of 1,514)        18, 19
branch coverage                 at least 90%        98.2% (774 of 788)            18, 19
mutants, all                    at least 85%        28 of 30, 93.3%               18, 19
mutants, control                at least 70%        17 of 20, 85.0%               18, 19
==============================  ==================  ============================  ======

Five mutants survive, the same five as on the released levels, and run 07
gives each one's reason: survivors 10 and 17 of the whole draw and 90, 93
and 97 of the control draw. Four are equivalent at the pins, and one shows
only with a core period over 20 ns. The bench stays as it is, and the design
is not changed to remove them.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Item
     - Finding and fix
     - Covered by
   * - DR-20
     - The swap hold's run calibrates SYNC against ``core_clk`` once, and its
       851-cycle SYNC period is a whole number of core cycles only at 8.51 ns.
       The grade's bench patch sets 850 ``ref_clk`` cycles, 2,125 core cycles
       at 8.0 ns; the released levels keep 851.
     - bench ``swap_hold`` at 8.0 ns in the sign-off (run 15) and on both
       netlists in gate simulation; the bench patch's changed lines are listed
       in run 14
   * - DR-21
     - The released layouts had no reference, and a line added to a file
       that an ECO patch touches stops their builds. The release 1.1 commit
       was built before any shared file changed, and the sums of its three
       final DEFs are committed; the grade touches no file or hunk of the ECO
       patches and keeps its changes in its own patches.
     - ``make def-sums`` and ``make def-sums-bad`` (run 13, and the rebuild of
       run 15); ``eco-src`` and ``eco2-src`` in CI
   * - DR-22
     - Four sign-offs do not fit in one six-hour stretch with the grade's own
       builds. The grade's layout is built beside the frozen flow, the grade
       alone is signed off while it is closed, and the released layouts are
       rebuilt without sign-off and held to their DEF sums.
     - ``make signoff`` (both layouts side by side, then four sign-offs);
       runs 15 and 16 signed off the grade alone and run 15 rebuilt the
       released layouts
   * - DR-23
     - The project's own checks were pinned to 117.5 MHz and to the released
       swap control. Each check now takes its level's period and sources, and
       the swap visibility bench drives ``swap_hold`` and checks held swaps.
     - ``make project-checks-125`` at 8.0 ns, each check with its bad input
       (run 16)
   * - DR-24
     - Two lines of the bench depend on the core period and failed at exactly
       8.0 ns: the MDIO PHY model's count, ``int'(dt / core_period + 0.5)``,
       read 26 core cycles as 27, and the cycle-age checks' ``TIMEOUT`` of 14
       units of 128 core cycles (14,336 ns) left the ring model no room for
       branch 0's return. The count rounds once in the common bench, and the
       grade's bench patch sets 15 units (15,360 ns); the released levels
       keep 14.
     - ``test=mdio`` at 8.0 ns with the old count and the new one (run 18);
       every bench run of the grade at 8.0 ns, gate simulation of both
       netlists, coverage and mutants (runs 18 and 19); every bench run of the
       released levels at 8.5106 ns with the new count (runs 18 and 19)
