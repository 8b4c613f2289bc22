#!/usr/bin/env python3
"""Layout picture for the README: cells by domain, macros and the spare-cell islands, with the spares an ECO used"""

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_sizes  # noqa: E402

# Layers in drawing order, with fill and frame colours
LAYERS = [
    ("aon_region", 0x3a2a10, 0x3a2a10),
    ("switched", 0x4f6b3a, 0x4f6b3a),
    ("always_on", 0xd08a2e, 0xd08a2e),
    ("macro", 0x6a3a7a, 0x9a6aaa),
    ("spare", 0xffff60, 0xffff60),
    ("island", 0x000000, 0xffff60),
    ("used", 0x40e0ff, 0x40e0ff),
    ("used_island", 0x000000, 0x40e0ff),
]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER)")


def spare_island(name):
    return name.rsplit(".", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--spares", default=r"^u_(sw|aon)\.u_spare_", help="pattern of the spare cells' names")
    parser.add_argument("--used", help="list of the spares that an ECO used, a name at the start of each line")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.platform)
    design = read_def(args.def_file)
    if not design["components"]:
        sys.exit(f"picture: no components in {args.def_file}")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("carnation_cp")
    index = {name: layout.layer(number, 0) for number, (name, _, _) in enumerate(LAYERS, 1)}

    always_on = set()
    for region, members in design["groups"].values():
        if region.startswith("AON_"):
            always_on.update(members)
    for name, boxes in design["regions"].items():
        if name.startswith("AON_"):
            for box in boxes:
                top.shapes(index["aon_region"]).insert(kdb.DBox(*box))

    spare = re.compile(args.spares)
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip()}
        if not used:
            sys.exit(f"picture: no spares in {args.used}")
    islands = {}
    extent = kdb.DBox()
    for name, (master, place) in design["components"].items():
        if not place or PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"picture: no LEF size for {master}")
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.DBox(place[0], place[1], place[0] + width, place[1] + height)
        extent += box
        if master.startswith("fake"):
            layer = "macro"
        elif spare.search(name):
            layer = "used" if name in used else "spare"
            islands.setdefault(spare_island(name), kdb.DBox())
            islands[spare_island(name)] += box
        elif name in always_on:
            layer = "always_on"
        else:
            layer = "switched"
        top.shapes(index[layer]).insert(box)

    # Each island gets a frame wide enough to show at the picture's scale
    margin = extent.width() / args.width * 3
    used_islands = {spare_island(name) for name in used}
    missing = used - set(name for name in design["components"])
    if missing:
        sys.exit(f"picture: {len(missing)} used spares are not in the DEF, first {sorted(missing)[0]}")
    for island, box in islands.items():
        frame = "used_island" if island in used_islands else "island"
        top.shapes(index[frame]).insert(box.enlarged(margin, margin))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, fill, frame) in enumerate(LAYERS, 1):
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if name.endswith("island") else 0
        node.width = 2 if name.endswith("island") else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(extent.enlarged(2, 2))
    height = int(args.width * (extent.height() + 4) / (extent.width() + 4))
    view.save_image(args.output, args.width, height)
    print(f"picture: {args.output}, {len(islands)} spare islands, {len(used)} spares marked as used")


if __name__ == "__main__":
    main()
