==============================
First route of both levels
==============================

1. Clock trees
==============

The slice's tree has 276 buffers over 2,524 sinks in seven levels. Every
register, clock gate and bank is balanced, since the port budgets count from
the registers' mean arrival, and the builder's skew is bounded at 15 ps so
that it spends none on data paths. Each bank gets a leaf buffer of its own
below the macro row, whose 40 um of wire up the pin gap give the banks the
slowest edges, 53 ps at the typical corner.

The top's core tree of 281 buffers in up to eleven levels reaches the four
slices' clock pins early by their insertion delay, so that the slices' port
registers and the top's own registers meet at one arrival. The builder
balances each clock alone and left ``axi_clk`` 347 ps ahead of
``core_clk``. Hold repair then met 1,805 failing ends, ran into its buffer
limit at 3,625 buffers and left -15 ps, with -292 ps at the worst crossing
into ``u_regs``. A chain of delay buffers at the ``axi_aclk`` root now
brings its registers to the mean arrival of the ``core_clk`` registers, one
link at a time for as long as a link brings them nearer.

The chain was first sized on the router's own estimates, which priced the
core trunks 78 ps slower than they extract, so that ``axi_clk`` ended 52 ps
late after routing and the worst crossing from the AXI slave into
``u_regs.data`` kept 10 ps of setup. With the estimates taken from the kit's
extraction rules, the global-route estimate of the mean arrival came within
2 ps of the extracted one at both clocks.

The following table gives the mean register arrival of each clock after
extraction, at each corner, in ps.

==========================  ========  ========  ========
Clock                       SS        TT        FF
==========================  ========  ========  ========
``core_clk`` slice          276.7     193.4     146.7
``core_clk`` top, before    513.1     364.2     279.5
``axi_clk`` top, before     565.7     394.4     293.7
``core_clk`` top            492.8     356.6     278.4
``axi_clk`` top             493.6     341.9     253.4
==========================  ========  ========  ========

The chain is of cells, and the core tree is partly wire, so the two part by
15 ps at TT and 25 ps at FF, with ``axi_clk`` the earlier. Hold repair at FF
covers the crossings. At SS the corner-turn SRAMs are clocked at 479 to
498 ps, and the slices' clock pins at 233 to 240 ps, which with the slices'
insertion of about 245 ps puts their registers within 15 ps of the top's.

2. Tile output gate
===================

The 64 tile data registers sit behind ``u_tile_reader.u_output_gate``, whose
enable takes ``tile_ready`` after its 450 ps outside budget. The placer
spread the registers along the whole spine next to the transpose bits that
feed them, so the gate drove a tree of four levels and met its clock 270 ps
before the registers. At global route the path from ``tile_ready`` to the
gate's enable missed by 57.7 ps, the register ``tile_data[46]`` by 48.3 ps
and the port ``tile_data[39]`` by 43.4 ps.

The registers, their gate and the valid and last flags are now held in a
placement region over the east pair gap and the strips above and below the
macro row next to it, beside the tile pins. The gate then drives one leaf,
and the worst setup at global route rose from -57.7 ps to +38.7 ps.

3. Pins and straps
==================

Pins were placed before the grid, which then cut its straps back round
them. At the top, the AXI and scan pins on M7 along the south edge lie over
``u_slice2`` and ``u_slice3``, where M7 is the only layer that crosses a
slice. A pin under an M7 strap's column had no track out and was led
sideways through cells with no horizontal capacity. Global routing left
13 overflowing edges there. Pins now follow the grid and keep 0.6 um from
any strap of their own layer, and one free track from each other, and the
overflow fell to 0.

4. Slice abstract
=================

The east slice column stood at x = 184.302 um, off the top's M5 track grid,
and the router found no access to any of the 454 slice pins of that pitch
class. It now stands at 184.032 um, a multiple of the 0.432 um common step
of the sites and the M5 tracks, which narrows the channel from 9.99 to
9.72 um.

The following table gives the detailed-route result of each form of the
slice's abstract that was tried.

=================================================  ==============  ==================
Abstract                                           Router markers  Sign-off markers
=================================================  ==============  ==================
Every layer closed over the block                  1,530           not run
Edge band 1 um, shapes merged (bloat factor 10)    50              not run
Edge band 1 um, true shapes                        0               1,518
The same, pins' own metal out of the obstructions  0               246
The same, pin windows widened, pins a track apart  0               0
=================================================  ==============  ==================

The closed abstract covers the pins, so the router reached them only through
shorts. The band with true shapes repeats each pin's metal as an
obstruction, and sign-off's checker marks an end-of-line keep-out at every
top wire that ends on a pin. The abstract written for the top now has a
window cut round each signal pin, 0.03 um to the sides and 0.1 um past its
ends.

5. Hold in both modes
=====================

The first full check of the top missed hold by 1.3 ps at FF on one crossing
from ``u_regs.acknowledge`` into ``u_axil_slave.s_axi_rvalid``, and missed
removal in the shift mode by 33 ps at SS from ``rst_n`` to the core reset
synchronizer, which the functional constraints leave unchecked. Each repair
now runs again in the shift mode for hold alone, and the top keeps 15 ps of
hold margin against the slice's 10 ps. Setup margins are 30 ps at the slice,
whose adder chains lost 24 ps between the global-route estimate and
extraction, and 40 ps at the top.

One port, ``s_axi_wdata[25]`` and later ``det_valid``, lost the only buffer
between it and its logic to setup repair, which sign-off's electrical check
refuses. The buffer at each port is now kept from the tree on.

Sign-off then found 36 pins of the ``scan_en`` tree over the slew limit of
320 ps at SS, up to 333 ps. Case analysis holds ``scan_en`` and
``test_mode`` in both modes, so the flow's timer gives their nets no slew
and electrical repair passed them by. The repairs behind the tree now lift
the case analysis of the test ports for electrical repair and set it again
after it.

6. Results
==========

The following table gives the final figures of the flow, on extracted wires
with propagated clocks, each corner in a session of its own. Setup is at SS
and hold at FF. Cell area counts neither taps nor fill.

==============  ========  ========  =============  ===========  ===========  ==============
Level           WNS (ps)  TNS (ps)  Hold WNS (ps)  Clock slew   Hold         Cell area (um2)
                                                   at TT (ps)   buffers
==============  ========  ========  =============  ===========  ===========  ==============
``ctn_slice``   +28.0     0.0       +10.1          30.2 (53.1)  2,063        1,998.3
``tobago_ctn``  +47.0     0.0       +13.7          32.3 (27.3)  3,888        3,107.0
==============  ========  ========  =============  ===========  ===========  ==============

The clock slew is the worst at a register's clock pin, with the worst at a
macro's in brackets. Most hold buffers sit on the scan paths, where a chain
shifts between neighbouring flops with no logic between them. Both levels
route clean, the slice on M2 to M6 and the top on M2 to M7. The slice flow
from synthesis to views takes under a minute on 8 threads, and both levels
to GDS take 2 minutes.

7. Sign-off
===========

Sign-off's timing, placement, macros, grid, routing, DRC and LVS checks
passed on both levels (14 checks each, the antenna check not applicable,
since the kit has no antenna rules). The following table gives its figures.

==============  ================  ===============  ================  ===============  ==============
Level           Setup slack (ps)  Hold slack (ps)  Signal wire (um)  Cell area (um2)  DRC windows
==============  ================  ===============  ================  ===============  ==============
``ctn_slice``   +36.2             +10.1            112,340           1,998.3          36 of 144
``tobago_ctn``  +57.5             +12.4            388,170           3,107            202 of 1,008
==============  ================  ===============  ================  ===============  ==============

Sign-off reads 8 to 11 ps more setup slack than the flow's own report, and
hold within 1.3 ps. The DRC deck ran on a drawn share of the windows, with
none of the markers beyond those that stock blocks raise too.

8. Feed points of the drop analyses
===================================

``make final`` writes the feed points of each level's drop analysis from
the top's routed grid, as a ``[power]`` table with ``sources.VDD`` and
``sources.VSS`` lists of layer, x and y in um. The top's file holds 189
points a rail, nine along the M9 strap under each bump pad, for seven bumps
a rail in each of three rows (y = 21.03, 135.408 and 249.78 um). The bumps
of a rail stand 50 um apart and the two rails 25 um apart, each over a strap
of its rail. The slice's file holds 224 points a rail, one at each crossing
of the top's M7 straps with the slice's M6 supply pins, in the slice's own
coordinates.

9. Not yet run
==============

Power and the drop analyses were not run on these layouts, and the feed
points are not yet in either configuration. Flat timing of both levels
together, equivalence of the routed netlists and the scan shift simulation
on them were not run. The shift mode is repaired for hold alone, and its
setup is left to sign-off, where it passed.
