==============
Power recovery
==============

1. Change
=========

Release 1.5 gates the clock of every macro (Tobago-CTN design
specification, section 20). Each of the eight statistics banks of a slice
and each of the eight corner-turn macros of the top has its own
``clock_gate``, enabled by the macro's chip enable, with ``scan_en`` as its
test enable. The RTL change is ``lp/rtl.patch`` and the bench's window
lines are ``lp/tb.patch``, which ``make lp-src`` applies after the late
change's and the hold's patches to a copy of the frozen sources. Both
levels are built again from synthesis with release 1.0's floorplans, pin
order and macro places (``flow/levels/ctn_slice_lp.tcl``,
``flow/levels/tobago_ctn_lp.tcl``). After the placement stage,
``lp/macro_gates.tcl`` finds each macro's gate through its clock pin's net
and places it at the row edge below the pin, and the legalizer puts it on
a free site. The pictures below show the gates and the gated clock wires
of each level.

.. image:: ctn_slice_lp_gates.png
   :width: 720

.. image:: tobago_ctn_lp_gates.png
   :width: 720

The slice's macros stand above its rows, with their clock pins at the
north edge, so each slice gate is 44 um of wire from its pin, up the
channel between a pair. One top gate was legalized 24 um west of its pin,
beside the next pair, where the rows below the last pair are full.
