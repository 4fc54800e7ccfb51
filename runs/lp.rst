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

2. Trial through placement
==========================

The trial was judged at placement, where the clocks are still ideal, and
after the tree repair, with release 1.0's databases standing for release
1.4's (the hold changed wires only). ``make lp-paths`` and
``make lp-base-stage-paths`` give the figures, from ``lp/paths.tcl``, and
``lp/stage_table.py`` sets them side by side. The table below gives the
slice.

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
=========  ========================================  ==============================  ==============================

The table below gives the top. At placement the corner-turn write bus
misses hold by 11.2 ps with ideal clocks (release 1.0: 8.3 ps), which the
tree repair mends. The gates' enables keep over 100 ps at every stage, so
the gate's earlier clock costs nothing.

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
=========  =========================================  ===============================  ===============================

The gated macro clocks arrive within 9 ps of the registers that take their
read data in the slice, and 12 to 14 ps after them at the top, where the
gate's own delay comes on top of the tree. That is early enough for the
loops, which keep 105 ps (half select) to 367 ps (corner-turn read) of
setup at the top and 168 to 218 ps in the slice once routed.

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
