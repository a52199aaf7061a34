Run 23: sign-off of the low-power revision
==========================================

``make signoff-lp`` signed off ``godavari_lp`` alone with ``--record`` on
run 22's layout (RTL of commit 252f768, the pending row of commit f5eb166),
from 23:21 to 00:33 UTC, beside the level's project checks on run 22's power
folder and, for its last 20 minutes, a CI trial. The
final DEF has SHA-256 663f40ceba897239.... The verdict:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 889 s
   PASS  power        4 of 4 items passed, 932 s
   PASS  drc          3 of 3 items passed, 4063 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN godavari_lp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the top-layer tool row that every level carries: the
check counts the 52 signal pads' bond pad terminals on TopMetal2 as routing.
``make project-checks-lp`` runs the project's own check of the final DEF in
its place.

Figures
-------

=============================================  =====================  ===========================
Figure                                         Target                 ``godavari_lp``
=============================================  =====================  ===========================
power on the workload, typical corner          at most 10.6 mW        9.283 mW
setup slack, slow corner, ``func`` / ``bist``  at least 0             +0.158 / +0.158 ns
setup slack, slow corner, ``shift``            at least 0             +9.013 ns
hold slack, slow / fast corner                 at least 0             +0.113 / +0.042 ns
port skew                                      at most 0.6 ns         0.283 ns
static IR drop                                 at most 3%             0.09% (1.09 mV)
trunk processing                               at most 800 cycles     547 cycles
die area                                       at most 6,607,000 um2  6,606,956 um2
cells after synthesis                          at most 110,000        53,088
DRC, extra rules and density                   0                      0 (863 rules, 4,063 s)
LVS                                            clean                  24 of 24
equivalence and RTL check                      every register         13,678 registers
bench; gate simulation of both netlists        every run passes       16 of 16; 24 of 24
line / branch coverage                         at least 90%           99.41% / 98.35%
mutants, all / control                         85% / 70%              26 of 30 (86.7%) / 17 of 20
=============================================  =====================  ===========================

The worst setup path is the same register read as the grade's, and the worst
enable path into a clock gate has 1.817 ns of setup slack and 0.707 ns of hold
slack in ``func`` and ``bist`` at the slow corner (``make lp-gate-enables`` on
this run's folder), from ``write_gray[0]`` of the branch 2 transmit FIFO to its
write side gate, a gate of the released design. The new gates' enables all
have more.

Mutant survivors
----------------

Seven mutants survive. Five are the released levels' survivors (run 07),
renumbered by the draw, and two are new:

* Survivor 3 (whole draw), ``trunk_buffers.sv`` line 446: ``tx_buffer`` is
  never reset. In the revision ``tx_buffer`` loads with ``tx_last_word``
  behind the ``tx_take`` gate, and it is read only while ``tx_active``, which
  only ``tx_take`` sets. The reset value is never used.
* Survivor 8 (whole draw), ``mac_rx.sv`` line 127: bit 3 of the constant in
  ``count != 11'h7FF`` inverted, so the receive count stops at 2,039 bytes in
  place of 2,047. No frame of the bench, and no legal Ethernet frame, is that
  long.
* Survivors 12, 17, 90, 93 and 97 are run 07's survivors 10, 17, 90, 93 and
  97: four are equivalent at the pins and one shows only with a core period
  over 20 ns.

The whole draw passes with one mutant to spare (26 of 30 against a bar of
25.5).

Project checks
--------------

``make project-checks-lp`` on this run's sign-off folder passed 15 of 15,
each check with its bad input. The routed idle share is 15.99% (bar 16%) and
the synthesized one 11.62%. Swap visibility is 2 core cycles in every case,
and held requests never swap.

Not checked
-----------

* The kit's antenna deck made strict, the fill rules alone and the hand-off
  views were not run on this layout. The sign-off's antenna and DRC checks
  passed.
* This is not the release run: the five levels have not been signed off
  together from one clean checkout.
