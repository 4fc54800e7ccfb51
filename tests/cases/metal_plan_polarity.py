#!/usr/bin/env python3
# ============================================================================
# metal_plan_polarity.py - shift flop with a true output
# ============================================================================
"""Copies the slice's routed DEF (STAGE_IN) to STAGE_OUT.def with lane 0's
ewma_shift_l6[0] register as a flop that gives Q, so that its nets and
their buffered copies carry s0 in place of !s0. The hold's plan must stop
on it."""

import layout_db

odb = layout_db.odb
database, block = layout_db.load()

name = "gen_lane\\[0\\].u_lane.ewma_shift_l6\\[0\\]$_DFF_P_"
flop = block.findInst(name)
if flop is None:
    raise SystemExit("metal_plan_polarity: no shift flop in lane 0")
nets = {pin: flop.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
location = flop.getLocation()
odb.dbInst.destroy(flop)

swapped = odb.dbInst.create(block, layout_db.find_master(database, "DFFHQx4_ASAP7_75t_R"), name)
swapped.findITerm("D").connect(nets["D"])
swapped.findITerm("CLK").connect(nets["CLK"])
swapped.findITerm("Q").connect(nets["QN"])
swapped.setLocation(*location)
swapped.setPlacementStatus("PLACED")
print(f"metal_plan_polarity: {nets['QN'].getName()} now driven from Q")
layout_db.save(block)
