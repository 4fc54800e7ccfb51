====================================
Power grid for the planned bump feed
====================================

1. Cause
========

The first routed top dropped 8.47% on VDD and 7.33% on VSS at the planned
bumps, against its share of 2.25%. Its M8 and M9 straps were 1.6 um wide
on a 25.2 um pitch, so that one M9 strap of each rail lay under a 16 um
pad. The sign-off currents showed that single strap carrying 29 to 30 mA
out of each pad of the bank rows:

.. code-block:: text

   M9,83.2000,257.7800,M9,83.2000,258.7910,3.026e-02
   M9,83.2000,29.0300,M9,83.2000,29.9910,2.875e-02

The bump rows lie 114 um apart, and between them the current runs north
and south on M9 (and on the narrow M7 straps) alone, since M8 runs east and
west. With 6.3% of M9 for each rail and the die's mean current density, a
hand estimate of that path alone gives about 50 mV in the middle of a span.

2. Grid study
=============

Each grid was judged in seconds with the macro-only drop estimate of the
top's grid database (``make estimate``, flow/drop_estimate.tcl), in which
each slice draws the 58.8 mW of its own sign-off run and each corner-turn
SRAM 12 mW, 331 mW in all. The standard cells of the top draw nothing
there, so the figures are estimates below sign-off's. Each row changes the
settings in flow/levels/tobago_ctn.tcl as stated. The following table
gives the results.

========================================================  =======  =======
Grid                                                      VDD      VSS
========================================================  =======  =======
First layout: M8, M9 at 25.2 um, bumps from the west      6.97%    9.03%
The same, bumps centred on the die                        9.22%    6.74%
M9 at 5.2 um, M8 at 25.2 um, bumps from the west          3.73%    5.68%
M9 at 5.2 um, M8 at 10.4 um, bumps centred                2.37%    1.98%
M8, M9 at 5.2 um, bumps centred                           1.65%    1.50%
The same, M7 over the slices 0.608 um wide                1.63%    1.48%
The same, M7 over the slices at 5.4 um                    1.31%    1.30%
========================================================  =======  =======

Placed from the west edge, the VSS bumps left 50.8 um of the east edge
without a VSS bump. Centred, the two rails alternate every 25 um and each
leaves at most 41.8 um at one edge. Dense M8 and M9 gave the most: 1.6 um
straps, the width that passed the kit's rules in the first layout, with the
1.0 um spacing that the rules require beside them. Doubling the M7 straps over the slices
helped where wider M7 straps did not, because the slice's current enters
at the crossings of those straps with its M6 pins.

3. Sign-off runs
================

Each layout was run through the power and IR checks of sign-off alone.
The following table gives the drops.

====================================================  =======  =======  ===================
Layout                                                VDD      VSS      Worst at
====================================================  =======  =======  ===================
First layout                                          8.47%    7.33%    ``u_slice2``
M8, M9 at 5.2 um, bumps centred                       2.39%    2.28%    ``u_slice2``, buffers
Core straps 0.5 um from the SRAMs, M7 at 5.4 um       1.95%    1.61%    ``u_slice2``
====================================================  =======  =======  ===================

The second layout still missed on VSS at a row of repair buffers just below
the corner-turn SRAM ``u_ct_h0_t0`` (16.0 mV at 24.7, 92.3 um). The rail on
top of that row lay 68 nm from the 1 um halo in which the core grid avoided
the SRAM, so it had no vias to M5 from x = 5.7 to 43.5 um. The same held
for the VDD rail above the SRAMs. The core straps now stop 0.5 um from an
SRAM while the rows keep their 1 um halo, and both rails have vias at
every M5 strap. The third layout passes:

.. code-block:: text

   drop/VDD pass 1.9493 % (at most 2.25), 13.6 mV at u_slice2 (87.156, 56.532)
   drop/VSS pass 1.6103 % (at most 2.25), 11.3 mV at u_slice1 (271.188, 213.99)

The slice's own check, fed where the top's M7 straps cross its M6 pins,
read 0.42% and 0.45% with the first layout's straps and 0.30% and 0.29%
with those at 5.4 um, against 0.75%.

The third layout's timing at the flow's last report was +55.7 ps of setup
slack at SS and +31.5 ps of hold slack, with no router marker.

4. Drop maps
============

``ctn_slice_drop.png`` and ``tobago_ctn_drop.png`` show the drop of each
cell pin in the whole sign-off runs, VDD on the left and VSS on the right,
from blue at no drop to red at the level's limit (``make drop-maps``,
scripts/drop_map.py). Each macro shows as the single point at which the
analysis reports it. The SRAM figures rest on Liberty power of
typical-only views, so both maps are estimates.
