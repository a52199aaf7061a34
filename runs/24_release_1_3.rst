Run 24: release 1.3, the mended RTL laid out and signed off level by level
==========================================================================

``make signoff`` started from a clean checkout of commit d7fc65f, which
carries the four RTL mends, the bench's slowest frame and the DC capture
crossing entries, with ``build/`` empty, on an otherwise idle machine (15
cores, 47 GB), with signoff 1.6d. Three faults stopped parts of it. The
make call was stopped by hand at 13:48, and the rest was run level by level
with the targets that ``make signoff`` calls, from the same checkout brought
forward to the commits that fixed each fault. Every sign-off ran the kit's
complete deck, its extra rules included, and ``--record``.

==================================  =====  =====  ==========================================
Step                                Start  End    Result
==================================  =====  =====  ==========================================
frozen chip, grade and revision     12:56  13:16  three layouts, two at a time
to GDS (d7fc65f)
``godavari`` sign-off               13:16  13:47  crossings failed; killed for memory
``make later-layouts``              13:16  13:27  late change laid out; the swap hold's
                                                  metal-only ECO stopped
``godavari_125`` sign-off           13:27  14:08  killed for memory
``godavari_lp`` sign-off            13:47  14:26  setup missed by 0.030 ns; stopped
frozen layout from global           13:56  14:21  killed for memory once, then to GDS
placement (c77da87)
``make later-layouts`` (c77da87)    14:21  14:46  both ECO layouts
revision from global routing        14:27  14:40  to GDS
(ea8533c)
``godavari_125`` sign-off           14:27  16:20  SIGNOFF OPEN (routing)
``godavari`` sign-off               14:49  16:37  SIGNOFF OPEN (routing)
``godavari_eco`` sign-off           16:20  17:14  setup missed; killed for memory
``godavari_lp`` sign-off            16:38  18:10  setup missed; DRC still running
``make project-checks-125``         16:25  16:46  15 passed, 0 failed
``make project-checks``             16:46  17:11  20 passed, 2 failed for memory
two failed checks again             17:20  17:24  2 passed
``make project-checks-lp``          17:49  18:02  15 passed, 0 failed
==================================  =====  =====  ==========================================

The swap hold's whole sign-off was not run: with two sign-offs at a time
there was no slot for a fifth within the run's time, and the late change's
sign-off, which shares its count logic, had already missed setup. Its
crossings, frozen and equivalence checks ran alone (``--only
crossings,frozen,equiv``, 17:27 to 17:33):

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 102 s
   PASS  frozen       5 of 5 items passed, 193 s
   FAIL  equiv        5 of 6 items passed, 330 s
         fail registers: 2 of 13816 registers' next states differ from the synthesised
         netlist: u_core.core_busy, u_core.u_reg_file.reg_rdata[2]

The cone comparison's edits for the swap hold with the late change leave the
core clock wake and the read of ``SWAP_HOLD`` unlike the swap hold's
synthesis, so this layout is not released. The row stands in
``tb/pending``.

Swap hold: the metal-only ECO names the old database
----------------------------------------------------

The swap hold's metal-only ECO connects spare cells to nets of the late
change's routed database by name. On the new database its spare budget stopped
at the first of them:

.. code-block:: text

   spare_budget: group rd: 20 taken by the late change, 50 free
   spare_budget: FAIL, no instance _042685_

The names were matched by hand to the release 1.1 database, so the ECO runs
at commit eedeada and no later. The cone comparison that builds the late
change is not tied to names: it compares the frozen layout with a synthesis of
the changed RTL. It now builds the swap hold as well, from the swap hold's
synthesis, which carries both changes, as a second ECO on the frozen routed
database (commit c77da87). The swap hold's configuration starts from the
frozen layout, as the late change's does, and keeps die, pads, pin order and
the place of every frozen cell. The base-layer comparison, which only a
metal-only ECO can pass, left the project checks.

=========================  ====================  ======================
ECO stage                  ``godavari_eco``      ``godavari_eco2``
=========================  ====================  ======================
changed endpoints          108                   128
registers on spare flops   32                    36
gates on spares            85                    100
new cells                  121                   185
frozen cells moved         0                     0
nets routed again          691                   941
instances added by name    349                   479
=========================  ====================  ======================

Frozen chip: a first synchronizer stage before a lockup latch
-------------------------------------------------------------

The first frozen sign-off failed its crossings check:

.. code-block:: text

   fail synchroniser/u_core.core_busy: u_core.u_branch_rx_fifo_3.write_gray[3] to
   u_core.u_branch_rx_fifo_3.u_read_pointer_sync.meta[3]: stage 1 of 2 (...meta[3]) must
   feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_2_1972,
   u_core.u_branch_rx_fifo_3.u_read_pointer_sync.q[3]

The scan stitch kept first synchronizer stages off the end of each chain, but
not off the end of each clock tree's run within a chain, where a lockup latch
follows. The new placement put ``meta[3]`` last in its run. The stitch now
ends every run on a flop that is no first stage (commit 1332275). The grade's
and the revision's chains had no such run end, so their order is the same
either way, and their crossings checks passed on the layouts of d7fc65f.

The flow does not treat its hook scripts as inputs of a stage, so ``make
frozen-layout`` after the change found every stage up to date and only
wrote the GDS again. The results from global placement on were removed by
hand and the layout ran again.

Memory
------

Three processes were killed by the kernel for memory:

* 13:47, the first frozen sign-off, when a cone comparison of the swap hold
  (3.3 GB) was run by hand beside two sign-offs with 4 GB free.
* 14:01, the frozen layout's global routing, and 14:08, the grade's sign-off.
  The DRC and LVS processes of the killed frozen sign-off had kept running
  without their parent and held about 15 GB.
* 17:14, the late change's sign-off, beside the revision's sign-off and the
  frozen project checks. The kernel first stopped two project checks
  (``idle-power-bad`` and ``current-density``, run again alone at 17:20 and
  passed), then the sign-off. It had passed 24 checks and failed ``slack``;
  ``rtl``, ``lvs``, ``drc`` and ``goals`` had not finished.

From 14:08 on every layout and project check ran with its out-of-memory
score raised, so that the kernel would stop it before a sign-off, and only
two sign-offs ran at a time. Two sign-offs alone left 2 to 7 GB free at their
peak, so project checks beside them were not safe either.

Revision: setup 0.030 ns short
------------------------------

The revision's first sign-off on the mended RTL failed ``slack`` in ``func``
and ``bist`` at the slow corner on one endpoint:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.030072 ns (at least 0),
   u_core.u_trunk_engine.reg_address[5]$_DFFE_PP_/Q to
   u_core.u_window_table.start_word[3][5]$_DFFE_PN0P_/D; 1 of 29267 endpoints miss

The path runs through a ``nor2_1`` that drives 165 fF with a 2.1 ns slew and
two ``nand2_1`` cells on 65 to 108 fF. The repair after global routing had met
its 0.05 ns margin, and the routed wires took more. The revision now keeps
0.15 ns in that repair (commit ea8533c), and its layout ran again from global
routing on the same placement and tree.

Late change: setup missed on spare gates
----------------------------------------

The late change's sign-off failed ``slack`` in ``func`` and ``bist`` at the
slow corner on three endpoints, 0.396 ns in all:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.19724 ns (at least 0),
   u_core.u_swap_ctrl_3.cycle_age[0]$_DFFE_PN0P_/Q to
   u_core.u_swap_ctrl_3.cycle_age[4]$_DFFE_PN0P_/D; 3 of 29102 endpoints miss

The count of branch 3 runs from its spare flop through a ``buf_1``, eleven 1x
spare gates of group b3 and two new cells, with 70 to 110 fF on several of
the nets. A register read through the ECO's read term (``reg_address[7]`` to
``reg_rdata[6]``) misses by 0.170 ns. The ECO stage repairs the new logic on
global-route estimates only, as the revision's flow does. Both levels need a
repair on the routed database, with the router's wires, as a scripted stage;
it does not exist yet, and both misses stand in ``tb/pending``.

Verdicts
--------

.. code-block:: text

   godavari       PASS  drc  3 of 3 items passed, 6473 s
                  SIGNOFF OPEN godavari (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   godavari_125   PASS  drc  3 of 3 items passed, 6817 s
                  SIGNOFF OPEN godavari_125 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   godavari_eco   FAIL  slack  58 of 60 items passed; killed at 17:14 before rtl, lvs, drc and goals
   godavari_eco2  --only crossings,frozen,equiv: FAIL equiv (2 registers)
   godavari_lp    FAIL  slack  58 of 60 items passed; drc still running when the run ended

Each deck item reads "ran 863 KLayout rules, density", with 0 shapes of the
database missing from the GDS and 0 cells differing; the markers where a bond
pad meets its I/O cell are noted and not counted, as in earlier runs. Every
level's one open item is the top-layer tool row of ``tb/pending``, with the
same 52 bond pad terminals as in run 19. Crossings passed 11 of 11 on every
level signed off, with the DC units' transmit and receive captures under the
``qualified`` entry.

Figures
-------

The revision's figures come from its reports, since its sign-off had not
written ``report.json`` when the run ended. The late change's sign-off wrote
none.

.. code-block:: text

   ================================  ==============  ==================  =================  ===================
   Figure                            ``godavari``    ``godavari_eco``    ``godavari_125``   ``godavari_lp``
   ================================  ==============  ==================  =================  ===================
   core period (ns)                  8.5106          8.5106              8.0                8.5106
   setup, slow, func (ns)            +0.464          -0.197              +0.147             -0.030
   setup, slow, shift (ns)           +7.264                              +9.046             +9.438
   setup, slow, bist (ns)            +0.464          -0.197              +0.147             -0.030
   hold, slow, every mode (ns)       +0.210                              +0.033             +0.155
   hold, fast, every mode (ns)       +0.074                              +0.059             +0.047
   port skew (ns)                    0.408                               0.334              clocks passed
   static drop                       0.11%                               0.12%              0.14% (1.71 mV)
   workload power, typical (mW)      13.60                               13.97
   cells after synthesis             55,726          55,990              56,300             53,267
   registers                         13,770          13,802              13,806             13,806
   placed cells                      72,905                              73,552
   trunk processing (core cycles)    797             797                 798                797
   bench items                       15 of 15        15 of 15            16 of 16           16 of 16
   gate simulation items             22 of 22        22 of 22            24 of 24           24 of 24
   line / branch coverage (%)        98.9 / 98.0     passed              99.0 / 98.0        passed
   mutants, all / control            28/30, 18/20    passed              28/30, 18/20       passed
   DRC, LVS                          0, 24 of 24                         0, 24 of 24        running, 24 of 24
   ================================  ==============  ==================  =================  ===================

The frozen chip's and the grade's mutant survivors are four of run 07's five
(``rx_taking`` and ``rx_position`` of the branch engine, the branch receive
term of ``ref_active`` and the trunk MAC's padding compare), with run 07's
reasons.

Trunk processing
----------------

The bench's workload now ends with one register read of 1,486 bytes in a
1,518-byte frame, the slowest frame that the chip serves. ``trunk_tx_en``
rises 797 core cycles after its last di-bit on the frozen chip, the late
change and the revision, and 798 on the grade, against at most 800. Run 19
gave 547 and 548, on a workload whose slowest frame was a logical read.

Final DEF sums
--------------

The final DEF files of the three released levels are new and their sums are
committed in ``runs/released_def_sums.txt`` (``godavari`` 2bd9aefe...,
``godavari_eco`` e99f50a8..., ``godavari_eco2`` fff04a12...). The grade's
final DEF has SHA-256 eedfb4c0d9a437e9..., and the revision's d8368a98....
No second build was made in this run, so the sums have not yet been seen to
repeat.

Project checks
--------------

Frozen levels, 22 of 22 (``make project-checks``; two of them run again alone
after the kernel stopped them for memory): idle power 8.3% synthesized and
12.1% routed (at most 16%), four-state on RTL and netlist, scan shift through
all four chains, swap visibility within 2 of 6 cycles, current density, top
layer on the three DEF files, the fill rules' bad input, pad list and DEF
sums, each with its bad input failing. Grade at 8.0 ns, 15 of 15: idle power
7.9% and 12.6%, four-state, swap visibility with held swaps within 2 of 6
cycles, four chains shifted, utilization, top layer, each bad input failing.
Revision, 15 of 15 (``make project-checks-lp``): idle power 11.6%
synthesized and 15.95% routed (at most 16%), four-state, swap visibility,
scan shift, utilization and top layer, each bad input failing.

What was not checked
--------------------

* The swap hold's whole sign-off (``make signoff-eco2``) did not run. Its
  layout fails equivalence on two registers.
* ``routing:top_layer`` stays a tool row on every level.
* The views, the strict antenna deck and the fill rules alone were not run on
  these layouts.
* No second clean build confirmed the new DEF sums.
