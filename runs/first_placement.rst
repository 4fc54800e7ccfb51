================================
First placement of both levels
================================

1. Outlines
===========

Both outlines were derived from the first synthesis of the full RTL and the
placed cell area at a utilization of 56% (cells, taps and macros over the
core). The width of the slice is set by its bank row: eight banks of
16.72 um, four pin gaps of 9.0 um and three back-to-back gaps of 1.512 um
give 174.296 um, or 174.312 um on the site grid. The height then follows
from the area. The width of the top is two slices and a 9.99 um channel, and
the spine height follows from the corner-turn macros and the top's own
cells. The slices' area is left out of the top's figure.

The following table gives the derivation.

=======================  ============  ===========  =================  ================  ===========
Level                    Macros (um2)  Cells (um2)  Core at 56% (um2)  Outline (um)      Utilization
=======================  ============  ===========  =================  ================  ===========
``ctn_slice``            5,617.9       1,808.3      13,261             174.312 x 75.87   0.562
Spine of ``tobago_ctn``  22,344.0      2,794.3      44,890             358.614 x 119.07  0.569
``tobago_ctn``           with slices                                   358.614 x 270.81
=======================  ============  ===========  =================  ================  ===========

The first estimates were 160 x 96 um for the slice and 330 x 321 um
for the die. The slice came out wider because the bank pins need 9 um gaps,
and lower because its logic is half the estimated area (1,430 um2 at
synthesis against about 2,900). The slice is 281 rows high and the spine 441,
so all edges lie on the 0.27 um row grid.

2. Results
==========

The following table gives the figures of synthesis and of the placed
databases. The first four columns are of synthesis. Cells exclude taps, and
each SLVT share is of those cells.

==============  ======  =========  ====  ============  ===========  ========  ========  =============
Level           Cells   Registers  SLVT  Placed cells  SLVT placed  WNS (ps)  TNS (ps)  Hold WNS (ps)
==============  ======  =========  ====  ============  ===========  ========  ========  =============
``ctn_slice``   10,717  2,508      7.0%  11,463        9.7%         +14.7     0.0       +1.3
``tobago_ctn``  8,306   3,533      1.6%  15,742        6.6%         -28.6     -44.1     -11.8
==============  ======  =========  ====  ============  ===========  ========  ========  =============

The top's WNS is within the aim of 5% of the period (-44 ps). Both figures
rest on placement estimates with ideal clocks. The corner-turn and bank
SRAMs have only a typical view with a 10% derate, and the top is timed
against the slice's placed timing views, so every figure here is an
estimate.

3. Worst paths
==============

The following table gives the worst path of each check.

==============  =====  ======================================  ==========================================  ==========
Level           Check  Start                                   End                                         Slack (ps)
==============  =====  ======================================  ==========================================  ==========
``ctn_slice``   setup  ``gen_lane[1].u_lane.magnitude_l3[2]``  ``gen_lane[1].u_lane.square_cross_l4[15]``  +14.7
``ctn_slice``   hold   port ``cfg_clip[5]``                    ``clip_level[5]``                           +1.3
``tobago_ctn``  setup  ``u_pack.code_lane``                    ``u_regs.clipped[31]``                      -28.6
``tobago_ctn``  setup  ``u_tile_reader.tile_data[20]``         port ``tile_data[20]``                      -0.5
``tobago_ctn``  hold   ``u_pack.g_slot[2].slot_codes[32]``     ``u_corner_turn.u_ct_h0_t0.u_macro``        -11.8
==============  =====  ======================================  ==========================================  ==========

The clipped-sample counter adds the count of the lane clip flags, taken
behind ``u_pack.code_lane``, to its 32-bit total in one cycle, across the
spine from the packer to the registers: 850 ps of logic and wire. A register
on the flag count before the add would give it back.

The tile output register drives the port and also reads the transpose
registers in all four macro gaps, so the placer keeps it between the two and
the wire to the east edge takes most of the 412 ps that the output budget
leaves. In the first run this was the worst path (-8.5 ps). An output
register of its own beside the east edge would give that path back. Before
the scan flops could be resized (they were barred at first), it missed by
78.6 ps.

The hold misses are into the corner-turn macros and between registers, with
no clock tree yet, and are left to hold repair after the tree. The first and
the rebuilt top differ by 20 ps in WNS, which is the spread to expect
between placements of this kind.

4. Scan and checks
==================

The slice has four core chains of 627 flops. The top has seven core chains
of 474 to 480 flops and one AXI chain of 173 flops, on scan ports 16 to 23;
ports 0 to 15 pass through the slices. Every plain flop was swapped, and
the reset synchronizers stay out of the chains.

The placement checks, the floorplan and scan check and the equivalence proof
passed on both levels (6 of 6, 6 of 6, and EQUIVALENT in 5 s and 6 s). The
slice flow through these checks took 25 s on 8 threads. The early sign-off
passed placement, constrained, exceptions and sdc on the slice. On the top
its sdc check failed on the scan ports in func, which carry a delay that no
port budget gives.

Each check was seen to fail on a faulty input (``make check-selftest``): a
constraint on a missing port, an output without a delay, a bank moved past
the die edge, a flop taken off VDD, a bank flipped from MY to R0, and a
netlist with one AND turned into an OR.

5. Not yet run
==============

No clock tree, hold repair, routing, parasitic extraction, IR analysis or
DRC has been run. Shift mode was not timed in the flow.
