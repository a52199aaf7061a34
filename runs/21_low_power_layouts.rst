Runs 21 and 22: the low-power revision's first routed layouts
=============================================================

Both runs build ``godavari_lp`` from synthesis to GDS with the revision's
layout settings (no fixed buffer distance and no 16x cells in the clock tree,
run 20) and judge it with the sign-off's power and IR checks alone
(``signoff run signoff/godavari_lp.toml --only power,ir``), the routed idle
power check of the project (``make lp-check CHECK=idle-power-routed``) and,
for run 22, the sign-off's slack, clock and electrical checks. Each layout
took about 20 minutes from synthesis to GDS.

Run 21: register-group gates
----------------------------

The RTL of commit c69e1d1 puts 117 new clock gates over the register groups
that run 20 picked (trunk buffers, MACs, branch engines, FIFO pointers and the
DC units' time fraction). Synthesis gives 53,095 cells, against 55,898 for the
same function without the gates, with all 13,678 registers kept.

The power on the workload fell from 13.682 mW on the revision's first layout
(frozen function, frozen settings, run 20) to 9.036 mW. The routed idle check
failed:

.. code-block:: text

   FIGURE idle_power_pct 17.82
   idle_power: FAIL standard-cell power in idle is 17.8% of full load, over 16%

The full load's standard cells took 7.98 mW and idle 1.42 mW. Idle fell by
only 0.3 mW against the frozen chip's 1.73 mW, while the full load fell by
far more (DR-25). Of the idle power, 0.69 mW was the free-running parts of
both trees and 0.29 mW the DC units' time fractions: the workload sets a
nonzero drift late in its full load, and the gate over the whole 32-bit
fraction opened in every ``ref_clk`` cycle of the idle window.

Run 22: a gate for each byte of the time fraction
-------------------------------------------------

Commit 252f768 gives each byte of the fraction its own gate, which opens only
in the cycles where the drift changes that byte. With the workload's drift,
bits 0 to 11 never change and bits 20 to 31 change on a few carries, so two
of the four bytes stay still in almost every cycle.

==============================================  ===========  ===========
Figure                                          Run 21       Run 22
==============================================  ===========  ===========
power on the workload (sign-off)                9.036 mW     9.283 mW
clock tree and gates                            4.036 mW     4.316 mW
registers                                       3.275 mW     3.238 mW
full-load standard cells (idle check)           7.98 mW      8.25 mW
idle standard cells                             1.42 mW      1.32 mW
idle against full load                          17.8%        15.99%
time fraction registers in idle                 0.29 mW      0.16 mW
==============================================  ===========  ===========

The fraction's idle power halved, and idle passes at 15.99%, with no margin.
The full load rose by 0.25 mW, all of it in the clock tree: the new layout
placed the cells differently, the core tree above the unit gates came out
with 141 cells where run 21 had 132, and the 16 fraction gates hang on the
free ``ref_clk`` tree, whose free part rose from 0.54 to 0.63 mW.

Run 22 met every timing check of the sign-off:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 116 s
   PASS  slack        60 of 60 items passed, 116 s
   PASS  clocks       21 of 21 items passed, 213 s
   figures: period_ns=8.5106 setup_slack_ns=0.15772 hold_slack_ns=0.041598

Tree for idle: two attempts that failed
---------------------------------------

The tree builder reaches the ``ref_clk`` registers through the test clock
mux, as part of the ``core_clk`` tree, so the free ``ref_clk`` tree is
balanced to the core tree's latency of about 3 ns and carries 68 delay cells
that run in idle. Two ways of building the ``ref_clk`` tree on its own were
tried at the clock tree stage of run 22's placement, and neither is used:

* A tree from the mux's output built before the main call: the main call
  rebuilt the clock tree through the mux, with 4,377 cells, as before.
* Both roots named to the builder (``-clk_nets`` with the ``core_clk`` pad's
  net and the mux's output): the builder left the nets behind the clock gates
  without a tree, with 376 cells in all and slews of up to 35 ns.

Not checked
-----------

* Neither run went through the whole sign-off; run 23 signs off run 22's
  layout.
* The idle figure has no margin. A layout that places the tree differently
  can put it over 16%.
