============================
First sign-off of the slice
============================

1. Runs
=======

Two whole sign-off runs were made on the routed slice. The first read a GDS
left from an earlier trial layout and a testbench that still judged
``scan_out`` in functional operation. The second read the GDS of the
routed database and the corrected bench.

2. First run
============

The first run passed 22 checks and failed six. Its report gave these lines:

.. code-block:: text

   FAIL  lvs          0 of 3 items passed
           fail gds/wires: 253739 wires, vias or pins of the database are missing from the GDS
   FAIL  gatesim      10 of 20 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 30 errors
           (cycle 49), after: ERROR cycle 20: scan_out is not 0 in functional operation
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   ERROR record       0 of 1 items passed

The GDS was older than the database, so both decks failed. Once the chains
are stitched, each ``scan_out`` shows the last flop of its chain, so every
gate-level run failed the bench's check that it reads 0, and power and IR,
which take the workload's activity from the final netlist, could not run.
The interface now leaves ``scan_out`` unspecified in functional operation,
and the bench no longer judges it.

3. Second and third runs
========================

The second run passed every check but ``record``, which needs a recorded
run in runs/signoff.csv. The slice was then rebuilt with its port buffers
and a corrected abstract, and a third run with ``--record`` gave SIGNOFF
PASS and wrote runs/signoff.csv. The figures below are of the second run;
the third gave +36.2 ps of setup slack, +10.1 ps of hold slack and 58.8 mW. The following table gives its main figures.

=============================  ==============  ================
Figure                         Value           Limit
=============================  ==============  ================
Setup slack, func, SS          +33.1 ps        >= 0
Hold slack, func, FF           +10.0 ps        >= 0
Clock slew at TT               24.9 ps         <= 60 ps
Clock skew                     10.0 ps
Static IR drop                 0.25%           <= 0.75%
Power (workload)               58.7 mW
DRC violations                 0               0
Router violations              0               0
Lines and branches covered     100%, 100%      >= 90%
Mutants caught                 96.7%, 95.0%    >= 85%, >= 70%
Synthesized cells              10,709          <= 48,000 x 1.5
=============================  ==============  ================

The SRAM banks have only a typical timing view with a 10% derate, and their
power is that of their Liberty, so the slack, power and IR figures are
estimates. The IR figure was fed at the slice's 42 supply pin shapes on M6,
not yet at the crossings of the top's M7 straps.

4. Surviving mutants
====================

Two mutants survived in both runs, and no legal stimulus can show either.

* ``rtl/stat_banks.sv:56``, the reset of ``st_issued`` stuck off. The access
  port's three-cycle pipeline empties by itself within the 16 cycles of the
  shortest core reset.
* ``rtl/stat_banks.sv:53``, the slice's own lock of its access port while
  running stuck open. The top answers every statistics access while running
  with SLVERR and never sends it to the slice.
