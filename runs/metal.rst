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

=====================  ====================  ===================================
Spare                  Inputs                Output
=====================  ====================  ===================================
AND2x2 (``_12``)       !s0, !s1              ``metal_low_pair_laneN``
AND2x2 (``_13``)       !s2, !s3              ``metal_high_pair_laneN``
NAND2x1 (``_2``)       both pairs            ``metal_nonzero_laneN``
NAND2x1 (``_3``)       clip_state_n, nonzero D of ``clipped_l7``
INVx1 (``_8``)         tied low again        free
=====================  ====================  ===================================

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
Nets rerouted              --                27
Base layers, pins, outline --                0 changes
Mutants, all and control   --                30/30, 20/20
Coverage, lines, branches  --                100%, 100%
=========================  ================  ================

The slice's mutants count its extra bench, the locked slice bench; by the
top bench alone they are 96.7% and 95.0%. The power is an estimate, since
the SRAM's timing view is typical only and its power is the stated 4.0 mW.
The DRC deck ran on 36 of the die's 144 windows.
