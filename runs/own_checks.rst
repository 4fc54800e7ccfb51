============================
Own checks on the routed top
============================

1. Results
==========

The project's own checks (``make checks``) were run on the final netlists,
DEFs and parasitics of both levels, the top as laid out with the reset
bypass (the "Reset bypass" row of the table of runs). The following table
gives their results.

=====================  ====================================================
Check                  Result
=====================  ====================================================
Scan shift             PASS: 4 chains of 627 in the slice, 24 chains at the
                       top (16 of 627 through the slices, 480 to 479 on
                       ``clk``, 173 on ``axi_aclk``), 13,564 scan flops
Four-state             PASS: 8 control outputs known in every checked cycle
SLVT share             PASS: 7.3% in the slice, 12.4% at the top
Slice utilization      PASS: 57.7% routed
Channels               PASS: 9.72 um in both rows
Flat timing            PASS in both modes at every corner
Feed points            PASS: the committed points of both drop analyses
                       equal those of the routed top's grid
=====================  ====================================================

Flat timing read the top netlist with all four slice netlists and each
level's SPEF (the slice's at each instance path). The following table gives
its figures in ps.

=======  =====  =========  =========
Corner   Mode   Setup WNS  Hold WNS
=======  =====  =========  =========
slow     func   +18.0      +28.9
typical  func   +122.1     +18.2
fast     func   +175.9     +10.1
slow     shift  +6110.5    +28.9
typical  shift  +6376.7    +18.2
fast     shift  +6524.5    +10.1
=======  =====  =========  =========

An earlier run on the first routed layouts failed on hold (-0.6 ps in func
at FF from ``u_regs.acknowledge``, and reset removal in shift), which the
flow's shift-mode hold repair and port buffers then removed.

Each check was also seen to fail on a faulty copy of its input
(``make -f checks.mk checks-faults``): a broken chain, a lost reset, a cut
parasitic file, a slice of SLVT cells, widened channels and a moved feed
point.

The worst setup path of flat timing is the one that sign-off's top run
gives, from the ``tile_ready`` port to ``u_tile_reader.drain_quad[3]``,
at +18.0 ps against sign-off's +22.3 ps. The slices' worst path,
``ewma_shift[2]`` to ``mean_error_l3[23]``, reads +28.0 ps flat against
+36.2 ps in the slice's own run, and hold inside a slice is +10.1 ps at
both.

The SDC sets no clock slew limit (``set_max_transition -clock_path``), so
no own clock slew check is made. Sign-off's clock slew check at TT read
29.6 ps in the slice and 39.4 ps at the top, against 60 ps.
