=======================================
Closure: outline goals and release bars
=======================================

1. Outline goals and release bars
=================================

The limits of both levels now hold the outlines fixed at RTL freeze as
goals on ``die_area_um2``: 13,226 um2 for the slice (174.312 x 75.87 um)
and 97,117 um2 for the top (358.614 x 270.81 um). ``signoff lock`` passes
with them.

A first run of the release bars (``signoff run --release``) was made on the
signed-off layouts of both levels, each with its own output folder. Both
gave SIGNOFF PASS, with nothing open and nothing to fix:

.. code-block:: text

   SIGNOFF PASS ctn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks not applicable are so for the reasons that the report gives: no
view is listed as rebuilt, the closed configurations freeze nothing, the
kit has no antenna rules, the slice has no hardened block below it, and no
fault of the project's own is listed. The whole runs with ``--record`` on
the final layouts are in section 5.

2. Tile reader's drain control
==============================

The top's worst setup path ran from ``tile_ready`` to
``u_tile_reader.drain_quad[3]``. It was +22.3 ps at sign-off, and +74.2 ps
on the layout before, whose RTL differed only in the reset bypass. The
path has a 0.45 ns input budget and eleven levels of logic, the enable of
the drain counters. The placer had put the drain counters and buffer flags
at x = 112 um, beside the word select that they drive across the spine,
while ``tile_ready`` enters on the east edge at x = 358 um. The port buffer
sat at x = 300 um, and the path crossed 190 um of the spine twice:

.. code-block:: text

   input118/Y            300.0  80.7   BUFx6f_SL
   _14686_/Y             281.7  81.3   AND2x6_SL
   rebuffer6312/Y        199.7  81.3   BUFx12f_SL
   _14687_/Y             119.8  84.0   AND2x4_SL
   drain_quad[3]         112.3  84.8   SDFHx1

The counters and flags (``drain_word``, ``drain_buffer``, ``drain_quad``,
``buffer_full`` and ``tile_sent``) now join the tile output register in the
placement region of the east pair gap. The word select that they drive has
110 ps of slack, which pays for its longer wires. The RTL is unchanged.
The table below gives the path on two placements with the region, against
the layouts before it, from the flow's slow report of the routed top.

=====================================  ==========  ==================
Layout                                 Density     tile_ready path
=====================================  ==========  ==================
Before the reset bypass, no region     0.62        +74.2 ps
Reset bypass, no region                0.62        +25.3 ps
Region, the committed layout           0.62        +56.8 ps
Region, a second placement             0.58        +47.4 ps
=====================================  ==========  ==================

With the region, the counters lie at x = 302 um on both placements, and
the path is the top's worst by less than 3 ps over the tile output ports
and the AXI register writes. Placement at 4 and 8 threads gave the same
layout. Global routing of the committed layout ended with 2 overflowing
edges (1 on the second placement), where the layout before had none; the
detailed router closed both with no marker.

3. DRC windows
==============

Sign-off's DRC deck runs on a sample of windows of each layout. Three more
draws (``--only drc --seed 2``, ``3`` and ``4``) were run at each level, on
the closed slice and on the top with the drain region. Every draw passed
with no marker in a judged rule. The windows that the draws covered were
read from the window clips that each run leaves (``scripts/drc_windows.py``,
at 18 x 8 windows of 9.7 x 9.5 um in the slice and 36 x 28 of 10.0 x
9.7 um at the top).

==========  =======================  ===================  ================
Level       Draw                     Windows              Judged markers
==========  =======================  ===================  ================
slice       default, and seeds 2-4   36 each              0
slice       together                 63 of 144
top         default, and seeds 2-4   202 each             0
top         together                 435 of 1,008
==========  =======================  ===================  ================

The top's default draw is that of the whole run of section 5, on the same
layout as the seeds. The draws overlap more than independent draws would,
so 81 of the slice's windows and 573 of the top's have not been checked. The
markers of the 16 rules that stock blocks break too (12,385 to 13,415 in a
slice draw and 209,715 to 218,414 at the top) are not judged.

4. Tests
========

The slice is handed over as a block, so its port behaviour is tested at
its own ports. A bench of ``ctn_slice`` alone (``tb/ctn_slice_tb.sv``, runs
``access``, ``running``, ``reset`` and ``vectors``) is an extra bench of the
slice's sign-off. It catches the two mutants that no stimulus at the top
could show:

================================================  =========================
Mutant                                            Caught by
================================================  =========================
stat_banks.sv:53, ``!run`` stuck at 1             ``running``: a read while
(access accepted while running)                   running changed st_rdata
stat_banks.sv:56, reset stuck inactive for        ``reset``: st_done for a
``st_issued``                                     request while reset acts
================================================  =========================

With it the slice's mutants are 30 of 30 and 20 of 20. At a release the
extra bench does not count, and the top's bench alone gives 29 of 30 and
19 of 20, above the bars of 26 and 14.

A new top run, ``clears``, writes 1 to FRAME_ERR against a framing error
of each kind at every offset from 18 cycles before to 18 after, in both
phases of ``axi_aclk``, and checks the cycle in which they meet, which the
interface document now gives. It also writes SAMPLES, CLIPPED and TILES in
cycles in which they count, and checks that the writes have no effect.
FRAME_ERR is the only clear-on-write bit, and the counters are cleared
only by a core reset.

5. Whole runs
=============

Both levels were then run whole with ``--record`` on their final layouts,
the slice first, and again with ``--release``, each in its own folder. All
four runs gave SIGNOFF PASS, with the outline goals met:

.. code-block:: text

   SIGNOFF PASS ctn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tobago_ctn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ctn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   goals   die_area_um2 13225 (at most 13226)
   goals   die_area_um2 97116 (at most 97117)

The slice's figures are those of its first sign-off. The table below gives
the top's recorded figures against the run before the drain region.

==========================  ============  ============
Figure                      Before        Drain region
==========================  ============  ============
Setup slack, SS             +22.3 ps      +64.2 ps
Hold slack, FF              +12.1 ps      +12.7 ps
Static IR drop, VDD, VSS    1.95%, 1.61%  1.95%, 1.61%
Power (workload)            359.9 mW      360.0 mW
Cell area                   3,163.8 um2   3,259.0 um2
Wire length                 401,156 um    380,200 um
==========================  ============  ============

The top's worst setup path is still ``tile_ready`` to ``drain_quad[3]``, now
at +64.2 ps. The own checks (``make checks``) pass on the final layouts:
flat timing +28.0 ps setup at SS and +10.1 ps hold at FF in both modes,
every chain shifts (4 in the slice, 24 at the top), four-state is clean,
SLVT 7.3% and 11.1%, slice utilization 57.7%, channels 9.72 um, and the feed
points match the routed grid.

The top's default DRC draw on the final layout, with the three seeds of
section 3, covered 435 of its 1,008 windows.
