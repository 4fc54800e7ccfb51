==================================
Compact derivative: trial and runs
==================================

1. Trial placement of the slice
===============================

The compact slice was placed at the ceiling's height first, 238 rows or
64.26 um (``make compact-trial``), from the late change's patched sources
with release 1.0's flow. The trial reports the density of each lane's half
of the band, the congestion of the first global route and the statistics
loop's paths at the slow corner, with scan flops, clock gates, OCV and
uncertainty in and ideal clocks. The placed slice measured a utilization of
0.662 against its target of 0.66, and a setup WNS of +17.4 ps (release
1.0's first placement: +14.7 ps).

The table below gives the band of each lane against release 1.0's placed
slice.

=================  ==================  ==================
Band               Release 1.0         Compact trial
=================  ==================  ==================
Height             32.84 um            21.224 um
Lane 0 density     0.325               0.493
Lane 1 density     0.310               0.482
Budget             none                0.55
=================  ==================  ==================

The loop was timed in three groups (``compact/loop_timing.tcl``): reads out
of the eight banks, paths into the update registers (the mean, variance,
error and read registers), and writes into the banks. The table below gives
the worst slack of each group at placement.

===================  ============  ============
Group                Release 1.0   Compact
===================  ============  ============
Bank reads           +220.0 ps     +216.9 ps
Update registers     +67.1 ps      +23.2 ps
Bank writes          +172.9 ps     +109.3 ps
===================  ============  ============

The update registers lost 44 ps. The worst path is the mean's adder chain,
from ``ewma_shift_l3`` through a 33-load rebuffer and 26 stages to
``mean_next_l4[30]`` at 798 ps, in the band that is now a third shorter.
The writes lost 64 ps to the longer way up to the bank pins past denser
rows, and keep over 100 ps.

The first global route ended clean. The router's own report gave:

.. code-block:: text

   Overflow of the first routes: 3412 tracks on 1305 gcell edges (release 1.0: 3764 on 1595)
   Total usage 15.83 % (12.34 %), M4 26.06 % (17.81 %)
   Tightest area (59.3, 19.4) (61.6, 21.7) um: 114% of what detailed routing can fill;
   0.9% of the die is above 100%

The congestion map (``runs/ctn_slice_compact_congestion.png``, an estimate
from the router's guides by ``scripts/congestion_map.py``) puts 220 of
34,160 gcells over their tracks on some layer, against 231 of 40,565 in
release 1.0. They lie at the mouths of the pair gaps, where each lane's
wires turn up to the SRAM pins, and not in the band.

Every figure met its budget, and the loop kept 23 ps at placement, where
release 1.0 closed with a placed WNS of +14.7 ps. The slice's height was
therefore set at the ceiling's 238 rows. No other height was tried, and
none failed.

2. Top at its spine height
==========================

``compact/derive_top.py`` gave the top 877 rows (236.79 um), a spine of
108.27 um and the corner-turn row at y = 76.416 um. The first placement
measured a spine utilization of 0.623 against 0.62 and a setup WNS of
+13.2 ps.

The first route met setup by 6.7 ps in the flow, with two router markers.
The tree builder had filled its leaf clusters to 60 sinks in the denser
spine, and the tree came out with 72 ps of skew and up to 531 ps of
insertion, against 13 ps and 412 ps in release 1.0. The tile path from
``tile_ready`` to the drain counters carried two hold buffers (66 ps) that
this skew called for. The largest leaf cluster is the setting that this
moves, so the tree was rebuilt with a bound on it, and each tree was
judged by the builder's skew, the flow's setup slack and the spread of the
port registers' clock arrival about their mean, which sign-off bounds at
44.4 ps (``compact/port_skew.tcl``, slow corner, extracted wires).

==================  ==========  ==============  ===================
Leaf cluster bound  Tree skew   Setup, flow     Port registers
==================  ==========  ==============  ===================
none (60 reached)   71.6 ps     +6.7 ps         passed sign-off
32                  18.7 ps     +49.0 ps        61.3 ps, 64 over
40                  44.8 ps     +20.9 ps        13.9 ps
48                  17.3 ps     +35.1 ps        14.3 ps
==================  ==========  ==============  ===================

At 32 the gated tile-output branch at the east end came 61 ps after the
mean, and sign-off's clock check failed the layout (63 ps against 44 ps,
70 of 354 port registers over). The committed bound is 48, which meets
both the skew limit and the port spread.

The two markers were M4 spacing faults at pin ``st_rdata[51]`` of both
south slices, where the top's pin access jogged on M4 into the band along
the slice's edge that the abstract leaves open. ``compact/route_repair.tcl``
reroutes the nets that carry markers after fill, with M2 to M4 closed in
that band, and the same two nets are mended on every build. The router's
global route of the top ends with 7 overflowing edges, against 2 in
release 1.0, which the detailed router closes.

The first sign-off of the top failed its routing check with four
end-of-line keep-outs, one at ``st_wdata[50]`` of each slice. The slice's
abstract had merged the pin's metal with a neighbour's wire end, and the
pin's window left an 11 nm bridge beside the pin's end. The compact
slice's views now drop obstruction slivers thinner than the layer's
minimum width within 0.1 um of a signal pin (``compact/abstract_trim.py``,
35 on M5). Release 1.0's views keep their abstract as it is.

The table below gives the top's wide paths at global route
(``compact/top_paths.tcl``) on the committed layout against release 1.0.

===============================  ============  ============
Paths at global route            Release 1.0   Compact
===============================  ============  ============
Out of the slices                +135.5 ps     +88.5 ps
Into the slices                  +92.8 ps      +63.1 ps
Into the corner-turn SRAMs       +74.1 ps      +20.6 ps
Out of the corner-turn SRAMs     +229.9 ps     +317.5 ps
From ``tile_ready``              +54.2 ps      +29.2 ps
===============================  ============  ============

The writes into the corner-turn SRAMs are the tightest. They run from the
packer's slot registers across the spine, through about twenty buffers and
up to three hold buffers, to the east pair, whose clock comes about 45 ps
before the packer's. The global route of the committed top ends with 13
overflowing edges, at the mouth of the east pair gap, against 2 in release
1.0, and the detailed router closes them. The channels between the slices
stay 9.72 um.

3. Sign-off
===========

Both derivative configurations were run whole with ``--record`` and with
``--release``, each in its own output folder, on the committed layouts.
The slice's first whole run passed every check but its record. The top's
runs before the committed layout failed as section 2 gives: the routing
check on the slivers, then the clock check on the port skew at a cluster
bound of 32. One record run of the top lost its power, IR and level checks
because a slice run was emptying the slice's report folder at the time,
and was run again. The runs of the committed layouts gave:

.. code-block:: text

   SIGNOFF PASS ctn_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ctn_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tobago_ctn_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first and third lines are the record runs, the others the release
bars. The table below gives the figures against release 1.0's design after
the late change.

==========================  ==============  ==============  ==============  ==============
Figure                      Slice, 1.0      Slice, compact  Top, 1.0        Top, compact
==========================  ==============  ==============  ==============  ==============
Die area                    13,225 um2      11,201 um2      97,116 um2      84,916 um2
Setup at SS                 +27.2 ps        +19.3 ps        +64.2 ps        +37.8 ps
Hold at FF                  +10.1 ps        +9.5 ps         +12.7 ps        +12.6 ps
Power                       58.77 mW        58.74 mW        360.0 mW        359.8 mW
Static IR drop, VDD         0.30%           0.27%           1.95%           2.06%
Synthesized cells           10,657          10,657          8,255           8,255
==========================  ==============  ==============  ==============  ==============

The worst paths of sign-off's timing are release 1.0's own, with less
slack. The slice's is the mean update of section 1, and the top's is the
tile path into the drain counters, which the derivative's spine holds in
the same east region:

.. code-block:: text

   ctn_slice_compact   setup SS  0.0193 ns  gen_lane[1].u_lane.ewma_shift_l3[3] -> gen_lane[1].u_lane.mean_next_l4[29]
   tobago_ctn_compact  setup SS  0.0378 ns  tile_ready -> u_tile_reader.drain_quad[3]
   tobago_ctn_compact  setup SS  0.0478 ns  u_axil_slave.request -> u_regs.strobe[1]
   tobago_ctn_compact  hold FF   0.0126 ns  s_axi_wdata[4] -> u_axil_slave.w_data[4]

The static drop stays within each level's share. The slice, fed at the
compact top's M7 crossings, drops 0.27% on VDD and 0.29% on VSS against
0.75%, and the top, fed at its bumps, 2.06% and 1.77% against 2.25%. The
current of release 1.0's design is drawn from a smaller area, and the top
lost 0.11 points on VDD. The maps are ``runs/ctn_slice_compact_drop.png``
and ``runs/tobago_ctn_compact_drop.png``.

The own checks of the derivative (``make compact-checks``) all passed:
scan shift through all 4 and 24 chains, the four-state run, flat timing of
the four slices at every corner in both modes (+14.2 ps setup at SS and
+10.1 ps hold at FF), SLVT shares of 9.0% and 12.4%, the floorplan checks
at 0.66 (0.662 placed, 68.1% routed) and 0.62 (0.623), the channels of
9.72 um, the feed points, the slice footprints against the configured view
and the equivalence of the routed slice netlist with the patched RTL.
``make compact-faults`` showed each of the derivative's new checks failing
on its faulty input.

The DRC deck samples windows of each layout. Three more draws at each
level (``--only drc --seed`` 2 to 4, each in its own folder) found no
marker in a judged rule, as the release runs had not. The windows that the
draws covered were read from their window clips by
``scripts/drc_windows.py``, at 18 x 7 windows in the slice and 36 x 24 at
the top.

=======  ==================  =====================
Level    Windows per draw    Four draws together
=======  ==================  =====================
Slice    36 of 126           59 of 126
Top      173 of 864          359 of 864
=======  ==================  =====================

So 67 of the slice's windows and 505 of the top's have not been checked.

4. Release 1.1
==============

``make signoff`` of commit b6dc933 ran in a fresh clone with an empty
build folder and an empty HOME, with 8 threads for the layout tool and 8
cores for sign-off. It built release 1.0 and the derivative from their
sources and signed off release 1.0 first (``make signoff-1.0``), so its
four configurations are judged as before the derivative was added:

.. code-block:: text

   SIGNOFF PASS ctn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ctn_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ctn_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of the closed, late-change and compact layouts passed, and
the run ended with exit status 0 after 98 minutes. The final DEF files of
all six levels were identical to those of the recorded runs, and so were
the sign-off figures.
