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
Die                         358.6 x 270.8 um
==========================  ============  ==============

Figures that touch the SRAMs rest on their typical-only views and Liberty
power, so they are estimates.

3. Diagnosis
============

The worst drop lies inside the slices of the south row, where each slice's
59 mW is drawn at its M6 pins and reaches the M9 pins through the top's M7
straps. The run fed each rail at its M9 pin shapes along the die's edge,
not at the planned bumps. The flow writes the planned bump points
(``build/tobago_ctn/supply_sources.toml``, 189 points a rail in three bump
rows), which the configuration does not read yet. The next run takes them
in, and the M7 straps over the slices are to be widened where the map shows
the drop.
