==========
Runs
==========

1. Table of runs
================

Each row is one run of the flow at full size, with the figures of its last
stage. Setup is at SS (0.63 V, 100 C) with OCV and uncertainty, hold at FF.
Placed rows time placement estimates with ideal clocks, tree and
global-route rows estimates with the built tree, and routed rows extracted
wires, each corner in a session of its own. Overflow is the global placer's
final figure on placed rows and the count of overflowing global-route edges
after it. DRC is the router's count of markers after its last route. Area is
the standard-cell area, with taps on placed rows and without taps and fill
on routed rows, as sign-off counts it, and leaves out macros and slices.

=====================  ==============  =============  ========  ========  =============  ========  ========  ===============
Run                    Level           Stage          WNS (ps)  TNS (ps)  Hold WNS (ps)  Overflow  DRC       Cell area (um2)
=====================  ==============  =============  ========  ========  =============  ========  ========  ===============
First placement        ``ctn_slice``   placed         +14.7     0.0       +1.3           0.100     none yet  1,808
First placement        ``tobago_ctn``  placed         -8.5      -8.5      -5.6           0.099     none yet  2,685
Rebuild                ``tobago_ctn``  placed         -28.6     -44.1     -11.8          0.100     none yet  2,794
Clocks alone           ``tobago_ctn``  tree           -29.7     -29.7     -15.4          n/a       none yet  not taken
Clock family           ``tobago_ctn``  global route   -1.7      -1.7      +10.4          13        none yet  not taken
Tile region            ``tobago_ctn``  global route   +38.7     0.0       +10.1          3         none yet  not taken
Pins clear of straps   ``tobago_ctn``  global route   +12.2     0.0       +9.9           0         none yet  not taken
Estimates untuned      ``tobago_ctn``  routed         +10.2     0.0       +2.7           0         0         3,430.4
First route            ``ctn_slice``   routed         +28.0     0.0       +10.1          0         0         1,998.3
First route            ``tobago_ctn``  routed         +47.0     0.0       +13.7          0         0         3,107.0
Bump grid              ``tobago_ctn``  routed         +55.7     0.0       +12.4          0         0         3,198.2
Reset bypass           ``tobago_ctn``  routed         +25.3     0.0       +12.1          0         0         3,163.8
Drain region           ``tobago_ctn``  routed         +56.8     0.0       +12.6          2         0         3,259.0
Drain region, 0.58     ``tobago_ctn``  routed         +47.4     0.0       +12.0          2         0         3,150.7
Late change            ``ctn_slice``   routed ECO     +20.3     0.0       +10.1          n/a       0         1,999.9
Late change            ``tobago_ctn``  routed ECO     +56.8     0.0       +12.6          n/a       0         3,259.0
Compact trial          ``ctn_slice``   placed         +17.4     0.0       -0.5           0.099     none yet  1,803
Compact first route    ``ctn_slice``   routed         +14.3     0.0       +10.1          0         0         1,991.8
Compact placed         ``tobago_ctn``  placed         +13.2     0.0       -10.1          0.099     none yet  2,636
Compact first route    ``tobago_ctn``  routed         +6.7      0.0       +13.5          1         2         3,404.8
Compact clusters 32    ``tobago_ctn``  routed         +49.0     0.0       +12.7          unread    0         not taken
Compact clusters 40    ``tobago_ctn``  routed         +20.9     0.0       not taken      unread    0         not taken
Compact clusters 48    ``tobago_ctn``  routed         +35.1     0.0       +13.4          13        0         3,355.0
Released at 0.8 ns     ``ctn_slice``   routed, timed  -68.6     -3,064.5  +10.1 flat     n/a       0         1,999.9
Released at 0.8 ns     ``tobago_ctn``  routed, timed  -32.1     -974.8    +10.1 flat     n/a       0         3,259.0
Speed first route      ``ctn_slice``   routed         +39.9     0.0       +10.4          7         0         1,993.7
Speed first route      ``tobago_ctn``  routed         +13.8     0.0       +13.1          unread    0         3,238.1
Speed M7 straps        ``tobago_ctn``  routed         -13.6     unread    not taken      unread    0         not taken
Speed clock gates      ``tobago_ctn``  routed         +15.6     0.0       +13.5          unread    0         not taken
Speed detector region  ``tobago_ctn``  routed         +20.4     0.0       +8.8           1         0         3,331.7
RF trial, 3.736 gaps   ``ctn_slice``   placed         +29.2     0.0       +1.3           0.100     none yet  1,790
RF trial, 3.736 gaps   ``ctn_slice``   routed         unread    unread    unread         0         2,216     not taken
RF 4.06 gaps           ``ctn_slice``   routed         +40.6     0.0       +10.3          0         0         not taken
RF placed, 239 rows    ``ctn_slice``   placed         +14.0     0.0       -0.6           0.099     none yet  1,792
RF routed, 239 rows    ``ctn_slice``   routed         +22.0     0.0       +5.0           0         0         1,994.5
RF routed              ``tobago_ctn``  routed         +6.5      0.0       +13.2          0         0         3,212.1
RF slices closed       ``tobago_ctn``  routed         +9.1      0.0       +12.4          0         0         3,203.1
Hold, flop taps        ``ctn_slice``   global ECO     --        --        not taken      n/a       none yet  not taken
Hold, buffered taps    ``ctn_slice``   routed ECO     +20.3     0.0       +10.1          n/a       0         1,999.9
Hold, new views        ``tobago_ctn``  routed, timed  +56.6     0.0       +12.6          n/a       0         3,259.0
LP gates placed        ``ctn_slice``   placed         +13.9     0.0       +2.1           0.099     none yet  1,806.5
LP gates placed        ``tobago_ctn``  placed         +14.7     0.0       -11.2          0.096     none yet  not taken
LP load ratio 0.9      ``ctn_slice``   routed         +35.0     0.0       +10.8          1         0         1,982.2
LP default tree        ``tobago_ctn``  routed         +24.9     0.0       +14.1          n/a       0         not taken
LP load ratio 0.9      ``tobago_ctn``  routed         +52.4     0.0       +13.2          n/a       0         not taken
LP views trimmed       ``tobago_ctn``  routed         +40.4     0.0       +12.0          2         0         3,085.4
Rebuild 1.0 closed     ``ctn_slice``   sign-off       +36.2     0.0       +10.1          n/a       0         1,998.3
Rebuild 1.0 closed     ``tobago_ctn``  sign-off       +64.2     0.0       +12.7          n/a       0         3,259.0
Rebuild 1.0 ECO        ``ctn_slice``   sign-off       +27.2     0.0       +10.1          n/a       0         1,999.9
Rebuild 1.0 ECO        ``tobago_ctn``  sign-off       +64.2     0.0       +12.7          n/a       0         3,259.0
Rebuild 1.1            ``ctn_slice``   sign-off       +19.3     0.0       +9.5           n/a       0         1,991.8
Rebuild 1.1            ``tobago_ctn``  sign-off       +37.8     0.0       +12.6          n/a       0         3,355.0
Rebuild 1.2            ``ctn_slice``   sign-off       +40.9     0.0       +10.0          n/a       0         1,993.7
Rebuild 1.2            ``tobago_ctn``  sign-off       +24.1     0.0       +9.4           n/a       0         3,331.7
Rebuild 1.3            ``ctn_slice``   sign-off       +27.6     0.0       +6.8           n/a       0         1,994.5
Rebuild 1.3            ``tobago_ctn``  sign-off       +16.9     0.0       +10.7          n/a       0         3,203.1
Rebuild 1.4            ``ctn_slice``   sign-off       +27.1     0.0       +10.1          n/a       0         1,999.9
Rebuild 1.4            ``tobago_ctn``  sign-off       +64.2     0.0       +12.7          n/a       0         3,259.0
Rebuild 1.5            ``ctn_slice``   sign-off       +41.5     0.0       +10.3          n/a       0         1,982.2
Rebuild 1.5            ``tobago_ctn``  sign-off       +48.5     0.0       +12.2          n/a       0         3,085.4
Flag flops, nearest    ``ctn_slice``   routed ECO     +20.3     0.0       -1.9           n/a       0         2,002.8
Flag flops on leaf     ``ctn_slice``   routed ECO     +20.3     0.0       +6.4           n/a       0         2,002.8
Masks 1.0 closed       ``tobago_ctn``  sign-off       +61.2     0.0       +10.5          n/a       0         3,218.1
Masks 1.0 ECO          ``ctn_slice``   sign-off       +27.2     0.0       +5.0           n/a       0         2,002.8
Masks 1.0 ECO          ``tobago_ctn``  sign-off       +61.2     0.0       +10.5          n/a       0         3,218.1
Masks 1.1              ``tobago_ctn``  sign-off       +31.6     0.0       +14.1          n/a       0         3,194.3
Masks 1.2              ``tobago_ctn``  sign-off       +71.1     0.0       +13.0          n/a       0         3,024.7
Masks 1.3              ``tobago_ctn``  sign-off       +59.0     0.0       +9.6           n/a       0         3,174.6
Masks 1.4              ``ctn_slice``   sign-off       +27.3     0.0       +4.7           n/a       0         2,002.8
Masks 1.4              ``tobago_ctn``  sign-off       +61.2     0.0       +10.5          n/a       0         3,218.1
Masks 1.5              ``tobago_ctn``  sign-off       +52.3     0.0       +12.1          n/a       0         3,132.8
=====================  ==============  =============  ========  ========  =============  ========  ========  ===============

2. Records
==========

The record "First placement of both levels" derives the outlines and lists
the worst paths of the placed rows. The rebuild of the top took the newer
top RTL and slice views with a typical corner. The record "First route of
both levels" gives the clock trees, the fixes between the rows from "Clocks
alone" to "First route", and the routed results with sign-off's figures.

The records "First sign-off of the slice" and "First sign-off of the top"
give the whole sign-off runs of the routed levels. The slice signed off
(SIGNOFF PASS), and the top failed only its IR drop and its record. The
record "Power grid for the planned bump feed" gives the grid study and the
layout of the "Bump grid" row, which met the top's IR limit. The record of
the top's sign-off also gives the crossing check that the newer sign-off
command made, the reset bypass of the "Reset bypass" row that it called
for, and the whole runs of both levels on that layout.

The record "Closure: outline goals and release bars" gives the rows "Drain
region" (the committed top, and a second placement at a density of 0.58),
the whole and release runs of the closed design, the further DRC draws and
the new tests. The record "Late change on the closed design" gives the two
ECO rows, whose top row is the closed top with the new slice views.

The record "Compact derivative: trial and runs" gives the compact rows:
the slice's trial at 238 rows, the top at its derived spine, the leaf
cluster bounds of its clock tree, the route repair and the sign-off of
both derivative levels. The compact top's routed rows after the first
include the route repair of the slice pins' two markers, and "Compact
clusters 32" is the layout with the trimmed slice views whose port skew
failed sign-off. "Unread" marks a figure whose log was overwritten by the
next run before it was read. The compact slice's rows are its level ``ctn_slice``
at the compact outline (configuration ``ctn_slice_compact``), and so for
the top. The pictures ``ctn_slice_compact_layout.png``,
``tobago_ctn_compact_layout.png`` and ``tobago_ctn_compact_grid.png``
show the derivative, and ``ctn_slice_compact_congestion.png`` the trial's
congestion estimate.

The record "Speed grade at 1.25 GHz: runs" gives the speed rows: the late
change's layouts timed at 0.8 ns by analysis alone ("routed, timed", whose
hold is flat timing's at FF), the first layouts at 0.8 ns, the denser M7
straps over the slices, the clock gates of the top's port paths and the
detector's region, and the sign-off of both speed grade levels. The speed
rows' levels are built at the speed grade's configurations
(``ctn_slice_1250``, ``tobago_ctn_1250``). The pictures
``ctn_slice_1250_layout.png``, ``tobago_ctn_1250_layout.png``,
``tobago_ctn_1250_grid.png`` and the two drop maps show the speed grade.

The record "Register-file derivative: runs" gives the RF rows: the trial
at the planned 3.736 um gaps (level ``ctn_slice_rf_trial``), the chosen row
of 4.06 um gaps at 240 rows and at the outline's 239 rows, and the top
before and after M2 to M4 were closed over its slices. The
RF rows' levels are built at the derivative's configurations
(``ctn_slice_rf``, ``tobago_ctn_rf``). The pictures
``ctn_slice_rf_layout.png``, ``tobago_ctn_rf_layout.png``, the two
congestion maps of the trial and the two drop maps show the derivative.

The record "Statistics hold" gives the hold's rows on release 1.0's routed
databases after the late change (configurations ``ctn_slice_metal`` and
``tobago_ctn_metal``): the first edit, whose taps on the shift flops' own
nets slowed the variance shift path at the global routes, the edit with
buffered taps that was kept, and the unedited top timed with the new
slice views. The picture ``ctn_slice_metal_edit.png`` shows the nets that
the edit touched.

The record "Power recovery" gives the LP rows, at the release's
configurations (``ctn_slice_lp``, ``tobago_ctn_lp``): both levels placed
with each macro's gate beside its clock pin, the slice routed with the
looser slew aim of its tree, and the top with the default tree, with the
looser aim, and on the slice views that drop the pin windows' slivers,
which is the layout released. The pictures ``ctn_slice_lp_gates.png`` and
``tobago_ctn_lp_gates.png`` show the gates and the gated clock wires.

The record "Hand-off: failure reports and make signoff" gives the rebuild
rows: ``make signoff`` of commit c122b32 from a clean checkout, which
rebuilt every level of releases 1.0 to 1.5. Their figures are sign-off's
own (setup at SS with OCV, hold at FF, the router's markers and the cell
area that sign-off counts), for layouts identical to those of each
release's recorded runs.

The record "Reset masks and full scan" gives the rows of commit c7b9896:
the late change's slice edit with the clip flag's scan flops stitched into
the nearest chain link and into the nearest link on their clock leaf, and
the sign-off runs of every level that the port masks of the resets or the
new edit changed. Their figures are sign-off's own. The pictures of the
tops and of the hold's edit were drawn again from those layouts.

The pictures ``ctn_slice_layout.png`` and ``tobago_ctn_layout.png`` show the
floorplans of the routed levels: the slices with their orientation, the
SRAMs with their pin edges, the spine's cells and the pins by edge. The
picture ``tobago_ctn_grid.png`` shows the top's grid above M6. They are
written by ``scripts/layout_picture.py`` from the final DEF files (``make
pictures``).
