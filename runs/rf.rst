=================================
Register-file derivative: runs
=================================

1. Trial of the pin gaps
========================

The slice was laid out at release 1.0's width twice (``make rf-trial``):
at the planned row of 3.736 um gaps and 1.468 um joins, centred on the die
(level ``ctn_slice_rf_trial``, 240 rows), and at the chosen row. Both ran
from the derivative's patched sources with the M5 strap pitch over the
macros fixed first (2.16 um, release 1.0's), through global and detailed
routing. The first trial runs had also shown the placement repair splitting
each mask tie into 64 cells (1,011 added), which crowded the gaps' feet.
The ties are now kept from every repair (flow/common.tcl, ``kept_cells``),
and both rows below were run with them kept.

The table below gives each row's figures.

===============================  ======================  ======================
Figure                           Planned row             Chosen row
===============================  ======================  ======================
Gap, join                        3.736, 1.468 um         4.06, 0.82 um
Pair pitch                       21.924 um               21.6 um (50 x 0.432)
Placed cells                     1,789.8 um2             1,793.7 um2 (240 rows)
Placed setup WNS, slow           +29.2 ps                +24.8 ps
Read select, placed (lane 0, 1)  +236.4, +285.8 ps       +240.3, +287.9 ps
First routes' overflow           1,692 edges             1,711 edges
Global route, final overflow     0                       0
Gcells over 100% (guides)        200 of 34,465           163 of 34,465
Markers after detailed routing   2,216                   0
===============================  ======================  ======================

The read select is the worst path out of the register files' read data in
either lane. It ends at the access port's ``st_rdata`` capture, and every
lane path from the files has more slack. The release's bank reads had
+220.0 ps at placement, so the eight-way select needs no register in front
of it.

The gaps did not overflow. Each carries 210 to 246 signal nets (213 to
232 in the chosen row), two tie trunks and four clock nets against 104 free
M3 and 72 to 78 free M5 tracks at 3.736 um (113 and 79 at 4.06 um), and the nets leave on M5 and M6 over
the macros, where 300 M5 tracks a pair are free of the macro straps
(``rf/gap_tracks.py``). The busiest gcell at a macro foot reads 107% on M3
in the planned row and 100% in the chosen one. The congestion maps are
``runs/ctn_slice_rf_trial_congestion.png`` and
``runs/ctn_slice_rf_congestion.png``.

The markers of the planned row were pin access, not tracks. They lay at six
of the sixteen pin edges, all on M4 (1,073 spacing, 354 end-of-line, 264
end-of-line keep-out and 253 shorts), each between a signal via onto a
macro pin and the macro's own M4 supply pins, which start 24 nm inside the
pin edge. The pair pitch of 21.924 um is not a multiple of the 0.048 um M5
track pitch, so the track phase at the pin edges moves by 12 nm a pair. The
six failing edges were those with a track centred 12 to 24 nm inside the
pin, which puts the via's M4 enclosure beside the supply pins.

A row on a 0.432 um step (joins of 1.144 um) gave every macro one phase and
left 1 to 4 markers at ``wdata_in[61]`` of R0 macros, whose pin lies 24 nm
below an M4 supply pin. Rerouting the marked net left it open. The chosen
row shifts each R0 macro by a further 0.324 um against its MY partner, so
that its track runs along the outer side of its pins, with 4.06 um gaps
and 0.82 um joins on the same 21.6 um pair pitch. That row routed with no
marker, at the slice's width, so no wider fallback was taken (R4).

2. Outlines
===========

The slice's height follows from the chosen row's placed cells at 56%:
(4,494.3 + 1,793.7) / 0.56 / 174.312 = 64.42 um, so 239 rows, 64.53 um and
11,248.3 um2 (specification, section 18.5). The top keeps release 1.0's
spine of 119.07 um and is 358.614 x 248.13 um, 88,982.9 um2. Both outlines
stay within the ceilings of 11,500 and 92,000 um2. The floorplan check of
the placed slice reads a utilization of 0.559.

3. Fixes by class
=================

Four classes of fault were met between the first placement and a clean
sign-off, each fixed at its cause.

Mask ties. The placement repair split each macro's 64-load mask tie into a
tree of tie cells (1,011 added at the slice), which filled the gaps' feet
with cells. Flags set on the tie cells when they were placed did not reach
the later stages, since the stages that edit a DEF drop them. Each stage
now marks the level's kept cells and their nets as untouchable when it
loads the design (``kept_cells``), and the slice keeps its 16 ties. The
first routes' overflow fell from 5,965 to 1,931 edges.

Track phase. At the planned joins the router's vias onto six macros' pins
met the macros' M4 supply pins (section 1). Every macro now stands a
multiple of 0.432 um from the first, which the floorplan check holds.

Pin access at ``wdata_in[61]``. On a uniform phase with 3.736 um gaps the
router left 1 to 4 markers at this pin of one R0 macro or another, and a
reroute of the marked net left it open. The R0 macros' phase was moved by
0.324 um (gaps of 4.06 um, joins of 0.82 um), after which the slice and the
top route with no marker. A route repair stage after fill
(``compact/route_repair.tcl``) stays in the slice's flow and found no net
to repair.

The table below gives the routed slice at each step, from the flow's own
reports.

===================================  ==========  ==========  =========
Row                                  Setup (ps)  Hold (ps)   Markers
===================================  ==========  ==========  =========
3.736 / 1.468 um, ties split         n/a         n/a         2,329
3.736 / 1.144 um, ties split         n/a         n/a         3
3.736 / 1.144 um, ties kept          +42.5       +9.5        3
4.06 / 0.82 um, 240 rows             +40.6       +10.3       0
4.06 / 0.82 um, 239 rows (chosen)    +22.0       +5.0        0
===================================  ==========  ==========  =========

At 239 rows the slice's worst path is the mean update of lane 0, from
``ewma_shift_l3`` to ``mean_next_l4[29]``, the same loop that limits
releases 1.0 and 1.1.

Vias at the slices' pins. The top's first whole sign-off run failed its DRC
alone, with seven V4 spacing markers in the drawn windows, all at the pins
of the south-east slice:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1287 s
         fail rule/V4.S.1-2-3: 7 of 'Min. spacing between V4 : 33nm' at (188.08, 64.45) in
         tobago_ctn, (188.75, 64.45) in tobago_ctn, (189.04, 64.45) in tobago_ctn and 4 more

The slice's abstract leaves a band of 1 um along its edges open, in which
the pins keep their shapes. The top's router reached the M5 pins there from
M4, with 309 V4 inside the four slices' outlines, and these met the slice's
own V4 onto the same pins, which the abstract does not show. The top now
closes M2 to M4 over every slice before its global route
(``rf/slice_bands.tcl``). The routed top then has no via below V5 inside a
slice, and its V5 stand at least 152 nm from the slice's V5 near the pin
edge. Setup in the flow went from +6.5 to +9.1 ps and hold from +13.2 to
+12.4 ps, with no router marker.

The released tops reach their slices' pins from M4 in the same way. In the
routed tops of releases 1.0, 1.1 and 1.2 every top V4 stands at least 97 nm
(centre to centre) from the slice's own V4 at the pin edge, against a cut of
24 nm and a rule of 33 nm, so their flows were left as they are. The
register-file slice is 64.53 um tall, so at the south slices' pin edge the
top's nearest M4 track lies 54 nm inside the slice, where its V4 came within
6 nm of the slice's own V4 onto the same pin. At release 1.0's 75.87 um
that track lies 30 nm outside the edge.

4. Power and drop
=================

Sign-off takes each macro's Liberty power at the top bench's workload and
adds the stated power. The register files' clock gates hold each port
still except in its own accesses, so their Liberty power is 2.9 mW a slice
(0.18 mW a file, of which 0.13 mW is leakage), against about 6 mW a file
for an ungated pair of clock pins. The table below gives the power of both
levels beside release 1.0's. Every figure that touches a macro is an
estimate, since the macros' views are typical only.

===================================  ============  ============
Item                                 Release 1.0   Derivative
===================================  ============  ============
Slice: statistics macros, Liberty    n/a           2.9 mW
Slice: statistics macros, stated     32.0 mW       32.0 mW
Slice: cells                         n/a           1.3 mW
Slice: total                         58.8 mW       36.2 mW
Top: four slices                     n/a           144.9 mW
Top: corner-turn SRAMs, Liberty      n/a           25.2 mW
Top: corner-turn SRAMs, stated       96.0 mW       96.0 mW
Top: cells                           n/a           3.6 mW
Top: total                           360.0 mW      269.7 mW
===================================  ============  ============

The slice's own drop is 0.22% (VDD) with its 384 feed points, derived again
from the routed top's M7 crossings, against 0.75%. The top drops 1.30%
(VDD) and 1.20% (VSS) from its bumps, against 2.25%. The drop maps are
``runs/ctn_slice_rf_drop.png`` and ``runs/tobago_ctn_rf_drop.png``.

5. Sign-off
===========

Both configurations were run whole with --record, the slice on its layout
built at commit 192c81d and the top on its layout built at commit 89bf552.
Both gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS ctn_slice_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tobago_ctn_rf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table below gives their main figures.

===============================  ============  ============
Figure                           Slice         Top
===============================  ============  ============
Die area (ceiling)               11,248 um2    88,983 um2
                                 (11,500)      (92,000)
Setup at SS                      +27.6 ps      +16.9 ps
Hold at FF                       +6.8 ps       +10.7 ps
Port skew (bound 44.4 ps)        13.3 ps       25.8 ps
IR drop                          0.22%         1.30%
Power                            36.2 mW       269.7 mW
Mutants, all and control         29/30, 19/20  29/30, 20/20
Coverage, lines and branches     100%, 100%    100%, 100%
===============================  ============  ============

The slice's mutants count its extra benches, the locked slice bench and the
derivative's own (``tb/ctn_slice_rf_tb.sv``). Its release run, which counts
the top bench alone, passed the bars at 28 of 30 and 18 of 20. The
survivors there are the lanes' clock gate enable (``valid[9]`` stuck high),
the reset of ``st_issued`` and the run lock, which release 1.0 also leaves
to the slice bench, and one file's read enable stuck high
(``stat_banks.sv``, line 179). The last changes no port: the extra read is
of a file that the read select does not pick, and the access port's reads
and writes never fall on one edge. It does clock a file in a cycle in which
nothing reads it, which the bench now checks (section 8). The top's one
survivor is of the same kind, a read decode bit of one slice's file.

The DRC deck samples its windows. Two more draws of the slice (``--seed
2`` and ``3``) and one of the top (``--seed 2``) found no judged marker, so
three draws cover 59 of the slice's 126 windows and two cover 276 of the
top's 900 (``scripts/drc_windows.py``).

6. Release bars
===============

``signoff run --release`` was run on both configurations, each with its own
folder, on the same layouts. Both gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS ctn_slice_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_rf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's release run counts the top bench alone and caught 28 of 30 and
18 of 20 drawn mutants. The top's caught 29 of 30 and 20 of 20, its one
survivor a read decode bit of one slice's file, which changes no port.

7. Release 1.3
==============

``make signoff`` was run in a fresh clone of commit 14c8cae, with an empty
build folder and an empty HOME. It rebuilt releases 1.0 to 1.2 and the
derivative from the sources, signed off all ten configurations and ran the
own checks of every set, in 168 minutes, and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS ctn_slice_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_rf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The eight other configurations gave SIGNOFF PASS as well. The DEF, GDS,
netlist and SPEF of releases 1.0 to 1.2 (32 files) were identical to those
built before the derivative's shared settings were added, and the
derivative's eight files to those of its recorded runs.

8. Read and write clock checks
==============================

The survivor "read enable of one file stuck high" changes no port, but
the specification (section 18.3) clocks a file's read port only in a
cycle in which a lane or the access port reads that file, so a bench can
see it. The derivative's bench (``tb/ctn_slice_rf_tb.sv``) binds a watcher
to every register file, counts the edges of its ``rclk`` pin, and expects
one edge a cycle after each lane read (file 8l + e[2:0] of a valid sample)
and each accepted access read, and none at any other time. It fails where
the watchers do not find all 16 files, so that a netlist whose macro names
it cannot read does not pass unseen.

``make rf-read-enable-fault`` runs the bench's three runs on the sources
and on a copy with file 12's read enable stuck at 1. The sources pass with
no misplaced edge in 41,136, 11,112 and 12,395 edges, and each faulty run
stops at cycle 10:

.. code-block:: text

   ERROR cycle 10: read clock of file 12 rose with no read of the file

The slice's mutants were counted again with its extra benches
(``signoff run signoff/ctn_slice_rf.toml --only lock,design,bench,mutants``
on the sources of commit 3c73843):

===============================  ============  ============
Draw                             Before        With the check
===============================  ============  ============
All modules                      29/30         29/30
Control logic                    19/20         20/20
===============================  ============  ============

The read decode mutant of that draw (``stat_banks.sv``, line 179, the
compare in ``read_hit`` stuck at 1) is now caught by the ``lanes`` run. The
one survivor is a lane stage clock gate held open (``valid[9]`` stuck at 1
at the gate of stage 10), which changes no port and which this check does
not watch. A release run counts the top bench alone, so there the read
enable survivor stays, as section 6 gives. The bench runs on the RTL in
sign-off's mutant runs, and sign-off's gate-level runs use the top bench
only.

The watcher now counts the edges of each file's ``wclk`` pin as well. The
bench expects one edge at the end of the cycle in which an accepted access
write reaches its file from the access write register, a cycle after the
request, and one at the end of each lane write-back, 11 cycles after the
sample. A clipped sample keeps its entry and writes nothing. Any other edge
fails the run, as does a file whose read or write clock never rose. The
write cycles are derived from the ports and the bench's own lane model,
not from the RTL's enables.

``make rf-write-enable-fault`` runs the three runs on the sources and on a
copy with file 5's write enable (``file_write``, which also enables the
file's write clock gate) stuck at 1. Each faulty run stops at cycle 10:

.. code-block:: text

   ERROR cycle 10: write clock of file 5 rose with no write of the file

That copy also writes file 5 in every cycle, which the data checks would
catch later. A copy with the enable of the write clock gate in
``regfile_128x64.sv`` tied to 1 clocks all 16 write ports and changes no
port. It passed the three runs of the bench without the write check, and
each run fails at cycle 10 with it.

``make rf-clock-watch-netlist`` runs the three runs on the routed slice
netlist (``final.v``). The bench's cell models cover only the cells that
the RTL names, so the kit's models are read instead, with every cell taken
as RVT. The watchers find all 16 files because the flat netlist keeps
``u_bank<N>`` in each macro's escaped name. The check passes only on exit
status 0, BENCH PASS, all 16 files watched and both clocks of every file
seen to rise. A copy of the netlist whose file 5 takes the slice clock on
its ``wclk`` pin fails at cycle 10 with the write clock message. Both
targets are prerequisites of ``make rf-checks``, and each took less than 3 s.

The table below gives the edges checked in each run. The sources and the
routed netlist gave the same counts, with no misplaced edge.

=============  ==========  ===========  ================
Run            Read edges  Write edges  Lane write-backs
=============  ==========  ===========  ================
files          41,136      8,368        0
back_to_back   11,112      8,728        0
lanes          12,395      4,925        2,874
=============  ==========  ===========  ================

The ``lanes`` run's 2,874 write-backs are its 4,200 lane samples less the
1,326 clipped. The mutant run above, repeated with both checks, again
caught 29 of 30 and 20 of 20, with the same lane stage gate surviving.

9. Benches on the RTL in CI, and faults of the write paths
===========================================================

CI (``make ci``, target ``ci-rf``) runs ``make rf-bench-faults``, which
first runs ``make rf-bench``: every run of the top bench (the 12 runs of
the derivative's ``design.json``) and of the slice's two extra benches (the
4 runs of the locked slice bench and the 3 of ``tb/ctn_slice_rf_tb.sv``, as
the slice's sign-off configuration lists them) on the derivative's sources,
in the four-state simulator with the RTL's assertions. Each run passes only
with status 0, no BENCH FAIL and BENCH PASS as its last line of its own
(``rf/bench_set.py``). All 19 runs passed.

The same 19 runs are then made on two copies of the sources, each with one
line of ``stat_banks.sv`` changed by a patch of ``tests/cases``, and each
copy must fail two named runs with a message of the bench's own, not only
an assertion of the RTL. The judge of the faults is also run on the
sources' passing logs, where it must fail, and one top run is made with a
firing assertion and the simulator's exit code dropped, where the run's
status must be 1.

==========================  ==========================  =============  ==========================================
Patch                       Line                        Runs failed    Named runs and first message
==========================  ==========================  =============  ==========================================
``rf_write_select_bits``    182: ``write_hit`` compares 13 of 19       ``top_workload``: tile of block 0 beam 0
                            entry bits [2:1] with the                  word 0 at cycle 216,185;
                            file's select                              ``ctn_slice_rf_tb_lanes``: write clock of
                                                                       file 2 rose with no write of the file, at
                                                                       cycle 4,139
``rf_access_load_or``       133: ``st_load`` is         19 of 19       ``top_workload``: tile of block 0 beam 0
                            (accept and write) or                      word 0 at cycle 216,185 (unknown code
                            (``st_addr`` names the                     bits); ``ctn_slice_rf_tb_files``: write
                            lane)                                      clock of file 7 rose with no write of
                                                                       the file, at cycle 12
==========================  ==========================  =============  ==========================================

Both faults show at the ports of ``tobago_ctn``: the workload run compares
every tile word with the model, and a wrong or unknown code fails it. The
first fault sends a lane's write-back of entry e to file e[2:1] of the lane,
so the entries of the other files keep their old statistics and some are
overwritten. It passes the six runs that make no lane write-back:
``top_stats``, ``ctn_slice_tb_access``, ``ctn_slice_tb_reset``,
``ctn_slice_rf_tb_files`` and ``ctn_slice_rf_tb_back_to_back`` take no lane
sample, and ``top_clears`` sets every sample to clip, and a clipped sample
writes nothing back. The second fault loads a lane's access write register
in every cycle, so that its write port takes the access row and word in
place of the lane's write-backs. The RTL's assertions fire as well in the
16 runs of the top bench and the locked slice bench: the read-meets-write
check in 15 of them, and the check that an access write never meets a lane
write-back in 12. The register-file bench's three runs stop at cycle 12 on
its write clock check before either fires.

The figures above are from ``make rf-bench-faults`` at commit 3815842,
which took about 2.6 minutes with 4 threads a run, one run at a time.
