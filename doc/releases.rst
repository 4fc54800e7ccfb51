.. ===========================================================================
.. releases.rst - Tobago-CTN releases, figures and open items
.. ===========================================================================

========================
Tobago-CTN release notes
========================

Tobago-CTN, the corner turn and bandpass normalizer of the search chip, is
released in six forms, and every one of them holds the late change (the
zero code for clipped samples and the gated statistics write). The hand-off
sets share their cell names and are alternatives, never loaded together
(integration notes, sections 7 to 11).

Release 1.0 keeps the outlines fixed at RTL freeze. Release 1.1 is the
compact derivative, which implements the same design at a slice of
11,201 um2 and a die of 84,916 um2 (specification, section 16). Release 1.2
is the speed grade, which runs the same design at 1.25 GHz at release 1.0's
outlines (specification, section 17). Release 1.3 is the register-file
derivative, which holds the statistics in two-port register files at a
slice of 11,248 um2 and a die of 88,983 um2 (specification, section 18).
Release 1.4 is release 1.0 with the statistics hold, in which ALPHA = 0
holds the statistics, made in metal only on release 1.0's routed databases
(specification, section 19). Releases 1.1 to 1.3 keep the old meaning of
ALPHA = 0. Release 1.5 is release 1.4 with every macro clock gated, built
again from synthesis at release 1.0's outlines (specification, section 20).

1 Release 1.0
=============

The design after the late change is release 1.0 of Tobago-CTN, first made
at commit d6faa19 (records "Late change on the closed design" and
"Closure: outline goals and release bars" in runs/). Its layouts were built
again at commit c7b9896, which masks ``det_ready``, ``tile_valid`` and the
AXI readies at the edge at which a reset acts (specification, section 9)
and carries the late change's clip flag on four scan flops a lane, stitched
into the slice's chains (specification, sections 10 and 11). Both levels of
the closed design and the slice after the late change give SIGNOFF PASS on
those layouts, and every own check passes on both sets (record "Reset
masks and full scan"). The top after the late change gives SIGNOFF PASS
too; its layout is that of release 1.4's top, with the slice views before
the hold. The closed slice takes nothing from the change, and its layout
and figures are those recorded before it. The release bars (``signoff run
--release``) pass at both levels after the late change on those layouts.

The table below gives each target of the specification against the figure
of the design after the late change, with the run that gave it. "Slice
run" and "top run" are the whole sign-off runs of the ECO configurations
on the layouts of commit c7b9896, and "own check" is ``make eco-checks`` on
those layouts.

================================  ================  =======================  ===============
Target                            Limit             Measured                 Source
================================  ================  =======================  ===============
Core clock, setup at SS with OCV  0.8889 ns         +27.2 ps slice,          slice run,
                                                    +61.2 ps top             top run
Hold at FF                        >= 0              +5.0 ps slice,           slice run,
                                                    +10.5 ps top             top run
Throughput                        >= 8.0 samples    8.0 samples per cycle    bench workload
                                  per cycle
Lane latency                      <= 10 cycles      6 cycles                 RTL assertion
SLVT share                        <= 32% a level    7.4% slice, 11.2% top    own check
Slice utilization                 56% at start      56.2% placed, 57.8%      own check
                                                    routed
Outline, slice                    13,226 um2        13,225 um2               slice run
Outline, top                      97,117 um2        97,116 um2               top run
Flat timing, both levels          >= 0              +20.3 ps setup, +6.4     own check
                                                    ps hold
Channels between slices           <= 10 um          9.72 um                  own check
Static IR drop, slice             <= 0.75%          0.30%                    slice run
Static IR drop, top               <= 2.25%          1.95%                    top run
DRC, LVS, routing                 clean             clean at both levels     both runs
Coverage, lines and branches      >= 90%            100%, 100%               both runs
Cells (slice, top)                48,000, 24,000    10,657, 8,424            slice run,
                                                                             top run
Full scan                         every flop but    every flop that carries  own check
                                  synchronizers     logic on a chain; 8
                                                    spare flops a slice
                                                    carry none
Late change: cells added, nets    26, 80 (slice);   26, 80; 0, 0             slice run; top
rerouted (the plan's own goals)   0, 0 (top)                                 frozen check,
                                                                             DEF nets
Sign-off                          SIGNOFF PASS      PASS at both levels,     each run
                                                    closed and after the
                                                    late change
================================  ================  =======================  ===============

Figures that touch the SRAMs rest on their typical-only timing views and
their Liberty power, so they are estimates. The drop maps of both closed
levels are in runs/ (record "Power grid for the planned bump feed").

The RTL was frozen at commit 3128834, and commit 95453e9 changed only the
port masks of the resets in the top's units. The late change leaves the
RTL as it is and is a patch in ``eco/`` with the model and testbench
changes, applied to a copy by ``make``. The closed design, with the drain
region of the record "Closure: outline goals and release bars", is signed
off at its own configurations (``signoff/ctn_slice.toml``,
``signoff/tobago_ctn.toml``): setup +36.2 ps in the slice and +61.2 ps at the
top, hold +10.1 and +10.5 ps, and flat timing +28.0 ps setup.

2 Release 1.1, compact derivative
=================================

The compact derivative builds the design after the late change from the
late change's patched sources, so the zero code and the gated statistics
write are in its netlist from synthesis on. The slice keeps its width and
SRAM row and is 64.26 um tall, and the die is 358.614 x 236.79 um. Both
derivative configurations (``signoff/ctn_slice_compact.toml``,
``signoff/tobago_ctn_compact.toml``) give SIGNOFF PASS with the area goals,
and every own check passes on the derivative's layouts. The derivative is
release 1.1 of Tobago-CTN, first made at commit b6dc933 (record "Compact
derivative: trial and runs"). Its top was built again at commit c7b9896
with the port masks of the resets (record "Reset masks and full scan"); its
slice takes nothing from that change, and its layout and figures are those
recorded before it. The figures below come from the sign-off runs of
those layouts. The release bars were last run at commit b6dc933.

The table below gives each target against the derivative's figure, with
the run that gave it. "Slice run" and "top run" are the whole sign-off
runs of the derivative's configurations, and "own check" is ``make
compact-checks`` on its layouts.

================================  ================  =======================  ===============
Target                            Limit             Measured                 Source
================================  ================  =======================  ===============
Outline, slice                    11,250 um2        11,201 um2               slice run
Outline, top                      85,000 um2        84,916 um2               top run
Core clock, setup at SS with OCV  0.8889 ns         +19.3 ps slice,          slice run,
                                                    +31.6 ps top             top run
Hold at FF                        >= 0              +9.5 ps slice,           slice run,
                                                    +14.1 ps top             top run
Throughput                        >= 8.0 samples    8.0 samples per cycle    bench workload
                                  per cycle
SLVT share                        <= 32% a level    9.0% slice, 12.3% top    own check
Slice utilization                 66% at start      66.2% placed, 68.1%      own check
                                                    routed
Lane band density, placed         <= 0.55 a lane    0.493, 0.482             trial
Flat timing, both levels          >= 0              +14.2 ps setup, +10.1    own check
                                                    ps hold
Channels between slices           <= 10 um          9.72 um                  own check
Static IR drop, slice             <= 0.75%          0.29%                    slice run
Static IR drop, top               <= 2.25%          2.06%                    top run
DRC, LVS, routing                 clean             clean at both levels     both runs
Coverage, lines and branches      >= 90%            100%, 100%               both runs
Mutants                           as release 1.0    30 of 30, 20 of 20;      both runs;
                                                    29 of 30, 19 of 20       slice release
                                                    without the slice bench  run
Sign-off                          SIGNOFF PASS      PASS at both levels      both runs
================================  ================  =======================  ===============

The derivative's figures that touch the SRAMs are estimates for the same
reason as release 1.0's. Its layout pictures, the top's grid and the
trial's congestion map are in runs/.

3 Release 1.2, speed grade
==========================

The speed grade runs the design after the late change with the core at
1.25 GHz (0.8 ns) and AXI4-Lite at 625 MHz (1.6 ns), at release 1.0's
outlines and floorplans. It is built from the late change's patched
sources with one patch of its own, which puts the tile reader's drain
registers and the register block's command registers behind clock gates
(``speed/rtl.patch``, specification section 17.4). The slice's RTL is the
late change's, unchanged. Both levels' netlists are proved equal to the late
change's RTL, and the locked testbench passes on the speed grade at
0.8 ns. Both speed grade configurations (``signoff/ctn_slice_1250.toml``,
``signoff/tobago_ctn_1250.toml``) give SIGNOFF PASS. The speed grade is
release 1.2 of Tobago-CTN, first made at commit 1afb544 (record "Speed
grade at 1.25 GHz: runs"). Its top was built again at commit c7b9896 with
the port masks of the resets, which its tile reader patch carries too
(record "Reset masks and full scan"); its slice takes nothing from that
change, and its layout and figures are those recorded before it. The
figures below come from the sign-off runs of those layouts. The release
bars were last run at commit 1afb544.

The table below gives each target against the speed grade's figure, with
the run that gave it. "Slice run" and "top run" are the whole sign-off runs
of the speed grade's configurations, and "own check" is ``make
speed-checks`` on its layouts.

================================  ================  =======================  ===============
Target                            Limit             Measured                 Source
================================  ================  =======================  ===============
Core clock, setup at SS with OCV  0.8 ns            +40.9 ps slice,          slice run,
                                                    +71.1 ps top             top run
AXI clock                         1.6 ns            timed with the core      top run
                                                    clock, within the top's
                                                    setup figure
Hold at FF                        >= 0              +10.0 ps slice,          slice run,
                                                    +13.0 ps top             top run
Port skew at every corner         <= 40 ps          4.9 ps slice,            slice run,
                                                    33.6 ps top              top run
Throughput                        >= 8.0 samples    8.0 samples per cycle    bench workload
                                  per cycle         at 0.8 ns
Lane latency                      <= 10 cycles      6 cycles                 RTL assertion
SLVT share                        <= 32% a level    10.1% slice, 15.5% top   own check
Slice utilization                 56% at start      56.3% placed, 57.7%      own check
                                                    routed
Outline, slice                    13,226 um2        13,225 um2               slice run
Outline, top                      97,117 um2        97,116 um2               top run
Flat timing, both levels          >= 0              +41.5 ps setup, +0.6     own check
                                                    ps hold
Channels between slices           <= 10 um          9.72 um                  own check
Static IR drop, slice             <= 0.75%          0.32%                    slice run
Static IR drop, top               <= 2.25%          1.87%                    top run
DRC, LVS, routing                 clean             clean at both levels     both runs
Coverage, lines and branches      >= 90%            100%, 100%               both runs
Mutants                           as release 1.0    30 of 30, 20 of 20;      both runs;
                                                    29 of 30, 19 of 20       slice, own bench
                                                    without the slice bench  alone
Cells (slice, top)                48,000, 24,000    10,923, 8,358            both runs
Sign-off                          SIGNOFF PASS      PASS at both levels      both runs
================================  ================  =======================  ===============

The speed grade's power is 65.1 mW a slice and 399.0 mW at the top. Its
figures that touch the SRAMs rest on their typical-only timing views and
their Liberty power, so they are estimates, as release 1.0's are.

4 Release 1.3, register-file derivative
=======================================

The register-file derivative holds each slice's statistics in sixteen
two-port 128x64 register files in place of eight single-port SRAMs, at
1.125 GHz (specification, section 18). Its RTL files (``rf/rtl``) replace
the statistics banks of the late change's patched sources: the blocked-write
path is gone, each lane keeps an access write register with a 2:1 write
select, each register file's read and write clocks are gated, and one tie
cell holds each macro's masks. The top's netlist is proved equal to the
late change's RTL, and the locked testbenches pass on the derivative's RTL
and netlists. The slice keeps release 1.0's width, pin edge and pin order
at 239 rows, and the top keeps release 1.0's spine. Both configurations
(``signoff/ctn_slice_rf.toml``, ``signoff/tobago_ctn_rf.toml``) give
SIGNOFF PASS. The derivative is release 1.3 of Tobago-CTN, first made at
commit 14c8cae (record "Register-file derivative: runs"). Its top was built
again at commit c7b9896 with the port masks of the resets (record "Reset
masks and full scan"); its slice takes nothing from that change, and its
layout and figures are those recorded before it. The figures below come
from the sign-off runs of those layouts. The release bars were last run at
commit 14c8cae.

The table below gives each target against the derivative's figure, with
the run that gave it. "Slice run" and "top run" are the whole sign-off runs
of the derivative's configurations, and "own check" is ``make rf-checks``
on its layouts.

================================  ================  =======================  ===============
Target                            Limit             Measured                 Source
================================  ================  =======================  ===============
Outline, slice                    11,500 um2        11,248 um2               slice run
Outline, top                      92,000 um2        88,983 um2               top run
Core clock, setup at SS with OCV  0.8889 ns         +27.6 ps slice,          slice run,
                                                    +59.0 ps top             top run
Hold at FF                        >= 0              +6.8 ps slice,           slice run,
                                                    +9.6 ps top              top run
Port skew at every corner         <= 44.4 ps        13.3 ps slice,           slice run,
                                                    20.9 ps top              top run
Skew at the 32 macro clock pins   reported          13.5 ps slow, 12.8 ps    slice flow
                                                    typical, 12.4 ps fast    report
Throughput                        >= 8.0 samples    8.0 samples per cycle    bench workload
                                  per cycle
Lane latency                      <= 10 cycles      6 cycles                 RTL assertion
SLVT share                        <= 32% a level    10.2% slice, 10.0% top   own check
Slice utilization                 56% at start      55.9% placed, 57.8%      own check
                                                    routed
Flat timing, both levels          >= 0              +22.0 ps setup, +7.7     own check
                                                    ps hold
Channels between slices           <= 10 um          9.72 um                  own check
Static IR drop, slice             <= 0.75%          0.22%                    slice run
Static IR drop, top               <= 2.25%          1.30%                    top run
Power, slice                      in the record     36.2 mW: 2.9 Liberty     slice run
                                                    and 32.0 stated for the
                                                    register files, 1.3 of
                                                    cells (release 1.0:
                                                    58.8 mW)
Power, top                        in the record     269.7 mW: 4 x 36.2 of    top run
                                                    slices, 25.2 Liberty
                                                    and 96.0 stated for the
                                                    corner-turn SRAMs, 3.5
                                                    of cells (release 1.4:
                                                    359.8 mW)
DRC, LVS, routing                 clean             clean at both levels     both runs
Coverage, lines and branches      >= 90%            100%, 100%               both runs
Mutants                           as release 1.0    29 of 30, 19 of 20       slice run;
                                                    slice; 28 of 30, 18 of   slice release
                                                    20 without its extra     run; top run
                                                    benches; 29 of 30, 20
                                                    of 20 top
Cells (slice, top)                48,000, 24,000    10,161, 8,424            both runs
Sign-off                          SIGNOFF PASS      PASS at both levels      both runs
================================  ================  =======================  ===============

The register file's view is typical only, and its power is the Liberty's
clock-pin energy plus the stated 2.0 mW, so every figure that touches it is
an estimate. The derivative's layout pictures, the trial's congestion maps
and the drop maps are in runs/.

5 Release 1.4, statistics hold
==============================

The statistics hold gives ALPHA = 0 the meaning "hold": every sample is
normalized and counted, and no statistics entry is written. It is wired
from the spare gates that release 1.0 placed in each lane, on release
1.0's routed slice after the late change, so every cell, tap, tie and
filler keeps its master, name, place and orientation and only wires and
vias change (record "Statistics hold"). The decision is taken from the
shift that travels with each sample. The top is not edited; it is read
again with the new slice's views, netlist, parasitics and GDS. The RTL,
model and bench changes are patches in ``metal/``. The routed slice is
proved equal to the hold's RTL and release 1.0's slice unequal to it. Both
configurations (``signoff/ctn_slice_metal.toml``,
``signoff/tobago_ctn_metal.toml``) include release 1.0's locked limits and
give SIGNOFF PASS. The statistics hold is release 1.4 of Tobago-CTN, first
made at commit fe80322 on release 1.0's layouts of that time (record
"Statistics hold"). At commit c7b9896 the edit was made again, unchanged,
on release 1.0's new layouts, whose top has the port masks of the resets
and whose slice carries the clip flag on scan flops (record "Reset masks
and full scan"). The figures below come from the sign-off runs of those
layouts. The release bars pass at both levels on those layouts.

The table below gives each target against the hold's figure, with the run
that gave it. "Slice run" and "top run" are the whole sign-off runs of the
hold's configurations, and "own check" is ``make metal-checks`` on its
layouts.

================================  ================  =======================  ===============
Target                            Limit             Measured                 Source
================================  ================  =======================  ===============
Cells added, removed              0, 0              0, 0 at both levels      both runs
Base layers, pins, pin order,     unchanged         0 changes at both        both runs
outline                                             levels
Netlist, placement (top)          unchanged         0 changes                top run
Outline, slice                    13,226 um2        13,225 um2               slice run
Outline, top                      97,117 um2        97,116 um2               top run
Core clock, setup at SS with OCV  0.8889 ns         +27.3 ps slice,          slice run,
                                                    +61.2 ps top             top run
Hold at FF                        >= 0              +4.7 ps slice,           slice run,
                                                    +10.5 ps top             top run
New paths, shift to L7 flag       >= 0              +557.6 ps setup, +51.1   slice run, flow
                                                    ps hold                  report
Variance shift path (lane 0, 1)   recorded          +56.5, +70.8 ps routed   flow report
                                                    (release 1.0: +56.5,
                                                    +73.8)
Port skew at every corner         <= 44.4 ps        15.8 ps slice, 16.4 ps   slice run,
                                                    top                      top run
Flat timing, both levels          >= 0              +20.4 ps setup, +6.2     own check
                                                    ps hold
SLVT share                        <= 32% a level    7.4% slice, 11.2% top    own check
Static IR drop, slice             <= 0.75%          0.30%                    slice run
Static IR drop, top               <= 2.25%          1.95%                    top run
Power                             in the record     58.8 mW slice, 359.8 mW  both runs
                                                    top (release 1.0: 58.8
                                                    slice, 359.8 top
                                                    closed)
DRC, LVS, routing                 clean             clean at both levels     both runs
Coverage, lines and branches      >= 90%            100%, 100%               both runs
Mutants                           as release 1.0    30 of 30, 20 of 20 at    both runs;
                                                    both levels; 29 of 30,   slice release
                                                    19 of 20 without the     run
                                                    slice bench
Mutants of the patch's lines      every one caught  7 of 7                   own check
Sign-off                          SIGNOFF PASS      PASS at both levels      both runs
================================  ================  =======================  ===============

The SRAMs' timing views are typical only and their power is stated, so
power and drop are estimates. The picture of the edited nets is
``runs/ctn_slice_metal_edit.png``.

6 Release 1.5, power recovery
=============================

Release 1.5 gives each statistics bank and each corner-turn macro its own
clock gate, enabled by the macro's chip enable, so the macros' clock power
follows their accesses (record "Power recovery"). Function, cycle timing,
outlines, pins and pin order are release 1.4's. Both levels are built
again from synthesis with release 1.0's floorplans, and each gate stands at
the row edge below its macro's clock pin. RTL assertions hold that every
register that takes read data loads exactly one cycle after its read, and
a bench check counts every macro's clock edges against its accesses on the
RTL and on both final netlists. Both configurations
(``signoff/ctn_slice_lp.toml``, ``signoff/tobago_ctn_lp.toml``) include
release 1.0's locked limits and measure power in steady streaming, over
blocks 1 and 2 of the workload, where release 1.4's layouts are measured
too (``signoff/ctn_slice_lp_base.toml``, ``signoff/tobago_ctn_lp_base.toml``).
Both levels give SIGNOFF PASS. The power recovery is release 1.5 of
Tobago-CTN, first made at commit bc41e87 (record "Power recovery"). Its top was built
again at commit c7b9896 with the port masks of the resets, and release
1.4's layouts, its baseline, were made again at that commit (record "Reset
masks and full scan"); its slice takes nothing from that change, and its
layout and figures are those recorded before it. The figures below come
from the sign-off runs of those layouts in the same window. The release
bars pass at both levels on those layouts.

The table below gives each target against the release's figure, with the
run that gave it. "Slice run" and "top run" are the whole sign-off runs of
``ctn_slice_lp`` and ``tobago_ctn_lp``, "baseline" the power runs of
release 1.4's layouts in the same window, and "power check" is ``make
lp-power``.

================================  ================  =======================  ===============
Target                            Limit             Measured                 Source
================================  ================  =======================  ===============
Saving of total power in the      >= 11.0 mW a      12.40 mW (69.46 to       slice run,
window, slice                     slice             57.06 mW)                baseline, power
                                                                             check
Saving of total power in the      >= 65 mW          72.45 mW (407.29 to      top run,
window, top                                         334.83 mW)               baseline, power
                                                                             check
Cells' part in the window         <= release 1.4's  11.59 mW slice (11.90),  power check
                                                    8.01 mW top (8.14)
Macro clock saving (derived       recorded          12.10 mW slice (12.1),   power check
12.1 and 71.1 mW)                                   72.32 mW top (71.1)
Outline, slice                    13,226 um2        13,225 um2               slice run
Outline, top                      97,117 um2        97,116 um2               top run
Core clock, setup at SS with OCV  0.8889 ns         +41.5 ps slice,          slice run,
                                                    +52.3 ps top             top run
Hold at FF                        >= 0              +10.3 ps slice,          slice run,
                                                    +12.1 ps top             top run
Port skew at every corner         <= 44.4 ps        10.5 ps slice, 11.5 ps   slice run,
                                                    top                      top run
Static IR drop, slice             <= 0.75%          0.44%                    slice run
Static IR drop, top               <= 2.25%          1.88%                    top run
DRC, LVS, routing                 clean             clean at both levels     both runs
Coverage, lines and branches      >= 90%            100%, 100%               both runs
Mutants                           26 of 30, 14 of   30 of 30, 20 of 20 at    both runs
                                  20                both levels
Mutants of the patch's lines      caught or listed  38 of 41 caught, 3       own check
                                                    listed
Sign-off                          SIGNOFF PASS      PASS at both levels      both runs
================================  ================  =======================  ===============

Every figure that touches a macro rests on the SRAMs' typical-only views
and stated power, so power and drop are estimates. The pictures of the
gates are ``runs/ctn_slice_lp_gates.png`` and ``runs/tobago_ctn_lp_gates.png``.

7 Weaknesses, misses and unchecked items
========================================

signoff/pending is empty at every level. The weaknesses, misses and
unchecked items that are known are listed below by release.

7.1 Release 1.0
---------------

The items below hold for release 1.0. The zero code of the late change
(third item) and the estimates (fourth item) hold for every release.

* The DRC deck of sign-off samples part of each layout. Four draws at each
  level covered 63 of the slice's 144 windows and 435 of the top's 1,008
  (record "Closure: outline goals and release bars", section 3).

* The slice's bench counts towards its mutants and coverage as an extra
  bench, which a release does not count. The top's bench alone catches 29
  of the slice's 30 drawn mutants and 19 of 20 in release 1.0. The two
  left are the statistics port's run lock and the reset of ``st_issued``
  (``stat_banks.sv``, lines 53 and 56), which the slice bench catches.

* After the late change a clipped sample and a sample at its mean both
  give the zero code, and only the CLIPPED count tells them apart. The
  tracking of the specification's section 4.6 no longer holds where
  samples clip (specification, section 11).

* Every figure that touches the SRAMs rests on their typical-only timing
  views and their Liberty or stated power, so it is an estimate. This holds
  for every release (sections 1 to 6).

* The top's worst setup path at sign-off is the corner-turn write bus, from the packer's slot codes (``u_pack``) into the macro ``u_ct_h1_t3``, at
  +61.2 ps.

* The slice bench checks its vectors at a clip level of 127, so the 790
  vectors that clip at their own level are judged by the bench's own
  arithmetic and not by the file.

7.2 Release 1.1, compact derivative
-----------------------------------

* The compact slice's bench also counts as an extra bench. The top's bench
  alone catches 29 of the compact slice's 30 drawn mutants and 19 of 20,
  and the two left are those of section 7.1, which the slice bench catches.

* The compact top's worst setup path at sign-off is
  ``tile_ready`` into the tile reader's output gate enable, at +31.6 ps.

* The compact top's writes into the corner-turn SRAMs are its tightest
  paths at global route (+20.6 ps), through a chain of about twenty
  buffers across the spine. The compact slice's loop lost 44 ps at
  placement to the shorter band, and the slice meets setup by 19.3 ps.

* The compact top's clock tree depends on a bound on its leaf clusters
  (48 sinks), which was chosen from four trees, and its router leaves two
  markers at the same slice pins on every build, which the derivative's
  scripted route repair mends. Release 1.0's abstract keeps the pin-side
  slivers that the derivative's views drop.

* Four DRC draws of the compact derivative covered 59 of the compact
  slice's 126 windows and 359 of the compact top's 864 (record "Compact
  derivative: trial and runs", section 3).

7.3 Release 1.2, speed grade
----------------------------

* The speed grade's slice counts 29 of its 30 drawn mutants and 19 of 20
  at a release run, as release 1.0 does. Its design file's bench is the
  top's, and a release run counts no extra bench. With the slice bench as
  the design file's bench, the two survivors are caught, but the power
  check then takes its workload from a slice bench run and no longer from
  the top bench's workload, and a third mutant (the reset of the lanes'
  valid chain) survives, so the arrangement was not taken (record "Speed
  grade at 1.25 GHz: runs", section 5).

* The speed grade's top holds its port registers within 33.6 ps of their
  mean against a bound of 40 ps, and meets hold at FF by +13.0 ps. In the
  layout first released its hold repair inserted 6,461 buffers, against
  5,353 in release 1.0.

* The speed grade's drop estimate at placement reads low, and is scaled
  by the ratio of release 1.0's signed-off drop to the same estimate on
  release 1.0 (1.48). The denser M7 straps were judged with that scaled
  figure. The speed grade's DRC was run at sign-off's own draw only.

* The detector's slot gates were placed up to 140 um from ``det_valid``
  in one run, where their enable missed by 35 ps. The speed grade's top
  now holds them in a region beside the pin, a fix from that one run. The
  top's port paths moved by 30 to 50 ps between runs of the same RTL with
  other changes, so its setup margin (24.1 ps in the layout first
  released, +71.1 ps in the layout of commit c7b9896) rests on each layout.

* Splitting the tile output gate into four gates of 16 bits each raised
  every ``tile_ready`` endpoint to +52.8 ps or more in one trial layout.
  It was found after the speed grade's layouts had been signed off and is
  not in the release.

* The simulator warns that ``buffer_full`` is driven from more than one
  process in the speed grade's tile reader, since each bit has a gated
  clock of its own. The warning is not fatal and every run passes.

7.4 Release 1.3, register-file derivative
-----------------------------------------

* The register-file slice counts 28 of its 30 drawn mutants and 18 of 20
  at a release run, which counts the top bench alone. With its extra
  benches it counts 29 of 30 and 20 of 20 (recount after the read clock
  check, record "Register-file derivative: runs", section 8). Two release
  run survivors lie in code that the derivative shares with release 1.0
  (the run lock and the reset of ``st_issued``, caught by the locked slice
  bench) and one in the lanes' clock gate enable (``valid[9]`` stuck high
  at a stage clock gate), which no bench catches. The fourth, a read
  enable of one register file stuck high (``stat_banks.sv``, line 179),
  changes no port, but it clocks a file in a cycle in which no lane and no
  access reads it. The derivative's own bench now checks every file's read
  clock against the reads that it drives and catches it, and
  ``make rf-read-enable-fault`` shows the check failing on that fault.
  An earlier note that no bench could catch it was wrong. The release run
  still leaves it, since extra benches do not count there, and the top's
  one survivor, a read decode bit of one slice's file, is of the same kind
  and has no bench of its own at the top.

* CI runs every run of the derivative's benches on its RTL (``make
  rf-bench``: the top bench's 12 runs and the slice's 7 extra bench runs,
  all passing) and ``make rf-bench-faults``, which runs them again on two
  one-line faults of ``stat_banks.sv`` (record "Register-file derivative:
  runs", section 9). A lane write-back that picks its file by entry bits
  [2:1] fails 13 of the 19 runs, and an access write register that loads
  whenever ``st_addr`` names its lane fails all 19; each fails the top
  bench's workload run at the tile port of ``tobago_ctn`` and the
  register-file bench at a file's write clock. The first fault passes six
  runs that make no lane write-back: ``stats``, ``access``, ``reset``,
  ``files`` and ``back_to_back`` take no lane sample, and ``clears`` sets
  every sample to clip, and a clipped sample writes nothing back.

* The planned row of 3.736 um gaps and 1.468 um joins did not route (2,216
  markers at six macros' pins, record "Register-file derivative: runs",
  section 1). The derivative's row has 4.06 um gaps and 0.82 um joins on a
  0.432 um step, at the same slice width. The cause was read from the
  markers' places and the track offsets, and the remedy was tried in two
  steps, so the rule that ties pin access to the track phase rests on
  these two rows.

* The register-file slice meets hold at FF by 6.8 ps at sign-off, and its
  outline at 239 rows took 18.6 ps of setup from the 240-row layout. The
  top's worst setup path, the AXI command into ``u_regs.data``, moved from
  +45.2 to +6.5 ps in the flow between the two slice heights.

* Three DRC draws of the register-file slice covered 59 of its 126
  windows and two of the top covered 276 of 900, with no judged marker
  (record "Register-file derivative: runs", section 5).

* The register file's views are typical only, and the kit gives no power
  for it beyond the Liberty's clock-pin energy, so its 2.0 mW each is the
  stated figure and every power, drop and timing figure that touches it is
  an estimate.

7.5 Release 1.4, statistics hold
--------------------------------

* The statistics hold's edit reroutes ``clip_state_n``, which also drives
  ``out_clip``'s inverter in the slice's open edge band, so 12 M2 and M3
  rectangles of the slice's abstract moved. No wire of the top lies within
  0.1 um of them, so the top kept its wires (record "Statistics hold",
  section 4). A level above that routed into that band would need the
  same check.

* The router moves untouched nets beside the hold's 20 touched nets: in
  the layout first released it rerouted 27 nets in all, and on the layout
  of commit c7b9896 42.

* The hold's slice bench has the new arithmetic only. The change of ALPHA
  in mid-traffic is tested at the top alone, and the bench's bound of 16
  cycles before the write, outside which a word must take the old value,
  is its own margin.

* Six DRC draws of the hold's slice cover 72 of its 144 windows and 34 of
  the 36 over the touched nets; the top's one draw covers 202 of 1,008.

7.6 Release 1.5, power recovery
-------------------------------

* The power recovery's top draws 0.44 mW less cell power than release
  1.4's in the window, but with the default tree it drew 0.10 mW more, and
  most of the gain came with the repair after the new tree and the rebuild
  onto the trimmed slice views, not from the tree setting itself (record
  "Power recovery", section 4). The slice's largest cell part, the lanes'
  registers, was left as it is, since they load a needed value in every
  streaming cycle.

* The macro clock watch checks each macro's clock against its chip enable
  alone: a fault that changes the gate's enable and the chip enable alike,
  or the write enable, address or data, is left to the bench. It watches
  no register gate, and assumes clocks without delay. Three mutants of the
  release's lines, a gate's test enable tied low, act in scan shift only,
  which the top bench never enters, and are listed as misses.

* The power recovery's top gates add their delay to the corner-turn
  macros' clocks, which arrive 21 to 24 ps after the registers that they
  talk to at sign-off (release 1.4: within 5 ps). One top gate was
  legalized 24 um from its macro's clock pin, where the rows below the
  last pair are full.

* The release's slice drop is 0.44% against release 1.4's 0.30%, because
  it is now taken at the window's power, in which the slice's cells draw
  11.6 mW.

* One DRC draw at each level of the power recovery covered 36 of the
  slice's 144 windows and 202 of the top's 1,008.

* At the release, ``make signoff-lp`` was run from a clean checkout in
  place of the whole ``make signoff`` (section 6). That run was stopped
  once, after 12 minutes, to lower its sign-off jobs, and went on from its
  stamps. ``make signoff`` of all fourteen configurations was run from a
  clean checkout of commit c122b32 later and passed (section 7.7).

7.7 Own checks of every release
-------------------------------

* The four-state simulator reports a failed assertion and goes on to the
  bench's own end, which can still print BENCH PASS. It exits 1 then, but
  0 where an assertion's fail action is only a ``$display`` or a
  ``$warning``, and until the hand-off only the power recovery's verdicts
  read the log for the report. Every own four-state run now fails on a
  report in its log, and each kind of run is shown failing on a firing
  assertion with the exit code dropped (record "Hand-off: failure reports
  and make signoff", section 1). The earlier figures of every release were
  taken before this change.
* The scan shift check never read its run's status before the hand-off, so
  a run that failed an assertion after shifting would have passed it.
* The two-state runs of ``tb/run.sh``, which is locked, the late loads, the
  statistics hold's mutants and the register-file model test rest on the
  exit code and BENCH PASS, and were given no bad input of this kind.
* The macro clock watch's netlist, ungated, fault and case runs share the
  status line of its RTL form, and only the RTL form was run with the bad
  input.
* CI runs the benches on the RTL of the closed design (sign-off's bench
  and mutant groups), of release 1.3 (``make rf-bench``), of release 1.4
  (sign-off's bench group of ``tobago_ctn_metal``, the top bench only) and
  of release 1.5 (``make lp-bench``). Releases 1.3 to 1.5 are built on the
  late change's sources, and release 1.5 on release 1.4's patch as well,
  so the late change's lines are benched in CI where those releases keep
  them. The speed grade's own RTL lines (``speed/rtl.patch``, release 1.2)
  are benched in its sign-off runs, not in CI, so a one-line fault in them
  can pass CI.
* ``make signoff`` of commit c122b32 from a clean checkout gave SIGNOFF
  PASS at all fourteen configurations, every own check passed and every
  layout file was identical to the recorded runs', in 203 minutes (record
  "Hand-off: failure reports and make signoff", section 2). Its seven
  sign-off groups of two jobs left 2.0 GB of the machine's 48 GB free at
  the peak, so that setting is at the limit of this machine. The release
  bars were not run again, and the hand-off sets of the compact
  derivative, the speed grade and the hold were not compared with earlier
  ones.

7.8 Reset masks and full scan
-----------------------------

These items hold for every release's layouts of commit c7b9896 (record
"Reset masks and full scan").

* The AXI readies take the core reset from ``core_up``, an ``axi_aclk`` flop
  on the core synchronizer's output, beside the core's first reset flop,
  which takes the same signal on ``core_clk``. Where ``rst_n`` falls within
  a flop's resolution window of an edge that is both an AXI edge and the
  core's first reset edge, the two flops may resolve apart, and the readies
  may then fall one AXI edge late or early against the core's reset. The
  bench's resets run, with zero delays, cannot show it.
* ``make reset-mask-fault`` runs the locked bench's resets run in the
  four-state simulator on the RTL and on the RTL without the masks; the
  netlists of every release run the whole bench in sign-off's gate-level
  simulation, which was not given the unmended netlist.
* The late change's edit reroutes 80 nets in the slice, against the
  plan's own goal of 80, which was 64 (and 62 measured) while the flag
  rode the spare plain flops. The new scan flops' clock, scan enable and
  two chain nets, and the neighbours that the router moves, account for
  the rest. Hold at FF in the slice after the edit is +5.0 ps, against
  +10.1 ps before: the worst path now ends at the scan input of the chain
  flop that follows the lane 1 flag flops.
* Each slice keeps 8 spare plain flops (``spare_flop_lane*``), with their
  inputs tied and no load. A later change that took one into use without
  a scan flop would fail the full-scan check.
* DRC of the layouts of commit c7b9896 rests on one sign-off draw at each
  level. The window counts of the draws in the items above are those of
  the layouts first released.
* The release bars (``signoff run --release``) were run on the layouts of
  commit c7b9896 for releases 1.0 (the configurations after the late
  change), 1.4 and 1.5, and pass at both levels; they were not run on
  those layouts for releases 1.1 to 1.3, and ``make signoff`` of all
  fourteen configurations was not run from a clean checkout of that
  commit: each configuration was signed off by its own run.

8 Commands
==========

The make targets below build, check and sign off every release. They need
the tools at the versions given in "Tools of the flow", section 1, the
ASAP7 platform of the installed OpenROAD flow scripts, and the machine's
``signoff`` command, which is the project's sign-off.

===============================  ========================================================
Command                          Result
===============================  ========================================================
``make``                         hand-off set of the design after the late change
``make test``                    every testbench run in the simulator
``make ci``                      what CI runs on every landing (``.ci/run``)
``make place``                   both levels through detailed placement
``make final``                   both closed levels to routed database and GDS
``make eco``                     the late change on the closed databases
``make checks``                  own checks of the closed layouts, full scan included
``make checks-faults``           each own check of the closed layouts on a faulty input
``make eco-checks``              own checks of the layouts after the late change
``make reset-mask-fault``        the bench's resets run on the RTL and without the masks
``make compact``                 the compact derivative, both levels to GDS and views
``make compact-trial``           the derivative's trial reports
``make compact-checks``          own checks of the derivative's layouts
``make compact-handoff``         hand-off set of the derivative
``make signoff-1.0``             release 1.0, closed and ECO, to sign-off and own checks
``make signoff-compact``         the derivative to sign-off and its own checks
``make speed-released``          the late change's layouts timed at 0.8 and 1.6 ns
``make speed``                   the speed grade, both levels to GDS and views
``make speed-checks``            own checks of the speed grade's layouts
``make speed-handoff``           hand-off set of the speed grade
``make signoff-1250``            the speed grade to sign-off and its own checks
``make rf``                      the register-file derivative, both levels to GDS
``make rf-trial``                the derivative's trial of the pin gaps
``make rf-checks``               own checks of the derivative's layouts
``make rf-faults``               the derivative's floorplan checks on faulty inputs
``make rf-r1-fault``             the read-meets-write assertion on a faulty RTL
``make rf-read-enable-fault``    the bench's read clock check on a stuck read enable
``make rf-bench``                every run of the top and slice benches on the
                                 derivative's RTL
``make rf-bench-faults``         those runs on two faults of the statistics write paths
``make rf-handoff``              hand-off set of the derivative
``make signoff-rf``              the derivative to sign-off and its own checks
``make metal``                   the statistics hold on release 1.0's routed databases
``make metal-checks``            own checks of the hold's layouts
``make metal-faults``            the hold's plan and layout checks on faulty inputs
``make metal-equivalence``       the routed slice against the hold's RTL, and release
                                 1.0's slice shown unequal to it
``make metal-patch-mutants``     mutants of the hold's RTL lines against the bench
``make metal-handoff``           hand-off set of the hold
``make signoff-metal``           the hold to sign-off and its own checks
``make lp``                      the power recovery, both levels to GDS and views
``make lp-paths``                macro clocks, gate enables and loops at placement and
                                 after the tree
``make lp-bench``                every run of the top and slice benches on the
                                 release's RTL
``make lp-clock-watch-rtl``      the macro clock watch on the release's RTL
``make lp-clock-watch-netlist``  the macro clock watch on both final netlists
``make lp-clock-watch-faults``   the watch on stuck and lost gate enables
``make lp-late-load-faults``     each read-load assertion on a copy that loads late
``make lp-patch-mutants``        mutants of the release's RTL lines against the benches
``make lp-power``                the window's savings against their targets
``make lp-checks``               own checks of the release's layouts
``make lp-handoff``              hand-off set of the power recovery
``make signoff-lp``              the release and its baseline to sign-off, the savings
                                 and the own checks
``make sim-report-faults``       ``tb/run.sh``'s four-state runs and the reset and scan
                                 checks on a firing assertion
``make rf-sim-report-faults``    the register-file bench on RTL and netlist on a firing
                                 assertion
``make lp-sim-report-faults``    the power recovery's bench, clock watch and mutant
                                 bench script on a firing assertion
``make signoff``                 every release from a clean checkout, to sign-off
                                 and the own checks of every set
===============================  ========================================================
