===================================
Speed grade at 1.25 GHz: runs
===================================

1. Released layouts at 0.8 ns
=============================

The layouts of the design after the late change (release 1.0's
``ctn_slice_eco`` and ``tobago_ctn_eco``) were timed at 0.8 ns for the core
and 1.6 ns for AXI4-Lite by timing analysis alone (``make speed-released``),
with their extracted wires at the slow corner, scan flops, clock gates, OCV
and uncertainty in. The slice was timed with its port budget of 0.40 ns, the
top with the slice's views, and flat with both netlists and all four slice
placements (``scripts/flat_timing.sh``). Every endpoint below zero was
listed with its worst path and grouped by register
(``speed/endpoint_groups.py``).

The slice had 133 endpoints below zero in 23 groups, all in the lanes, and
the top 64 in 10 groups. Flat timing found the same groups with the same
slack in each of the four slices, 600 endpoints in 34 groups, and held hold
at FF at +10.1 ps. The table below gives the groups down to -20 ps, and the
top's groups in full.

========================================  ========  ========  ===========================
Endpoint group                            Level     Flat      Worst start point
========================================  ========  ========  ===========================
``gen_lane[1].u_lane.code_l6``            -68.6 ps  -68.6 ps  ``shift_code_l5``
``gen_lane[0].u_lane.mean_error_l3``      -60.9 ps  -60.9 ps  ``ewma_shift``
``gen_lane[1].u_lane.scaled_low_l4``      -49.6 ps  -49.6 ps  ``difference_l3``
``gen_lane[0].u_lane.square_l5``          -48.8 ps  -48.8 ps  ``square_cross_l4``
``gen_lane[1].u_lane.mean_error_l3``      -48.1 ps  -48.1 ps  ``ewma_shift``
``gen_lane[1].u_lane.square_l5``          -43.8 ps  -43.8 ps  ``square_low_l4``
``gen_lane[1].u_lane.product_l5``         -40.9 ps  -40.9 ps  ``scaled_low_l4``
``gen_lane[0].u_lane.mean_next_l4``       -38.0 ps  -38.0 ps  ``mean_error_l3``
``gen_lane[0].u_lane.variance_next_l7``   -32.4 ps  -32.4 ps  ``ewma_shift_l6``
``gen_lane[1].u_lane.magnitude_l3``       -29.7 ps  -29.7 ps  ``stored_l2``
``gen_lane[0].u_lane.variance_error_l6``  -28.2 ps  -28.2 ps  ``ewma_shift_l5``
``gen_lane[1].u_lane.mean_next_l4``       -23.8 ps  -23.8 ps  ``ewma_shift_l3``
``u_tile_reader.drain_quad``              -32.1 ps  -33.8 ps  ``tile_ready``
``tile_data`` (ports)                     -29.8 ps  -31.6 ps  ``u_tile_reader.tile_data``
``u_regs.data``                           -28.9 ps  -28.9 ps  ``u_axil_slave.request``
``u_tile_reader.buffer_full``             -16.0 ps  -17.7 ps  ``tile_ready``
``u_regs.address``                        -11.2 ps  -11.2 ps  ``u_axil_slave.request``
``u_input.det_ready``                     -9.8 ps   -11.5 ps  ``det_valid``
``u_regs.tiles``                          -5.0 ps   -5.0 ps   ``u_regs.tiles``
``u_tile_reader.drain_buffer``            -3.5 ps   -5.2 ps   ``tile_ready``
``u_input.g_slot[0].u_slot_gate``         -3.3 ps   -5.0 ps   ``det_valid``
``u_input.g_slot[1].u_slot_gate``         -1.8 ps   -3.5 ps   ``det_valid``
========================================  ========  ========  ===========================

The slice's worst groups are the clip compare and code select into
``code_l6`` and the bias decode and subtract into ``mean_error_l3``, as the
plan names them. Flat timing of the late change's layouts reads the slice's
own figures, so the 7 to 8 ps that the closed slice lost flat do not recur
here. Every slice group starts and ends inside one lane stage, and the
netlist was synthesized for 0.8889 ns, at which the whole lane met timing
with at most 64 ps to spare.

2. First layouts at 0.8 ns
==========================

Both levels were synthesized again at 0.8 ns from the late change's sources
with no RTL change, and laid out with release 1.0's floorplans and flow
(``make speed``). The slice met the period at every stage, with +39.9 ps
at the slow corner after routing and an SLVT share of 10.1%, so its RTL
was left as it is. The top met it by +13.8 ps, with ``tile_ready`` to the
drain counters as its worst path, as in release 1.0.

Sign-off of these layouts gave the following. The slice passed every check
but its record, with +40.9 ps of setup, +10.0 ps of hold, 0.32% of drop and
65.1 mW. The top failed three checks besides its record.

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail rules/Lef58EolKeepOut/M5: 12 in .../routing/violations.txt: inst:u_slice0 and
         net1918 at 66.231 195.180 um, inst:u_slice0 and net3385 at 89.409 195.180 um, ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: det_valid
   FAIL  levels       0 of 1 items passed
   figures: ... power_mw=399.37 setup_slack_ns=0.026496 hold_slack_ns=0.012322
            ir_drop_pct=2.162 port_skew_ns=0.024

The routing markers are the end-of-line keep-outs beside the north slices'
pins that the compact derivative met: the abstract's pin windows leave
slivers of obstruction thinner than the minimum width. The speed grade's
slice views drop them as the derivative's do (37 on M5). The unbuffered
``det_valid`` came from the first setup repair at placement, which took
out the port's buffer on the way to ``det_ready``. The later stages keep
port buffers, but that one had gone before them. The speed grade's top now
keeps its port buffers from placement on (``keep_port_buffers``). The
levels check failed because the slice's own run had failed its record.

3. Drop and the M7 straps
=========================

The drop was estimated on the placed top (``make speed-drop``), fed from
its bumps, with each slice at its own sign-off's 65.1 mW at 0.8 ns, each
corner-turn SRAM at 13.34 mW and the top's own cells at 4.1 mW, shared by
area. The same estimate on release 1.0's placed top, with its loads, reads
1.32% against that release's signed-off 1.95%, so its figures are scaled
by 1.95 / 1.32 = 1.48 to compare them with the 2.1% of the plan. All drop
estimates rest on the SRAMs' budgets and are estimates.

=============================  ==========  ==========  ===============
Grid                           Estimate    Scaled      Sign-off
=============================  ==========  ==========  ===============
Release 1.0 at 1.125 GHz       1.32%       1.95%       1.95%
Release 1.0's straps, 0.8 ns   1.46%       2.16%       2.16%
Denser M7 over the slices      1.36%       2.01%       1.87%
=============================  ==========  ==========  ===============

The first estimate lay above 2.1%, so the M7 straps over the slices were
made denser. A second set at half the pitch over every slice stopped the
pin placement (``no free M7 track left on the south edge for
s_axi_rdata[31]``), since the south pins lie over the south slices and
each keeps 0.6 um from a strap. The second set was therefore kept out of
the columns below the south pins, x = 144 to 214 um, where it stops 4 um
short. With the north slices at the full density, the slice's own analysis
would have been fed at denser crossings than the south slices have, so each
north slice takes the straps of the slice below it.

The M7 signal nets over the slices were counted on the routed top
(``speed/m7_crossings.py``). All of them cross the south slices within the
columns, which keep release 1.0's straps.

============  ======  ====================  ===============  ================
Slice         Nets    Span of the nets      Straps in span   Straps outside
============  ======  ====================  ===============  ================
``u_slice2``  73      144.016 to 174.224    11 (11)          105 (53)
``u_slice3``  70      184.080 to 212.112    11 (11)          103 (53)
============  ======  ====================  ===============  ================

Release 1.0's figures are in parentheses. The slice's feed points were
derived again from the routed top (signoff/ctn_slice_1250.sources.toml,
1,624 points against 896), and the slice's drop stayed at 0.32%.

4. The top's port paths
=======================

With the denser grid the top's placement moved, and the flow's worst path,
``tile_ready`` to ``drain_quad``, fell to -13.6 ps. The path showed its
cause plainly: after the port's input buffer and a 37 ps hold buffer,
``advance`` (``!tile_valid || tile_ready``) formed at 26 ps, and nine
further gates of the counters' increment and wrap lay behind it, because
synthesis had put ``advance`` first. The tile reader was changed three
times, each time placed and routed with the plan's tile region and timed
at the slow corner.

=================================================  ==============  =============  ============
Change                                             Drain counters  Output gate    Slot gates
=================================================  ==============  =============  ============
None                                               -13.6 ps        -2.0 ps        +37.5 ps
``tile_ready`` as the last select of sums          -4.5 ps         -19.5 ps       -35.4 ps
Next states from a step enable                     -17.0 ps        above +60 ps   above +60 ps
Drain registers and flags behind clock gates       +23.9 ps        +16.4 ps       +15.6 ps
The same, with the detector's gates by its pin     +52.2 ps        +20.4 ps       +34.9 ps
=================================================  ==============  =============  ============

Forming the next states as sums with ``tile_ready`` as the last select
still left a mux in front of every drain register, and its placement
pulled the detector's slot gates away from their pin, 140 um east of
``det_valid``. The change that closed puts the drain counters,
``tile_valid`` and ``tile_last`` behind one clock gate enabled by
``advance``, and each buffer's full flag behind a gate of its own, whose
enable is the release or capture of that buffer. The next states are
formed from the present state alone, so that ``tile_ready`` ends at four
gate enables. The gates join the tile output region. The detector's slot
gates take ``det_valid`` into their enables in the same way, and a region
of 40 x 15.5 um at the west end of the strip below the corner-turn row now
holds them and the slot pointer beside ``det_valid``'s pin.

The register block's command registers were put behind a clock gate whose
enable is the start of a command, so that ``request``, which crosses from
``axi_clk``, ends at that enable and not at the selects of 54 flops. The
crossing to ``u_regs.data`` went from +27.4 ps to more than +60 ps.

No register was added or removed. Both levels' netlists, synthesized from
the speed grade's RTL, were proved equal to the late change's RTL
(``make speed-rtl-equivalence``), and the locked testbench passed on the
changed RTL, every run of it, in sign-off's bench and on both netlists in
its gate-level runs.

5. Sign-off
===========

Both speed grade levels were signed off in whole runs with ``--record``
(commit e5f46af's layouts, unchanged since). The slice gave SIGNOFF PASS
with 28 checks passed, and the top, whose level check read the slice's
report, with 29.

.. code-block:: text

   SIGNOFF PASS ctn_slice_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=65.138 period_ns=0.8 setup_slack_ns=0.040878 hold_slack_ns=0.009966
   SIGNOFF PASS tobago_ctn_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=399.19 period_ns=0.8 setup_slack_ns=0.024052 hold_slack_ns=0.009356

The table below gives the figures of both runs and those of the own checks
(``make speed-checks``). Flat timing covers both levels together, in both
modes at every corner.

==============================  ================  ================
Figure                          Slice             Top
==============================  ================  ================
Setup at SS, 0.8 ns             +40.9 ps          +24.1 ps
Hold at FF                      +10.0 ps          +9.4 ps
Port skew (bound 40 ps)         4.9 ps            35.0 ps
Clock skew                      12.4 ps           51.4 ps
Static IR drop                  0.32%             1.87%
Power (estimate)                65.1 mW           399.2 mW
Cells after synthesis           10,923            8,202
Mutants, all and control        30/30, 20/20      30/30, 20/20
Coverage, lines and branches    100%, 100%        100%, 100%
Flat setup, both levels         +28.8 ps          (flat)
Flat hold, both levels          +9.4 ps           (flat)
SLVT share                      10.1%             14.2%
==============================  ================  ================

The SLVT share and the hold repair at each stage were counted by
``speed/stage_figures.py``. The top's clock tree and its repairs took most
of the hold buffers, and the global route's repair the most SLVT.

================  ==============  ============  ============  ==============
Level             Stage           Cells         SLVT          Hold buffers
================  ==============  ============  ============  ==============
``ctn_slice``     synthesis       10,923        12.7%         0
``ctn_slice``     placement       11,496        9.5%          0
``ctn_slice``     clock tree      12,682        10.8%         980
``ctn_slice``     global route    13,608        10.1%         1,906
``ctn_slice``     routed          13,608        10.1%         1,906
``tobago_ctn``    synthesis       8,202         1.7%          0
``tobago_ctn``    placement       13,871        10.4%         0
``tobago_ctn``    clock tree      17,950        10.6%         3,926
``tobago_ctn``    global route    25,083        14.2%         6,461
``tobago_ctn``    routed          25,083        14.2%         6,461
================  ==============  ============  ============  ==============

The hold buffers are those that stand in the stage's database. Release
1.0's levels held 2,063 and 5,353. The flow's own timing at each stage is
given below, setup at SS and hold at FF. Placement is timed with ideal
clocks and before any hold repair, global route with the built tree and
the router's estimates, and the routed levels with extracted wires.

==============  ====================  ====================  ====================
Level           Placement             Global route          Routed
==============  ====================  ====================  ====================
``ctn_slice``   +10.4 ps, +1.8 ps     +38.0 ps, +10.4 ps    +39.9 ps, +10.0 ps
``tobago_ctn``  +22.2 ps, -15.0 ps    +17.7 ps, +15.0 ps    +20.4 ps, +8.8 ps
==============  ====================  ====================  ====================

The slice's mutants survive at a release as in release 1.0. A release run
counts only the design file's bench, which is the top's, and two slice
mutants (``stat_banks.sv`` lines 53 and 56) are caught only by the slice's
bench. The design file's bench was set to the slice bench in a scratch
configuration: the two were caught, but a third (the reset of the lanes'
valid chain, ``norm_lane.sv`` line 77) then survived, so the control count
stayed at 19 of 20, and the power check took its workload from the slice
bench's ``access`` run (65.25 mW over 8,991 ns) instead of the top bench's
workload. That is a gain from another test, and the configuration was left
as it is. The top bench's twelve runs are already the most that a bench
may have.

The release bars were then run on both levels (``signoff run --release``),
slice first. Both gave SIGNOFF PASS, the slice with 29 checks passed and
the top with 30, and the record check found every figure as recorded. At
the release the slice's mutants were 29 of 30 and 19 of 20, with the two
``stat_banks.sv`` survivors, and the top's 30 of 30 and 20 of 20.

.. code-block:: text

   SIGNOFF PASS ctn_slice_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC deck ran at sign-off's own draw only, on both levels, with no
judged marker.

6. Release 1.2
==============

``make signoff`` ran in a fresh clone of commit 1afb544, with an empty
build folder and an empty HOME, in 125 minutes. It rebuilt every level of
the three releases from the sources and gave SIGNOFF PASS at all eight
configurations, and every own check passed, with an exit status of 0.

.. code-block:: text

   SIGNOFF PASS ctn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ctn_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ctn_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ctn_slice_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DEF, GDS, netlist and SPEF of the six levels of releases 1.0 and 1.1
(24 files) were identical to those of release 1.1's clean run at commit
b6dc933, although the constraints, the placement stage and the grid
script had changed, and the speed grade's eight files were identical to
those of its recorded runs. CI on a clean clone of commit 98f4b66 passed in
18.5 minutes at four threads, while two sign-off runs shared the machine.

