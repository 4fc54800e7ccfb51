===============
Statistics hold
===============

1. Change
=========

Release 1.4 gives ALPHA = 0 the meaning "hold the statistics" (Tobago-CTN
design specification, section 19). It is made in metal only on release
1.0's routed databases after the late change (``ctn_slice_eco``,
``tobago_ctn_eco``), with the spare gates that release 1.0 placed beside
each lane's write-enable logic. The RTL, model and bench changes are
patches in ``metal/``, which ``make metal-src`` applies after the late
change's patches to a copy of the frozen sources. The edit is the stage
``metal/slice_edit.tcl`` on the routed slice database, planned by
``metal/slice_plan.py``. The top is not edited: ``metal/top_views.tcl``
reads its routed DEF again with the new slice views. The picture below
shows the slice with the nets that the edit touched.

.. image:: ctn_slice_metal_edit.png
   :width: 720

2. Slice edit
=============

The plan reads release 1.0's routed slice DEF and finds, by query, each
lane's ``ewma_shift_l6`` and ``clipped_l6`` registers, the L7 flag flop
with the spare inverter in front of it, and the spare gates whose inputs
are all on the lane's tie net and whose outputs are free. It reads each
tapped net's polarity from its driver, through buffers and inverters back
to the flop, and stops where a net is not the complement that the gates
need. The table below gives the gates of one lane; both lanes are wired
alike.

=====================  ======================  =================================
Spare                  Inputs                  Output
=====================  ======================  =================================
AND2x2 (``_12``)       !s0, !s1                ``metal_low_pair_laneN``
AND2x2 (``_13``)       !s2, !s3                ``metal_high_pair_laneN``
NAND2x1 (``_2``)       both pairs              ``metal_nonzero_laneN``
NAND2x1 (``_3``)       clip_state_n, nonzero   D of ``clipped_l7``
INVx1 (``_8``)         tied low again          free
=====================  ======================  =================================

Each shift bit is taken from the buffered copy of its net nearest to the
gate, never from the flop's own QN net, and the table below gives the
nets chosen. Lane 1's spares stand about 50 um from its shift registers,
lane 0's about 25 um.

====  ===========================================  ===========================
Lane  !s0, !s1, !s2, !s3                           Distance to the gate
====  ===========================================  ===========================
0     net179, net182, net184, net185 (buffers)     26.7, 26.6, 24.1, 24.8 um
1     net188, net190, net1278 (scan hold buffer),  50.7, 50.3, 45.4, 49.6 um
      net837 (inverter pair)
====  ===========================================  ===========================

The first run tapped the flops' QN nets themselves, which were nearer.
The extra wire and load on the weak scan flops' outputs slowed the variance
shift path (finding 36) from +54.8 to +26.5 ps in lane 0 and from +72.5 to
+31.6 ps in lane 1, at the global routes. Tapping the buffered copies left
lane 0 unchanged and lane 1 at +68.4 ps, and the plan now refuses the
flop's own net.

The edit frees ten spares a slice (dont_touch is set again at the end),
rewires them, destroys the wires of the 20 touched nets and routes them in
one incremental global route and one detailed route, with no placement
step and the fillers in place. The router started with 8 markers and
ended with none after three passes. It also moved the wires of seven
neighbouring nets, so sign-off counts 27 nets rerouted.

Left free in each lane after the edit: 4 NOR2x1 (``_4`` to ``_7``), 2
AO22x1 (``_14``, ``_15``) and the freed inverter (``_8``), with the tie
cell still loaded by all seven.

3. Timing of the new paths
==========================

The new paths run from ``ewma_shift_l6`` on the lane's gated stage clock
through the four gates to the L7 flag flop on the free clock. The table
below gives their slack and that of the variance shift path (finding 36)
at each step, in ps, setup at the slow corner and hold at the fast one.
"Extracted" is release 1.0's routed slice with its parasitics, "global"
the edit's estimate from the global routes before and after the edit,
"routed" the flow's report on the final layout (one corner a session),
and "sign-off" sign-off's worst endpoint of each group.

========================  ======  =========  ==========  =========  ========  ========
Path, lane                Check   Extracted  Global      Global     Routed    Sign-off
                                             before      after
========================  ======  =========  ==========  =========  ========  ========
Shift to L7 flag, 0       setup   --         --          +565.0     +567.5    +566.7
Shift to L7 flag, 1       setup   --         --          +573.4     +579.9    +580.7
Shift to L7 flag, 0       hold    --         --          +50.0      +49.6     (1)
Shift to L7 flag, 1       hold    --         --          +51.8      +49.6     (1)
Clip flag to L7 flag, 0   hold    +27.5      +29.5       +29.9      +28.0     +27.4
Clip flag to L7 flag, 1   hold    +42.9      +46.4       +45.4      +44.9     +46.9
Shift to variance, 0      setup   +56.5      +54.8       +54.8      +56.5     +65.4
Shift to variance, 1      setup   +73.8      +72.5       +68.4      +70.8     (2)
Whole slice               setup   +20.3      +18.2       +18.2      +20.3     +27.1
Whole slice               hold    +10.1      +10.2       +10.2      +10.1     +10.1
========================  ======  =========  ==========  =========  ========  ========

(1) Sign-off's worst hold at each flag flop is the clip path's, which is
shorter than the new one. (2) Lane 1's worst ``variance_next_l7`` endpoint
at sign-off starts at ``variance_error_l6`` (+75.2 ps, release 1.0 +75.9
ps), not at a shift flop. Release 1.0's sign-off gave +65.4 ps for lane 0's
variance path and +658.6 and +626.1 ps for the clip path to the flag flops.

Hold on the new paths was read from the global routes before detailed
routing, and the stage stops if it is short at either corner. At +50 ps
no mend by wire or spare was needed.

4. Abstract and top
===================

The slice keeps its outline, pins and timing arcs, but its abstract is not
byte for byte release 1.0's. The net ``clip_state_n`` (QN of
``clipped_l6``) is touched, since the freed inverter leaves it and the flag
gate joins it, and it also drives ``out_clip``'s inverter inside the
abstract's open edge band. Rerouted, its M2 and M3 wire there moved by
72 nm, and 12 rectangles of the band changed (5 removed, 7 added), all on
M2 and M3 between x = 52.09 and 52.93 um and y = 0.75 and 1.0 um.

``metal/abstract_clearance.py`` places the changed rectangles at each of
the four slices and lists every wire, via and patch of the top within
0.1 um on the same layer. None is: the top's nearest shapes are its wires
onto ``cfg_clip[0]``, which end at the slice's edge 0.73 um away. The top
therefore keeps its DEF and wires, and reads the new abstract only. The
check is seen to fail on a copy of the top's DEF with an M3 wire in the
band (``make metal-faults``).

Read again with the new slice views, the top's own timing is +56.6 ps
setup at SS and +12.6 ps hold at FF, against +56.8 and +12.6 ps with
release 1.0's views.

5. Equivalence
==============

The routed slice netlist is proved equal to the hold's RTL, and release
1.0's routed slice netlist (after the late change) is proved unequal to it
(``make metal-equivalence``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)        build/ctn_slice_metal/final.v against the hold's RTL
   Verdict: NOT-EQUIVALENT (exit 1)    build/ctn_slice_eco/final.v against the hold's RTL
   Found difference for PO: u_banks.u_bank4.u_macro.ce_in (index 0)

The top's netlist is release 1.0's, which sign-off's frozen check holds.

6. Sign-off
===========

Both configurations include release 1.0's locked limits of their level,
outline goals included, with a ``[frozen]`` table against release 1.0's
routed DEF after the late change and goals of no cell added and none
removed. The table below gives the slice's whole run with --record against
release 1.0's slice after the late change.

=========================  ================  ================
Figure                     Release 1.0       Release 1.4
=========================  ================  ================
Verdict                    SIGNOFF PASS      SIGNOFF PASS
Setup slack, SS            +27.2 ps          +27.1 ps
Hold slack, FF             +10.1 ps          +10.1 ps
Port skew, FF (44.4 ps)    7.5 ps            7.6 ps
IR drop                    0.30%             0.30%
Power, TT workload         58.77 mW          58.77 mW
Wire length                112,528 um        112,840 um
Cells added, removed       --                0, 0
Cells resized, moved       --                0, 0
Outline, pin order         --                0 changes
Nets rerouted              --                27
Base layers, pins          --                0 changes
Mutants, all and control   --                30/30, 20/20
Coverage, lines, branches  --                100%, 100%
=========================  ================  ================

The slice's mutants count its extra bench, the locked slice bench; by the
top bench alone they are 96.7% and 95.0%. The power is an estimate, since
the SRAM's timing view is typical only and its power is the stated 4.0 mW.
The DRC deck ran on 36 of the die's 144 windows.

The top's whole run with --record used the new slice's LEF, Liberty of
three corners, GDS and report, and the top's own DEF, netlist and SPEF as
release 1.0 left them. The table below compares it with release 1.0's top
after the late change.

=========================  ================  ================
Figure                     Release 1.0       Release 1.4
=========================  ================  ================
Verdict                    SIGNOFF PASS      SIGNOFF PASS
Setup slack, SS            +64.2 ps          +64.2 ps
Hold slack, FF             +12.7 ps          +12.7 ps
IR drop, VDD               1.95%             1.95%
Power, TT workload         360.02 mW         360.01 mW
Netlist, placement, pins   --                0 changes
Base layers, outline       --                0 changes
Cells added, removed       --                0, 0
Mutants, all and control   --                30/30, 20/20
Coverage, lines, branches  --                100%, 100%
=========================  ================  ================

The top's DRC draw covered 202 of its 1,008 windows. Five more draws of
the slice (``--only drc --seed 2`` to ``6``) passed with no judged
marker. The draws of the slice together covered the windows given below
(``scripts/drc_windows.py`` with ``--within 28,0,98,29``, the region of the
touched nets).

=======================  =============  ===================================
Draws                    All windows    Windows over the touched nets
=======================  =============  ===================================
default, seeds 2 to 4    63 of 144      32 of 36
default, seeds 2 to 6    72 of 144      34 of 36
=======================  =============  ===================================

7. Own checks
=============

``make metal-checks`` ran on the hold's layouts. Every check passed: both
levels' scan chains shift (2,508 and 13,564 flops, all on their chains),
four-state is clean on the RTL and the netlists, flat timing gives +20.3
ps setup and +10.1 ps hold in both modes at every corner, the SLVT shares
are 7.4% and 11.1%, the slice's utilization is 57.8%, the channels are
9.72 um and the feed points are those of the routed grid. Each level's GDS
differs from release 1.0's only on the layers M2 to M6 and V1 to V5
(``make metal-gds-layers``), and no layer below M1's vias differs.

``make metal-faults`` shows each of the hold's own checks failing on a
faulty input:

==========================  ==========================================  =======================================
Check                       Faulty input                                Message
==========================  ==========================================  =======================================
Plan, polarity              lane 0's ``ewma_shift_l6[0]`` as a flop     ``net179 does not carry !s0, which the
                            that gives Q                                gates need``
Abstract clearance          the top's DEF with an M3 wire into the      ``u_slice0: top net fault_band_wire on
                            slice's edge band                           M3 within 100 nm of a changed shape``
GDS layers                  release 1.0's slice before the late         ``7 layers below M1's vias differ``
                            change against the one after it
==========================  ==========================================  =======================================

8. Benches and mutants
======================

The patched benches hold the entry at a shift of 0 in their own
arithmetic, the tracking test checks that every entry is held at a shift
of 0, and the late change's test checks its shift-0 cases as held. The new
hold test, run after the late test in one simulation, covers held traffic
read back through AXI4-Lite, held and clipped samples together, ALPHA 8 to
0 to 8 and 15 to 0 in mid-traffic with each entry checked as held or
updated by its own sample's shift and never with a weight of 1, a core
reset while held with a statistics access in the first cycle after it, a
preload while held and a run against it, and ALPHA 15 and 8 still
updating. On the late change's RTL it fails:

.. code-block:: text

   hold, ALPHA 0: entry 7 of lane 0 is aa508000778d8000, expected it kept at a550cbbbf78bfe7d

``make metal-patch-mutants`` makes one mutant of the lane for each changed
line or operator of the hold's RTL patch and runs the hold test on each.
All seven are caught:

====================================  ==========================================================
Mutant                                First message
====================================  ==========================================================
OR as AND                             ALPHA 15: entry 69 of lane 0 ... expected it kept
Clip term lost                        ALPHA 15: entry 69 of lane 0 ... expected it kept
Compare inverted (shift != 0)         ALPHA 15: entry 5 of lane 0 ... written over ...
Compare against all ones (15)         ALPHA 15: entry 5 of lane 0 ... written over ...
Hold term stuck at 1                  ALPHA 15: entry 5 of lane 0 ... written over ...
Hold term stuck at 0                  ALPHA 0: entry 71 of lane 0 ... expected it kept
Decision from the port's shift        ALPHA 0 to 8: entry 404 of lane 0, taken 2 cycles before
                                      the write: written with a weight of 1
====================================  ==========================================================

The first run of the script in the project's build folder passed every
mutant: the design file names its sources through the build folder's
link, and the script compared them unresolved, so no mutant replaced the
lane. The script now resolves both and stops unless the lane is replaced
exactly once.

9. Release bars
===============

``signoff run --release`` was run on both configurations on the same
layouts, the slice before the top. Both gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS ctn_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_metal: 31 passed; not applicable: antenna, rebuilt, faults

The slice's release run counts the top bench alone and caught 29 of 30
and 19 of 20 drawn mutants. The two survivors are the statistics port's
run lock and the reset of ``st_issued`` (``stat_banks.sv``, lines 53 and
56), which release 1.0 also leaves to the slice bench. The top's caught 30
of 30 and 20 of 20.

10. Release 1.4
===============

``make signoff`` was run in a fresh clone of commit fe80322, with an empty
build folder and an empty HOME. It rebuilt releases 1.0 to 1.3 and the
hold from the sources, built the six hand-off sets one at a time, and then
signed off the six releases side by side (six groups of three jobs), in
163 minutes, and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS ctn_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_metal: 31 passed; not applicable: antenna, rebuilt, faults

The ten other configurations gave SIGNOFF PASS as well, and every own
check passed. The DEF, GDS, netlist and SPEF of the twelve levels were
identical to those of the recorded runs.

11. Not checked
===============

The slice's bench was given the new arithmetic only. It still refuses a
change of ``cfg_shift`` with samples in the lanes, so the mid-traffic
change is tested at the top alone. The bench's bound of 16 cycles before
a write of ALPHA, outside which every word must take the old value, is the
bench's own margin; the specification bounds only the side after the
response. The router moved seven untouched neighbouring nets, and the
slice's clock latencies moved by 0.1 ps. The DRC deck samples its
windows, and two of the 36 windows over the touched nets (column 2 of row 0
and column 9 of row 3) were in no draw.
