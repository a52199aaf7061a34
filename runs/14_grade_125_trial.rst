Run 14: trial layout of the 125 MHz grade
=========================================

The grade was built from commit 057638e with ``make g125-layout``: its sources
(the frozen RTL with the late change's, the swap hold's and the grade's
patches), synthesis at 8.0 ns, and the frozen chip's floorplan, pad ring, SRAM
sites and layout settings. The synthesis counted 55,713 cells and 13,678
registers (52,022 cells without buffers and ties). Synthesis took 5 seconds,
placement under a minute, and the whole layout to the GDS with seal ring and
fill 12 minutes (04:00 to 04:12 UTC, 8 threads).

Every register is a scan flop. The scan swap replaced 13,678 flops, the 32
``CYCLE_AGE`` bits and the 4 ``SWAP_HOLD`` bits among them, and the stitch
built four chains of 3,419, 3,420, 3,419 and 3,420 flops with four lockup
latches, as on the frozen chip. The spare cells follow the frozen chip's plan
(517 cells, 52 of them flops, in the four bank channels and beside the
register read mux).

Worst path by class
-------------------

``make g125-paths`` reports the worst setup path of each class of the setup
budget at the slow corner in ``func``, with scan flops, clock gates, OCV (5%)
and 0.3 ns of uncertainty. At placement the clocks are ideal and the wires are
estimated from placement. After the tree they are propagated. The routed
column reads the flow's own extraction. Slacks in ns at 8.0 ns:

=================================  ==========  ==========  ========
Class                              Placed      Tree built  Routed
=================================  ==========  ==========  ========
SRAM capture, image banks          +0.515      +0.399      +0.409
SRAM capture, trunk buffers        +0.611      +0.438      +0.449
Register read (address to data)    -0.089      +0.532      +0.436
Window translation                 -0.044      +0.458      +0.362
Bank address and control           +1.687      +1.553      +1.583
Trunk buffer address and control   +3.744      +3.193      +3.175
Swap path with the hold gate       +4.171      +4.390      +4.339
Hold register to swap control      +5.269      +4.115      +4.249
``CYCLE_AGE`` count                +2.923      +2.629      +2.586
``CYCLE_AGE`` read                 +5.000      +4.641      +4.631
MDIO                               +3.140      +2.101      +2.109
Any ``core_clk`` path              -0.192      +0.399      +0.256
=================================  ==========  ==========  ========

The worst placed path ran from the trunk engine's state register to its
datagram step count (-0.192 ns, 2.4% of the period), within the 5% that the
trial aims at, so the first trial needed no change to the floorplan, the
placement or the RTL. The register read and the translation, which the budget
named as the paths at risk, came out within 0.09 ns of the period before the
tree and positive after repair. The SRAM captures kept 0.4 ns, close to the
budget's estimate of about 0.5 ns. In the worst one the macro's clock pin sees
4.22 ns of late latency and its capture flop 3.52 ns of early latency, with
0.57 ns of common path credited back. One buffer sits between ``A_DOUT`` and
the capture flop.

Design area rose from 2,180,733 um2 (64%) on the frozen chip to 2,220,010 um2
(65%), for the registers of the two changes now in RTL and the repair of the
faster clock. ``runs/14_grade_125_placed.png`` shows the placed layout and
``doc/layout_125.png`` the routed one.

Bench at 8.0 ns
---------------

The sign-off's bench check on the grade's sources (``+period_ns=8``) passed 14
of 16 items. Two runs of the locked bench fail at exactly 8.0 ns for reasons in
the bench, and the grade's bench patch may change neither:

- ``test=mdio``: the MDIO PHY model counts an ``mdc`` interval as
  ``int'(dt / core_period + 0.5)``. The cast already rounds, so an interval of
  exactly 26 core cycles reads as 27 and the 52-cycle period as 53. The chip's
  ``mdc`` edges in the same log are 208 ns apart (26 cycles). At 8.5106 ns the
  bench's half period is cut to 4.255 ns, every interval is a little short of
  a whole number of nominal cycles, and the count comes out right.
- ``test=swap``: the late change's cycle-age checks give each branch a
  ``TIMEOUT`` of 14 units of 128 core cycles, 15.25 us at 8.5106 ns but
  14.34 us at 8.0 ns. The ring model then finds no room for branch 0's return
  before the timeout less 2.5 us, withholds every return, and the run ends at
  its watchdog.

The coverage and mutant checks need every run to pass, so they stop on
``test=swap`` as well. The four misses are listed in ``tb/pending``.

A probe checked that nothing else stands in the way at 8.0 ns. On a scratch
copy of the grade's sources outside the repository, the model's count was
taken as ``int'(dt / core_period)`` and the cycle-age ``TIMEOUT`` set to 15
units (15.36 us at 8.0 ns). The bench built as the sign-off builds it then
passed all twelve runs at ``+period_ns=8`` on the grade's RTL, ``mdio``,
``swap`` and ``swap_hold`` among them. The probe changed nothing in the
repository, where the bench stays as locked and the misses stay listed.

Changed lines of the grade's bench patch
----------------------------------------

The grade's bench patch (``grade_125/bench.patch``) changes these lines and no
others:

- ``tb/godavari_mdio_phy.sv``: the period check ``!= 48`` becomes ``!= 52``
  and its message ``expected 48`` becomes ``expected 52``; the high-phase
  check ``!= 24`` becomes ``!= 26`` and its message ``expected 24`` becomes
  ``expected 26``.
- ``tb/godavari_hold_tests.svh``: ``HOLD_PERIOD_EDGES`` 851 becomes 850 and
  ``HOLD_PERIOD`` 17020 becomes 17000; the comment above them gives 850
  ``ref_clk`` cycles as 2,125 core cycles at 8.0 ns.

The core period reaches the bench through the grade's design description
(``grade_125/design.patch``), which gives ``core_clk`` 8.0 ns.

