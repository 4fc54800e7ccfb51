.. ===========================================================================
.. specification.rst - Tobago-CTN design specification
.. ===========================================================================

===============================
Tobago-CTN design specification
===============================

1 Design
========

Tobago-CTN is the search-mode front end of the pulsar and fast-transient
search chip. It takes detected powers for 16 beams of 512 channels at a
sample period of 1.0 us, normalizes every channel against its own running
mean and variance, requantizes the result to 8 bits and turns the beam-major
stream into per-beam tiles of four time samples for the dedispersion memory
writer. It is built in ASAP7 for a core clock of 1.125 GHz.

The required rate is 16 x 512 samples per microsecond, or 8.192 Gsample/s.
The block moves eight samples a cycle, or 9.0 Gsample/s, so one time sample
of 1,024 input words takes 1,024 of the 1,125 cycles in a microsecond.

The design has two levels. The top level ``tobago_ctn`` holds the input
register, the fan-out, the packer, the corner-turn memory of eight
256x256 macros, the tile reader and the AXI4-Lite control. It instantiates
four copies (``u_slice0`` to ``u_slice3``) of the hardened slice
``ctn_slice``, each of which holds two normalizer lanes and eight 256x64
statistics macros. Ports and registers are specified in the interface
document (Tobago-CTN interface).

2 Levels, clocks and modes
==========================

The names below are used by the limits, the constraints and the scripts.

===================================  ==========================================
Item                                 Name
===================================  ==========================================
Top level                            ``tobago_ctn``
Hardened partition                   ``ctn_slice``, ``u_slice0`` to ``u_slice3``
Core clock                           ``core_clk`` on port ``clk``, 0.8889 ns
AXI clock                            ``axi_clk`` on port ``axi_aclk``, 1.7778 ns
Resets                               ``rst_n`` (core), ``axi_aresetn`` (AXI)
Modes                                ``func``, ``shift``
Statistics macro                     ``fakeram_256x64`` behind ``sram_256x64``
Corner-turn macro                    ``fakeram7_256x256`` behind ``sram_256x256``
Clock gate                           ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``
Reset synchronizer                   ``reset_sync``, three DFFASRHQN stages
===================================  ==========================================

Both clocks come edge-aligned from the chip's clock controller, and every
rising edge of ``axi_clk`` coincides with a rising edge of ``core_clk``. The
clocks are timed as synchronous, so a path between the domains is timed at
one core period. The integrator must hold the skew between the ``clk`` and
``axi_aclk`` ports within 25 ps at every corner. The constraints add this
allowance to the setup and hold uncertainty of every path between the two
clocks, in both directions.

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` and
``test_mode`` at 1.

The sizes of the design are set in the package ``ctn_pkg``. The slice is
instantiated without a parameter override. ``LANES`` (lanes per slice) is 2,
which gives 16 beams. The only other legal value is 1, with 8 beams.

3 Data flow
===========

3.1 Positions
-------------

Powers arrive beam-major, eight 16-bit channels to a word. A time sample is
1,024 words: beam b (0 to 15) in words 64b to 64b + 63, and word w (0 to 63)
of a beam carries channels 8w to 8w + 7, channel 8w + i in bits 16i + 15 to
16i of ``det_data``. The first word of a time sample carries ``det_sof``.

Four time samples (t = 0 to 3) form a block. Block n is held in half
h = n mod 2 of the corner-turn memory.

3.2 Lanes and entries
---------------------

Lane l of slice s takes channel 8w + 2s + l of every word, so slice s
receives bits 32s + 31 to 32s of the word. The entry index of a sample is
e = 64b + w. Each lane owns 1,024 entries, held in four banks of 256 rows,
with bank e[1:0] and row e[9:2]. Banks 0 to 3 belong to lane 0 and banks 4
to 7 to lane 1.

3.3 Latency
-----------

A sample leaves its lane's output register 6 cycles after it is loaded into
the lane's input register, against a limit of 10 cycles. The statistics of
the sample are written back 10 cycles after they were read.

4 Lane arithmetic
=================

The model (model/ctn_model.py) and the RTL agree on every bit of this
section.

4.1 Statistics entry
--------------------

Each entry is 64 bits wide, with the fields below.

=========  =====  ==========================================================
Field      Bits   Format
=========  =====  ==========================================================
mean       30:0   unsigned fixed point, 16 integer and 15 fraction bits (M)
var_man    49:31  variance mantissa (m), 19 bits, hidden leading one
var_exp    55:50  variance exponent (e), 6 bits
scale      63:56  scale mantissa (s), 8 bits, no hidden bit
=========  =====  ==========================================================

For 1 <= e <= 48 the variance is V = (2^19 + m) x 2^(e - 36). An exponent of
0 stands for a variance of zero, whatever the mantissa. Exponents 49 to 63
are never produced. A preloaded entry that holds one reads as the largest
working variance.

4.2 Working forms
-----------------

The variance is updated in an unsigned 48-bit fixed-point form V_fix with
16 fraction bits (V_fix = V x 2^16). With F = 2^19 + m:

==============  =============================================================
Exponent        V_fix
==============  =============================================================
e = 0           0
1 <= e < 20     F >> (20 - e), the dropped bits discarded
20 <= e <= 48   F << (e - 20)
e >= 49         2^48 - 1
==============  =============================================================

The output shift follows from the exponent alone. With e_c = e clamped to
the range 1 to 48, the shift is sh = floor((e_c - 10) / 2), from -5 to 19.

4.3 Normalization
-----------------

For a power x (unsigned, 16 bits), EWMA shift k (0 to 15) and clip level C
(1 to 127), against the stored entry (M, e, m, s):

1. d = x - M_r, a signed 17-bit difference, where M_r is the mean rounded
   to whole counts, (M + 2^14) >> 15, held at 65,535.
2. P = d x s, a signed 25-bit product.
3. R = P x 2^(-sh) for sh < 0, R = P for sh = 0, and
   R = (P + 2^(sh - 1)) >> sh for sh > 0, where >> is an arithmetic shift
   (rounding half up).
4. If R > C the code is C, and if R < -C the code is -C. The sample is then
   clipped. Otherwise the code is R.

The code is an 8-bit two's complement number from -C to C. The stored scale
is 128 / sqrt(w) for a variance V = 2^(2j) x w (see 4.5), so the code is the
difference in units of 1/16 of the standard deviation, and a clip level of
96 clips at six standard deviations. At zero variance the scale is 255 and
the shift is -5, so every sample that differs from M_r clips, and a sample
equal to M_r gives code 0. Normalization always uses the stored scale, so an
entry preloaded with another scale is normalized with that one.

4.4 Statistics update
---------------------

The mean and the variance are updated from the same sample:

1. delta = (x << 15) - M, signed, and M' = M + ((delta + r) >> k).
2. q = d x d, unsigned, below 2^32.
3. Delta = (q << 16) - V_fix, signed, and V'_fix = V_fix + ((Delta + r) >> k).

The rounding term r is 2^(k - 1) for k > 0 and 0 for k = 0, and both shifts
are arithmetic, so each step rounds half up. Each new value lies between the
old value and the new sample's term, so M' fits in 31 bits and V'_fix in 48
bits, and neither can go negative.

In release 1.4 a shift of 0 holds the entry instead (section 19). Releases
1.0 to 1.3 apply the update above at k = 0, with a weight of 1.

V'_fix is returned to the floating form by truncation. If V'_fix = 0 then
e' = 0 and m' = 0. Otherwise, with p the position of its leading one
(0 to 47), e' = p + 1 and m' holds the 19 bits that follow the leading one,
filled with zeros where p < 19.

4.5 Scale
---------

The new scale s' is read from a table of 256 entries indexed by the
exponent's lowest bit e'[0] and the top seven mantissa bits t = m'[18:12].
For e' odd the variance is V = 2^(2j) x w with w = 1 + f, and for e' even
w = (1 + f) / 2, where f is the mantissa fraction. The table takes
f = (t + 0.5) / 128 and holds

   s' = round(128 / sqrt(w)),

which lies from 91 to 181. For e' = 0 the scale is 255. The table is
generated by model/rsqrt_table.py, and rtl/rsqrt_table_pkg.sv is its output.

4.6 Precision
-------------

With 15 fraction bits in the mean and 16 in the working variance, no update
of a stationary channel is lost at any EWMA shift from 0 to 15 for standard
deviations from 1 to 16,384 counts. At a shift of 15 a sample one count from
the mean still moves the mean by one unit of 2^-15, and a sample at the
mean moves a variance of 1 by two units of 2^-16. The rounded
mean and the rounded shifts keep the statistics free of bias, so that a
channel with a standard deviation of one count is tracked within a few
percent.

The tracking tolerance is 5% of the standard deviation plus one count for
the mean, and 5% plus 0.5 count for the standard deviation, which is judged
against that of an exact EWMA that measures each sample against the
previous mean (sqrt(2 / (2 - 2^-k)) times the true one). The model shows
tracking within it at shifts 0, 8 and 15 for standard deviations of 1, 40
and 16,384 counts (``python3 model/ctn_model.py --tracking``).

5 Statistics banks
==================

A lane reads the entry of each valid sample from bank e[1:0] in the cycle
after its input register is loaded and writes it back 10 cycles later. In
continuous flow the write falls on the bank two above the one being read
(10 mod 4 = 2), and consecutive samples use consecutive entries, so a bank
is read at most once in four cycles.

A read always takes its bank. A write that meets a read on its bank is
moved to the lane's hold register and reaches the bank in the next cycle.
The read that blocked it was of the bank e[1:0], and the next read of the
lane is of the next bank, so a held write never waits a second cycle. The
hold register may be loaded again in the cycle in which it drains. Each bank
takes its write data from the lane's write register or from its hold
register, so a lane can write two banks in one cycle. The RTL asserts that a
held write never waits a second cycle.

An entry returns after 1,024 samples, far beyond the 11-cycle loop, so no
bypass is provided. Both facts hold only while the entry sequence of a lane
is unbroken. Before any break in it (after a framing error) the top holds
the lanes' input valid low for at least 12 cycles, so every write of the old
sequence has reached its bank.

The statistics access port (section 8) uses the same bank ports. It is open
only while the run bit is clear and the lanes are idle, so it never meets a
lane access.

6 Corner turn and tiles
=======================

6.1 Writing
-----------

The packer collects the codes of four consecutive words of one beam (words
4q to 4q + 3, q = 0 to 15) into one 256-bit word of channels 32q to
32q + 31, channel 32q + c in bits 8c + 7 to 8c. Time sample t of block n is
written to macro M[h][t] of half h = n mod 2 at row 16b + q. A half
therefore takes at most one write every four cycles.

6.2 Reading
-----------

The tile reader reads row 16b + q of the four macros of one half in one
cycle, selects the half, captures the 1,024 bits into one of two transpose
registers and sends 16 words from it while the other is loaded. Word j
(0 to 15) of quad q holds the four samples of channel 32q + 2j in bits 31
to 0 and those of channel 32q + 2j + 1 in bits 63 to 32, sample t of the
first in bits 8t + 7 to 8t and of the second in bits 32 + 8t + 7 to 32 + 8t.

A tile is one beam of one block: 16 quads of 16 words, 256 words, with
``tile_last`` on the last. Tiles leave in beam order, block after block.
The reader requests quad q + 1 as soon as quad q is captured, so a tile has
no gap on ``tile_valid`` while ``tile_ready`` is high and the data is there.

6.3 Sharing the macros
----------------------

The macros are single-port. When a write and a quad read meet on a half in
one cycle, the write goes first and the read goes out in the next cycle,
which has no write to that half. The RTL asserts that no macro sees a read
and a write in one cycle.

6.4 Beam flags
--------------

Each half and beam has a flag that is set once all four samples of the
beam have been written and cleared once its last quad has been captured by
the reader. The reader starts beam b of a half once its flag is set. The
input holds a word of sample 0 of beam b of half h until the flag of that
beam is clear, so the writer never overwrites a beam that is still to be
read. After a core reset every flag is clear.

With ``tile_ready`` high the reader keeps up with the writer, and the input
never waits. The throughput over whole blocks in steady state is then
8.0 samples per cycle.

7 Input framing
===============

7.1 Normal operation
--------------------

After a core reset the position is block 0, sample 0, beam 0, word 0, and
the input expects ``det_sof``. Every word that is accepted and not
discarded advances the position by one word, and the position after word
1,023 of sample 3 is word 0 of sample 0 of the next block. Words are accepted only while the run bit
is set. Clearing it stops the input at a word boundary, and setting it
again continues at the same position.

7.2 Framing errors
------------------

A framing error sets STATUS.FRAME_ERR. There are two cases.

* ``det_sof`` on any word but word 0 of beam 0. The time sample in progress
  is ended: the top writes the zero code into every position of it that has
  not been received, at most one word every two cycles, and marks its beams
  written as usual. The ``det_sof`` word is held and becomes word 0 of the
  next time sample. Tiles therefore never mix samples of two blocks, and no
  beam is left without its fourth sample.
* A word without ``det_sof`` where word 0 of beam 0 is expected, which
  includes the first word after a core reset and a surplus word after a
  complete time sample. The word is discarded, and so is every further word
  until one with ``det_sof`` arrives, which becomes word 0. Each discarded
  word is a framing error. Discarded words are accepted (``det_ready``
  high) and reach no lane and no macro.

Zero-code positions of the first case do not pass through the lanes, so
their statistics are unchanged and they count in no counter. Between the
last lane word before a framing error and the first one after it, the lanes'
input valid is low for at least 12 cycles.

8 Control
=========

The AXI4-Lite slave runs on ``axi_clk``, and the registers, counters and
statistics bridge run on ``core_clk``. The register map and the outcome of
each access are given in the interface document.

Statistics entries are reached through a 64 KiB window. Access is accepted
only with the run bit clear and the datapath idle, and otherwise ends in
SLVERR with no effect. The SRAM contents are undefined at power-up, so every
entry must be preloaded before the run bit is first set.

9 Resets
========

Both resets assert asynchronously into ``reset_sync`` and release
synchronously. The synchronizer's output then passes two ordinary flops of
its domain, and every synchronous reset and every clock gate enable is
driven from the second, so that the assertion is clocked too: a unit's
registers take their reset at the third edge of their clock after the reset
port falls. The core reset reaches the slices through one more register in
the top and one in the slice.

A ready or valid register of a port falls one edge after the reset that
clears it, so every such port is also masked by a reset term that is low at
each edge at which the logic behind the port is in reset:

==============================  =============================================
Port                            Mask
==============================  =============================================
``det_ready``, ``tile_valid``   the core reset from the second flop, ANDed
                                with the port's register
``s_axi_awready``,              the AXI reset from its second flop, and
``s_axi_wready``,               ``core_up``, an ``axi_aclk`` flop that takes
``s_axi_arready``               the core synchronizer's output at every AXI
                                edge
==============================  =============================================

The core's second flop may change between two ``axi_aclk`` edges, and an
AXI output budget leaves no time for a path that starts there, so the AXI
readies take the core reset from ``core_up``. It samples the synchronizer's
output at the edge at which the core's first reset flop does when that edge
is an AXI edge, so the readies are low from the first AXI edge at or after
the core's reset edge, and the mask changes only at AXI edges. The slave's
own handshake terms take the masked readies. In ``test_mode`` the synchronized resets are replaced by
their ports, through ``reset_bypass``, an AND-OR kit cell and an inverter.
Built from cells, the selection gives the raw reset no timing arc while
``test_mode`` is held at 0, so that sign-off's crossing check can see that
the raw reset reaches only its synchronizer.

Every flop other than the synchronizers has a synchronous reset or none,
because the kit's scan flops have no asynchronous reset. Because a
synchronous reset needs a clock edge, the reset is ORed into the enable of
every clock gate whose registers have a reset.

=====================  ==========  ==========================================
Reset                  Minimum     Clears
=====================  ==========  ==========================================
``rst_n``              16 ``clk``  valids, position, beam flags, registers,
                       cycles      counters, transpose registers, bridge
``axi_aresetn``        8 ``axi_``  AXI protocol state only
                       ``aclk``
                       cycles
=====================  ==========  ==========================================

Both clocks must run during a reset. A core reset keeps the SRAM contents
and the AXI domain's state. An AXI reset keeps every core register. The
outcome of a transfer in flight at either reset is given in the interface
document.

10 Clock gating and scan
========================

Clock gates sit on the pipeline register groups (enabled by the stage's
valid), the configuration registers, the packer and the transpose
registers. Their test enable is ``scan_en``.

Scan is full and muxed-D, with chains that never mix clocks and hold at most
about 1,000 flops: four in each slice and eight at the top (seven on
``core_clk``, one on ``axi_clk``), 24 in all. No chain ends on a
synchronizer stage, and the synchronizer flops are not scanned.

Every flop but the synchronizers' set/reset flops (and the latches inside
the clock gates) is a scan flop on a chain in every released layout,
including those that an edit made after routing: the late change adds its
clip-flag flops as scan flops and stitches them into a chain (section 11).
The spare flops placed beside each lane's write-enable logic are plain
flops with their inputs tied and no load; they carry no logic, and a change
that takes one into use must stitch it in or replace it by a scan flop. The
full-scan check of every released layout fails on any plain flop that
carries logic, whatever its name.

11 Late change
==============

The late change is taken as an ECO on the closed databases. In the design
after it, a clipped sample gives the zero code and leaves its statistics
entry unchanged. Sections 4.3 and 4.4 otherwise hold as written.

A sample is clipped when R > C or R < -C in step 4 of section 4.3, that is
when its normalized magnitude exceeds the clip level. A sample with R equal
to C or -C is not clipped and keeps its code. The table below gives what a
sample shows before and after the change.

======================  ======================  ==============================
Item                    Closed design           After the late change
======================  ======================  ==============================
Code of a clipped       C or -C                 0
sample
Code of any other       R                       R
sample
``out_clip``            1 for a clipped sample  1 for a clipped sample
CLIPPED counter         counts clipped samples  counts clipped samples
Entry after a clipped   updated by section 4.4  unchanged: mean, variance and
sample                                          scale keep their old values
Entry after any other   updated by section 4.4  updated by section 4.4
sample
======================  ======================  ==============================

The lane still computes the update of a clipped sample, but its write to
the bank is not made. The clip flag that leaves the lane at L6 is carried
to L10 beside the banks, where it gates the write enable, and the code is
set to zero as it enters the output register at L6. In the ECO the flag
rides four scan flops a lane, new cells beside the spare cells, each behind
a spare inverter; they are stitched into the nearest scan chain link whose
first flop shares their clock leaf, so each slice chain that takes them
grows by four flops.

An entry whose samples all clip is then never updated again. A constant
channel at a shift of 0 drives its variance to zero once its mean equals
the power, which takes one sample from a mean at that power and two from
any other, and at zero variance every sample that differs from M_r clips,
so the entry stays frozen at the first different power. Release 1.4 writes
no entry at a shift of 0 (section 19), so this case and the shift-0 case
below apply to releases 1.0 to 1.3 only. At larger shifts the variance
of a constant channel settles at a floor instead, where the rounding of
section 4.4 leaves it: 2^-9 count^2 at a shift of 8, where every sample
that differs from M_r clips, and 0.25 count^2 at a shift of 15, where a
sample 4 counts from M_r clips at a clip level of 96. A step in level
beyond the clip level freezes the entry in the same way, since every later
sample is measured against the old mean and scale. The integration notes
give the recovery (clear run, preload the entries, set run).

The tracking of section 4.6 holds after the change only where samples stay
within the clip level. At a shift of 0 each update sets the variance to the
last difference squared, so a noisy channel clips most of its samples even
from its own statistics and is updated only by the others, and a channel
whose start lies beyond the clip level freezes at once. The model's
tracking check is therefore run on the closed model alone.

12 Floorplan
============

The RTL was first frozen at commit 65517aa. One change followed, called
for by sign-off's crossing check: the test-mode bypass of the resets moved
into ``reset_bypass`` (section 9), which leaves the slice unchanged. The
RTL is frozen at commit 3128834, and the outlines below are those of the
frozen design.

12.1 Slice
----------

The slice is a rectangle with every pin on the edge that faces the spine.
The eight statistics banks stand in one row along the far edge as four
facing pairs (MY and R0), so that the pins of each pair face the 9.0 um gap
between them. Banks 0 to 3 serve lane 0 in the west half and banks 4 to 7
lane 1 in the east half, with each lane's logic between its banks and its
pins. The pins are grouped by interface (lane input, lane output, clock and
reset, configuration, statistics access, test) from west to east.

The width follows from the bank row: eight banks of 16.72 um, four pin gaps
of 9.0 um and three back-to-back gaps of 1.512 um give 174.3 um. At the
starting utilization of 56%, the 5,618 um2 of banks and the 1,808 um2 of
placed cells need a core of 13,260 um2, so the height is 75.87 um (281
rows). The first estimate of 160 x 96 um assumed twice the logic area that
synthesis gave. The slice routes on M1 to M6.

12.2 Top level
--------------

The spine runs east-west through the middle of the die. ``u_slice0`` and
``u_slice1`` (R0) stand above it and ``u_slice2`` and ``u_slice3`` (MX)
below it, with a plain channel of 9.72 um between the two slices of each
row, so that every slice's pin edge faces the spine. The eight corner-turn
macros stand in one row of four facing pairs, M[0][t] (MY) and M[1][t] (R0),
and gap t holds the half select and transpose bits of sample t. The
detector bus and ``clk`` enter on the west edge of the spine and the tile
bus leaves on its east edge. The AXI, scan, ``axi_aclk`` and reset pins lie
on the south edge, centred on the channel between ``u_slice2`` and
``u_slice3``.

The die is two slices and a channel wide, 358.6 um, and the east slices stand on the M5 track grid. The spine holds
22,344 um2 of macros and 2,794 um2 of placed cells, which at 56% need
44,890 um2, or a height of 119.07 um. With two slices of 75.87 um the die is
358.6 x 270.8 um. Top signals route to M7, and only M7 crosses a slice, so
nets over a slice run north-south. M8 and M9 carry power.

13 Power grid and IR drop
=========================

A slice has M1 and M2 rails, M5 and M6 straps and M5 straps over its banks,
and its supply pins are on M6. The top adds M7 straps over the slices, then
M8 and M9, whose straps are its supply pins. The following table gives the
top's straps. Each pitch holds one VDD and one VSS strap.

======  ===========  =========  =========  ==========  ====================
Layer   Direction    Width      Spacing    Pitch       Where
======  ===========  =========  =========  ==========  ====================
M5      vertical     0.12 um    0.072 um   5.4 um      spine
M5      vertical     0.12 um    0.072 um   2.16 um     over each SRAM
M6      horizontal   0.288 um   0.096 um   5.4 um      spine
M7      vertical     0.544 um   0.128 um   10.8 um     spine
M7      vertical     0.544 um   0.128 um   5.4 um      over each slice
M8      horizontal   1.6 um     1.0 um     5.2 um      die
M9      vertical     1.6 um     1.0 um     5.2 um      die
======  ===========  =========  =========  ==========  ====================

The spine's straps stop 0.5 um from an SRAM, inside the rows' 1 um halo, so
that the rails of the rows beside an SRAM keep their vias. M8 and M9 carry
the current from the bump rows to the rows between them, so each is as
dense as the kit's width and spacing rules allow at 1.6 um.

The static IR limit of 3% of the supply is shared between the levels,
because their drops add: 0.75% inside the slice and 2.25% at the top. The
macros draw 32 x 4 mW + 8 x 12 mW = 224 mW, about 2.3 W/mm2 over the die.
At the top every slice counts with the power of its own run, its banks
included, drawn at its M6 pins. The top is assumed to be fed at flip-chip
bumps on a 50 um pitch for each rail, with a bump row over each SRAM row,
and each bump is modelled as source points along the M9 straps under a
16 um pad. The two rails alternate every 25 um along a row, which is centred
on the die, and each bump sits on the nearest M9 strap of its rail. This is
an assumption until the chip's bump map is known. The slice's own check is
fed where the top's M7 straps cross its M6 pins.

14 Budgets
==========

The top's port budgets are those of the specification's limits. Every input
and clock port is driven by BUFx4_ASAP7_75t_R, and every minimum delay is 0.

============  =====  ==========  =========  ==========  =====
Ports         Edge   Clock       Input max  Output max  Load
============  =====  ==========  =========  ==========  =====
``det_*``     west   core_clk    0.360 ns   0.360 ns    5 fF
``tile_*``    east   core_clk    0.450 ns   0.450 ns    10 fF
``s_axi_*``   south  axi_clk     0.890 ns   0.890 ns    5 fF
any port      --     ``shift``   3.0 ns     3.0 ns      5 fF
============  =====  ==========  =========  ==========  =====

The detector input keeps 0.889 - 0.360 - 0.027 = 0.502 ns for the wire and
the setup of an input register at the west edge.

Every slice port is registered on both sides of the boundary. The budget of
a slice port is 0.45 ns each way against ``clk``, with a BUFx4_ASAP7_75t_R
driver and a load of 5 fF. A crossing of the boundary then has 0.889 - 0.027
- 0.45 = 0.41 ns for the top's clock-to-output, its wire to the slice pin and
the slice's input buffer, or for the slice's output path to its pin, which is
a register and a buffer. The budgets are confirmed by flat timing of both
levels.

15 Size
=======

The specification's cell limits are 48,000 for the slice and 24,000 for the
top's own logic. Synthesis of the full RTL gives 10,717 cells for the slice
and 8,306 for the top (run "First placement of both levels"), about
51,000 cells and 40 macros in all. With one lane a slice would hold half
the beams in four slices, and the design would be smaller still, so
``LANES`` stays at 2, the value nearest the planned size.

16 Compact derivative
=====================

The compact derivative is the design after the late change built at smaller
outlines, in the configurations ``ctn_slice_compact`` and
``tobago_ctn_compact``. Its modules, instances, ports, clocks and modes are
those of release 1.0. It is synthesized from the late change's patched
sources, so the zero code and the gated statistics write are in its netlist
from synthesis on. Release 1.0 is still built and signed off unchanged
beside it.

The derivative's limits hold a ceiling on the die area of each level as a
goal, 11,250 um2 for the slice and 85,000 um2 for the top. Every other limit
is that of release 1.0. The IR shares, the routing layers, the grid
pitches, the SLVT share of at most 32%, the clocks, the scan structure, the
channel of at most 10 um and the port budgets therefore apply as written.

16.1 Outlines
-------------

The die cost follows the slice. Release 1.0's slice of 174.312 x 75.87 um
(13,225 um2) holds 5,618 um2 of SRAMs (eight fakeram_256x64 of
16.72 x 42 um) and only about 1,810 um2 of placed cells and taps. The
derivative keeps the slice's width, its SRAM row along the far edge and its
pins on the edge that faces the spine, in the same order and span. The SRAM
row stands at y = 22.224 um inside the slice and is 42 um tall with a 1 um
halo.

Only the band of standard cells between the pins and the SRAM row is cut.
At the slice's width the ceiling allows a height of 64.54 um, or at most
239 rows of 0.27 um. The slice takes 238 rows, 64.26 um, which keeps it
within 64.5 um, and the band below the row's halo is 21.224 um tall instead
of 32.84 um.

The top's outline follows from the slices (section 16.4). The table below
gives the outlines of both levels.

=====  =================  ========  =================  ========  ========
Level  Release 1.0        Area      Derivative         Area      Ceiling
       (um)               (um2)     (um)               (um2)     (um2)
=====  =================  ========  =================  ========  ========
Slice  174.312 x 75.87    13,225    174.312 x 64.26    11,201.3  11,250
Top    358.614 x 270.81   97,116.3  358.614 x 236.79   84,916.2  85,000
=====  =================  ========  =================  ========  ========

16.2 Starting utilization
-------------------------

The starting utilization is the area of the cells, taps and macros over the
outline at placement. Release 1.0's slice starts at 0.56 over 13,225 um2,
and the same netlist over 11,201 um2 gives 0.56 x 13,225 / 11,201 = 0.66.
This is the derivative slice's target, with a band of 0.04 that the
floorplan check of its own settings holds. The first placement measured
0.662. Release 1.0's settings and its check stay at 0.56.

16.3 Band budget
----------------

Each lane's statistics loop lies in the band that is cut, so each lane's
half of the band is budgeted on its own. A half is 87.156 x 21.224 um, or
1,849.8 um2, and its placed density must not exceed 0.55. The pair gaps
between facing SRAMs hold no rows and no cells at either outline. The
slice's height was chosen from a trial placement (``make compact-trial``),
which reports the band density of each lane, the congestion of the first
global route and the placed paths of the loop at the slow corner.

The table below gives the band of each lane and its placed density.

===========================  ============  ============
Item                         Lane 0        Lane 1
===========================  ============  ============
Banks                        0 to 3        4 to 7
Band, release 1.0            2,862 um2     2,862 um2
Placed density, release 1.0  0.325         0.310
Band, derivative             1,849.8 um2   1,849.8 um2
Placed cells, derivative     911.5 um2     891.1 um2
Placed density, derivative   0.493         0.482
Density limit, derivative    0.55          0.55
===========================  ============  ============

The derivative's figures are those of its first placement.

16.4 Top floorplan
------------------

The die is as wide as two slice columns, the channel and release 1.0's east
margin of 0.27 um, or 2 x 174.312 + 9.72 + 0.27 = 358.614 um. Its height is
the largest whole number of rows within the ceiling. The ceiling allows
85,000 / 358.614 = 237.02 um, so the die takes 877 rows, 236.79 um, for an
area of 84,916.2 um2.

The slices stand flush with the north and south edges with their pins
facing the spine. The north pair (R0) stands at y = 172.53 um and the south
pair (MX) at y = 0. The east column stands at x = 184.032 um, as in release
1.0. The spine runs from y = 64.26 to 172.53 um and is 108.27 um tall,
against 119.07 um in release 1.0.

The corner-turn row of eight fakeram7_256x256 (33.25 x 84 um, four facing
pairs) is centred in the spine, from y = 76.416 to 160.416 um. This leaves a
strip of 12.156 um below the row and 12.114 um above it for the 1 um halos
and the top's logic, where release 1.0 has 17.5 um. The spine's area, the
die less four slices, is 40,111 um2 against 44,216 um2, so the top's own
cells and the corner-turn SRAMs start at 0.56 x 44,216 / 40,111 = 0.62. This
is the top's target, and the first placement measured 0.623.

The west and east pin spans keep release 1.0's insets from the spine's
edges and run from y = 68.39 to 167.59 um (80 to 190 um in release 1.0). The
south pins keep x = 144 to 214 um. The tile output region keeps x >= 302 um
and release 1.0's insets of 1 um, which give y = 65.26 to 171.53 um.

The bump rows follow the SRAM rows, with the bumps of section 13 (a 50 um
pitch for each rail and a 16 um pad). The table below gives the height of
each row.

=========================  ==================  ==================
Bump row over              Release 1.0 y (um)  Derivative y (um)
=========================  ==================  ==================
South slices' banks        21.03               21.036
Corner-turn SRAMs          135.408             118.416
North slices' banks        249.78              215.754
=========================  ==================  ==================

The top's settings, flow/levels/tobago_ctn_compact.tcl, are generated by
compact/derive_top.py from a template. The script derives every figure of
this section from the compact slice's settings, the kit's SRAM views, the
top's ceiling and release 1.0's settings, and CI checks that the committed
file is its output.

16.5 Views
----------

Each configuration names its own views by path, and the compact top reads
the compact slice's LEF, Liberty and GDS from that slice's build folder. The
views of the derivative and of release 1.0 share the cell names
``ctn_slice`` and ``tobago_ctn``, since the testbenches instantiate the
modules by name. The two sets are therefore never loaded together.

17 Speed grade
==============

The speed grade is the design after the late change with the core clock at
1.25 GHz (0.8 ns) and the AXI4-Lite clock at 625 MHz (1.6 ns), in the
configurations ``ctn_slice_1250`` and ``tobago_ctn_1250``. The AXI clock is
divided by two from the core clock and is synchronous with it, as in
release 1.0. Its modules, instances, ports, pin order, clocks and modes are
those of release 1.0, and every port behaves as the interface document
states, cycle for cycle: a lane latency of 6 cycles, a statistics access
latency of 3, the tile schedule of section 6 and the cycle in which a
FRAME_ERR clear meets a framing error. The locked testbench therefore runs
on the speed grade unchanged, at 0.8 ns.

The speed grade is built from the late change's patched sources and
release 1.0's outlines and floorplans, 174.312 x 75.87 um and
358.614 x 270.81 um, which stand as ceilings on the die area. Its RTL
changes are a patch of their own (speed/), applied by make to a copy of the
patched sources. Releases 1.0 and 1.1 are still built and signed off
unchanged beside it.

17.1 Periods and throughput
---------------------------

At eight samples a cycle the block moves 10.0 Gsample/s against the
8.192 Gsample/s needed, and one time sample of 1,024 input words takes
1,024 of the 1,250 cycles in a microsecond. The lane latency of 6 cycles is
4.8 ns.

Every other target is that of release 1.0. Setup is timed at SS, 0.63 V,
100 C with 5% OCV and 27 ps of uncertainty, hold at FF with 8 ps, scan
shift at 100 MHz. The port budgets keep their outside delays in absolute
time, and the IR shares, the SLVT share of at most 32%, the routing layers
and the cell limits apply as written.

17.2 Budgets
------------

Each top port keeps its outside delay, so its inside share loses the whole
88.9 ps by which the period shrinks. The table below gives the inside share
of each group at 0.8 ns. The shares count from the mean clock arrival at
the port registers.

============  ==========  =============  ==================================
Ports         Clock       Outside delay  Inside share
============  ==========  =============  ==================================
``det_*``     core_clk    0.360 ns       0.8 - 0.360 - 0.027 = 0.413 ns
``tile_*``    core_clk    0.450 ns       0.8 - 0.450 - 0.027 = 0.323 ns
``s_axi_*``   axi_clk     0.890 ns       1.6 - 0.890 - 0.027 = 0.683 ns
============  ==========  =============  ==================================

Each slice port keeps half of the cycle less the flop and the channel
wire, 0.40 ns each way against ``clk``. A crossing of the boundary then has
0.8 - 0.027 - 0.40 = 0.373 ns on the other side, and flat timing of both
levels confirms the split. The top's port registers must stay within 5% of
the period of their mean clock arrival at every corner, which is 40 ps at
0.8 ns.

The constraints take the periods, the slice's port budget and the reset
bound from variables of each mode (``CORE_PERIOD``, ``AXI_PERIOD``,
``SLICE_PORT_DELAY`` and ``RESET_BOUND``, in ps), whose defaults are the
values of release 1.0. The speed grade's level settings and sign-off
configurations give 800, 1600 and 400 ps, and the reset bound follows the
core period. The speed grade's design files give 0.8 and 1.6 ns, so that
the bench and the power workload run at 0.8 ns.

17.3 Power and IR drop
----------------------

The SRAMs' dynamic power scales with the clock. Each fakeram_256x64 is
budgeted at 4 x 1.25 / 1.125 = 4.45 mW and each fakeram7_256x256 at
12 x 1.25 / 1.125 = 13.34 mW, 249.1 mW for the 40 macros in all.

Release 1.0's top dropped 1.95% at sign-off, so the same netlist would drop
1.95 x 1.25 / 1.125 = 2.17% at the top, before the added SLVT, repair and
hold cells, against its share of 2.25%. M8 and M9 are already as dense as
the kit's rules allow, and the worst point lies inside the south-west
slice, which is fed where the top's M7 straps cross its M6 pins. The speed
grade therefore adds a second set of M7 straps over each slice, which
halves their pitch to 2.7 um. The set stops 4 um short of the columns
below the south pins (x = 144 to 214 um), where the AXI, scan and reset
nets cross the south slices on M7, so that these columns keep release 1.0's
straps and tracks. Each north slice has the straps of the slice below it,
so that all four are fed at the crossings of the slice's own analysis.

The drop is estimated at the first placement of the top with each macro
at its budget at 0.8 ns (``make speed-drop``). The straps are densified
because that estimate was above 2.1%.

17.4 Logic
----------

At 0.8 ns the late change's netlist, synthesized for 0.8889 ns, missed by
up to 68.6 ps in the slice and 33.8 ps at the top, flat (record "Speed
grade at 1.25 GHz: runs", section 1). Synthesized again for 0.8 ns, the
slice's RTL meets the period with no change, so the slice is built from the
late change's sources as they are. The top's RTL changes in two units. No
register is added or removed, and the register set and every port stay as
they are.

``tile_ready`` cannot be registered, since at full rate a word leaves in
every cycle and a stepped counter would skip or repeat a word when ready
falls or rises. It arrives 0.45 ns into the cycle and has 0.323 ns inside.
In the tile reader the drain counters, ``tile_valid`` and ``tile_last``
therefore sit behind a clock gate whose enable is ``advance``
(``!tile_valid || tile_ready``), and each transpose buffer's full flag
behind a gate of its own. Their next states are formed from the present
state alone, so that ``tile_ready`` ends at these gates' enables and the
output gate's, past the one OR gate that forms ``advance``. These gates
and the output registers stay in the tile output region beside the east
pins. The detector's slot gates take ``det_valid`` into their enables in
the same way, and stay with the slot pointer in a region of 40 x 15.5 um
beside ``det_valid``'s pin, at the west end of the strip below the
corner-turn row.

The AXI command crosses from ``axi_clk`` to the core's command registers,
and doc/interface.rst fixes the cycle in which a FRAME_ERR clear meets a
framing error, so the crossing cannot take a register. The command
registers of the register block therefore sit behind a clock gate whose
enable is the start of a command, and ``request`` ends at that enable and
not at the selects of 54 flops.

These gates add the tile reader's drain state and buffer flags and the
register block's command capture to the gated groups of section 10, with
``scan_en`` as their test enable. The speed grade's netlist of each level,
synthesized from its RTL, is proved equal to the late change's RTL
(``make speed-rtl-equivalence``), and the routed slice netlist to the speed
grade's RTL.

18 Register-file derivative
===========================

The register-file derivative is the design after the late change with each
slice's statistics held in sixteen two-port register files
(``fakeregfile_128x64``) in place of eight single-port SRAMs, in the
configurations ``ctn_slice_rf`` and ``tobago_ctn_rf``. It runs at 1.125 GHz
with the AXI4-Lite clock at 562.5 MHz. Its modules, instances, ports, pin
order, clocks and modes are those of release 1.0, and every port behaves as
the interface document states, cycle for cycle: a lane latency of 6
cycles, the write-back 10 cycles after the read and a statistics access
latency of 3. The locked testbenches therefore run on it unchanged.

The derivative is built from the late change's patched sources, with its
own RTL files (rf/rtl) copied over them by make. The files replace the
statistics banks and add the register-file wrapper ``regfile_128x64`` beside
``sram_256x64``. Every limit is that of release 1.0, with each register
file stated at 2.0 mW and ceilings on the die area of 11,500 um2 for the
slice and 92,000 um2 for the top. Releases 1.0 to 1.2 are still built and
signed off unchanged beside it.

18.1 Bank map
-------------

Each lane owns 1,024 entries in eight register files of 128 rows of 64
bits. Entry e of a lane lies in file e[2:0] at row e[9:3]. Files 0 to 7
serve lane 0 and files 8 to 15 lane 1. The table below gives the map beside
release 1.0's.

=================  ======================  ======================
Item               Release 1.0             Derivative
=================  ======================  ======================
Macro              fakeram_256x64, 1 port  fakeregfile_128x64, 2
Macros a lane      4                       8
Bank select        e[1:0]                  e[2:0]
Row                e[9:2]                  e[9:3]
Read select        4 to 1                  8 to 1
=================  ======================  ======================

A lane reads entry e through the read port of its file in the cycle after
its input register is loaded and writes it back through the write port 10
cycles later. The read and the write of a lane use different ports, so
they never compete, and the hold register and the bank compare of
section 5 are not needed. Consecutive samples use consecutive entries, so a
lane writes entry e back while it reads entry e + 10, two files away, and a
read and a write of one row are 1,024 samples apart.

18.2 Access write register
--------------------------

The statistics access port may issue a request in every cycle. A read of
the port reaches the read port one cycle after its request, as in release
1.0. A write taken straight to the write port would land one cycle before
any read, so a write, a read and a write of one entry in consecutive cycles
would put the read and the second write of one row on the same edge, where
the register file's result is not defined.

Each lane therefore keeps an access write register (``access_entry``,
``access_data``) behind a clock gate enabled by the accepted write, with a
valid flag, loaded in the request cycle. The lane's write port takes its
row and word from a 2:1 select between this register and the lane's
write-back. An access write thus reaches its file one cycle after its
request, as a read does, and accesses of one port never meet. The run bit
still locks the port, since a port read and a lane read would meet on a
read port, and ``st_done`` still follows 3 cycles after each request.

The RTL asserts that no register file's read and write ports address the
same row at one edge (``read_meets_write``) and that an access write never
meets a lane write-back (``st_meets_lane_write``). The bench's model of the
register file returns an unknown word for such a read.

18.3 Gated macro clocks and power
---------------------------------

Each register file's ``rclk`` and ``wclk`` come from their own clock gate,
enabled by the file's read and write enables, with ``scan_en`` as the test
enable. A slice has 32 such gates. The slice's clock tree then drives 32
gated macro clock pins in place of 8, and the skew at these pins is
reported with the sign-off figures.

Sign-off takes each macro's Liberty power at the workload's activity and
adds the stated power. The Liberty gives each clock pin 1.345 pJ an edge,
or 3.03 mW at 1.125 GHz on both edges. Ungated, the sixteen files would
draw 16 x (2 x 3.03 + 0.13 + 2.0) = 131 mW a slice, against 57.3 mW for
release 1.0's eight SRAMs. In continuous flow each port of a file is
clocked once in eight cycles, which gives
16 x (2 x 3.03 / 8 + 0.13) + 16 x 2.0 = 46 mW a slice. The register file's
view is typical only, so every macro power figure is an estimate.

18.4 Macro row, gaps, ties and tracks
-------------------------------------

The sixteen files stand in one row along the slice's far edge as eight
facing pairs (MY, R0), with each pair's pins (M4, on the macro's west edge
in R0) facing the gap between them, lane 0 in the west half and lane 1 in
the east half. The table below gives the row.

======================  ================================================
Item                    Value
======================  ================================================
Macro                   8.36 x 33.6 um, 281 um2, 4,494.3 um2 a slice
Pair gap                4.06 um, pins on both sides
Join                    0.82 um, no pins
Pitch of a pair         2 x 8.36 + 4.06 + 0.82 = 21.6 um = 50 x 0.432 um
Row                     x = 1.512 to 173.492 um, y = 30.912 um, 1.0 um halo
======================  ================================================

Every macro stands a multiple of 0.432 um from the first. This is the
least common step of the 0.108 um site grid and the 0.048 um M5 tracks, so
that the M5 tracks meet every macro's pin edge at the same offset. At the
planned gaps of 3.736 um and joins of 1.468 um the pair pitch is 21.924 um,
whose offset to the tracks moves by 12 nm a pair. At six of the sixteen
pin edges a track then ran within 12 nm of the pin's inner side, and the
router's vias onto those pins met the macros' M4 supply pins, 24 nm away.
In gaps of 4.06 um an R0 macro's track runs along the outer side of its
pins and an MY macro's over them, and the row routes with no marker.

No row fits in a gap once the halos are taken out. Each macro's 64 mask
pins are therefore tied high by one tie cell, placed in the first whole
row below the macro row inside the macro's gap, next to its pin edge, and
kept from every repair with its net. The router joins the mask pins with
one M5 trunk up the pin edge, from 21.84 to 30.94 um above the macro's
foot, and a short M4 stub to each pin.

The table below gives the load of a gap. A lane's write row and word and
its read row are shared by its eight files, so a gap carries fewer signal
nets than two macros have pins.

===========================  =============================================
Item                         Each of the eight gaps
===========================  =============================================
Signal nets                  213 to 232
Tie trunks                   2
Clock nets                   4 (two ``rclk``, two ``wclk``)
Free M3 / M5 tracks in gap   113 / 79
Free M5 tracks over a pair   300
===========================  =============================================

The trial (section 18.5) gives each gap's busiest gcell from the router's
guides (record "Register-file derivative: runs", section 1).

18.5 Outlines
-------------

The slice keeps release 1.0's width of 174.312 um, its pin edge, pin order
and span, since the trial's global route of the gaps left no overflow. Its
height is the fewest whole rows that hold the register files and the
trial's placed cells at the starting utilization of 56%:

  (4,494.3 + 1,793.7) / 0.56 / 174.312 = 64.42 um, so 239 rows = 64.53 um

The placed cells, 1,793.7 um2, are within 1% of release 1.0's 1,808 um2:
the hold registers are gone and the read select has one level more. The
band between the pin edge and the macro row's halo is 29.912 um tall.

The top keeps release 1.0's spine of 119.07 um, which holds its cells at
release 1.0's utilization of 0.56. The die is 2 x 174.312 + 9.72 + 0.27 =
358.614 um wide and 2 x 64.53 + 119.07 = 248.13 um tall. The top's settings
(flow/levels/tobago_ctn_rf.tcl) are generated by compact/derive_top.py with
``--spine release`` from rf/tobago_ctn_rf.tcl.in, and CI checks that the
committed file is its output. The table below gives both outlines.

=====  =================  ========  =================  ========  ========
Level  Release 1.0        Area      Derivative         Area      Ceiling
       (um)               (um2)     (um)               (um2)     (um2)
=====  =================  ========  =================  ========  ========
Slice  174.312 x 75.87    13,225    174.312 x 64.53    11,248.3  11,500
Top    358.614 x 270.81   97,116.3  358.614 x 248.13   88,982.9  92,000
=====  =================  ========  =================  ========  ========

The floorplan check holds the slice's utilization at 0.56 with a band of
0.04, the macro row on the site grid and the track step, the gaps and joins
of the settings, and each tie cell's place.

18.6 Registers
--------------

No register of the interface document's tables differs: the AXI4-Lite
registers, the statistics window and the entry format are those of release
1.0, and the top's register set is unchanged, as the proof of its netlist
against the late change's RTL shows (``make rf-rtl-equivalence``). Inside
the slice each lane's hold register (valid flag, 10-bit entry and 64-bit
word) gives way to an access write register of the same width, and each
lane's read select register grows from 2 to 3 bits.

18.7 Views
----------

Each configuration names its own views by path, and the derivative's top
reads the derivative's slice LEF, Liberty and GDS from that slice's build
folder. The slice's abstract leaves a 1 um band along its edges open, and
its own vias onto its pins are not in it, so the top closes M2 to M4 over
each slice before routing and meets the slice's M5 pins on M5 and above. The views share the cell names ``ctn_slice`` and ``tobago_ctn``
with those of the other releases, so the sets are never loaded together.

19 Statistics hold
==================

Release 1.4 is the design after the late change with one more meaning for
the EWMA shift: with ALPHA = 0 the statistics are held. Every sample is
still normalized against its stored entry by section 4.3, with its code,
``out_clip`` and the SAMPLES and CLIPPED counters as in section 11, but no
statistics entry is written. Software can then hold the bandpass through a
calibration injection, or normalize against a preloaded bandpass, and
resume by writing a shift of 1 to 15. The change is made in metal only on
release 1.0's closed databases, in the configurations ``ctn_slice_metal``
and ``tobago_ctn_metal``, and is signed off with release 1.0's limits.

19.1 Function
-------------

The table below gives what a sample does at each shift in release 1.4.

==========================  ========================  ========================
Item                        ALPHA = 0                 ALPHA = 1 to 15
==========================  ========================  ========================
Code                        section 4.3 and 11        section 4.3 and 11
``out_clip``, CLIPPED       1 and counted for a       1 and counted for a
                            clipped sample            clipped sample
SAMPLES                     counts the sample         counts the sample
Entry after an unclipped    unchanged                 updated by section 4.4
sample
Entry after a clipped       unchanged                 unchanged
sample
==========================  ========================  ========================

The register, its reset value of 8, the AXI4-Lite side, the other rows of
the register map and the statistics window are unchanged. An access write
while the shift is 0 writes its entry as at any other shift, and a read
returns the stored entry, so software can preload a bandpass while held and
then set the run bit.

The decision to hold is taken from the shift that travels with the sample
from L2 (``ewma_shift_l3`` to ``ewma_shift_l6``), the one that its own
arithmetic used. A write of ALPHA while samples are in the lanes therefore
divides the words at one sample: each word earlier than it takes the old
shift for both its update and its decision, and each later one the new
shift. A word is never written with a weight of 1, and never with one
shift's arithmetic and the other's decision. Which words fall on either
side follows section 2 of the interface document (words within four
cycles of the write response may use either value).

A core reset while held leaves the entries and the shift register as for
any core reset (section 9), and an access in the first cycle after the
reset is handled like any other.

19.2 Logic
----------

In the RTL the flag that the late change carries from L6 to L10 becomes a
"do not write" flag from L7 on:

  clipped_l7 <= clipped_l6 | (ewma_shift_l6 == 0)

The code and ``out_clip`` at L6 are untouched. The flag flops from L7 to
L10 are the four scan flops that the late change adds to each lane, each
with a spare inverter in front of it, so that each QN carries the inverted flag, and the write
enable is NAND2(valid, clipped_l10_n). The shift registers are scan flops
with only QN, so their nets carry !s0 to !s3, and ``clipped_l6`` gives
``clip_state_n``. The hold is wired from spare gates of each lane as the
table below gives.

=====================  ===========================  ============================
Gate                   Inputs                       Output
=====================  ===========================  ============================
AND2                   !s0, !s1                     low_pair (1 at s1:0 = 0)
AND2                   !s2, !s3                     high_pair (1 at s3:2 = 0)
NAND2                  low_pair, high_pair          nonzero
NAND2                  clip_state_n, nonzero        D of the L7 flag flop
=====================  ===========================  ============================

The last gate gives clipped_l6 | (shift == 0), in place of the late change's
inverter, whose input is tied low again. That takes the 2 free AND2 and 2
free NAND2 of each lane and leaves 4 NOR2, 2 AO22 and the freed inverter
free for a later change.

19.3 Metal-only rules
---------------------

Every cell, tap, tie and filler keeps its master, name, place and
orientation, and only wires and vias change. Each configuration's
``[frozen]`` table keeps the base layers, ports, pins, pin order and
outline against release 1.0's routed database after the late change, and
the top also its netlist and placement. Both levels have goals of no cell
added and no cell removed.

The slice keeps its outline, pins, abstract and timing arcs, so the top
is not edited. Its netlist, placement and wires stay as they are, and it
is signed off again with the new slice's netlist, parasitics, timing views
and GDS.

19.4 Releases
-------------

Releases 1.0 to 1.3 keep the old meaning of ALPHA = 0 (section 4.4 with a
weight of 1), and their sources, databases and sign-off are unchanged. The
release 1.4 hand-off set shares the cell names ``ctn_slice`` and
``tobago_ctn`` with the others and is an alternative to them.

20 Power recovery
=================

Release 1.5 is release 1.4 with every macro clock gated. Each statistics
bank and each corner-turn macro is clocked only in the cycles in which its
chip enable is asserted, so the macros' clock power follows their accesses
instead of the clock. Function, cycle timing, lane and access latency,
throughput, outlines, pins and pin order are those of release 1.4. The
release is built again from synthesis in the configurations
``ctn_slice_lp`` and ``tobago_ctn_lp``, from release 1.0's floorplans, and
is signed off with release 1.0's limits.

20.1 Macro clock gates
----------------------

Every macro has its own ``clock_gate`` (an ICG with ``scan_en`` as its test
enable, so that every macro clock runs in scan shift). The table below
gives each gate's enable, which is the macro's chip enable.

==================  =====  ==================================================
Macro               Gates  Enabled by
==================  =====  ==================================================
``sram_256x64``     8 a    a lane read, a write from the lane's write or hold
                    slice  register, or an access-port read or write of the
                           bank in that cycle
``sram_256x256``    8      its write, or a granted quad read of its half,
                           after the write-first rule of section 6.3
==================  =====  ==================================================

Every enable is formed from registers, as the chip enable is. The gate's
clock arrives ahead of the macro's clock pin, so the enable has less time
than the chip enable and is timed to the gate. Each gate stands at the row
edge below its macro's clock pin, found through the pin's net after
placement.

A gated macro keeps its read data until it is clocked again, where an
ungated one makes it unknown at its next edge. The registers that take read
data (the lane's L2 read register, ``st_rdata``, and the transpose
registers behind the half selects) therefore carry assertions that each
loads exactly one cycle after a read of the macro that it selects.

20.2 Savings
------------

The macros' Liberty gives the clock pin 1.345 pJ an edge on both edges, or
2 x 1.345 pJ x 1.125 GHz = 3.03 mW for a macro clocked in every cycle, and
0.129 mW of leakage. In continuous flow a bank is accessed in two cycles of
four (one lane read and one write-back, section 5), so gating saves half of
its clock power:

  8 x 3.03 x 0.5 = 12.1 mW a slice

A corner-turn half takes one write in four cycles, to one of its four
macros, and a quad read clocks the four macros of one half once in sixteen
cycles, so each corner-turn macro is clocked in one cycle of sixteen:

  4 x 12.1 + 8 x 3.03 x 15 / 16 = 71.1 mW at the top

Power is measured in steady streaming, over whole blocks 1 and 2 of the
bench's workload (word 0 of block 1 to word 0 of block 3, the window over
which the throughput is measured), which the bench prints in ns of
simulation time with the first clock edge's offset. The baseline is release
1.4's layouts in the same window with the same bench. The targets are a
saving of total power of at least 11.0 mW a slice and 65 mW at the top.
The release is built again while the baseline is release 1.4's edited
layout, so the margin of about 10% holds the gates, the tree and any change
in the cells' power from the rebuild, and the cells' part (all but the
macros) must not rise above the baseline's at either level.

The table below sets the derived savings beside those measured by
sign-off in the window on the release and on release 1.4's layouts
(record "Power recovery", section 3). Every figure is an estimate, since
the macros' views are typical only and their power is stated.

==============================  ========  ========
Saving in the window            Derived   Measured
==============================  ========  ========
Statistics banks, a slice       12.1 mW   12.10 mW
Corner-turn macros              22.7 mW   22.72 mW
Macros at the top, with the     71.1 mW   72.26 mW
slices
Total power, a slice            11.0 mW   12.39 mW
                                (target)
Total power, top                65 mW     72.70 mW
                                (target)
==============================  ========  ========

20.3 Cells
----------

The cells' own power is read from the window's breakdown beside the
baseline's. In the slice the largest part is the sequential one, and
almost all of it is the lanes' pipeline registers, each of which takes a
needed value in every streaming cycle. Clipped samples, whose update
registers load without need, are rare (316 of 109,080 in the bench's
stream run), and the registers clocked in every cycle with a constant
value draw under 0.1 mW. The change is made in the clock part instead:
both levels' trees are built with a looser slew aim (a load ratio of 0.9
for the default 0.6), which takes fewer and smaller buffers. The edges at
the registers stay within the slew limits of Liberty and the constraints.

20.4 Timing and layout
----------------------

Release 1.0's limits apply at both levels: setup at SS with 5% OCV and
27 ps of uncertainty, hold at FF with 8 ps, the port budgets and skew of
section 14, flat timing of both levels, SLVT within 32% of the cells, IR
drop within 0.75% and 2.25%, the outline goals, and clean DRC, LVS and
routing. The scan chains are release 1.0's (4 in a slice, 24 in all).

20.5 Releases
-------------

Releases 1.0 to 1.4 keep their sources, databases and sign-off. The
release 1.5 hand-off set shares the cell names ``ctn_slice`` and
``tobago_ctn`` with the others and is an alternative to them.
