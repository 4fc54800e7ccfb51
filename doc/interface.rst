.. ===========================================================================
.. interface.rst - Tobago-CTN ports, registers and access rules
.. ===========================================================================

====================
Tobago-CTN interface
====================

1 Top-level ports
=================

All ports are synchronous to ``clk`` unless the table says otherwise. Every
bus follows the valid/ready rules of AXI4-Stream: a transfer takes place in
a cycle in which both valid and ready are high, and a source never lowers
valid or changes data while valid is high and ready is low.

Every release has the ports, registers, latencies and access rules of this
document. Release 1.5 (Tobago-CTN design specification, section 20) gates
each macro's clock inside the design and changes no port of either level,
no register and no cycle of any latency, with release 1.4's meaning of
ALPHA = 0.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

==================  ===  =====  ==============================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================
``clk``             in   1      core clock, 1.125 GHz
``rst_n``           in   1      core reset, active low, asynchronous assertion
``axi_aclk``        in   1      AXI clock, 562.5 MHz, edge-aligned with ``clk``
``axi_aresetn``     in   1      AXI reset, active low, asynchronous assertion
``scan_en``         in   1      scan shift enable, 0 in functional operation
``test_mode``       in   1      test mode, 0 in functional operation
``scan_in``         in   24     scan chain inputs
``scan_out``        out  24     scan chain outputs, not specified in
                                functional operation
==================  ===  =====  ==============================================

1.2 Detector input
------------------

The detector input carries one word of eight channels per transfer.

==================  ===  =====  ==============================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================
``det_valid``       in   1      word valid
``det_ready``       out  1      word accepted
``det_data``        in   128    channel 8w + i in bits 16i + 15 to 16i
``det_sof``         in   1      first word of a time sample
==================  ===  =====  ==============================================

``det_ready`` is low while the core is in reset (from the third ``clk``
edge after ``rst_n`` falls, the edge at which the core's registers take
their reset; Tobago-CTN design specification, section 9), while the run bit
is clear, while a framing error fills the rest of a time sample, while the
first word after a framing error waits for the lanes' gap (Tobago-CTN design
specification, section 7.2), and while a word waits for a free beam. The
input holds two words, so one more word can be taken after the first starts
to wait. ``det_ready`` is otherwise high.

1.3 Tile output
---------------

The tile output carries one word of two channels and four samples per
transfer.

==================  ===  =====  ==============================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================
``tile_valid``      out  1      word valid
``tile_ready``      in   1      word accepted
``tile_data``       out  64     samples t of channel 2j in bits 8t + 7 to 8t,
                                of channel 2j + 1 in bits 8t + 39 to 8t + 32
``tile_last``       out  1      word 255 of a tile
==================  ===  =====  ==============================================

Word 16q + j of the tile of beam b carries channels 32q + 2j and
32q + 2j + 1. Samples are the 8-bit two's complement codes of the
specification (Tobago-CTN design specification, section 4.3).
``tile_valid`` is low while the core is in reset, from the third ``clk``
edge after ``rst_n`` falls.

1.4 AXI4-Lite control
---------------------

The AXI4-Lite slave is synchronous to ``axi_aclk``. It has no protection
ports.

====================  ===  =====  ============================================
Port                  Dir  Width  Function
====================  ===  =====  ============================================
``s_axi_awvalid``     in   1      write address valid
``s_axi_awready``     out  1      write address ready
``s_axi_awaddr``      in   17     write byte address
``s_axi_wvalid``      in   1      write data valid
``s_axi_wready``      out  1      write data ready
``s_axi_wdata``       in   32     write data
``s_axi_wstrb``       in   4      write byte strobes
``s_axi_bvalid``      out  1      write response valid
``s_axi_bready``      in   1      write response ready
``s_axi_bresp``       out  2      OKAY (0) or SLVERR (2)
``s_axi_arvalid``     in   1      read address valid
``s_axi_arready``     out  1      read address ready
``s_axi_araddr``      in   17     read byte address
``s_axi_rvalid``      out  1      read data valid
``s_axi_rready``      in   1      read data ready
``s_axi_rdata``       out  32     read data
``s_axi_rresp``       out  2      OKAY (0) or SLVERR (2)
====================  ===  =====  ============================================

The slave carries out and answers one transaction at a time, and may take
the address or data of the next one meanwhile. A write needs both its
address and its data, which may arrive in either order. A write whose
address and data are both held is carried out before a held read. An idle
slave takes a read address and a complete write presented together in one
cycle and answers the write first. The ready outputs are low while either
domain is in reset: at every ``axi_aclk`` edge from the third after
``axi_aresetn`` falls, and from the first at or after the third ``clk`` edge
after ``rst_n`` falls. A response is held until it is accepted.

2 Registers
===========

The register map is given below. Offsets are byte addresses, and every
register is 32 bits wide.

==========  ==========  ====  =====  ========================================
Offset      Name        Bits  Reset  Function
==========  ==========  ====  =====  ========================================
0x00000     CTRL        0     0      RUN: accept detector words
0x00004     ALPHA       3:0   8      EWMA shift k, weight 2^-k (0: hold,
                                     release 1.4)
0x00008     CLIP        6:0   96     clip level C in codes, 1 to 127
0x0000C     STATUS      0     1      IDLE, read-only
                        1     0      FRAME_ERR, write 1 to clear
0x00010     SAMPLES     31:0  0      normalized samples, read-only
0x00014     CLIPPED     31:0  0      clipped samples, read-only
0x00018     TILES       31:0  0      tiles sent, read-only
0x10000     STATS       --    --     statistics entries, 64 KiB window
==========  ==========  ====  =====  ========================================

Bits that the table does not list read as 0, and writes to them are
ignored. A write to a read-only register has no effect and is answered
OKAY. A write to CLIP with bits 6:0 equal to 0 has no effect and is
answered SLVERR. A write whose strobes are not all set, an access at an
address that is not a multiple of 4, and an access to an offset in 0x0001C
to 0x0FFFF are answered SLVERR with no effect, and such a read returns 0.

The counters increase by the number of samples leaving the lanes (eight a
word) and by the number of those that clip, and TILES by one for each word
with ``tile_last`` that is accepted. They wrap at 2^32 and are cleared only
by a core reset. Zero-code positions written after a framing error are not
counted.

After the late change (Tobago-CTN design specification, section 11), a
clipped sample appears in its tile as the zero code, CLIPPED still counts
it, and its statistics entry reads back as it was before the sample.

In release 1.4 (Tobago-CTN design specification, section 19), ALPHA = 0
holds the statistics. Every sample is normalized against its entry and
counted in SAMPLES, and in CLIPPED if it clips, and no entry is written.
Statistics window writes and reads work as at any other shift. ALPHA 1 to
15 keep their meaning. Releases 1.0 to 1.3 update with a weight of 1 at
ALPHA = 0.

STATUS.IDLE is 1 when the run bit is clear and no sample is in the lanes
or on its way to them. FRAME_ERR is set by either kind of framing error
(Tobago-CTN design specification, section 7.2). If a framing error and a
write of 1 to FRAME_ERR fall in one cycle, the bit stays set.

At the ports, that cycle is found as follows. Take a write of 1 to
FRAME_ERR whose address and data are given together, and count ``clk``
edges from the edge that takes them. A word that makes a framing error,
accepted on the detector input while no other word waits in the input,
falls in the same cycle as the clear when it is taken 3 edges later. A
framing error from a word taken earlier is cleared, and one from a word
taken at that edge or later leaves the bit set.

A new ALPHA or CLIP value applies to every word that enters the lanes at
least four cycles after the write response. Words already in the lanes may
use either value. In release 1.4 each word is held or updated according to
the ALPHA value that its own update uses, so a word is never updated by
one value and held by the other.

2.1 Statistics window
---------------------

The entry of slice s (0 to 3), lane l (0 or 1) and index i (0 to 1,023) is
at offset 0x10000 + 8 x (2,048s + 1,024l + i). Its low word (bits 31 to 0)
is at that offset and its high word (bits 63 to 32) 4 bytes above it. The
entry format is that of the specification (Tobago-CTN design specification,
section 4.1).

A write of a low word is held in the bridge, and a write of a high word
writes the held low word and the new high word to the entry as one 64-bit
word. The held low word is used whatever address it was written at, so
software writes the low word and then the high word of one entry. A read of
either word reads the entry from its macro. An access while the run bit is
set or STATUS.IDLE is 0 is answered SLVERR, has no effect (a low word is
not held) and returns 0. A core reset sets the held low word to 0.

3 Where requests meet
=====================

The outcome of every case in which two requests meet on one address or
resource is given below.

======================================  ======================================
Case                                    Outcome
======================================  ======================================
Lane read and lane write on one bank    read first, write held one cycle
Held write and new write of a lane      both written in one cycle, to
                                        different banks
Statistics access while running         SLVERR, no effect
Corner-turn write and quad read on one  write first, read in the next cycle
half
Writer reaches a beam not yet read      input held until the beam is read
Read and write waiting at the slave     write held in the slave first
Framing error and FRAME_ERR clear in    bit stays set
one cycle
ALPHA or CLIP written while running     words within four cycles of the
                                        response may use either value; in
                                        release 1.4 a word is held or
                                        updated by the value it uses
======================================  ======================================

4 Resets
========

The resets and their minimum lengths are given in the specification
(Tobago-CTN design specification, section 9). The outcome of a transfer in
flight at a reset is given below.

=============================  ==============================================
Event                          Outcome
=============================  ==============================================
Core reset, detector word      a word not yet accepted stays with the source;
                               words accepted but not yet normalized are lost
                               and their statistics are not updated
Core reset, statistics write   a write still in a lane may or may not reach
in a lane                      its bank
Core reset, tile in progress   the tile ends without ``tile_last``; after the
                               reset the first tile is beam 0 of block 0
Core reset, AXI transaction    answered SLVERR; a write may or may not have
waiting for the core           taken effect; the slave accepts nothing until
                               the core leaves reset
AXI reset, transaction in      no response is given; a write already passed
flight                         to the core may or may not take effect
=============================  ==============================================

After a core reset the input expects ``det_sof``, and every word without it
is discarded until one arrives. A reset of one domain alone leaves the other
domain's registers unchanged. A transfer in the first cycle after a reset
ends is handled like any other.

5 Slice ports
=============

The slice ``ctn_slice`` is handed over as a hardened block, so its own ports
are specified here. Every port is synchronous to ``clk``. The top drives
them as section 3 of the specification describes, and a slice used alone
must be driven by the same rules.

5.1 Ports
---------

The ports of the slice are listed below. Lane l (0 or 1) uses bits
16l + 15 to 16l of ``in_power`` and 8l + 7 to 8l of ``out_code``.

==================  ===  =====  ==============================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================
``clk``             in   1      core clock
``rst_n``           in   1      synchronous reset, active low
``in_valid``        in   1      one sample for each lane
``in_power``        in   32     the lanes' powers
``in_entry``        in   10     statistics index of both samples
``out_valid``       out  1      one code for each lane
``out_code``        out  16     the lanes' codes, two's complement
``out_clip``        out  2      the lane's sample is clipped
``cfg_run``         in   1      run bit
``cfg_shift``       in   4      EWMA shift k
``cfg_clip``        in   7      clip level C
``st_req``          in   1      statistics access, one cycle
``st_write``        in   1      1 for a write, 0 for a read
``st_addr``         in   11     lane in bit 10, index in bits 9 to 0
``st_wdata``        in   64     entry to write
``st_rdata``        out  64     entry read
``st_done``         out  1      access complete, one cycle
``scan_en``         in   1      scan shift enable
``test_mode``       in   1      test mode
``scan_in``         in   4      scan chain inputs
``scan_out``        out  4      scan chain outputs
==================  ===  =====  ==============================================

5.2 Timing at the ports
-----------------------

``rst_n``, ``cfg_run``, ``cfg_shift`` and ``cfg_clip`` pass one register
before they act, so a reset takes effect in the cycle after ``rst_n`` is
sampled low, and one cycle of it clears the slice's control state. The
statistics entries are not cleared. ``out_valid``, ``out_code``
and ``out_clip`` follow ``in_valid`` by 7 cycles, and the statistics of a
sample are written back 11 cycles after ``in_valid``. After the late change
a clipped sample gives 0 on ``out_code`` with ``out_clip`` set, and its
entry is not written. In release 1.4 a sample taken with ``cfg_shift`` at 0
gives its code and ``out_clip`` as at any shift, and its entry is not
written; the shift is the one registered with the sample, so a change of
``cfg_shift`` divides the samples in flight at one sample. Consecutive
samples
must use consecutive entries, and ``in_valid`` must be low for at least
12 cycles before a break in that sequence.

5.3 Statistics access
---------------------

An access is a request of one cycle on ``st_req`` with ``st_write``,
``st_addr`` and ``st_wdata``. ``st_done`` is high for one cycle exactly
3 cycles later, and for a read ``st_rdata`` then holds the entry and keeps
it until the next read is completed. A request may be given in every cycle.

An access is taken only while the run bit, as registered in the slice, is
clear, and only while no sample is in the lanes. A request while the
registered run bit is set has no effect: a write leaves the entry
unchanged, a read leaves ``st_rdata`` unchanged, and ``st_done`` still
follows. The outcome of a request while the run bit is clear and samples
are still in the lanes is not specified, and the top never gives one.

A reset ends every access in flight. No ``st_done`` is given for a request
whose ``st_done`` would fall after the cycle in which the reset takes
effect, and a write made so may or may not take effect. A request while
the reset acts has no effect.
