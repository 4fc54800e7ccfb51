#!/usr/bin/env python3
# ============================================================================
# derive_top.py - compact top floorplan from the slice and ceiling
# ============================================================================
"""usage: derive_top.py --template FILE --slice-level NAME --top-limits FILE --out FILE

Writes the compact top's layout settings from the template. The outline,
slice places, corner-turn row, pin spans, bump rows and tile region follow
from the compact slice's settings, the kit's SRAM views, the top's die-area
ceiling and release 1.0's settings, and the derivation is printed."""

import argparse
import math
import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import settings  # noqa: E402

M4_PITCH = 0.048
SITE_NAME = "asap7sc7p5t"


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
def lef_size(path, name, keyword="MACRO"):
    """SIZE of one MACRO or SITE in a LEF file."""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == [keyword, name]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise SystemExit(f"{path}: no SIZE of {keyword} {name}")


def kit_lef(name):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", name)


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------
def derive(arguments):
    release_top = settings.level(arguments.release_top)
    release_slice = settings.level(arguments.release_slice)
    compact_slice = settings.level(arguments.slice_level)
    with open(arguments.top_limits, "rb") as handle:
        limits = tomllib.load(handle)
    ceiling = next(goal["max"] for goal in limits.get("goal", []) if goal["figure"] == "die_area_um2")

    row = lef_size(kit_lef("asap7sc7p5t_28_R_1x_220121a.lef"), SITE_NAME, "SITE")[1]
    slice_width = float(compact_slice["die_width"])
    slice_height = float(compact_slice["die_height"])
    bank_height = lef_size(kit_lef(f"{compact_slice['macro_master']}.lef"), compact_slice["macro_master"])[1]
    turn_height = lef_size(kit_lef(f"{release_top['macro_master']}.lef"), release_top["macro_master"])[1]

    # Die width from the slices, the channel and the east margin
    places = settings.pairs(release_top["block_places"])
    columns = sorted({float(settings.split_list(place)[0]) for _, place in places})
    release_slice_width = float(release_slice["die_width"])
    channel = round(columns[1] - columns[0] - release_slice_width, 4)
    margin = round(float(release_top["die_width"]) - 2 * release_slice_width - channel, 4)
    die_width = round(2 * slice_width + channel + margin, 4)

    # Die height: whole rows within the ceiling, or release 1.0's spine
    # between the two slice rows
    if arguments.spine == "release":
        release_spine = float(release_top["die_height"]) - 2 * float(release_slice["die_height"])
        die_height = round(2 * slice_height + release_spine, 4)
        if die_width * die_height > ceiling:
            raise SystemExit(f"die of {die_width * die_height:.1f} um2 is over the ceiling of {ceiling} um2")
    else:
        die_height = round(math.floor(ceiling / die_width / row + 1e-9) * row, 4)
    spine_low = slice_height
    spine_high = round(die_height - slice_height, 4)
    spine = round(spine_high - spine_low, 4)
    if spine < turn_height + 2 * float(release_top["macro_halo"]):
        raise SystemExit(f"spine of {spine} um cannot hold the {turn_height} um corner-turn row")

    # Slices flush with the north and south edges, mirrored across the spine
    block_places = []
    for name, place in places:
        x, _, orient = settings.split_list(place)
        x = float(x)
        if x:
            x = round(slice_width + channel, 4)
        y = 0.0 if orient == "MX" else spine_high
        block_places.append((name, x, y, orient))

    # Corner-turn row centred in the spine
    row_y = snap(spine_low + (spine - turn_height) / 2, M4_PITCH)

    # Bump rows over the slices' bank rows and the corner-turn row
    bank_y = snap(slice_height - bank_height - M4_PITCH / 2, M4_PITCH)
    south_banks = round(slice_height - bank_y - bank_height / 2, 4)
    north_banks = round(spine_high + bank_y + bank_height / 2, 4)
    bump_rows = [south_banks, round(row_y + turn_height / 2, 4), north_banks]

    # Pin spans and tile region keep the release's insets from the spine's edges
    release_spine_low = float(release_slice["die_height"])
    release_spine_high = float(release_top["die_height"]) - release_spine_low
    spans = []
    for edge, span in settings.pairs(release_top["pin_spans"]):
        low, high = (float(value) for value in settings.split_list(span))
        if edge in ("west", "east"):
            low = round(spine_low + low - release_spine_low, 4)
            high = round(spine_high - (release_spine_high - high), 4)
        spans.append((edge, low, high))

    regions = settings.pairs(release_top["placement_regions"])
    region_box = [float(value) for value in settings.split_list(settings.split_list(regions[0][1])[0])]
    tile_region = [region_box[0], round(spine_low + region_box[1] - release_spine_low, 4),
                   die_width, round(spine_high - (release_spine_high - region_box[3]), 4)]

    # Utilization of the same cells and macros over the smaller spine
    def spine_area(width, height, block_width, block_height):
        return width * height - len(places) * block_width * block_height

    release_area = spine_area(float(release_top["die_width"]), float(release_top["die_height"]),
                              release_slice_width, float(release_slice["die_height"]))
    compact_area = spine_area(die_width, die_height, slice_width, slice_height)
    utilization = round(float(release_top["utilization_target"]) * release_area / compact_area, 2)

    print(f"{'site row':32} {number(row)} um")
    print(f"{'slice':32} {number(slice_width)} x {number(slice_height)} um")
    print(f"{'channel, east margin':32} {number(channel)} um, {number(margin)} um")
    print(f"{'die width':32} 2 x {number(slice_width)} + {number(channel)} + {number(margin)} = {number(die_width)} um")
    print(f"{'die-area ceiling':32} {number(ceiling)} um2, {number(ceiling / die_width)} um tall at most")
    print(f"{'die height':32} {round(die_height / row)} rows = {number(die_height)} um, {die_width * die_height:.1f} um2")
    print(f"{'spine':32} {number(spine_low)} to {number(spine_high)} um, {number(spine)} um")
    print(f"{'corner-turn row':32} {number(row_y)} to {number(row_y + turn_height)} um")
    print(f"{'bump rows':32} {' '.join(number(value) for value in bump_rows)} um")
    print(f"{'spine area, release and compact':32} {release_area:.1f} um2, {compact_area:.1f} um2")
    print(f"{'spine utilization':32} {release_top['utilization_target']} x {release_area:.1f} / {compact_area:.1f} = {utilization}")

    return {
        "GENERATED": f"Generated by compact/derive_top.py from {os.path.relpath(arguments.template, ROOT)}"
                     + (f" with --spine {arguments.spine}." if arguments.spine != "ceiling" else "."),
        "DIE_WIDTH": number(die_width),
        "DIE_HEIGHT": number(die_height),
        "UTILIZATION": f"{utilization:.2f}",
        "BLOCK_PLACES": "\n".join(f"  {name} {{{number(x):8} {number(y):7} {orient}}}"
                                  for name, x, y, orient in block_places),
        "MACRO_ROW_Y": number(row_y),
        "PIN_SPANS": "\n".join(f"  {edge:5} {{{number(low)} {number(high)}}}" for edge, low, high in spans),
        "BUMP_ROWS": "{" + " ".join(number(value) for value in bump_rows) + "}",
        "TILE_REGION": "{" + " ".join(number(value) for value in tile_region) + "}",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--template", required=True)
    parser.add_argument("--slice-level", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--release-top", default="tobago_ctn")
    parser.add_argument("--release-slice", default="ctn_slice")
    parser.add_argument("--spine", choices=("ceiling", "release"), default="ceiling",
                        help="die height from the area ceiling, or the release's spine between the slices")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    fields = derive(arguments)
    with open(arguments.template) as handle:
        text = handle.read()
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    if "@" in "".join(line for line in text.splitlines() if not line.lstrip().startswith("#")):
        raise SystemExit(f"{arguments.template}: a field is left unfilled")
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
