Godavari-BRC integration notes
==============================

Godavari-BRC is one flat IHP SG13G2 die for a 72-pin QFN. A ring of 72 pads,
18 on each side, surrounds the core, and each pad has a bond pad outside it.
The chip runs from a 1.2 V core supply and a 3.3 V I/O supply and takes two
clocks, ``core_clk`` at 117.5 MHz and the 50 MHz RMII reference ``ref_clk``.
These notes give what you need to put the die in its package and the package
on a board. Each figure names the run that measured it or the document that
sets it.

Die and bond pads
-----------------

The die is square and fixed at RTL freeze. The kit's seal ring takes its
outermost 70 um and is added when the GDS is merged. The bond pads are the
kit's ``bondpad_70x70``, open on TopMetal2, and each one is centred on its
pad along the side. *Godavari-BRC pad list* gives the side, slot and centre of
every bond pad, and the figures below follow from it.

======================================  ================================  ================================
Figure                                  Value                             Source
======================================  ================================  ================================
die                                     2,570.40 x 2,570.40 um,           run 06
                                        6,606,956 um2
seal ring                               70 um wide at the die edge        *Godavari-BRC floorplan*,
                                                                          "Die size"
bond pads                               72 of 70 x 70 um, 18 a side       *Godavari-BRC pad list*
bond pad centre from the die edge       105.00 um on the south and west,  *Godavari-BRC pad list*
                                        105.40 um on the north and east
first and last centre along a side      374.00 and 2,197.00 um from the   *Godavari-BRC pad list*
                                        west or south die edge
centre pitch                            107 or 108 um, 107.24 um on       *Godavari-BRC pad list*
                                        average
clear space between bond pads           37 or 38 um                       *Godavari-BRC pad list*
I/O pad behind each bond pad            80 x 180 um                       *Godavari-BRC pad list*
======================================  ================================  ================================

The rows of pads on each side are spread between 180 um corner cells, so the
corners carry no bond pad. The north and east rows start on a whole micron,
which puts their bond pads 0.40 um further from the edge than on the south and
west. Pitches alternate between 107 and 108 um because every pad is placed on a
whole micron.

The project sets no package pin numbers. Assign them from *Godavari-BRC pad
list*, in which slots run west to east on the north and south sides and south to north on
the east and west sides.

Supplies
--------

=======  =======  ====  =================================================
Supply   Nominal  Pads  Feeds
=======  =======  ====  =================================================
VDD      1.2 V    5     core logic, SRAMs and the core side of every pad
VSS      0 V      5     return of VDD
IOVDD    3.3 V    5     pad drivers and receivers
IOVSS    0 V      5     return of IOVDD
=======  =======  ====  =================================================

Every side has at least one pad of each supply. The north side has a second
VDD and IOVDD pad and the south side a second VSS and IOVSS pad, and
*Godavari-BRC pad list* gives their slots. All pads sit on the four rails of the pad ring, which
are joined by abutment. The ten core supply pads also feed a ring on TopMetal1
and TopMetal2 around the core, from which straps cross the core and every
SRAM.

Run 06 timed the chip at three corners, which bound the supplies and the
temperature that the timing holds for:

========  =========  ===========  ===========
Corner    VDD        IOVDD        Temperature
========  =========  ===========  ===========
slow      1.08 V     3.0 V        125 C
typical   1.20 V     3.3 V        25 C
fast      1.32 V     3.6 V        -40 C
========  =========  ===========  ===========

Clocks
------

=============  =========  ==============================  =================  =========================================
Clock          Direction  Frequency                       Setup uncertainty  Notes
=============  =========  ==============================  =================  =========================================
``core_clk``   in         117.5 MHz (8.5106 ns)           0.3 ns             25 MHz (40 ns) in scan shift
``ref_clk``    in         50 MHz (20 ns)                  0.6 ns             asynchronous to ``core_clk``, not used
                                                                             in scan
``mdc``        out        ``core_clk`` / 48, 2.45 MHz     0.3 ns             runs only during an MDIO transaction
                          (408.51 ns)                                        and is low when idle
=============  =========  ==============================  =================  =========================================

Frequencies come from *Godavari-BRC specification*, "Clocks", and the
uncertainties from the specification's sign-off limits. The timing keeps no other margin
for the jitter of your clock sources, which must stay well inside these
figures.

``ref_clk`` must come from the same 50 MHz source as the RMII PHYs of the
trunk and the four branches, because every port is system-synchronous to it.
The RMII budgets count from the ``ref_clk`` edge at the chip's own pin, so any
skew between that pin and a PHY's reference input comes out of your board
budget. ``mdc`` is generated on the chip and forwarded on its pad, and the MDIO
budgets count from its edge at that pin.

Board timing
------------

The budgets below are those of *Godavari-BRC specification*, "Timing
budgets", and of the specification's sign-off limits. Inputs are given as the time at
which they may change after the clock edge, and outputs as the window in which
they are valid.

====================================  ==========  ===================================  ===================================  ================
Pins                                  Modes       Inputs                               Outputs                              Board load
====================================  ==========  ===================================  ===================================  ================
``trunk_*``, ``branch*_*``,           func, bist  2 to 14 ns after the rising          valid 2 to 12 ns after the rising    10 pF
``sync[3:0]``                                     ``ref_clk`` edge at its pin          ``ref_clk`` edge at its pin
``mdio``                              func, bist  0 to 300 ns after the rising         10 ns of setup and hold around the   9.5 pF at most
                                                  ``mdc`` edge at its pin              rising ``mdc`` edge at its pin
every pin                             shift       2 to 20 ns after the rising          valid 2 to 20 ns after the rising    10 pF, ``mdio``
                                                  ``core_clk`` edge at its pin         ``core_clk`` edge at its pin         9.5 pF at most
``led_link[3:0]``, ``bist_done``,     func, bist                                       levels, within 20 ns of their        10 pF
``bist_fail``                                                                          register
``reset_n``                           func, bist  asynchronous, within 20 ns of its
                                                  registers
====================================  ==========  ===================================  ===================================  ================

The timing assumes that every input is driven like the kit's ``sg13g2_buf_4``
and that ``mdio`` arrives with an edge of 1 ns at its pin. Every output pad is
``sg13g2_IOPadOut16mA``, which takes about 4.3 ns into 10 pF at the slow corner
(*Godavari-BRC specification*, "Timing budgets").

The board load on ``mdio`` must stay at or below 9.5 pF in every mode, pull-up
and trace included. The kit characterises its bidirectional pads to 10 pF
including their own 0.27 pF, and run 06, timed with 10 pF on the board, put
10.29 pF on the pad and ended open on it. With 9.5 pF the electrical check
passes, 28 of 28 items (run 09). ``mdio`` needs a pull-up on the board, since the
chip releases it in the first period of every transaction and in the read
turnaround (*Godavari-BRC interface*, "MDIO").

Run 09 met every budget at every corner, with the figures of run 07:

=======================================  =============================  ======
Figure                                   Value                          Source
=======================================  =============================  ======
setup slack, slow corner                 +0.695 ns ``func``,            run 09
                                         +8.743 ns ``shift``,
                                         +0.695 ns ``bist``
hold slack, slow corner                  +0.204 ns                      run 09
hold slack, fast corner                  +0.070 ns                      run 09
skew of the ``ref_clk`` port registers   0.254 ns, limit 0.6 ns         run 09
=======================================  =============================  ======

After the late change the chip meets them too: setup slack +0.301 ns in
``func`` and ``bist`` and +8.736 ns in ``shift``, hold slack +0.209 ns at the
slow and +0.077 ns at the fast corner, and 0.255 ns of port skew (run 09).
With the swap hold of release 1.1 the figures are setup slack +0.270 ns in ``func`` and ``bist`` and
+8.736 ns in ``shift``, hold slack +0.209 ns at the slow and +0.077 ns at the
fast corner, and 0.256 ns of port skew (run 11). One clean ``make signoff``
of all three levels (run 12) gave the same figures for each of them.

Reset
-----

``reset_n`` is active low. Its assertion reaches every register at once, with
no clock, and its release enters each clock domain through that domain's own
synchronizer. A domain therefore leaves reset only while its clock runs, and
with one clock stopped the other domain leaves reset alone. Your reset source
needs no timing against either clock, and the constraints only bound its delay
to the registers at 20 ns.

After every release the memory clear writes zeros to all ten SRAMs in 525 core
cycles (about 4.5 us), while the engines are held. The ports stay in reset until
it has ended, which ``CHIP_STATUS`` bit 0 shows (*Godavari-BRC interface*,
"Resets").

With ``test_mode`` high the synchronizers are bypassed and ``reset_n`` reaches
every register directly, so a tester must hold it steady through shift and
capture.

Test modes
----------

Two pins select the mode. Hold ``test_mode`` low on the board in operation,
and keep ``scan_en`` low unless you want to run the memory BIST.

=========================  ===============  ==============  ===========================================
Mode                       ``test_mode``    ``scan_en``     Behaviour
=========================  ===============  ==============  ===========================================
functional                 0                0               normal operation
memory BIST                0                1               engines held in reset, March C- of all ten
                                                            SRAMs at 117.5 MHz
scan                       1                1 shift,        four scan chains, clocked by ``core_clk``
                                            0 capture       at up to 25 MHz
=========================  ===============  ==============  ===========================================

The scan enable at the flops is ``scan_en AND test_mode`` and the BIST request
is ``scan_en AND NOT test_mode``, so the BIST never shifts the chains.

Scan chains
~~~~~~~~~~~

In scan mode the ``ref_clk`` domain runs on ``core_clk`` through the test
clock mux, every clock gate stays open, and the four chains reuse the branch 2
and 3 pins:

=====  ==================  ==================  ======
Chain  Scan in             Scan out            Flops
=====  ==================  ==================  ======
0      ``branch2_rxd[0]``  ``branch2_txd[0]``  3,410
1      ``branch2_rxd[1]``  ``branch2_txd[1]``  3,411
2      ``branch3_rxd[0]``  ``branch3_txd[0]``  3,410
3      ``branch3_rxd[1]``  ``branch3_txd[1]``  3,411
=====  ==================  ==================  ======

The layout stitches the 13,642 scan flops of the frozen netlist
(*Godavari-BRC specification*, "Status") by location into four chains of equal
count, so the lengths follow from the netlist and hold for runs 06, 07 and 09. A chain also holds a
lockup latch wherever it passes from one clock tree to another, which adds no
shift cycle. The layout of run 09 has 4 lockup latches. The layout flow writes the order of every chain, latches
included, to ``scan_chains.txt`` in its results, and your test program needs
that file.

To load or unload the chains, hold ``test_mode`` and ``scan_en`` high and
clock ``core_clk`` at up to 25 MHz. The longest chain takes 3,411 cycles, about
136 us at 25 MHz. To capture, drop ``scan_en`` for one or more cycles at the
same speed. Scan inputs and outputs keep to the ``shift`` row of "Board
timing". A project check shifts a pattern through every chain of the placed
netlist in simulation (``make scan-shift``).

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on all ten SRAMs in parallel at the core clock. To run
it:

1. Release ``reset_n``, run both clocks and hold ``test_mode`` low.
2. Drive ``scan_en`` high. The engines, MACs and ports go into reset, and
   frames in progress are cut off or dropped.
3. Wait for ``bist_done`` to rise, about 5,133 core cycles (44 us at
   117.5 MHz) after the request.
4. Read ``bist_fail``, which is low when every SRAM passed. Both outputs hold
   until the next request, and they also read back in ``CHIP_STATUS`` bits 1
   and 2.
5. Drive ``scan_en`` low. The memory clear runs again, and the ports leave
   reset when it ends.

A request dropped before ``bist_done`` abandons the test, ``bist_done`` stays
low, and the memory clear runs (*Godavari-BRC interface*, "Modes"). The
``bist`` mode was timed at 117.5 MHz in run 06.

Power and supply drop
---------------------

=======================================  =============================  ================================
Figure                                   Value                          Source
=======================================  =============================  ================================
static drop limit, each of VDD and VSS   3%, 36 mV of 1.2 V             *Godavari-BRC specification*,
                                                                        "Power grid"
static drop, worst rail                  1.26 mV, 0.10%                 run 09
static drop on VDD                       1.19 mV                        run 05
power on the workload, typical corner    13.3 mW                        run 09
standard-cell power in idle              13.1% of full load             run 09
worst DC current density in the grid     8% of the Metal1 limit (VSS)   run 05
=======================================  =============================  ================================

The chip is one level, so the whole drop limit belongs to it, and your package
and board add their own drop on top.

Registers added after release 1.0
---------------------------------

The ECO levels add register bits that the frozen chip lacks. Branch K's
registers start at 0x400 + 0x80 x K, as in *Godavari-BRC interface*. The
patched copies of that document, which ``make eco-src`` and ``make eco2-src``
write, describe both bits in full.

===========================  ======  ===================  ======  =========================================
Level                        Offset  Register and bits    Access  Reset
===========================  ======  ===================  ======  =========================================
``godavari_eco`` (1.0)       +0x28   ``CYCLE_AGE``, 7:0   RO      0
``godavari_eco2`` (1.1)      +0x00   ``BRANCH_CONTROL``,  RW      0 by ``reset_n``; a software reset of the
                                     bit 2 ``SWAP_HOLD``          branch and the BIST request keep it
===========================  ======  ===================  ======  =========================================

In release 1.0, bit 2 of ``BRANCH_CONTROL`` is ignored when written and reads
0. From release 1.1 every write of byte 0 sets ``CYCLE_ENABLE``,
``SOFTWARE_RESET`` and ``SWAP_HOLD`` together, so your software must write
bit 2 as 0 unless it wants to hold the swap. The hold registers sit on spare
flops outside the scan chains, as the late change's registers do. The 125 MHz
grade has both registers as ordinary logic, on the scan chains.

125 MHz grade
-------------

The 125 MHz grade, ``godavari_125``, is pin-compatible with the 117.5 MHz
chip. It comes in the same 72-pin QFN, on the same die, with the same pad
ring, pad order and bond pads, so the package, the bonding and the board
footprint are unchanged. It has the function of release 1.1. A board sees two
differences:

==============  ===================================  ===================================
Pin             117.5 MHz chip                       125 MHz grade
==============  ===================================  ===================================
``core_clk``    117.5 MHz (8.5106 ns)                125 MHz (8.0 ns)
``mdc``         ``core_clk`` / 48, 2.45 MHz,         ``core_clk`` / 52, 2.40 MHz,
                408.51 ns, high for 24 core cycles   416.0 ns, high for 26 core cycles
==============  ===================================  ===================================

At 125 MHz a divider of 48 would give an MDC period of 384 ns, under the
400 ns minimum of IEEE 802.3 clause 22, so the grade divides by 52. The MDIO
budgets at the ``mdc`` pin are unchanged. ``ref_clk``, the RMII and SYNC
budgets, scan shift at 25 MHz, the supplies and the board loads are those of
the 117.5 MHz chip. The memory BIST takes the same 5,133 core cycles, 41 us at
125 MHz. *Godavari-BRC 125 MHz grade* describes the grade, and its sign-off
figures are below.

=======================================  =============================  ======
Figure                                   Value                          Source
=======================================  =============================  ======
setup slack, slow corner                 +0.173 ns ``func``,            run 15
                                         +8.370 ns ``shift``,
                                         +0.173 ns ``bist``
hold slack, slow corner                  +0.187 ns                      run 15
hold slack, fast corner                  +0.070 ns                      run 15
skew of the ``ref_clk`` port registers   0.325 ns, limit 0.6 ns         run 15
static drop, worst rail                  1.39 mV, 0.12%                 run 15
power on the workload, typical corner    14.17 mW                       run 15
=======================================  =============================  ======

Hand-off views
--------------

``make views`` builds the views that the package and board work needs from a
finished layout, such as the one that ``make signoff`` leaves in ``build/``.
None of them is committed to the repository, so build them from a checkout of
the commit that was signed off. It builds them for all three levels, and
``make views-eco2`` for the swap hold's layout alone.

=========  ==============================================  ==============================
View       Contents                                        Variants
=========  ==============================================  ==============================
GDS        the whole chip with the kit's seal ring and     one
           metal fill
LEF        abstract of the chip                            one
Liberty    timing model of the chip at its pins            slow, typical and fast corner
Verilog    routed netlist                                  with and without supply
                                                           connections
SPEF       parasitics of the routed chip                   one for each corner
SDC        constraints                                     ``func``, ``shift`` and
                                                           ``bist``
=========  ==============================================  ==============================

The corners are those of "Supplies". The views extract every corner with the
one nominal RC corner of the kit's rules file, so the SPEF and the Liberty
model of every corner carry the nominal wire parasitics.

What was not checked
--------------------

The chip is not signed off in the strict sense. Run 12, one clean ``make
signoff`` of the frozen chip, the late change and the swap hold, ended open
on one item alone on each of the three levels, as runs 10 and 11 did: the
routing check counts the bond pad openings on TopMetal2 as routing. ``make top-layer`` shows that no
signal wire is on TopMetal2 in any of the three layouts.

The DRC of all three levels ran the kit's complete deck: the main rules, the
extra rules, the fill rules and the density rules (863 KLayout rules on each
GDS, runs 10 to 12). It found nothing outside the kit's own cells. Inside them, the 907
markers where a bond pad meets its I/O cell are the kit's and are not counted.

Some checks were left out or cannot see part of the chip:

* The LEF files of the pads and bond pads have no antenna values, so the
  router's and the sign-off's antenna checks cannot judge their inputs. The
  kit's antenna deck, made strict and run on the final GDS of all three
  layouts (``make strict-antenna``), found no item in 31 rules (runs 09,
  11 and 12).
* The output pads' Liberty files limit their load to about 2 pF, below the
  10 pF of the board. The delay tables of ``sg13g2_IOPadOut16mA`` reach
  15 pF and those of ``sg13g2_IOPadInOut16mA`` (``mdio``) 10 pF, so the
  sign-off times the pads at their board load from the tables and waives that
  limit for every output pad. The largest board load that the timing covers
  is therefore 15 pF, and 10 pF on ``mdio`` with the pad's own 0.27 pF
  included.
* Static drop figures exist for VDD and VSS only. The I/O rails IOVDD and
  IOVSS were not analysed.
* No test patterns were generated and no fault coverage was measured. The
  scan chains are only checked by the shift simulation.
* The registers of the late change (run 09) and the hold registers of the
  swap hold (run 11) sit on spare flops outside the scan chains.
