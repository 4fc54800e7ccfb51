==========
Runs
==========

1. Table of runs
================

Each row is one run of the flow at full size, with the figures of its last
stage. Setup is at SS (0.63 V, 100 C) with OCV and uncertainty, hold at FF,
both on placement estimates with ideal clocks. Overflow is the global
placer's final figure. No run has reached routing, so no DRC count exists
yet. Area is the standard-cell area with taps, without macros and slices.

===============  ==============  ======  ========  ========  =============  ========  ========  ===============
Run              Level           Stage   WNS (ps)  TNS (ps)  Hold WNS (ps)  Overflow  DRC       Cell area (um2)
===============  ==============  ======  ========  ========  =============  ========  ========  ===============
First placement  ``ctn_slice``   placed  +14.7     0.0       +1.3           0.100     none yet  1,808
First placement  ``tobago_ctn``  placed  -8.5      -8.5      -5.6           0.099     none yet  2,685
Rebuild          ``tobago_ctn``  placed  -28.6     -44.1     -11.8          0.100     none yet  2,794
===============  ==============  ======  ========  ========  =============  ========  ========  ===============

2. Records
==========

The record "First placement of both levels" derives the outlines and lists
the worst paths of these rows. The rebuild of the top took the newer top RTL
and slice views with a typical corner.
