================================
Late change on the closed design
================================

1. Change
=========

The late change gives a clipped sample the zero code and leaves its
statistics entry unchanged (Tobago-CTN design specification, section 11).
It was taken as an ECO on the closed databases of both levels. The RTL,
model and testbench changes are patches in ``eco/``, which ``make eco-src``
applies to a copy of the frozen sources. The ECO itself is the stage
``eco/slice_edit.tcl`` on the closed slice database, planned by
``eco/slice_plan.py``, and ``eco/top_edit.tcl`` on the closed top.

2. Slice edit
=============

The plan reads the closed slice's DEF and finds each lane's code register,
its clip flag at L6, the register ``valid[10]`` and the spare cells beside
the lane's write-enable logic. The table below gives the cells of one lane.

=======================  =====  ==============================================
Cells                    Count  Use
=======================  =====  ==============================================
AND2x2 (SLVT), new       8      code & !clip into the code register at L6
BUFx2 (SLVT), new        1      !clip from the clip compare to the AND gates
spare DFFHQNx1           4      clip flag at L7 to L10, on the free clock
spare INVx1              4      one in front of each flag flop (QN only)
spare NAND2x1            2      write enable valid[10] & !clip[10]
=======================  =====  ==============================================

The AND gates take their !clip from the input of the inverter that makes
the clip flag, through a buffer. Loaded with the eight gates directly, that
net slowed the code select by 12 ps and left +4.8 ps, and an inverter of
the flag in its place left +11.6 ps. The buffer left +20.3 ps in the flow's
slow report. The spare flops take the names of the clip registers of the
patched RTL, so that the equivalence job pairs them.

Only the new cells moved: every closed cell was locked for legalization,
the fillers were removed and laid again, and the 62 touched nets lost their
wires and were routed again in one incremental global and detailed route.
The router ended with no marker.

3. Results
==========

The table below compares the closed slice with the slice after the change.
Slack is from sign-off's slack check at SS and FF.

=========================  ============  ============
Figure                     Closed        After ECO
=========================  ============  ============
Setup slack, SS            +36.2 ps      +27.2 ps
Hold slack, FF             +10.1 ps      +10.1 ps
Cell area                  1,998.3 um2   1,999.9 um2
Cells added                              26 (18 new, 8 renamed spares)
Nets rerouted                            62
Router markers             0             0
=========================  ============  ============

The worst setup path after the change ends at ``code_l6`` of lane 1,
through the clip compare, the code select and the new AND gate:

.. code-block:: text

   Endpoint: gen_lane[1].u_lane.code_l6[2]$_DFF_P_
                                        1.0791   data required time
                                       -1.0519   data arrival time
                                        0.0272   slack (MET)

The equivalence job proved the routed netlist equal to the patched RTL,
and the closed netlist unequal to it:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)        ECO netlist against the patched RTL
   Verdict: NOT-EQUIVALENT (exit 1)    closed netlist against the patched RTL

The top took the new slice views from its closed DEF. Its own timing with
them was +56.6 ps setup and +12.6 ps hold, so it needed no repair, and its
netlist, placement and wires are those of the closed top. Flat timing of
both levels after the change gives +20.3 ps setup at SS and +10.1 ps hold
at FF, in both modes.

4. Sign-off
===========

Each level after the change has its own sign-off configuration
(``signoff/ctn_slice_eco.toml``, ``signoff/tobago_ctn_eco.toml``). Each
includes the same locked limits as the closed level, reads the patched
sources' design file, and has a ``[frozen]`` table that starts from the
closed layout and its own goals for the edit. Both whole runs, with
``--record``, gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS ctn_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tobago_ctn_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================  ======================  =======================
Item                       Slice                   Top
=========================  ======================  =======================
Frozen                     ports, pins, pin        netlist, placement,
                           order, outline,         ports, pins, pin order,
                           placement               outline
Exception                  the 8 spare flops,      none
                           renamed in place
Cells added                26 (at most 26)         0 (at most 0)
Nets rerouted              62 (at most 64)         0 (at most 0)
Setup slack, SS            +27.2 ps                +64.2 ps
Hold slack, FF             +10.1 ps                +12.7 ps
Static IR drop, VDD, VSS   0.30%, 0.29%            1.95%, 1.61%
Power (workload)           58.77 mW                360.0 mW
Mutants                    30 of 30, 20 of 20      30 of 30, 20 of 20
Lines and branches         100%, 100%              100%, 100%
Equivalence                2,516 registers proved  netlist of the closed top
=========================  ======================  =======================

Runs of the release bars (``--release``), each in its own folder, passed
too:

.. code-block:: text

   SIGNOFF PASS ctn_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tobago_ctn_eco: 31 passed; not applicable: antenna, rebuilt, faults

The benches of both runs are those of the patched sources: the top bench
with its twelfth run ``late``, and the slice's own bench, whose lane
arithmetic follows the change. ``make eco-checks`` passes on the ECO
layouts: flat timing +20.3 ps setup and +10.1 ps hold in both modes, every
scan chain shifts, four-state is clean, SLVT 7.4% and 11.1%, slice
utilization 57.8%, channels 9.72 um, and the feed points are those of the
closed grid.

