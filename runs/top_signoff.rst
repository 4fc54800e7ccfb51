=========================
First sign-off of the top
=========================

1. Run
======

A whole sign-off run was made on the routed top, with the signed-off slice
as its hardened block. Every check passed but two:

.. code-block:: text

   FAIL  ir     drop/VDD: 2.9763 % (at most 2.25), 20.8 mV at u_slice2 (87.156, 56.532)
                drop/VSS: 2.961 % (at most 2.25), 20.7 mV at u_slice3 (271.188, 56.819)
                note: static, with ideal supplies: VDD over its 14 pin shapes on M9
   ERROR record runs/signoff.csv has no row for tobago_ctn: run once with --record

2. Figures
==========

The following table gives the main figures of the run.

==========================  ============  ==============
Figure                      Value         Limit
==========================  ============  ==============
Setup slack, SS             +57.5 ps      >= 0
Hold slack, FF              +12.4 ps      >= 0
Clock slew at TT            31.8 ps       <= 60 ps
Static IR drop              2.98%         <= 2.25%
Power (workload)            359.8 mW
DRC and router violations   0, 0          0, 0
Lines and branches          100%, 100%    >= 90%
Mutants caught              100%, 100%    >= 85%, >= 70%
Cells, all levels           51,130
Die (um)                    358.6x270.8
==========================  ============  ==============

Figures that touch the SRAMs rest on their typical-only views and Liberty
power, so they are estimates.

3. Diagnosis
============

The worst drop lies inside the slices of the south row, where each slice's
59 mW is drawn at its M6 pins and reaches the M9 pins through the top's M7
straps. The run fed each rail at its M9 pin shapes along the die's edge,
not at the planned bumps.

A second run of the power and IR checks alone read the planned bump feed,
189 points a rail along the M9 straps in three bump rows, which the flow
writes and the configuration now includes (signoff/tobago_ctn.sources.toml).
The drop rose to 8.47% on VDD and 7.33% on VSS, again worst inside
``u_slice2`` and ``u_slice3``:

.. code-block:: text

   fail drop/VDD: 8.4687 % (at most 2.25), 59.3 mV at u_slice2 (87.156, 56.532)
   fail drop/VSS: 7.3347 % (at most 2.25), 51.3 mV at u_slice3 (271.188, 56.819)
   note: static, with ideal supplies: VDD at the 189 points of power.sources

Fed at points on the M9 straps, the current of each slice must pass M8 and
the M7 straps over the slice to reach its M6 pins, and that path is too
weak. The next layout widens the M7 straps over the slices and adds M8 to
M7 vias where the drop map shows the current, and the figure stands in the
pending list until then.

4. Second whole run
===================

The layout of the record "Power grid for the planned bump feed" passed the
IR check, and a second whole run was made on it with the newer sign-off
command (1.6d). It passed every check but one:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 386 crossings with no [[crossing]] entry:
           axi_aresetn (asynchronous) to u_axi_reset_sync.u_stage3 (core_clk),
           rst_n (asynchronous) to u_tile_reader.tile_valid (core_clk)

The first routed top, rebuilt from its commit, failed the same way, so the
newer command asks for what the older one did not. Two of the crossings are
the reset synchronizers, which the configuration now lists. The rest come
from the core reset's test-mode bypass, which synthesis had built as an
OA222 cell with a consensus term:

.. code-block:: text

   OA222x2_ASAP7_75t_L _11352_ (.A1(_06576_), .A2(rst_n), .B1(test_mode),
     .B2(_06577_), .C1(rst_n), .C2(_06577_))

With ``test_mode`` at 0 the output equals the synchronized reset, but the
term on C1 keeps an arc from ``rst_n`` that case analysis cannot block.
The bypass is now ``reset_bypass``, an AND-OR cell and an inverter of the
kit, which case analysis does block. That RTL change is the only one after
the freeze.

5. Third whole run
==================

A whole run with ``--record`` on the rebuilt top passed every check but
``levels``, which read the slice's last report from before the change and
found ``rtl/tobago_ctn.sv`` changed since. The slice's bench reads the top's
RTL, so a whole slice run was made, and it gave SIGNOFF PASS. A run of
``levels`` alone then passed. The following table gives the figures of the
third run.

==========================  ============  ==============
Figure                      Value         Limit
==========================  ============  ==============
Setup slack, SS             +22.3 ps      >= 0
Hold slack, FF              +12.1 ps      >= 0
Clock slew at TT            39.4 ps       <= 60 ps
Static IR drop              1.95%         <= 2.25%
Power (workload)            359.9 mW
DRC and router violations   0, 0          0, 0
Lines and branches          100%, 100%    >= 90%
Mutants caught              100%, 100%    >= 85%, >= 70%
Cells, top                  8,245         <= 36,000
Die (um)                    358.6x270.8
==========================  ============  ==============

The worst setup path runs from the ``tile_ready`` port to
``u_tile_reader.drain_quad[3]``. Its slack was +74.2 ps on the layout
before the change, so it moves with placement and is watched in later
runs.

6. Sign-off from a clean checkout
=================================

``make signoff`` was run in a fresh clone of commit 168f033 with an empty
build folder and an empty HOME. It rebuilt both levels from the RTL to GDS
and their views, ran the whole sign-off of the slice and then of the top,
and then the own checks, in 37 minutes. Both levels signed off, with the
same figures as the runs above:

.. code-block:: text

   SIGNOFF PASS ctn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tobago_ctn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan shift ctn_slice: 4 of 4 chains shift, PASS
   scan shift tobago_ctn: 24 of 24 chains shift, PASS
   PASS four-state: FOUR STATE PASS: 8 control outputs known in every checked cycle
   PASS flat timing
   SLVT share at most 32% of each level's cells: PASS
   floorplan figures: PASS
   PASS tobago_ctn feed points match the routed grid

The SRAM figures in these runs rest on typical-only views and Liberty
power, so timing into the SRAMs, power and IR drop are estimates.
