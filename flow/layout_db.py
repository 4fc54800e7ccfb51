# ============================================================================
# layout_db.py - DEF in and out for the Python stages
# ============================================================================

import fnmatch
import os
import re

import odb

import settings

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def load():
    """The stage's input DEF with the kit's and the macros' LEF views."""
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef"))
    for vt in ("R", "L", "SL"):
        odb.read_lef(database, os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for view in os.environ["MACRO_LEFS"].split():
        odb.read_lef(database, view)
    chip = odb.read_def(database.getTech(), os.environ["STAGE_IN"])
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"cannot read {os.environ['STAGE_IN']}")
    return database, chip.getBlock()


def save(block):
    odb.write_def(block, os.environ["STAGE_OUT"] + ".def")


def microns(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def natural_key(name):
    """Orders u_bank[2] before u_bank[10]."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def find_master(database, name):
    for library in database.getLibs():
        master = library.findMaster(name)
        if master is not None:
            return master
    raise SystemExit(f"no cell {name} in the views")


def ordered_macros(block, config):
    """The row's macros in slot order, west to east."""
    master = config["macro_master"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    slots = settings.split_list(config.get("macro_slots", ""))
    if not slots:
        return sorted(macros, key=lambda inst: natural_key(inst.getName()))
    ordered = []
    for pattern in slots:
        found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
        if len(found) != 1:
            raise SystemExit(f"macro slot {pattern} matches {len(found)} instances")
        ordered.append(found[0])
    if len(set(ordered)) != len(macros):
        raise SystemExit("macro slots do not cover every macro once")
    return ordered
