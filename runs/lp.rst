==============
Power recovery
==============

1. Change
=========

Release 1.5 gates the clock of every macro (Tobago-CTN design
specification, section 20). Each of the eight statistics banks of a slice
and each of the eight corner-turn macros of the top has its own
``clock_gate``, enabled by the macro's chip enable, with ``scan_en`` as its
test enable. The RTL change is ``lp/rtl.patch`` and the bench's window
lines are ``lp/tb.patch``, which ``make lp-src`` applies after the late
change's and the hold's patches to a copy of the frozen sources. Both
levels are built again from synthesis with release 1.0's floorplans, pin
order and macro places (``flow/levels/ctn_slice_lp.tcl``,
``flow/levels/tobago_ctn_lp.tcl``). After the placement stage,
``lp/macro_gates.tcl`` finds each macro's gate through its clock pin's net
and places it at the row edge below the pin, and the legalizer puts it on
a free site. The pictures below show the gates and the gated clock wires
of each level.

.. image:: ctn_slice_lp_gates.png
   :width: 720

.. image:: tobago_ctn_lp_gates.png
   :width: 720

The slice's macros stand above its rows, with their clock pins at the
north edge, so each slice gate is 44 um of wire from its pin, up the
channel between a pair. One top gate was legalized 24 um west of its pin,
beside the next pair, where the rows below the last pair are full.

2. Macro clocks and loops by stage
==================================

The trial was judged at placement, where the clocks are still ideal, and
after the tree repair, before routing went on. Release 1.0's databases
stand for release 1.4's at those stages, since the hold changed wires
only. ``lp/paths.tcl`` reports each level at placement, after the tree
repair, routed with the flow's extraction, and on sign-off's own
extraction at SS and FF (``make lp-paths``, ``make lp-signoff-paths``,
``make lp-base-stage-paths``, ``make lp-base-paths``), and
``lp/stage_table.py`` sets the figures beside release 1.4's. The table
below gives the slice. "Read registers" are those that take the banks'
read data (L2 and ``st_rdata``), "write registers" those that drive the
banks' inputs, and the macro clock's lead or lag is its mean arrival less
theirs.

=========  ========================================  ==============================  ==============================
Stage      Figure                                    ctn_slice_lp                    release 1.4
=========  ========================================  ==============================  ==============================
placement  macros with own gate                      8 of 8                          0 of 8
placement  gate to macro clock pin, max              45.1 um
placement  gate enables setup, slow                  195.1 ps
placement  gate enables hold, fast                   73.5 ps
placement  bank read to L2 and st_rdata setup, slow  233.8 ps                        220.0 ps
placement  write-back to bank inputs setup, slow     116.2 ps                        172.9 ps
placement  bank read to L2 and st_rdata hold, fast   212.1 ps                        213.6 ps
placement  write-back to bank inputs hold, fast      20.2 ps                         25.0 ps
placement  whole level setup, slow                   13.9 ps                         22.1 ps
placement  whole level hold, fast                    2.1 ps                          1.8 ps
tree       macro clock min/mean/max, slow            274.3 / 276.2 / 281.3 ps        272.3 / 275.3 / 278.7 ps
tree       register clock min/mean/max, slow         272.7 / 284.3 / 291.5 ps        272.1 / 277.7 / 282.1 ps
tree       gate enables setup, slow                  126.4 ps
tree       gate enables hold, fast                   135.1 ps
tree       bank read to L2 and st_rdata setup, slow  234.6 ps                        196.5 ps
tree       write-back to bank inputs setup, slow     161.7 ps                        98.1 ps
tree       bank read to L2 and st_rdata hold, fast   198.5 ps                        203.2 ps
tree       write-back to bank inputs hold, fast      24.2 ps                         25.8 ps
tree       read registers clock min/mean/max, slow   281.9 / 285.0 / 288.7 ps (192)  272.4 / 277.4 / 281.7 ps (192)
tree       macro clock minus read registers, slow    -8.9 ps                         -2.1 ps
tree       write registers clock min/mean/max, slow  272.9 / 283.7 / 291.3 ps (336)  272.9 / 277.5 / 281.2 ps (334)
tree       macro clock minus write registers, slow   -7.5 ps                         -2.2 ps
tree       whole level setup, slow                   21.0 ps                         18.4 ps
tree       whole level hold, fast                    10.0 ps                         10.0 ps
routed     macro clock min/mean/max, slow            269.7 / 272.8 / 279.2 ps        271.6 / 275.0 / 278.5 ps
routed     register clock min/mean/max, slow         266.5 / 279.7 / 286.5 ps        270.5 / 276.8 / 282.7 ps
routed     gate enables setup, slow                  130.9 ps
routed     gate enables hold, fast                   134.0 ps
routed     bank read to L2 and st_rdata setup, slow  217.6 ps                        190.1 ps
routed     write-back to bank inputs setup, slow     168.2 ps                        145.7 ps
routed     bank read to L2 and st_rdata hold, fast   198.5 ps                        200.1 ps
routed     write-back to bank inputs hold, fast      25.8 ps                         31.4 ps
routed     read registers clock min/mean/max, slow   275.7 / 279.3 / 282.9 ps (192)  271.0 / 276.2 / 279.4 ps (192)
routed     macro clock minus read registers, slow    -6.5 ps                         -1.2 ps
routed     write registers clock min/mean/max, slow  266.6 / 278.9 / 286.5 ps (336)  272.7 / 276.9 / 282.2 ps (336)
routed     macro clock minus write registers, slow   -6.1 ps                         -1.9 ps
routed     whole level setup, slow                   35.0 ps                         20.3 ps
routed     whole level hold, fast                    10.8 ps                         10.1 ps
signoff    macro clock min/mean/max, slow            273.0 / 275.7 / 281.9 ps        274.0 / 276.3 / 279.1 ps
signoff    register clock min/mean/max, slow         268.1 / 281.1 / 288.0 ps        271.5 / 277.4 / 282.5 ps
signoff    gate enables setup, slow                  144.8 ps
signoff    gate enables hold, fast                   131.9 ps
signoff    bank read to L2 and st_rdata setup, slow  218.0 ps                        188.5 ps
signoff    write-back to bank inputs setup, slow     187.8 ps                        161.0 ps
signoff    bank read to L2 and st_rdata hold, fast   199.4 ps                        201.2 ps
signoff    write-back to bank inputs hold, fast      23.1 ps                         27.4 ps
signoff    read registers clock min/mean/max, slow   277.5 / 281.1 / 285.5 ps (192)  271.8 / 276.5 / 279.5 ps (192)
signoff    macro clock minus read registers, slow    -5.5 ps                         -0.3 ps
signoff    write registers clock min/mean/max, slow  268.2 / 280.4 / 288.0 ps (336)  274.2 / 277.0 / 281.2 ps (336)
signoff    macro clock minus write registers, slow   -4.7 ps                         -0.8 ps
signoff    whole level setup, slow                   41.4 ps                         26.6 ps
signoff    whole level hold, fast                    10.3 ps                         10.1 ps
=========  ========================================  ==============================  ==============================

The table below gives the top. At placement the corner-turn write bus
misses hold by 11.2 ps with ideal clocks (release 1.0: 8.3 ps), which the
tree repair mends. The gates' enables keep more than 100 ps at every
stage, so the gate's earlier clock costs nothing.

=========  =========================================  ===============================  ===============================
Stage      Figure                                     tobago_ctn_lp                    release 1.4
=========  =========================================  ===============================  ===============================
placement  macros with own gate                       8 of 8                           0 of 8
placement  gate to macro clock pin, max               17.1 um
placement  gate enables setup, slow                   181.3 ps
placement  gate enables hold, fast                    103.6 ps
placement  corner-turn read to transpose setup, slow  450.6 ps                         272.7 ps
placement  half select to transpose setup, slow       139.7 ps                         -58.0 ps
placement  write bus to macros setup, slow            92.8 ps                          17.7 ps
placement  other macro inputs setup, slow             92.8 ps                          17.7 ps
placement  corner-turn read to transpose hold, fast   202.1 ps                         202.2 ps
placement  half select to transpose hold, fast        20.5 ps                          60.4 ps
placement  write bus to macros hold, fast             -11.4 ps                         -8.3 ps
placement  other macro inputs hold, fast              -11.4 ps                         -8.3 ps
placement  whole level setup, slow                    15.9 ps                          -58.0 ps
placement  whole level hold, fast                     -11.4 ps                         -8.3 ps
tree       macro clock min/mean/max, slow             464.0 / 474.2 / 485.5 ps         417.4 / 423.3 / 428.3 ps
tree       register clock min/mean/max, slow          450.1 / 456.4 / 475.1 ps         416.4 / 421.6 / 430.8 ps
tree       gate enables setup, slow                   128.4 ps
tree       gate enables hold, fast                    162.6 ps
tree       corner-turn read to transpose setup, slow  394.7 ps                         363.3 ps
tree       half select to transpose setup, slow       171.1 ps                         138.5 ps
tree       write bus to macros setup, slow            38.1 ps                          27.9 ps
tree       other macro inputs setup, slow             38.1 ps                          27.9 ps
tree       corner-turn read to transpose hold, fast   172.6 ps                         160.1 ps
tree       half select to transpose hold, fast        22.9 ps                          28.3 ps
tree       write bus to macros hold, fast             20.8 ps                          18.9 ps
tree       other macro inputs hold, fast              20.8 ps                          18.9 ps
tree       read registers clock min/mean/max, slow    453.6 / 456.4 / 461.2 ps (2048)  417.5 / 420.9 / 425.2 ps (2048)
tree       macro clock minus read registers, slow     +17.8 ps                         +2.4 ps
tree       write registers clock min/mean/max, slow   452.5 / 457.0 / 461.4 ps (278)   418.6 / 421.3 / 425.5 ps (278)
tree       macro clock minus write registers, slow    +17.2 ps                         +1.9 ps
tree       whole level setup, slow                    -10.0 ps                         27.9 ps
tree       whole level hold, fast                     15.1 ps                          14.8 ps
routed     macro clock min/mean/max, slow             456.7 / 470.6 / 487.6 ps         413.1 / 419.8 / 425.2 ps
routed     register clock min/mean/max, slow          443.3 / 452.2 / 469.7 ps         411.5 / 421.1 / 433.7 ps
routed     gate enables setup, slow                   124.1 ps
routed     gate enables hold, fast                    155.1 ps
routed     corner-turn read to transpose setup, slow  349.1 ps                         241.9 ps
routed     half select to transpose setup, slow       126.5 ps                         146.9 ps
routed     write bus to macros setup, slow            106.1 ps                         112.1 ps
routed     other macro inputs setup, slow             106.1 ps                         112.1 ps
routed     corner-turn read to transpose hold, fast   171.2 ps                         153.0 ps
routed     half select to transpose hold, fast        37.0 ps                          43.8 ps
routed     write bus to macros hold, fast             25.5 ps                          31.1 ps
routed     other macro inputs hold, fast              25.5 ps                          31.1 ps
routed     read registers clock min/mean/max, slow    448.5 / 452.5 / 456.9 ps (2048)  414.6 / 420.9 / 425.4 ps (2048)
routed     macro clock minus read registers, slow     +18.1 ps                         -1.1 ps
routed     write registers clock min/mean/max, slow   445.4 / 450.7 / 457.8 ps (278)   413.7 / 418.0 / 425.2 ps (278)
routed     macro clock minus write registers, slow    +19.9 ps                         +1.7 ps
routed     whole level setup, slow                    43.7 ps                          56.6 ps
routed     whole level hold, fast                     12.0 ps                          12.6 ps
signoff    macro clock min/mean/max, slow             461.5 / 473.7 / 491.7 ps         415.5 / 421.5 / 425.9 ps
signoff    register clock min/mean/max, slow          443.2 / 452.4 / 473.0 ps         412.1 / 421.5 / 431.6 ps
signoff    gate enables setup, slow                   138.4 ps
signoff    gate enables hold, fast                    150.8 ps
signoff    corner-turn read to transpose setup, slow  351.9 ps                         241.6 ps
signoff    half select to transpose setup, slow       139.9 ps                         158.0 ps
signoff    write bus to macros setup, slow            112.4 ps                         116.1 ps
signoff    other macro inputs setup, slow             112.4 ps                         116.1 ps
signoff    corner-turn read to transpose hold, fast   173.2 ps                         151.2 ps
signoff    half select to transpose hold, fast        38.0 ps                          38.7 ps
signoff    write bus to macros hold, fast             23.0 ps                          30.3 ps
signoff    other macro inputs hold, fast              23.0 ps                          30.3 ps
signoff    read registers clock min/mean/max, slow    448.1 / 452.2 / 456.4 ps (2048)  414.0 / 421.7 / 428.6 ps (2048)
signoff    macro clock minus read registers, slow     +21.5 ps                         -0.2 ps
signoff    write registers clock min/mean/max, slow   443.2 / 449.5 / 457.6 ps (278)   412.1 / 416.9 / 424.1 ps (278)
signoff    macro clock minus write registers, slow    +24.3 ps                         +4.6 ps
signoff    whole level setup, slow                    48.6 ps                          57.5 ps
signoff    whole level hold, fast                     12.2 ps                          12.0 ps
=========  =========================================  ===============================  ===============================

In the slice the gated macro clocks arrive up to 9 ps ahead of the
registers that they talk to (5.5 and 4.7 ps at sign-off, against 0.3 and
0.8 ps in release 1.4), which helps the read path. At the top they arrive 21 to 24 ps
after them at sign-off (release 1.4: within 5 ps), since the gate and the
buffer behind it come on top of a branch of the tree. The corner-turn read
gains that time (+351.9 ps against +241.6 ps), the half select and the
write bus give part of it (+139.9 and +112.4 ps of setup), and hold on the
write bus at FF is +23.0 ps against release 1.4's +30.3 ps. The level's
worst paths are elsewhere (+48.6 ps setup, +12.2 ps hold at the top).

3. Power in the window
======================

Sign-off's power check counts activity in the window that the bench
prints, from word 0 of block 1 to word 0 of block 3 of the workload
(193,028.126 to 200,310.814 ns, 7,282.7 ns, with the first clock edge at
0.445 ns). The baseline is release 1.4's layouts by the same check and
bench (``signoff/ctn_slice_lp_base.toml``, ``signoff/tobago_ctn_lp_base.toml``,
``make lp-baseline``). ``make lp-power`` reads both reports of each level.
The table below gives its output for the whole sign-off runs of the
release (figures in mW).

========================  ===========  ==========  ======  ===========  ==========  ======
Part                      Slice, 1.4   Slice, 1.5  Saving  Top, 1.4     Top, 1.5    Saving
========================  ===========  ==========  ======  ===========  ==========  ======
Total                     69.442       57.056      12.385  407.435      334.740     72.695
Macros (with the slices   57.562       45.463      12.100  399.081      326.823     72.258
at the top)
Macros' Liberty part      25.562       13.463      12.100  25.315       2.597       22.718
(instances.tsv)
Cells                     11.879       11.594      0.285   8.353        7.916       0.437
Clock                     2.111        1.802       0.309   1.729        1.341       0.388
Sequential                4.976        5.040       -0.064  2.208        2.203       0.006
Combinational             4.792        4.752       0.040   4.416        4.373       0.043
Internal                  31.364       19.106      12.258  28.804       5.761       23.043
Switching                 5.034        4.905       0.130   3.779        3.675       0.104
Leakage                   1.043        1.046       -0.003  1.086        1.078       0.008
========================  ===========  ==========  ======  ===========  ==========  ======

The macro clocks were derived to save 12.1 mW a slice and 71.1 mW at the
top (specification, section 20.2). The slice's banks saved 12.100 mW, and
the top's eight corner-turn macros 22.718 mW against the derived 22.7 mW
(8 x 3.03 x 15 / 16), so the top's macro part saved 22.718 + 4 x 12.385 =
72.26 mW. Both targets hold: 12.39 mW against 11.0 mW a slice and 72.70 mW
against 65 mW at the top, and the cells' part fell at both levels.
``make lp-power-faults`` shows the check failing on a slice report raised
by 1.5 mW, on one whose cells are raised by 0.5 mW, and on one without the
macros' part. The macros' power is their Liberty's and the stated 4 mW and
12 mW, so every figure here is an estimate.

4. Cells
========

The slice's largest cell part is the sequential one, and 96% of it is the
lanes' pipeline registers, which take a needed value in every streaming
cycle. Registers clocked in every cycle with a constant value (the shift
and clip level and the shift's pipeline copies) draw 0.07 mW, and clipped
samples, whose update registers load without need, are rare. No register
group was gated. A trial of setup-slack recovery by resizing on the tree
stage resized no cell (the slice then had 40 ps of setup against its 30 ps
margin). The change was made in the clock part: both levels' trees are
built with a looser slew aim (``-load_ratio 0.9``, ``tools/lp_flow.mk``),
which takes fewer and smaller tree buffers. The table below gives the
window's cell figures (mW) of the slice with the release's default tree
and with the change, and of the top with the default tree, with the change
and, as released, with the change and the trimmed slice views of section
6, which moved the top's wires again.

====================  =======  =======  =======  ===========  =========
Figure                Slice,   Slice,   Top,     Top, load    Top, as
                      default  load     default  ratio 0.9    released
                               ratio
                               0.9
====================  =======  =======  =======  ===========  =========
Clock                 2.061    1.802    1.520    1.515        1.341
Sequential            5.029    5.040    2.215    2.216        2.203
Combinational         4.719    4.752    4.716    4.437        4.373
Cells                 11.809   11.594   8.451    8.168        7.916
Core clock tree       203      178      322      278          222
buffers
====================  =======  =======  =======  ===========  =========

In the slice the change took 0.26 mW from the clock part, and the slower
edges added 0.01 mW to the sequential part. At the top the clock part
hardly moved with the change itself, and the gain came in the
combinational part, where the repair after the new tree left fewer
buffers; the clock part fell with the rebuild onto the trimmed views. The
top's cells drew 0.10 mW more than release 1.4's with the default tree and
0.44 mW less as released, so at the top the gain rests on the rebuild as
much as on the tree setting.

5. Whole-run power
==================

The window is one per run, so the whole workload run's power comes from
second runs of sign-off's power check without a window
(``signoff/ctn_slice_lp_run.toml``, a whole sign-off run with --record, and
``signoff/tobago_ctn_lp_run.toml`` with ``--only power``, whose slices
count with the whole run's power). The table below sets them beside the
window and release 1.4's signed-off whole runs. The whole run holds the
preload of every statistics entry over AXI4-Lite and idle time, in which
the gated macros draw little.

===============  ==================  ==================  =================
Level            Window, 1.4 / 1.5   Whole run, 1.4      Whole run, 1.5
===============  ==================  ==================  =================
Slice            69.44 / 57.06 mW    58.77 mW            35.07 mW
Top              407.44 / 334.74 mW  360.01 mW           240.77 mW
===============  ==================  ==================  =================

6. Views and sign-off
=====================

The first whole top run failed one item of ``routing``:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M5: 8 in .../routing/violations.txt: _03552_ and
   inst:u_slice0 at 130.791 195.180 um, _03605_ and inst:u_slice0 at 41.223
   195.180 um, _03636_ and inst:u_slice1 at 314.823 195.180 um and 5 more

These are the end-of-line keep-outs that the pin windows' slivers leave
beside the north slices' pins, which the speed grade and the derivative
met too. The release's slice views now drop them as theirs do (35
slivers), and the top, laid out again on those views, routes clean. The
slice's layout is unchanged by it. Both whole runs with --record then gave
SIGNOFF PASS. The table below gives their figures beside release 1.4's.

================================  ==================  ==================
Figure                            ``ctn_slice_lp``    ``tobago_ctn_lp``
                                  (1.4)               (1.4)
================================  ==================  ==================
Verdict                           PASS (PASS)         PASS (PASS)
Setup at SS                       +41.5 ps (+27.1)    +48.5 ps (+64.2)
Hold at FF                        +10.3 ps (+10.1)    +12.2 ps (+12.7)
Port skew                         10.5 ps (7.6)       20.6 ps (11.6)
Clock skew                        18.6 ps             27.9 ps
IR drop                           0.44% (0.30%)       1.88% (1.95%)
Power in the window               57.06 mW (69.44)    334.74 mW (407.44)
Die area                          13,225 um2          97,116 um2
Coverage, lines and branches      100%, 100%          100%, 100%
Mutants with extra benches        30/30, 20/20        30/30, 20/20
DRC, LVS, routing markers         0, clean, 0         0, clean, 0
================================  ==================  ==================

The slice's one mutant set aside is a lane stage gate held open, which
changes no port; the top's five set aside or proved equivalent are in
release 1.0's code. The drop is taken at the power of the workload's
window here, where the slice's rows draw 11.6 mW of cell power against
1.2 mW over the whole run, and release 1.4's was taken at its whole run's
power. The slice's drop rose from 0.30% to 0.44%, within its 0.75%
limit, and the top's fell from 1.95% to 1.88%.

7. Read loads, clock edges and mutants
======================================

Review finding P1 asks for the read loads to be checked where read and
load are both visible. ``make lp-late-load-faults`` makes one copy of the
release's sources for each of the five assertions, in which that register
loads exactly one cycle late, and runs the top bench on each with its
assertions. The copy as it is passed the workload and stats runs with no
assertion message, and each late copy fired its own assertion:

.. code-block:: text

   l2_loads_after_read, +test=workload: [189391000] %Error: norm_lane.sv:135:
     Assertion failed in tobago_ctn_tb.dut.u_slice0.gen_lane[0].u_lane.l2_loads_after_read
   st_rdata_loads_after_read, +test=stats: [1627000] %Error: stat_banks.sv:97:
     Assertion failed in tobago_ctn_tb.dut.u_slice0.u_banks.st_rdata_loads_after_read
   select_low_after_read, +test=workload: [192187000] %Error: tile_reader.sv:142:
     Assertion failed in tobago_ctn_tb.dut.u_tile_reader.select_low_after_read
   select_high_after_read, +test=workload: [195828000] %Error: tile_reader.sv:147:
     Assertion failed in tobago_ctn_tb.dut.u_tile_reader.select_high_after_read
   transpose_loads_after_read, +test=workload: [192187000] %Error: tile_reader.sv:152:
     Assertion failed in tobago_ctn_tb.dut.u_tile_reader.transpose_loads_after_read

The first sign-off run of the slice failed its coverage run of the slice
bench's reset test on ``st_rdata_loads_after_read``: a reset in the cycle
after an access read clears ``st_capture`` while the sampled ``st_read``
is still 1. Every assertion now takes its past term only outside reset.

The macro clock watch (``tb/macro_clock_watch.sv``) is bound into both
SRAM models and takes each level's own ``clk`` port as its reference. An
access is a rising edge at which the macro's chip enable is 1, and every
macro clock edge must fall at an access. It runs as an extra bench of both
configurations, and in ``make lp-clock-watch-rtl`` and
``make lp-clock-watch-netlist`` on the release's RTL and on both final
netlists, where it found all 40 macros and the same access counts
(workload 278,784, stats 2,397, resets 317,567, framing 420,272, gaps
143,648). ``make lp-clock-watch-faults`` shows it failing on bank 5's
enable stuck at 1 ("rose with no access", cycle 5) and lost ("did not rise
at an access", cycle 1,949), and on ``u_ct_h1_t2``'s enable stuck at 1
(cycle 3) and lost (cycle 219,212); ``make lp-clock-watch-ungated`` shows
it failing on release 1.4's netlists, and ``make lp-clock-watch-cases`` on
each of its failure paths in a small case design. A hold write from a
blocked lane write was seen only by the framing and gaps runs when the
term was dropped from the gate's enable, which is why both are in its
set.

``make lp-patch-mutants`` makes one mutant for each changed line or
operator of ``lp/rtl.patch`` and runs the top bench on it, alone and with
the watch and a check that every core reset clears the tile data
(``tests/cases/lp_tile_reset_check.sv``) bound in, on the stats, workload,
stream and resets runs. 38 of 41 mutants were caught, in 119 s. The three
left have a gate's test enable tied low (one for each kind of gate), which
acts in scan shift only, and the top bench never shifts; they are listed
with that reason. The transpose gate's reset term lost survived the bench
and the watch, since only the tile data while no tile is valid shows it,
and the reset check was written for it and catches it. The locked bench
alone catches 16 of the 41, so the release's gating rests on the watch.
With the late loads' assertions left out of the build, all five late
copies still fail the bench on data, so with this traffic the assertions
are not the only guard of these loads. The four-state simulator reports a
failed assertion and goes on, so the project's verdicts on its runs also
fail on that report.

8. Own checks
=============

``make lp-checks`` ran on the release's layouts, and every check passed.
The table below gives its figures.

================================  ==============================================
Check                             Result
================================  ==============================================
Equivalence, routed slice         EQUIVALENT to the release's RTL (scan_en = 0)
Equivalence, routed top           EQUIVALENT, with the slices as boxes
Scan shift                        4 of 4 chains (2,516 flops), 24 of 24 (13,596)
Four-state runs                   RTL and netlists, every control output known
Flat timing, both levels          +32.3 ps setup at SS, +10.8 ps hold at FF, in
                                  func and shift at every corner
SLVT share                        10.0% slice, 12.0% top (at most 32%)
Channels between slices           9.72 um (at most 10 um)
Floorplans                        utilization, macro pairs and keep-outs, pin
                                  sides, layers, chains, at both levels
Feed points                       match the routed grid at both levels
Benches on the release's RTL      12 top runs and 4 slice runs pass
                                  (``make lp-bench``)
================================  ==============================================

9. Release 1.5
==============

``signoff run --release`` gave SIGNOFF PASS on both configurations, with
the whole runs' records compared: ``ctn_slice_lp`` 29 passed, with 29 of
30 and 19 of 20 mutants caught by the top bench alone (the survivors are
release 1.0's run lock and ``st_issued`` reset, left to the slice bench),
and ``tobago_ctn_lp`` 30 passed, with 30 of 30 and 20 of 20.

``make SIGNOFF_JOBS=3 signoff-lp`` was run on commit bc41e87 in a fresh
clone with an empty build folder and an empty HOME. It rebuilt release
1.0's levels, the late change, the hold and the release from the sources,
the release's hand-off set with its own checks, and signed off the release
in the window, its whole runs and release 1.4's layouts in the window.
It gave SIGNOFF PASS at ``ctn_slice_lp``, ``tobago_ctn_lp``,
``ctn_slice_lp_run`` and ``ctn_slice_lp_base``, the power runs of the
top's whole run and baseline gave 240.77 and 407.43 mW as recorded, the
savings check and every own check of the release passed, including the
mutants of its lines, and it ended with exit status 0. It ran as two runs
of the same command: the first built every layout and was stopped after 12
minutes to lower its sign-off jobs from 8 a run to 3, and the second went
on from its stamps and took 105 minutes. The DEF, netlist and SPEF of release 1.0's, the late change's, the
hold's and the release's levels (28 files) were identical to those of the
recorded runs. ``make signoff`` of all fourteen configurations from a
clean checkout was not run for the release. It was run later on commit
c122b32 and passed (record "Hand-off: failure reports and make signoff").

10. Not checked
===============

The clock watch compares each macro's clock with its chip enable alone,
watches no register gate and assumes clocks without delay. The three
mutants that tie a gate's test enable low act in scan shift only, which
the top bench never enters; the scan shift check of section 8 shifts every
chain but reads no macro. The top's macro clocks lag the registers that
they talk to by 21 to 24 ps at sign-off, which its loops absorb, and no
useful-skew setting was tried. The DRC deck ran on one draw at each level
(36 of the slice's 144 windows, 202 of the top's 1,008). The tree setting
was judged from four trees of the slice and two of the top at placement;
its effect on the top's cells was measured in the window only together
with the rebuild that followed it. Every power and drop figure rests on
the SRAMs' typical-only views and stated power and is an estimate.
