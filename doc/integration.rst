.. ===========================================================================
.. integration.rst - Tobago-CTN notes for chip integration
.. ===========================================================================

==============================
Tobago-CTN integration notes
==============================

1 Clocks
========

``clk`` and ``axi_aclk`` must come from one clock controller, with every
rising edge of ``axi_aclk`` on a rising edge of ``clk``. The block times all
paths between them as synchronous, at one core period, and allows 25 ps of
skew between the two clock ports at every corner. The chip's clock tree
must hold the skew between the ports within that figure.

2 Resets
========

``rst_n`` must be held low for at least 16 ``clk`` cycles and
``axi_aresetn`` for at least 8 ``axi_aclk`` cycles, with both clocks
running. Either reset may be applied alone. The outcome of a transfer in
flight at a reset is given in the interface document (Tobago-CTN interface,
section 4).

3 Start-up
==========

The statistics SRAMs hold no defined value at power-up. Software must write
every entry of the statistics window before it first sets CTRL.RUN, and
the detector must start each time sample with ``det_sof``. The following
order is recommended:

1. Release both resets.
2. Write ALPHA and CLIP.
3. Write both words of every entry (8,192 entries, low word first).
4. Set CTRL.RUN.

4 Recovery of a frozen entry
============================

After the late change a clipped sample gives the zero code and does not
update its entry (Tobago-CTN design specification, section 11). An entry
whose samples all clip is then never updated again, for example a constant
channel whose variance has reached zero, or a step in level beyond the clip
level. A rising CLIPPED count with steady input levels points to such
entries, and their means and variances can be read in the statistics
window. Software recovers them as follows:

1. Clear CTRL.RUN and wait for STATUS.IDLE.
2. Write new statistics to the affected entries, with a mean near the
   channel's level and a variance that is not zero.
3. Set CTRL.RUN.

5 Physical
==========

The block is a hard macro of 358.6 x 270.8 um that routes signals to M7 and
power on M8 and M9. Its supply pins are the M9 straps, 1.6 um wide on a
5.2 um pitch with VDD and VSS alternating. Its supply is assumed to come
from flip-chip bumps on a 50 um pitch for each rail, in rows at y = 21.03,
135.41 and 249.78 um over the SRAM rows, the rails alternating every 25 um
in a row centred on the block, until the chip's bump map is known. The
static drop of 1.95% at the top and 0.30% in the slices holds for that
feed, and a bump map with fewer or farther bumps must be checked again.

The IR-drop limit of 3% a rail is shared between the levels: 2.25% for the
top's grid and 0.75% for the grid inside each slice, since the two drops
add.

6 Hand-off set
==============

``make`` builds the hand-off set of the design after the late change in
``build/handoff``. It holds the files below for each level, and the flat
timing reports of both levels together.

==========================  ================================================
File                        Content
==========================  ================================================
``LEVEL.gds``               layout, the slices' and the kit cells' included
``LEVEL.lef``               abstract with pins and obstructions
``LEVEL_slow.lib``,         timing views at SS, TT and FF, each written in
``_typical.lib``,           a session of its own from the extracted layout
``_fast.lib``
``LEVEL.v``                 routed netlist
``LEVEL.spef``              extracted parasitics
``LEVEL_func.sdc``,         constraints of the functional and scan shift
``LEVEL_shift.sdc``         modes, in ps and fF
``LEVEL.odb``               routed database after the late change
``slice_pins.rst``          the slice's pin order and port budgets
==========================  ================================================

The slice's pins all lie on the edge that faces the spine, in the order
that the document "Slice pin order and budgets" gives. Each slice port is
registered on both sides of the boundary, and its budget is 0.45 ns each
way against ``clk`` in the functional mode (Tobago-CTN design specification,
section 14). The SRAMs have typical-only timing views and no power model
beyond their Liberty, so every figure that touches them, the SRAMs' own
paths, the power and the IR drop, is an estimate.

7 Compact derivative
====================

The compact derivative is the design after the late change at smaller
outlines (Tobago-CTN design specification, section 16).
``make compact-handoff`` builds its hand-off set in
``build/handoff_compact``. It is release 1.0's set for the compact outlines
and holds the files of section 6 for each level, and the flat timing
reports of both levels together. The slice's pin order and port budgets
are given in ``slice_pins_compact.rst``, which scripts/slice_pins.py writes
from the compact slice's DEF in the format of "Slice pin order and
budgets".

The two sets are alternatives. They share the cell names ``ctn_slice`` and
``tobago_ctn``, and a tool that holds both can take a view from the wrong
set without any error, since every name and pin matches. Only one set may
be loaded, each view must be named by its path, and each set must be kept
in its own folder.

The slice's port budgets and pin order are those of release 1.0, 0.45 ns
each way against ``clk``, in the same order and span along the edge that
faces the spine. The slice is 64.26 um tall, and the top's M7 straps feed
it as in release 1.0. The feed points of its drop analysis are listed in
signoff/ctn_slice_compact.sources.toml. The block is a hard macro of
358.6 x 236.8 um with its bump rows at y = 21.04, 118.42 and 215.75 um,
and its grid, supply pins and IR shares are those of section 5.

Apart from these figures, sections 1 to 6 apply to the derivative
unchanged, the recovery of a frozen entry included.

8 Speed grade
=============

The speed grade runs the design after the late change with ``clk`` at
1.25 GHz (0.8 ns) and ``axi_aclk`` at 625 MHz (1.6 ns), divided by two from
``clk`` as in section 1 (Tobago-CTN design specification, section 17).
Its ports, pin order, latencies and register map are those of release 1.0,
and sections 1 to 4 apply with the shorter periods. The reset lengths of
section 2 count in cycles and stay as they are.

The top's outside delays are those of release 1.0 in absolute time, 0.36 ns
for ``det_*``, 0.45 ns for ``tile_*`` and 0.89 ns for ``s_axi_*``, so the
chip's side must meet them at the shorter period. The slice's port budget
is 0.40 ns each way against ``clk``. The 25 ps between the two clock ports
of section 1 stands.

``make speed-handoff`` builds its hand-off set in ``build/handoff_1250``,
with the files of section 6 for each level, the flat timing reports at
0.8 ns, and the slice's pin order and budgets in ``slice_pins_1250.rst``.
The SDC of each mode is written with the speed grade's periods. The
outlines, bump rows, supply pins and IR shares are those of section 5. The
top's M7 straps over the slices stand at a pitch of 2.7 um outside the
columns below the south pins, and the feed points of the slice's drop
analysis are listed in signoff/ctn_slice_1250.sources.toml.

The speed grade's set shares the cell names ``ctn_slice`` and
``tobago_ctn`` with release 1.0's and the derivative's, and is an
alternative to them. As in section 7, only one set may be loaded, and
each view must be named by its path.

9 Register-file derivative
==========================

The register-file derivative runs the design after the late change with
each slice's statistics in sixteen two-port register files (Tobago-CTN
design specification, section 18). Its clocks, ports, pin order, latencies,
register map and port budgets are those of release 1.0, and sections 1 to
4 apply unchanged. The slice's port budget is 0.45 ns each way against
``clk``.

The outlines are smaller than release 1.0's. The slice is a hard macro of
174.312 x 64.53 um with its pins on the edge that faces the spine, in
release 1.0's order and span (doc/slice_pins_rf.rst). The block is a hard
macro of 358.614 x 248.13 um, with the slices at y = 0 (MX) and
y = 183.6 um (R0) and the spine between them 119.07 um tall. Its bump rows
stand at y = 16.818, 124.08 and 231.312 um, over the slices' register-file
rows and the corner-turn row, and its grid, supply pins and IR shares are
those of section 5. The feed points of the slice's drop analysis are listed
in signoff/ctn_slice_rf.sources.toml.

A level above that routes to the slice's pins must reach them on M5 or
above. The slice's abstract does not show its own V4 onto its pins, and a
via from M4 in the abstract's open edge band can meet one (the derivative's
top closes M2 to M4 over each slice for this reason).

``make rf-handoff`` builds the derivative's hand-off set in
``build/handoff_rf``, with the files of section 6 for each level, the flat
timing reports, and the slice's pin order and budgets in
``slice_pins_rf.rst``. The register file's timing view is typical only, so
every figure that touches it is an estimate.

The derivative's set shares the cell names ``ctn_slice`` and
``tobago_ctn`` with the sets of releases 1.0 to 1.2 and is an alternative
to them. As in section 7, only one set may be loaded, and each view must be
named by its path.

10 Statistics hold
==================

Release 1.4 is release 1.0 after the late change with one more meaning of
ALPHA (Tobago-CTN design specification, section 19). For software, the
only change is ALPHA = 0, which now holds the statistics: every sample is
still normalized against its entry, with its code, clip flag and counters,
and no entry is written. Writing ALPHA = 0 before an injection and the old
shift after it keeps the bandpass through the injection. A bandpass can be
preloaded while held, with run clear, and normalized against without
change for as long as ALPHA stays 0. A change of ALPHA while running
divides the words at one sample, each word held or updated by the value it
uses. Code written for releases 1.0 to 1.3 that set ALPHA = 0 for a
weight of 1 must set another value.

The change is made in metal only. Every cell, tap, tie and filler of both
levels is release 1.0's, with the same master, name, place and
orientation, and the clocks, ports, pin order, latencies, budgets, supply
pins and feed points of sections 1 to 6 apply unchanged. The GDS of each
level differs from release 1.0's after the late change only on the layers
below (``make metal-gds-layers``); the slice's differences appear four
times in the top, whose own shapes are unchanged.

=====  ====================================================
Level  Layers that differ
=====  ====================================================
Slice  M2, V1, V2, M3, V3, M4, V4, M5, V5, M6
Top    M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (slices only)
=====  ====================================================

The slice's abstract keeps its size and pins. Its open edge band changes
in a few M2 and M3 shapes near ``out_clip``'s driver, because the hold
reroutes ``clip_state_n``, which drives that output, and no wire of the
top lies within 0.1 um of them (``make metal-checks``). A level above that
reached the slice's pins in that band would need the same check.

``make metal-handoff`` builds the hold's hand-off set in
``build/handoff_metal``, with the files of section 6 for each level, the
ECO databases, the flat timing reports, and the slice's pin order and
budgets, which are release 1.0's (doc/slice_pins.rst). The set shares the
cell names ``ctn_slice`` and ``tobago_ctn`` with the sets of releases 1.0
to 1.3 and is an alternative to them. As in section 7, only one set may be
loaded, and each view must be named by its path.

11 Power recovery
=================

Release 1.5 is release 1.4 with every macro clock gated (Tobago-CTN design
specification, section 20). Its ports, registers, latencies, access rules,
clocks, pin order, budgets, supply pins and feed points are those of
sections 1 to 6, and software sees no change from release 1.4. Both levels
are laid out again, so the databases, netlists and parasitics are the
release's own, and only the outlines, pins and pin order stay release
1.0's.

Power is stated for steady streaming, over blocks 1 and 2 of the bench's
workload (7,282.7 ns), and for the whole workload run, which also holds
the preload of every statistics entry and idle time. The table below gives
both, beside release 1.4's at the same activity.

===========================  ===========  ===========  ===========  ===========
Figure                       Slice, 1.4   Slice, 1.5   Top, 1.4     Top, 1.5
===========================  ===========  ===========  ===========  ===========
Streaming window             69.4 mW      57.1 mW      407.4 mW     334.7 mW
Whole workload run           58.8 mW      35.1 mW      360.0 mW     240.8 mW
===========================  ===========  ===========  ===========  ===========

Every figure that touches a macro rests on the SRAMs' typical-only views
and their stated power (4 mW a statistics bank, 12 mW a corner-turn
macro), so all of them are estimates.

``make lp-handoff`` builds the release's hand-off set in
``build/handoff_lp``, with the files of section 6 for each level, the flat
timing reports, and the slice's pin order and budgets, which are release
1.0's (doc/slice_pins.rst). The set shares the cell names ``ctn_slice`` and
``tobago_ctn`` with the sets of releases 1.0 to 1.4 and is an alternative
to them. As in section 7, only one set may be loaded, and each view must be
named by its path.
