Godavari-BRC floorplan
======================

Godavari-BRC is laid out flat as one square die. The 72 pads form a ring of
18 on each side, with their bond pads outside them. Inside the ring, a power
ring on TopMetal1 and TopMetal2 surrounds a square core. The ten SRAMs sit at
the edges of the core, and the logic fills the middle and the channels between
them.

Core and SRAMs
--------------

The two frame buffers of the trunk (``u_trunk_buffers.u_sram_0`` and
``u_sram_1``) sit side by side at the north edge in R0, so their pins face
south toward the trunk engine. A gap of 100 um between them lets both clock
trunks enter from the north pads.

Each branch owns a pair of banks in a column at the east or west edge. The
lower bank (2k) is placed in MX and the upper bank (2k+1) in R0, so both pin
edges face a shared channel. The channel holds the two bank ports, the swap
control, hold buffers and spare cells. It opens toward the pads at the outer
end and toward the trunk engine at the inner end.

=======  ===========  ============  ===========
Branch   Side         Lower (MX)    Upper (R0)
=======  ===========  ============  ===========
0        east, north  bank 0        bank 1
1        east, south  bank 2        bank 3
2        west, north  bank 4        bank 5
3        west, south  bank 6        bank 7
=======  ===========  ============  ===========

The south pairs start one halo above the core edge. The north pairs hang one
halo below the keep-out of the frame buffers. Every SRAM origin is snapped to
the 0.48 um sites and the 3.78 um rows, which also puts it on the routing
tracks.

The macro edges are kept clear as follows:

==========================  =======  ==================================
Edge                        Width    Kind
==========================  =======  ==================================
pin edge                    5 um     hard placement blockage
other edges                 25 um    hard placement blockage (halo)
channel mouth, each end     20 um    soft blockage into the channel,
                                     plus the 25 um beside the SRAM
==========================  =======  ==================================

The soft blockages keep the global placer from packing the channel mouths,
where the routes of the whole channel must pass. Because the SRAM height is no
whole number of rows, the row grid gives a channel of 99.72 um between pin
edges, the nearest row position to 100 um.

Pad ring
--------

The pads are placed by script from the pad instances that the netlist holds,
in the order of the pad table ``flow/pads.csv``, which gives each pad its side
and slot. A pad that is missing from the table, an entry without a pad, a slot
or name given twice, or a gap in the slots of a side stops the floorplan. The
pads of a side are spread evenly between the corner cells on whole microns,
and I/O fillers close every gap, so no supply pad abuts another pad. North and
south run west to east, east and west run south to north.

Every pad with its slot, cell, direction, drive, supply and position is given
in *Godavari-BRC pad list*. ``make pad-list`` writes it from the table, the
chip top and the pad script, and ``make pad-list-check`` fails when the
committed list no longer matches them. With ``PAD_LIST_DEF`` set to a
floorplan DEF, the check takes the positions from the layout instead, and it
also fails on a pad whose side or order differs from the table.

The two clock pads sit in slots 9 and 10 of the north side. Each branch keeps
its pads next to its bank pair, and the scan pads of branches 2 and 3 are on
the west side.

Die size
--------

The die is sized once, at RTL freeze, by ``make die-size``. It reads the
synthesized netlist and the LEF views and prints each step of the following
derivation, then writes ``DIE_AREA`` and ``CORE_AREA`` into a make fragment
that the flow settings include.

1. The cell area counts every standard cell of the netlist at its LEF size,
   except that each flop counts as ``sg13g2_sdfrbpq_1`` (63.504 um2), since the
   flops become scan flops before placement. Pads and SRAMs are left out.
2. Each SRAM reserves its own area with its halo and keep-out, which is
   (416.64 + 2 x 25) x (191.34 + 25 + 5) = 103,286 um2, or 1,032,861 um2 for
   all ten.
3. The core side is the square root of the cell area divided by 0.53, plus the
   reserved area. It must also hold the SRAM arrangement, which needs at least
   1,233 um across and 1,387 um up.
4. The core side is rounded up to a multiple of 30.24 um, so that it holds
   whole rows and sites.
5. The margin from the die edge to the core is 70 um of seal ring, 70 um of
   bond pad, 180 um of pad, 29 um of power ring (5 um offset, two 10 um rings
   and 4 um between them) and 6 um of clearance. That is 355 um, rounded up to
   362.88 um so that the core origin lies on the row and site grid.

Utilization as the plan counts it is the standard-cell area over the core area
that the SRAMs and their halos leave, without fill and decap cells.
``make utilization`` prints it for the floorplan and for the placed layout.

Spare cells
-----------

Spare cells hold room for the late change, an 8-bit cycle-age count per branch
in its ``swap_ctrl`` that reads through the register file. They are placed
after global placement by ``flow/spare_cells.tcl``, which finds its places by
query: one group in each bank channel, centred on the branch's swap clock gate
and kept 8 um inside the channel, and one group at the centre of the read data
register's low byte (``u_reg_file.reg_rdata[7:0]``). Legalization then moves
them into free sites nearby.

Each input is tied, data and scan inputs low and resets high, through tie cells
of at most eight loads. Gates and tie cells are dont_touch, so that no repair
removes or resizes them. Flops are left free, and their clock pins join the
clock net of the registers beside them (the swap clock gate's output in a
channel, the read data register's clock at the read mux), so that the tree
builder balances them with the rest and an ECO needs no new clock wiring.

The sizes come from the late change. One count needs 8 flops with reset, an
incrementer of 7 half-adder stages (about 8 XOR and 7 AND), a saturation detect
on all ones (2 NAND4 and a NOR2), a clear on swap (8 AND or NOR), an enable and
the wider clock gate enable (2 gates), which is about 8 flops and 28 gates.
Synthesis maps such logic into AOI, OAI and mux cells as well, so each channel
gets half as many flops again and about two and a half times the gates in a
mix of those kinds, plus two buffers for the long wire of the count toward the
register file. Beside the read mux, the 32 bits of the four counts need an
address decode of about 4 gates and one AND-OR per bit into the existing
selection (about 32 AOI gates), so that group gets about twice that in AOI,
NAND, NOR and mux cells, four buffers and four flops.

=======================  ============  ===========  ==========================
Group                    Place         Flops        Gates
=======================  ============  ===========  ==========================
``spare_b0`` to ``_b3``  each channel  12           70 (XOR2 6, XNOR2 6,
                                                    NAND2 8, NOR2 8, AND2 6,
                                                    OR2 4, A21OI 6, O21AI 6,
                                                    NAND3 3, NOR3 3, NAND4 2,
                                                    INV 6, MUX2 4, BUF4 2)
``spare_rd``             read mux      4            66 (A22OI 12, A21OI 8,
                                                    NAND2 10, NOR2 8, AND2 6,
                                                    OR2 6, NAND4 4, INV 4,
                                                    MUX2 4, BUF4 4)
total                                  52           346, with 119 tie cells
=======================  ============  ===========  ==========================

The flops are ``sg13g2_dfrbpq_1`` and are not on the scan chains, so the late
change's registers stay outside the chains, which the ECO's record states.

Spare cells after the late change
---------------------------------

========  ========  ========  ========  ========  ========
Cell      spare_b0  spare_b1  spare_b2  spare_b3  spare_rd
========  ========  ========  ========  ========  ========
a21oi_1   2 of 6    3 of 6    2 of 6    1 of 6    3 of 8
a22oi_1   -         -         -         -         9 of 12
and2_1    6 of 6    6 of 6    6 of 6    6 of 6    6 of 6
buf_4     2 of 2    2 of 2    2 of 2    2 of 2    4 of 4
dfrbpq_1  4 of 12   4 of 12   4 of 12   4 of 12   4 of 4
inv_1     4 of 6    5 of 6    1 of 6    2 of 6    3 of 4
mux2_1    4 of 4    4 of 4    4 of 4    4 of 4    4 of 4
nand2_1   6 of 8    6 of 8    6 of 8    6 of 8    8 of 10
nand3_1   3 of 3    3 of 3    3 of 3    3 of 3    -
nand4_1   2 of 2    2 of 2    2 of 2    2 of 2    4 of 4
nor2_1    7 of 8    6 of 8    5 of 8    5 of 8    4 of 8
nor3_1    3 of 3    3 of 3    3 of 3    3 of 3    -
o21ai_1   5 of 6    4 of 6    2 of 6    1 of 6    -
or2_1     4 of 4    3 of 4    3 of 4    3 of 4    2 of 6
xnor2_1   5 of 6    5 of 6    5 of 6    5 of 6    -
xor2_1    6 of 6    6 of 6    6 of 6    6 of 6    -
total     63 of 82  62 of 82  54 of 82  53 of 82  51 of 70
========  ========  ========  ========  ========  ========

Each entry gives the free spares of the group out of those placed. The
late change took these:

========  ========  =====  =====================================================
Group     Cell      Taken  Instances
========  ========  =====  =====================================================
spare_b0  a21oi_1   4      a21oi_1_2, a21oi_1_3, a21oi_1_4, a21oi_1_5
spare_b0  dfrbpq_1  8      ff0, ff1, ff2, ff3, ff4, ff5, ff10, ff11
spare_b0  inv_1     2      inv_1_0, inv_1_1
spare_b0  nand2_1   2      nand2_1_2, nand2_1_3
spare_b0  nor2_1    1      nor2_1_7
spare_b0  o21ai_1   1      o21ai_1_1
spare_b0  xnor2_1   1      xnor2_1_1
spare_b1  a21oi_1   3      a21oi_1_2, a21oi_1_3, a21oi_1_4
spare_b1  dfrbpq_1  8      ff0, ff1, ff2, ff3, ff4, ff5, ff10, ff11
spare_b1  inv_1     1      inv_1_1
spare_b1  nand2_1   2      nand2_1_2, nand2_1_3
spare_b1  nor2_1    2      nor2_1_0, nor2_1_7
spare_b1  o21ai_1   2      o21ai_1_0, o21ai_1_1
spare_b1  or2_1     1      or2_1_0
spare_b1  xnor2_1   1      xnor2_1_0
spare_b2  a21oi_1   4      a21oi_1_0, a21oi_1_1, a21oi_1_4, a21oi_1_5
spare_b2  dfrbpq_1  8      ff0, ff1, ff2, ff3, ff4, ff5, ff10, ff11
spare_b2  inv_1     5      inv_1_1, inv_1_2, inv_1_3, inv_1_4, inv_1_5
spare_b2  nand2_1   2      nand2_1_0, nand2_1_1
spare_b2  nor2_1    3      nor2_1_0, nor2_1_1, nor2_1_6
spare_b2  o21ai_1   4      o21ai_1_2, o21ai_1_3, o21ai_1_4, o21ai_1_5
spare_b2  or2_1     1      or2_1_0
spare_b2  xnor2_1   1      xnor2_1_5
spare_b3  a21oi_1   5      a21oi_1_0, a21oi_1_1, a21oi_1_3, a21oi_1_4, a21oi_1_5
spare_b3  dfrbpq_1  8      ff0, ff1, ff2, ff3, ff4, ff5, ff10, ff11
spare_b3  inv_1     4      inv_1_2, inv_1_3, inv_1_4, inv_1_5
spare_b3  nand2_1   2      nand2_1_0, nand2_1_1
spare_b3  nor2_1    3      nor2_1_0, nor2_1_1, nor2_1_5
spare_b3  o21ai_1   5      o21ai_1_0, o21ai_1_2, o21ai_1_3, o21ai_1_4, o21ai_1_5
spare_b3  or2_1     1      or2_1_0
spare_b3  xnor2_1   1      xnor2_1_5
spare_rd  a21oi_1   5      a21oi_1_0, a21oi_1_1, a21oi_1_2, a21oi_1_3, a21oi_1_4
spare_rd  a22oi_1   3      a22oi_1_6, a22oi_1_7, a22oi_1_8
spare_rd  inv_1     1      inv_1_3
spare_rd  nand2_1   2      nand2_1_2, nand2_1_4
spare_rd  nor2_1    4      nor2_1_2, nor2_1_3, nor2_1_4, nor2_1_5
spare_rd  or2_1     4      or2_1_0, or2_1_3, or2_1_4, or2_1_5
========  ========  =====  =====================================================

The 32 flops among them carry the names of the late change's
registers, from ``u_core.u_swap_ctrl_0.cycle_age[0]$_DFFE_PN0P_`` to ``u_core.u_swap_ctrl_3.cycle_age[7]$_DFFE_PN0P_``.

The swap hold takes these spares, each the free one nearest to the pins it
joins. The distance is its longest connection in um, from cell centre to
the nearest pin of an existing net it joins, or to the farthest cell on a
new net.

============  ==================  ============  ==================================================================================================  ========
Role          Spare               Place         Pins and nets                                                                                       Distance
============  ==================  ============  ==================================================================================================  ========
mux0          spare_rd_mux2_1_0   (1410, 1374)  S _016533_, A0 net13885, A1 swap_hold_0, X swap_hold_next_0                                         175
mux1          spare_rd_mux2_1_1   (1422, 1378)  S _018644_, A0 net13885, A1 swap_hold_1, X swap_hold_next_1                                         186
mux2          spare_rd_mux2_1_2   (1435, 1370)  S _020767_, A0 net13885, A1 swap_hold_2, X swap_hold_next_2                                         323
mux3          spare_rd_mux2_1_3   (1437, 1374)  S _040706_, A0 net13883, A1 swap_hold_3, X swap_hold_next_3                                         383
hold0         spare_rd_ff2        (1413, 1351)  D swap_hold_next_0, RESET_B net18414, Q swap_hold_0                                                 39
hold1         spare_rd_ff3        (1430, 1348)  D swap_hold_next_1, RESET_B net18417, Q swap_hold_1                                                 87
hold2         spare_rd_ff1        (1390, 1351)  D swap_hold_next_2, RESET_B net18418, Q swap_hold_2                                                 124
hold3         spare_rd_ff0        (1388, 1348)  D swap_hold_next_3, RESET_B net18418, Q swap_hold_3                                                 75
hold_n0       spare_rd_inv_1_2    (1394, 1370)  A swap_hold_0, Y swap_hold_n_0                                                                      118
gate0         spare_rd_and2_1_5   (1501, 1359)  A u_core.u_branch_engine_0.swap_request, B swap_hold_n_0, X swap_request_held_0                     124
engine_idle0  spare_rd_nor2_1_1   (1503, 1359)  A u_core.u_swap_ctrl_0.swap_pending, B u_core.u_branch_engine_0.swap_request, Y engine_swap_idle_0  122
hold_n1       spare_rd_inv_1_0    (1494, 1370)  A swap_hold_1, Y swap_hold_n_1                                                                      87
gate1         spare_rd_and2_1_4   (1501, 1366)  A u_core.u_branch_engine_1.swap_request, B swap_hold_n_1, X swap_request_held_1                     160
engine_idle1  spare_rd_nor2_1_0   (1489, 1363)  A u_core.u_swap_ctrl_1.swap_pending, B u_core.u_branch_engine_1.swap_request, Y engine_swap_idle_1  171
hold_n2       spare_rd_inv_1_1    (1495, 1370)  A swap_hold_2, Y swap_hold_n_2                                                                      124
gate2         spare_rd_and2_1_0   (1463, 1363)  A u_core.u_branch_engine_2.swap_request, B swap_hold_n_2, X swap_request_held_2                     840
engine_idle2  spare_rd_nor2_1_6   (1429, 1363)  A u_core.u_swap_ctrl_2.swap_pending, B u_core.u_branch_engine_2.swap_request, Y engine_swap_idle_2  436
hold_n3       spare_rd_nand2_1_1  (1385, 1359)  A swap_hold_3, B swap_hold_3, Y swap_hold_n_3                                                       93
gate3         spare_rd_and2_1_1   (1475, 1363)  A u_core.u_branch_engine_3.swap_request, B swap_hold_n_3, X swap_request_held_3                     590
engine_idle3  spare_rd_nor2_1_7   (1435, 1363)  A u_core.u_swap_ctrl_3.swap_pending, B u_core.u_branch_engine_3.swap_request, Y engine_swap_idle_3  550
read01        spare_rd_a22oi_1_0  (1430, 1355)  A1 swap_hold_0, A2 _005019_, B1 swap_hold_1, B2 net7315, Y swap_hold_read_01_n                      84
read23        spare_rd_a22oi_1_1  (1445, 1355)  A1 swap_hold_2, A2 net7317, B1 swap_hold_3, B2 net20676, Y swap_hold_read_23_n                      65
control_read  spare_rd_nand2_1_6  (1455, 1359)  A net22953, B _009654_, Y control_read_n                                                            51
read_hold     spare_rd_a21oi_1_5  (1489, 1351)  A1 swap_hold_read_01_n, A2 swap_hold_read_23_n, B1 control_read_n, Y swap_hold_read                 102
read_join     spare_rd_or2_1_2    (1403, 1366)  A eco_net_21, B swap_hold_read, X read_bit_2                                                        141
============  ==================  ============  ==================================================================================================  ========

For branch k, holdk is the hold register, muxk reloads it unless byte 0
of the branch's ``BRANCH_CONTROL`` is written, hold_nk inverts it and gatek
gates the branch's registered swap request where ``swap_ctrl`` takes it.
Synthesis shares one NOR of ``swap_pending`` and the request between
``swap_ctrl`` and the branch engine's cycle start, so engine_idlek rebuilds
that NOR from the ungated request for the cycle start alone.
read01 and read23 select the hold bit of the unit read, control_read and
read_hold limit it to reads of ``BRANCH_CONTROL``, and read_join ORs it into
read data bit 2 ahead of the read strobe's gate.

Each net that the change makes or joins is estimated from its bounding
box (um), with 1.25 times that length at 0.173 fF/um and 3.0 fF a pin.
A new net above 150 fF, half of the 300 fF output limit of
the _1 cells, gets a spare buffer beside its driver. An existing net is
held to the limit itself.

=====================================  ======  ================  ===============  ================================
Net                                    Length  Load before (fF)  Load after (fF)  Buffer
=====================================  ======  ================  ===============  ================================
u_core.u_swap_ctrl_2.swap_pending      828     194               197              -
swap_request_held_2                    855     new               191              spare_rd_buf_4_1 at (1468, 1378)
u_core.u_branch_engine_3.swap_request  691     41                161              -
net13883                               645     142               155              -
u_core.u_swap_ctrl_3.swap_pending      645     150               154              -
_009654_                               588     140               148              -
u_core.u_branch_engine_2.swap_request  513     101               123              -
swap_request_held_3                    541     new               120              -
engine_swap_idle_3                     526     new               117              -
net7315                                431     110               114              -
_040706_                               462     29                112              -
net13885                               369     86                104              -
engine_swap_idle_2                     436     new               97               -
_020767_                               336     15                88               -
_005019_                               307     84                87               -
u_core.u_swap_ctrl_0.swap_pending      292     75                78               -
u_core.u_swap_ctrl_1.swap_pending      289     74                77               -
u_core.u_branch_engine_1.swap_request  285     35                74               -
_016533_                               219     21                62               -
_018644_                               211     18                61               -
u_core.u_branch_engine_0.swap_request  196     31                54               -
net18418                               84      31                42               -
net18417                               94      37                41               -
engine_swap_idle_1                     171     new               40               -
net7317                                79      24                38               -
swap_hold_2                            124     new               36               -
swap_request_held_1                    151     new               36               -
eco_net_21                             141     10                34               -
net18414                               44      30                34               -
swap_hold_1                            102     new               31               -
net22953                               87      27                31               -
read_bit_2                             128     new               31               -
swap_hold_3                            86      new               31               -
swap_hold_n_0                          118     new               29               -
engine_swap_idle_0                     118     new               28               -
swap_request_held_0                    115     new               28               -
swap_hold_read                         102     new               25               -
net20676                               71      9                 24               -
swap_hold_n_3                          93      new               23               -
swap_hold_0                            59      new               22               -
swap_hold_next_3                       75      new               19               -
swap_hold_next_2                       64      new               17               -
swap_hold_read_01_n                    63      new               17               -
swap_hold_read_23_n                    48      new               13               -
control_read_n                         41      new               12               -
swap_hold_n_2                          39      new               11               -
swap_hold_next_1                       38      new               11               -
swap_hold_next_0                       26      new               9                -
swap_hold_n_1                          11      new               5                -
=====================================  ======  ================  ===============  ================================

The request gates take spares beside the read mux because ``swap_ctrl``
takes its request near the core's centre, not in the bank channel. With
the gates in the channels instead, as first planned (one MUX2 each, the
hold bit on its select), each hold bit runs from the read mux to the
channel (um, fF), and the swap request takes a detour (um) through the
channel on its way back:

======  ===============  =================  ============  ========  =========  ======  ==============
Branch  swap_ctrl input  Channel spare      Place         Hold run  Hold load  Buffer  Request detour
======  ===============  =================  ============  ========  =========  ======  ==============
0       (1593, 1336)     spare_b0_mux2_1_3  (1785, 1699)  720       159        yes     992
1       (1580, 1295)     spare_b1_mux2_1_3  (1783, 671)   1030      226        yes     1591
2       (1018, 1348)     spare_b2_mux2_1_0  (784, 1699)   953       209        yes     751
3       (986, 1310)      spare_b3_mux2_1_0  (781, 667)    1288      281        yes     1585
======  ===============  =================  ============  ========  =========  ======  ==============

Shortfalls:

* hold_n3: nand2_1 spare_rd_nand2_1_1 stands in for inv_1, with its inputs joined

Written by ``scripts/spare_budget.tcl`` from the late change's routed
database and the frozen level's final DEF.

The tables were written by ``scripts/spare_budget.tcl`` from the late
change's routed database and the frozen level's final DEF of run 10, for the
swap hold's metal-only ECO of releases 1.1 to 1.2.1 (run 11), which runs at
commit eedeada. From release 1.3 the cone comparison builds the swap hold with
the late change and takes the nearest free spares itself.

Power grid
----------

All supplies are joined by global connection rules, the SRAM pins ``VDD!`` and
``VDDARRAY!`` to VDD and ``VSS!`` to VSS, and the pad rails to VDD, VSS, IOVDD
and IOVSS. The core grid has the following parts:

=========================  ===========  ======================================
Part                       Layer        Size
=========================  ===========  ======================================
core ring                  TopMetal1,   10 um wide, 4 um apart, 5 um off the
                           TopMetal2    core, wired to the pads' supply pins
standard-cell rails        Metal1       0.44 um, on every row
core straps                TopMetal1,   4 um wide at a 75.6 um pitch
                           TopMetal2
SRAM straps                Metal5       2 um wide at a 20 um pitch
=========================  ===========  ======================================

The Metal5 straps cross the upright Metal4 supply pins of each SRAM and join
them to the TopMetal1 straps above. The VDD! pins reach only 38.8 um in from
the periphery edge, and the 20 um pitch puts a strap of each net across them
in either orientation. No signal is routed on TopMetal2.

Seal ring and fill
------------------

The GDS that the flow streams gets the kit's seal ring around the die and fill
on every layer that has a density rule, added by ``flow/finish_gds.py`` to the
top cell of the GDS alone. The database and the DEF hold no fill, so fill never
changes timing, the DEF or an ECO's frozen start. Fill stays out of the SRAMs,
the bond pads and the corner pads, and 10 um off the seal ring's cut corners.

=================  ==========================================  ==============
Layer              Fill                                        Rules
=================  ==========================================  ==============
Activ, GatPoly     a 3.4 um Activ square crossed by two        AFil, GFil
                   GatPoly bars, and a third bar beside it,
                   on a 5 um pitch, outside the I/O cells
Metal1, Metal2     rectangles 1 to 4.8 um wide, 0.8 um apart   MFil.a1, a2,
                   on open ground                              b, c, d
Metal3 to Metal5   rectangles 1 to 4.2 um wide, 1.0 um apart   MFil.a1, a2,
                   on open ground                              b, c, d
TopMetal1          5 x 10 um boxes, 3 um apart                 TM1Fil
TopMetal2          10 x 5 um boxes, 3 um apart                 TM2Fil
=================  ==========================================  ==============

Metal1 to Metal5 fill is taken from the open area itself, so that the narrow
gaps between routes in the core are filled as well, which the local density of
Metal2 and Metal3 needs there. The open area is kept 0.21 um off the drawn metal
and cut on a grid. Each piece is then split into rectangles (its convex parts,
or the widest rectangle in each horizontal trapezoid where a cut corner of
sized metal makes it non-Manhattan), and each rectangle is shrunk by 0.21 um on
every side and snapped inwards to the 5 nm grid. Every piece is therefore a
rectangle at least 1 um wide, 0.42 um off the drawn metal and off every other
piece, and two rectangles that touched before the shrink end a full space apart.
Metal3 to Metal5 carry the grid and the long routes, so their pieces are
smaller (at most 65% of open ground) to keep the global density under 60%.

Release 1.0 opened the pieces by sizing in place of the split, which left necks
of about 0.4 um and notches inside a piece: 1,693 fill width and space items
of the kit's extra rules on Metal1 to Metal5 (run 09). The split removes them
all (run 10).

The kit also ships its own fill scripts for KLayout, which can run in place in
batch mode. Its Metal filler places squares of 3.5 um and of 1 um on a fixed
pitch, 1.5 um apart on Metal1 and Metal2 and 2 um apart above, so it covers at
most about half of open ground and little of the gaps between routes. The
project's own fill is used because it reaches the local density in the routed
core with the same rules, and runs in about 16 minutes a level. The kit's
scripts were read, not run on this die.

To judge a fill change in minutes rather than with the two hours of the full
deck, run ``make fill-rules`` on a final GDS (``FILL_RULES_GDS``). It runs the
kit's extra rules deck on a copy that holds only the filler layers, TRANS and
PWell:block, the main deck's filler tables and the kit's density deck, in
place, and fails on any item. It is a loop for building the fill, not a
sign-off, which runs the kit's complete deck on both levels.

Scan
----

Right after the floorplan, and before the power grid, every flop is replaced by
``sg13g2_sdfrbpq_1`` under its own name. Its SCE pin takes the decoded scan
enable, which is the net ``scan_enable`` (scan_en AND test_mode) if the netlist
still holds it, or else a new AND gate ``scan_enable_and`` on the two pads.
Each SI pin is held on its own flop's Q until stitching, so that no net of
thousands of pins pulls the first placement together. A flop whose Q_N was in
use gets an inverter.

After the first global placement, the flops are stitched by location into four
chains of equal length:

=====  ==================  ==============  ==============
Chain  Part of the die     Scan in         Scan out
=====  ==================  ==============  ==============
0      northmost quarter   branch2_rxd[0]  branch2_txd[0]
1      second quarter      branch2_rxd[1]  branch2_txd[1]
2      third quarter       branch3_rxd[0]  branch3_txd[0]
3      southmost quarter   branch3_rxd[1]  branch3_txd[1]
=====  ==================  ==============  ==============

The quarters hold equal numbers of flops. Each chain runs east along the
upper half of its quarter and back west along the lower half, grouped by clock
tree so that it changes tree as seldom as possible. Where it does change, a
lockup latch (``sg13g2_dllrq_1``, RESET_B tied high) is clocked by the tree it
leaves. A flop whose D comes straight from a pad, a tie cell or a flop of
another tree counts as the first stage of a synchronizer, and no chain ends on
one. The chain ends on the A1 input of the test_mode mux in front of its scan
output pad (``u_scan_out_mux_<n>``), whose tie cell is then removed. If
synthesis left no such mux, one is added.

The scan enable gets its own tree of ``sg13g2_buf_4`` cells. The buffers and
inverters that the first placement had put on the net are taken out first. The
sinks are split by location into groups of eight, each driven by a buffer at
its centre, level by level until the root drives eight or fewer.

The chain order is written to ``scan_chains.txt`` in the flow results, one
line per cell with its chain, position, kind, instance and clock tree, for the
scan shift simulation.

Running the flow
----------------

The flow reads the netlist ``build/synth/godavari_chip.v`` and the SDC
``sdc/func.sdc`` by default. ``NETLIST=...`` and ``SDC=...`` select others.
The outputs go to ``build/flow``.

====================  ========================================================
Target                What it does
====================  ========================================================
die-size              derives the die and core from the netlist
floorplan             pads, SRAMs, scan swap, rows and power grid
place                 global placement, stitching, repair, detailed placement
flow-def              writes the floorplan and placement as DEF
layout-images         draws both DEF files into PNG pictures beside them
utilization           prints the utilization of both DEF files
check-floorplan       checks the placed DEF against the plan
check-floorplan-bad   runs the check on a layout with a flipped bank, which
                      must fail
early-signoff         runs the early sign-off on the placed DEF
pad-list              writes the pad list from the pad table
pad-list-check        compares the pad list with its sources
pad-list-check-bad    runs the comparison on a pad list with an edited
                      drive, which must fail
====================  ========================================================

The floorplan check prints each item as it runs and exits non-zero on any
miss. It holds the square die, the die against ``DIE_AREA``, the signal
layers Metal1 to TopMetal1, the side and order of all 72 pads, the corner cells
and bond pads, the name, side and orientation of each SRAM, the pin edges of
each pair facing its channel, a channel of 95 to 105 um, the keep-outs, halos
and mouth blockages, and a utilization of at most 60 %. The 7 points over the
53 % of the floorplan leave room for the scan enable tree and placement repair.

Hand-off views
--------------

Chip integration receives the finished layout as a set of views, which
``make views`` builds from the router's database (``6_final.odb``), the final
DEF and the GDS of ``make finish``. They go to ``build/views/godavari`` and
are never committed. The run takes two to three minutes on four threads.

============================  ================================================  ===================
File                          Contents                                          Corners
============================  ================================================  ===================
``godavari.gds``              GDS with seal ring and fill, copied unchanged     all
``godavari.lef``              abstract with the bond pads as pins               all
``godavari.v``                netlist without supplies                          all
``godavari_pg.v``             netlist with supply connections                   all
``godavari_<corner>.lib``     timing model of the func mode                     slow, typical, fast
``godavari_<corner>.spef``    parasitics extracted from the routed layout       slow, typical, fast
``godavari_<mode>.sdc``       func, shift and bist constraints, flattened with  all
                              propagated clocks
``README.txt``                each file with its corner, the layout files,
                              the commit and the check results
============================  ================================================  ===================

The slow and fast corners use the libraries of the layout settings
(``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``). The typical corner uses the kit's
``typ_1p20V_25C`` libraries, with ``typ_1p2V_3p3V_25C`` for the pads.

Each timing model is written in a session of its own corner, with that
corner's parasitics, because with several corners loaded the fast model takes
the slow corner's delays and hides hold misses at the next level. The models
are written from the func mode without its ``set_driving_cell`` lines, since a
driving cell would be counted into every arc that starts at a port. Path
exceptions with ``-through`` or ``-to`` are left out of the models, so a model
can be tighter than the layout's own timing.

Note that the kit's extraction rules (``IHP_rcx_patterns.rules``) hold one
process corner. The three SPEF files therefore carry the same resistance and
capacitance, and the corners differ only in their cell libraries. The make
output and the README say so on every run.

The netlists leave out fill cells, I/O fillers and corner cells. The bond pads
stay in, because the extracted nets of the signal pads end on their pins, and
they link as black boxes since they have no Liberty view. In the netlist with
supplies, the SRAM supply pins carry the names of the SRAM's LEF (``VDD!``,
``VDDARRAY!``, ``VSS!``), which its Liberty gives without the ``!``.

To build the views of another layout, such as an ECO, give its folder and a
name::

    make views VIEWS_LAYOUT=<folder> VIEWS_NAME=godavari_eco

The folder must hold exactly one ``.odb``, ``.def``, ``.gds`` and ``.sdc``
file, or you name them with ``VIEWS_ODB``, ``VIEWS_DEF``, ``VIEWS_GDS`` and
``VIEWS_SDC``. The views go to ``build/views/<name>`` unless ``VIEWS_OUT``
says otherwise. The mode constraints always come from ``sdc/`` of your
checkout, and the check compares the func mode with the layout's own SDC.

Every view is read back by ``scripts/check_views.py`` before the README is
written, and a view that fails to build or to pass stops the target with a
non-zero exit. The check covers the following:

==========  ==================================================================
View        Check
==========  ==================================================================
GDS         one top cell ``godavari_chip`` as large as the die of the DEF,
            the seal ring, and fill on Activ, GatPoly and Metal1 to TopMetal2
LEF         read by OpenROAD, a pin of the netlist's direction for each port,
            the four supplies as power or ground, one pin shape for each of
            the 72 bond pads, and the die size
netlists    linked in OpenSTA at the typical corner, with only the bond pads
            as black boxes and only supply pins missing from the libraries
Liberty     read in OpenSTA with the netlist's ports as pins, arcs counted by
            kind and timed through an instance at 10 pF, and a
            clock-to-output delay that falls from slow to typical to fast
SPEF        read onto the netlist at its own corner, with at most 5 drivers
            that have loads and no parasitics
SDC         read onto the netlist without a warning, with every clock
            propagated, and the func mode equal to the layout's SDC apart
            from library names
==========  ==================================================================

``make views-check-bad`` runs the LEF check on a truncated LEF and on one
without the pin ``mdio``, both of which must fail.

On the frozen layout the check gave the following:

================================  ============================================
Figure                            Value
================================  ============================================
LEF pins                          52 signal and 4 supply pins on 72 bond pads
cells in the netlists             69,607, bond pads included
arcs in each timing model         114
``core_clk`` to ``bist_done``     10.24 ns slow, 6.43 ns typical, 4.32 ns
at 10 pF                          fast
extracted nets                    69,444 with 914.5 pF in all, the same at
                                  every corner
unannotated drivers               402, none with a load (spare cells and four
                                  unloaded outputs)
================================  ============================================

Results at RTL freeze
---------------------

The die was sized on the frozen netlist by ``make die-size``:

==================================  =================
Figure                              Value
==================================  =================
standard cells in the netlist       55,192
flops, counted as scan flops        13,642
standard-cell area                  1,258,259 um2
SRAM area with halos                1,032,861 um2
core side                           1,844.64 um
die side                            2,570.40 um
utilization as the plan counts it   53.1 %
==================================  =================

On the routed layout of run 05 the sign-off reports a utilization of 64.5%
by its own count, and 1,398,529 um2 of standard cells, since the clock tree,
scan enable tree, timing repair and tie cells come on top of the netlist that
sized the die. Global routing left no
overflow there, and detailed routing no violation.
