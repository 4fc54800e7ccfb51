# ============================================================================
# place_macros.py - macro rows of facing pairs, and hardened blocks
# ============================================================================

import layout_db
import settings

M4_PITCH  = 0.048    # macro pins land on M4 tracks
SITE_GRID = 0.108    # two sites, also a multiple of the M3 pitch


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def place_row(block, config):
    macros = layout_db.ordered_macros(block, config)
    orients = settings.split_list(config["macro_orients"])
    if len(macros) != len(orients):
        raise SystemExit(f"{len(macros)} macros of {config['macro_master']} for {len(orients)} orientations")

    width = layout_db.microns(block, macros[0].getMaster().getWidth())
    height = layout_db.microns(block, macros[0].getMaster().getHeight())
    pair_gap = float(config["macro_pair_gap"])
    back_gap = float(config["macro_back_gap"])
    pairs = len(macros) // 2
    row_width = len(macros) * width + pairs * pair_gap + (pairs - 1) * back_gap

    die = block.getDieArea()
    die_width = layout_db.microns(block, die.xMax() - die.xMin())
    die_height = layout_db.microns(block, die.yMax() - die.yMin())
    if row_width > die_width:
        raise SystemExit(f"macro row of {row_width:.3f} um is wider than the die ({die_width:.3f} um)")

    row_y = config["macro_row_y"]
    if row_y == "north":
        y = snap(die_height - height - M4_PITCH / 2, M4_PITCH)
    else:
        y = snap(float(row_y), M4_PITCH)

    x = float(config["macro_row_x"]) if "macro_row_x" in config else (die_width - row_width) / 2
    halo = layout_db.dbu(block, float(config["macro_halo"]))
    for index, (inst, orient) in enumerate(zip(macros, orients)):
        inst.setOrient(orient)
        inst.setLocation(layout_db.dbu(block, snap(x, SITE_GRID)), layout_db.dbu(block, y))
        inst.setPlacementStatus("FIRM")
        layout_db.odb.dbBox_create(inst, halo, halo, halo, halo)
        print(f"macro {inst.getName()} {orient} at {snap(x, SITE_GRID):.3f} {y:.3f}")
        x += width + (pair_gap if index % 2 == 0 else back_gap)


def place_blocks(block, config):
    for name, place in settings.pairs(config.get("block_places", "")):
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"no block instance {name}")
        x, y, orient = settings.split_list(place)
        inst.setOrient(orient)
        inst.setLocation(layout_db.dbu(block, float(x)), layout_db.dbu(block, float(y)))
        inst.setPlacementStatus("FIRM")
        halo = layout_db.dbu(block, float(config["macro_halo"]))
        layout_db.odb.dbBox_create(inst, halo, halo, halo, halo)
        print(f"block {name} {orient} at {x} {y}")


config = settings.level()
database, block = layout_db.load()
place_blocks(block, config)
place_row(block, config)
layout_db.save(block)
