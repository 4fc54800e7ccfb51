.. ===========================================================================
.. design_review.rst - faults found in the plan and their fixes
.. ===========================================================================

========================
Tobago-CTN design review
========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
comes with the case that showed it, its severity, the fix taken into the
specification and the test or run that covers it. Findings 11 to 14 come
from a second reading of the plan and the requirements, and findings 15 to
19 from a reading of the signed-off layouts, constraints and records.
Findings 20 to 24 come from a review of the plan of the compact derivative
(Tobago-CTN design specification, section 16), and findings 25 to 29 from a
review of the plan of the speed grade (section 17), in which the paths,
budgets and drop were computed again at 0.8 ns. Findings 30 to 33 come from
a review of the plan of the register-file derivative (section 18), in which
the access port, the power and the floorplan were worked through with the
kit's views of both memories. Findings 34 to 36 come from a review of the
plan of the metal-only statistics hold (section 19), in which the spare
wiring, the changes of ALPHA and the frozen rules were worked through on
the released sources and records. Findings 37 and 38 come from a review of
the plan of the power recovery (section 20), in which streaming, statistics
accesses, tile reads meeting writes, framing errors, each reset, scan and
the run bit were worked through and the savings computed again. Findings
39 and 40 come from a reading of the released RTL's reset entry, cycle by
cycle, and of the layouts after the late change against the scan rule.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A quad read of a half meets a write of later samples, or of the next
       block after a long ``tile_ready`` stall, on one single-port macro.
     - high
     - The write goes first and the read goes out in the next cycle. The
       RTL asserts that no macro sees a read and a write together.
     - bench runs ``gaps`` and ``stall``, assertion in ``corner_turn``
   * - 2
     - One transpose register cannot capture the next quad before its 16
       words are sent, which costs one or two cycles a quad.
     - high
     - Two transpose registers, one loading while the other drains.
     - bench run ``workload`` (FIGURE samples_per_cycle), gap assertion
   * - 3
     - ``det_sof`` in mid-sample either overwrites beams still to be read or
       leaves beams without their fourth sample, and after reset no beam is
       free.
     - high
     - The sample in progress is ended and filled with the zero code, its
       beams are marked written, the ``det_sof`` word starts the next
       sample, and every beam is free after reset.
     - bench runs ``framing``, ``resets`` and ``stream``
   * - 4
     - Registers behind a clock gate enabled only by a register write see no
       edge during reset, so the run bit and ``det_ready`` stay unknown.
     - high
     - The reset is ORed into the enable of every gate whose registers have
       a reset.
     - four-state run after reset, bench run ``resets``
   * - 5
     - The kit's SRAM models OR each write into the old word, so a preload
       and every update corrupt the entry.
     - high
     - The project's own models replace the word and give read data only in
       the cycle after the access. Every entry is preloaded before run.
     - bench runs ``stats``, ``workload`` and ``vectors``
   * - 6
     - The clipped-sample counter cannot tell a clipped sample from a code
       equal to the clip level, and the late change would need a new pin.
     - high
     - ``out_clip`` leaves the slice beside ``out_code``, and each lane keeps
       room and spare cells beside its write-enable logic.
     - bench run ``clip``, the late change's own runs
   * - 7
     - A 64-bit fixed-point entry loses nearly every update at a shift of 15
       and a standard deviation of 40 counts.
     - medium
     - Mean in 16.15 fixed point, variance as a 6-bit exponent and 19-bit
       mantissa, scale as an 8-bit mantissa.
     - model ``--tracking``, bench run ``tracking``
   * - 8
     - Writes that meet reads drain and reload the hold register in one
       cycle, and one write path per lane would lose a write.
     - medium
     - A held write always reaches its bank in the next cycle, the register
       may reload as it drains, and each bank takes data from the write or
       the hold register.
     - bench run ``gaps``, assertion in ``stat_banks``
   * - 9
     - The top's share of the IR budget fails with one source point per bump
       at the macros' power density.
     - high
     - 0.75% in the slice and 2.25% at the top, bumps modelled as points
       along the M9 straps under a 16 um pad, a bump row over each SRAM row.
     - IR check of both levels in the first full pass
   * - 10
     - After the late change a constant channel reaches zero variance and
       never updates again.
     - medium
     - The specification defines the scale at zero variance and states the
       outcome, and the integration notes give the recovery.
     - bench run ``late`` of the late change (constant channel at shifts 0,
       8 and 15, a step beyond the clip level, recovery)
   * - 11
     - After a core reset in mid-sample, the words that follow are taken as
       the start of a sample and update 4,512 entries with other channels'
       powers.
     - high
     - A word without ``det_sof`` where word 0 is expected is a framing
       error, and words are discarded until ``det_sof``.
     - bench runs ``framing``, ``resets`` and ``stream``
   * - 12
     - The asynchronously asserted reset reaches synchronous-reset flops and
       clock-gate enables at any point in the cycle, with no timed start.
     - high
     - Each synchronizer output passes two ordinary flops, and every reset
       use is driven from the second.
     - bench run ``resets``, timing of the reset flops in every mode
   * - 13
     - Skew between the ``clk`` and ``axi_aclk`` ports is taken as zero,
       which can hide a hold miss between the domains.
     - medium
     - A maximum of 25 ps is stated for the integrator and added to the
       setup and hold uncertainty between the clocks.
     - constraints, flat timing of both clocks
   * - 14
     - The top's IR check has no power for the four slices, which carry
       most of the die's current.
     - high
     - Each slice is drawn at its own run's power, macros included, at its
       M6 pins.
     - IR check of the top in the first full pass
   * - 15
     - The top's layout picture shows only the M8 and M9 mesh, so the
       floorplan cannot be read from the documents.
     - low
     - The pictures draw the slices with their orientation, the SRAMs with
       their pin edges, the spine's cells and the pins by edge, and a third
       picture the grid.
     - ``make pictures`` (record "Closure", section 1)
   * - 16
     - The top's worst setup path, ``tile_ready`` to the drain counters,
       moved by 52 ps between two layouts of nearly the same RTL, since the
       placer put the counters 190 um from the tile pins.
     - medium
     - The drain counters and buffer flags join the tile output region
       beside the tile pins.
     - two placements, +56.8 and +47.4 ps (record "Closure", section 2)
   * - 17
     - The slice's lock of its access port while running is shown by no
       test, since the top never sends an access while running, yet the
       slice is handed over as a block.
     - medium
     - The interface document specifies the slice's ports, and a bench of
       the slice alone tests them.
     - slice bench runs ``running`` and ``reset`` (mutants 98 and 12)
   * - 18
     - The priority of a FRAME_ERR clear against a framing error in the
       same cycle is only weakly tested, and no document says when the two
       meet at the ports.
     - low
     - The interface document gives the cycle in which they meet.
     - bench run ``clears``, both kinds of error at every offset in both
       ``axi_aclk`` phases, and counter writes in counting cycles
   * - 19
     - The DRC deck checks a sample of windows, 36 of 144 in the slice and
       202 of 1,008 at the top.
     - low
     - Three more draws at each level before release.
     - DRC seeds 2 to 4 (record "Closure", section 3): 63 of 144 and 435 of
       1,008 windows checked together, no marker
   * - 20
     - At release 1.0's starting utilization of 56%, the slice's floorplan
       check fails the derivative's first placement, since the same netlist
       fills about 66% of the compact outline.
     - high
     - The derivative's starting utilization is derived from its outline
       (specification, section 16.2) and held by the floorplan check of its
       own settings. Release 1.0's settings and check are unchanged.
     - floorplan check in CI on the derivative's placed slice at 0.66
       (``make ci-compact``) and on release 1.0's at 0.56
       (``make ci-place``)
   * - 21
     - A failure of the derivative inside ``make signoff`` could fail a
       run that also signs off release 1.0.
     - high
     - The derivative has its own make targets (``make compact``,
       ``make signoff-compact``, ``make compact-handoff``), build folders
       and pending rows under its own configuration names. It joins
       ``make signoff`` only once it is released.
     - ``make signoff`` of release 1.0's four configurations after the
       derivative is added, and the derivative's own sign-off run (records
       in runs/)
   * - 22
     - Both hand-off sets hold a LEF macro ``ctn_slice`` with the same pins,
       at 75.87 and 64.26 um tall, and two GDS cells ``tobago_ctn``. A top
       that picks up the other set's slice view matches every name and pin.
     - medium
     - Each configuration names its views by path, each set has its own
       build and hand-off folder, and the integration notes state that the
       sets are alternatives that are never loaded together. The cells keep
       their names, because the benches instantiate the modules by name.
     - ``scripts/check_footprints.py`` in ``make compact-checks``, which
       compares every slice footprint in the top DEF with the LEF that the
       top's configuration names and with the slice DEF that the slice's
       configuration names, and fails on a view 11.61 um short
   * - 23
     - The statistics loop lies in the band that is cut.
     - medium
     - Each lane's half of the band is budgeted on its own, at a placed
       density of at most 0.55, and the slice's height was chosen from a
       trial placement with placed timing of the loop.
     - ``make compact-trial``, trial record in runs/ (band density of each
       lane, congestion map, loop paths at the slow corner)
   * - 24
     - Two slices and the channel give 2 x 174.312 + 9.72 = 358.344 um, not
       the die's 358.614 um.
     - low
     - Release 1.0's east margin of 0.27 um is named, and the die width is
       derived from the slices, the channel and the margin (specification,
       section 16.4).
     - ``compact/derive_top.py``, whose output CI compares with the
       committed settings, and the channel check of the derivative's top
   * - 25
     - The slice's limiting paths were named from the wrong records. The
       closed slice's worst path, the bias decode and subtract into
       ``mean_error_l3``, misses by 52.7 ps in the slice and 60.9 ps flat
       at 0.8 ns, and a measure sized to the slice's own run leaves flat
       timing short.
     - high
     - The released layouts are timed at 0.8 ns by analysis alone, at each
       level and flat, and every endpoint group below zero is listed before
       any measure is taken. Each measure is sized to its flat figure.
     - ``make speed-released`` (record "Speed grade at 1.25 GHz: runs",
       section 1), and flat timing at 0.8 ns on the speed grade's layouts
       in ``make speed-checks``
   * - 26
     - The tile outputs and the AXI register writes sat within 3 ps of the
       ``tile_ready`` path in release 1.0, so both miss by about 22 ps at
       0.8 ns, and neither had a measure. The AXI crossing cannot take a
       register.
     - high
     - Both groups have measures (section 17.4): the command capture ends
       at a clock gate's enable, and the tile output registers stay beside
       the pins on an early branch within the port-skew bound.
     - sign-off's setup and port-skew items on ``tobago_ctn_1250``, and the
       ``clears`` run of the locked bench
   * - 27
     - A registered ``tile_ready`` would step the drain counters twice or
       repeat a word when ready falls or rises, since a word leaves in
       every cycle at full rate.
     - medium
     - The live ``tile_ready`` stays the last term: it ends at the enables
       of clock gates in front of the drain registers and buffer flags,
       whose next states are formed from the present state alone, in the
       tile region. No registered ready is offered.
     - the ``gaps``, ``stall`` and ``workload`` runs of the locked bench on
       the speed grade's RTL and netlists (sign-off's bench and gatesim)
   * - 28
     - The planned repair of the drop widened M8 and M9, which are already
       full. The same netlist drops about 2.17% at the top against 2.25%.
     - medium
     - Denser M7 straps over the slices, kept out of the columns that the
       AXI and scan nets cross on M7, with the slice's feed points derived
       again from the routed top. The drop is estimated at the first
       placement.
     - ``make speed-drop``, the M7 crossing report, and sign-off's IR
       check on both levels of the speed grade
   * - 29
     - The new period and slice budget sit in files shared with the
       releases: a slice budget of 0.40 ns fails the released common
       file's bound, and the bench would run at 0.8889 ns.
     - medium
     - The speed grade has its own design files and common files, and the
       constraints take the periods, the slice budget and the reset bound
       from mode variables whose defaults are release 1.0's values.
     - sign-off's constraint and power-period items on the speed grade,
       and releases 1.0 and 1.1 rebuilt to the same layouts in ``make
       signoff``
   * - 30
     - Without the hold register, an access write wired straight to the
       write port lands a cycle before any read, so the locked slice
       bench's write, read and write of one entry in consecutive cycles
       puts a read and a write of one row on the same edge, whose result is
       not defined.
     - high
     - Each lane keeps an access write register behind a clock gate with a
       2:1 write-port select, so an access write lands one cycle after its
       request like a read (section 18.2). An RTL assertion holds that no
       register file is read and written at one row on one edge.
     - the locked slice bench's access runs and the top bench's preload on
       the derivative's RTL and netlists (sign-off's bench and gatesim on
       ``ctn_slice_rf`` and ``tobago_ctn_rf``), and ``make rf-r1-fault``,
       in which the assertion fires on a copy without the access register
   * - 31
     - Sixteen register files with ungated clock pins draw about 131 mW a
       slice and would break both IR shares.
     - high
     - Each register file's ``rclk`` and ``wclk`` are gated by its own
       read and write enables, 32 gates a slice held open in scan shift.
       Macro power is the Liberty power plus the stated 2.0 mW, marked as
       an estimate (section 18.3).
     - sign-off's power and IR checks on both levels of the derivative,
       with the macro power apart in the record
   * - 32
     - Gaps of 3.75 um do not place on the site grid, no row is left in a
       gap for tie cells, and one tie net a mask pin would crowd a gap.
     - medium
     - Gaps and joins on the site grid, one tie cell a macro, kept from
       optimization, at the foot of its gap with one trunk up the mask
       pins, and the nets and tracks of each gap counted in a trial. The
       trial at 3.736 um gaps also showed that the M5 track phase must be
       the same at every pin edge, so every macro stands on a 0.432 um
       step, with 4.06 um gaps (section 18.4).
     - ``make rf-trial`` with the congestion maps of both rows (record
       "Register-file derivative: runs", section 1), and the floorplan
       check holding the row, gaps, track phase and ties, with
       ``make rf-faults``
   * - 33
     - The wide fallback of 9.5 um gaps breaks the die ceiling or leaves
       the spine too short for the corner-turn row.
     - medium
     - The fallback is capped at gaps of about 7.5 um with the spine at
       least 108.27 um tall. The trial needed no fallback: the slice keeps
       release 1.0's width and the top its spine of 119.07 um.
     - the trial record of both levels, and sign-off's die-area goals on
       both levels
   * - 34
     - A NOR2 in front of the L7 flag flop puts the true "do not write"
       flag on QN, so at ALPHA 8 an unclipped sample is never written and a
       clipped one is, which undoes the late change.
     - high
     - The flag flop's D takes NAND2(clip_state_n, nonzero), which is
       clipped_l6 | (shift == 0), in place of the late change's inverter,
       with nonzero = NAND2(AND2(!s0, !s1), AND2(!s2, !s3)) from the shift
       flops' QN nets (section 19.2).
     - the routed slice netlist proved equal to the hold's RTL and release
       1.0's netlist proved unequal to it (``make metal-equivalence``), and
       the patched bench on the routed netlists (sign-off's gatesim on
       ``ctn_slice_metal`` and ``tobago_ctn_metal``), with an unclipped
       sample written and a clipped one not written at ALPHA 8
   * - 35
     - The shift registers are scan flops with only QN, so an AND of NORs
       on their nets is 1 at a shift of 15, not 0: ALPHA 15 would hold and
       ALPHA 0 would update with a weight of 1.
     - medium
     - The compare of finding 34 on the QN nets. The edit's plan reads each
       tapped net's polarity from its driver and stops where it is not the
       complement of the shift bit.
     - the patched bench holding at ALPHA 0 and updating at ALPHA 15 on the
       routed netlists, and ``make metal-faults``, in which the plan stops
       on a copy whose shift flop gives Q
   * - 36
     - The new branch loads the shift nets, which also carry the variance
       shift from ``ewma_shift_l6`` to ``variance_next_l7``, and a
       metal-only change can neither resize nor buffer that path.
     - medium
     - The spares are tapped from the buffered copy of each shift net
       nearest to them, never from the flop's own output net, and the
       path's slack is reported before and after the edit, from the global
       routes and on the routed layout.
     - sign-off's setup at SS on ``ctn_slice_metal``, with the
       ``variance_next_l7`` path's slack in the record (record "Statistics
       hold", section 3)
   * - 37
     - Once a macro's clock is gated, a register that takes its read data
       one cycle late still finds the old row, because the macro has no
       edge in between, so the macro model no longer shows the fault and
       the bench passes. Silicon fails only where a held write reaches the
       macro in that cycle.
     - medium
     - RTL assertions where the read and the load are both visible: the
       lane's L2 read register and ``st_rdata`` each load exactly one cycle
       after a read, and every half select and transpose load exactly one
       cycle after its granted read (section 20.1). The locked macro models
       stay as they are.
     - each assertion seen to fire on a copy whose load is one cycle late
       (``make lp-late-load-faults``), and the clock-edge check, on the RTL
       and on both final netlists, seen to fail on an enable stuck at 1 and
       on a lost enable (``make lp-clock-watch-faults``,
       ``make lp-clock-watch-netlist``)
   * - 38
     - The saving targets compare two layouts built apart: the release is
       synthesized, placed and repaired again, while the baseline is
       release 1.4's edited layout, so a few percent of change in the
       cells' power could spend the margin for reasons unrelated to the
       gates.
     - low
     - The targets stay on total power. The breakdown separates the
       macros' part from the cells', and the cells' part must not rise
       above the baseline's at either level (section 20.2).
     - sign-off's power check in the window on release 1.4's layouts and
       on the release, with the macros' and the cells' parts of each in
       the record, and ``make lp-power``, which is seen to fail on faulty
       reports (``make lp-power-faults``)
   * - 39
     - ``det_ready``, ``tile_valid`` and the three AXI readies are
       registers cleared by the reset that clears the logic behind them, so
       each is still high at the edge at which that logic takes its reset:
       a detector word, a tile word or an AXI address or data is taken
       while its receiver is reset. The core reset reached the AXI readies
       only through their next state, one AXI edge later still.
     - high
     - Each of the five ports is masked by a reset term (section 9):
       ``det_ready`` and ``tile_valid`` by the core reset from its second
       flop, the AXI readies by the AXI reset from its second flop and by
       ``core_up``, an ``axi_aclk`` flop that takes the core
       synchronizer's output, so that no AXI output path starts on a
       ``core_clk`` edge between two AXI edges. The slave's handshake
       terms take the masked readies. Every release and derivative shares
       the files, and the speed grade's tile reader patch carries the mask.
     - the locked bench's ``resets`` run (outputs checked from the third
       edge of a reset) on the RTL and on every release's netlists, and
       ``make reset-mask-fault``, which sees the run fail on the RTL
       without the masks for each of the three outputs' reasons
   * - 40
     - The late change carried the clip flag from L7 to L10 on the spare
       plain flops after the scan stitch: 8 flops a slice, 32 in the chip,
       on no chain, gating the statistics write enable, so a stuck-at fault
       there escaped production test. The floorplan check exempted
       instances named ``spare_`` and ran on the placed layout only.
     - high
     - The late change adds four scan flops a lane for the flag, stitched
       into the nearest chain link on their clock leaf (section 11); the
       spare flops stay free. The full-scan check (section 10) runs on
       every released layout and fails on any plain flop that carries
       logic, whatever its name.
     - ``make check-full-scan`` in the own checks of every release (the
       late change and the metal edit included), seen to fail on a layout
       whose scan flop is made a plain flop under a spare's name
       (``make checks-faults``), and the scan shift check on the chains
       after the late change
