============================
Own checks on the routed top
============================

1. Results
==========

The project's own checks (``make checks``) were run on the final netlists,
DEFs and parasitics of both levels. The following table gives their
results.

=====================  ====================================================
Check                  Result
=====================  ====================================================
Scan shift             PASS: 4 chains of 627 in the slice, 24 chains at the
                       top (16 of 627 through the slices, 480 to 479 on
                       ``clk``, 173 on ``axi_aclk``), 13,564 scan flops
Four-state             PASS: 8 control outputs known in every checked cycle
SLVT share             PASS: 7.3% in the slice, 10.8% at the top
Slice utilization      PASS: 57.7% routed
Channels               PASS: 9.72 um in both rows
Flat timing            PASS in both modes at every corner
=====================  ====================================================

Flat timing read the top netlist with all four slice netlists and each
level's SPEF (the slice's at each instance path). The following table gives
its figures in ps.

=======  =====  =========  =========
Corner   Mode   Setup WNS  Hold WNS
=======  =====  =========  =========
slow     func   +28.0      +28.9
typical  func   +163.2     +18.2
fast     func   +218.2     +10.1
slow     shift  +6181.1    +28.9
fast     shift  +6555.3    +10.1
=======  =====  =========  =========

An earlier run on the first routed layouts failed on hold (-0.6 ps in func
at FF from ``u_regs.acknowledge``, and reset removal in shift), which the
flow's shift-mode hold repair and port buffers then removed.
