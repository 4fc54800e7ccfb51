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
