#!/usr/bin/env python3
"""Holds a placed carnation_cp DEF and the flow's settings to the layout's description, the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

import layout as description
from check_flow import read_pending
from pins import bit_key, edge_of, rank_of, south_order, west_order

REGION_TOLERANCE = 0.05
CORE_TOLERANCE = 0.02
BOX_TOLERANCE = 1e-3
PLACED_CEILING = 0.80
CHAIN_FLOPS = 1400 * 1.05
EDGE_SLACK = 0.35
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_geometry(path):
    geometry = {"region": {}, "area": {}, "notch": [], "ports": []}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0] == "track":
                continue
            if words[0] == "port":
                geometry["ports"].append(words[1])
            elif words[0] == "region":
                geometry["region"].setdefault(words[1], []).append([float(w) for w in words[2:6]])
            elif words[0] == "area":
                geometry["area"][words[1]] = float(words[2])
            elif words[0] == "notch":
                geometry["notch"].append([float(word) for word in words[1:5]])
            else:
                geometry[words[0]] = [float(word) for word in words[1:]]
    return geometry


def read_def(path):
    design = {"components": {}, "pins": {}, "regions": {}, "groups": {}, "routed_layers": set()}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section("COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = (
            master, place and (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)))
    for match in re.finditer(r"-\s+(\S+)\s+\+ NET(.*?);", section("PINS"), re.S):
        name, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            box = [(x + int(layer.group(2))) / units, (y + int(layer.group(3))) / units,
                   (x + int(layer.group(4))) / units, (y + int(layer.group(5))) / units]
            design["pins"][name.replace("\\", "")] = (layer.group(1), box)
        else:
            design["pins"][name.replace("\\", "")] = (None, None)
    for match in re.finditer(r"-\s+(\S+)((?:\s+\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section("REGIONS")):
        numbers = [int(n) / units for n in re.findall(r"-?\d+", match.group(2))]
        design["regions"][match.group(1)] = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
    for match in re.finditer(r"-\s+(\S+)(.*?)\+ REGION (\S+)", section("GROUPS"), re.S):
        members = [name.replace("\\", "") for name in match.group(2).split()]
        design["groups"][match.group(1)] = (match.group(3), members)
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d+)", section("NETS")):
        design["routed_layers"].add(match.group(1))
    return design


def layout_group(layout, side, index):
    return next(edge for edge in layout["edge"] if edge["side"] == side)["groups"][index]


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


def inside(a, boxes, slack=1e-3):
    return any(a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack
               and a[3] <= b[3] + slack for b in boxes)


def box_area(boxes):
    return sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)


def shifted(box, margin):
    return [value + margin for value in box]


def same_boxes(found, expected):
    found = sorted(found)
    expected = sorted(expected)
    return len(found) == len(expected) and all(
        abs(a - b) <= BOX_TOLERANCE for one, other in zip(found, expected) for a, b in zip(one, other))


def to_die_edge(box, core, die):
    """A notch that reaches the core's edge runs on to the die's edge."""
    return [die[0] if box[0] <= core[0] + 1e-6 else box[0], die[1] if box[1] <= core[1] + 1e-6 else box[1],
            die[2] if box[2] >= core[2] - 1e-6 else box[2], die[3] if box[3] >= core[3] - 1e-6 else box[3]]


def described_notches(layout):
    """The layout's notches in die coordinates, each run on to the die's edge where it reaches the core's."""
    margin = layout["core_margin"]
    width, height = layout["core_width"], layout["core_height"]
    die = [0.0, 0.0, width + 2 * margin, height + 2 * margin]
    core = [margin, margin, width + margin, height + margin]
    return [to_die_edge(shifted(notch["box"], margin), core, die) for notch in layout.get("notch", [])]


def described_order(layout, ports):
    """Ports of each described edge in the order in which pins.py places them along it."""
    members = {}
    for port in ports:
        members.setdefault(edge_of(layout, port), []).append(port)
    orders = {}
    for edge in layout["edge"]:
        ordered = []
        for index, group in enumerate(edge["groups"]):
            names = members.get((edge["side"], index), [])
            if group["order"] == "west":
                names = west_order(names)
            elif group["order"] == "buses":
                names = south_order(names)
            else:
                names = sorted(names, key=lambda port, group=group: (rank_of(group, port), bit_key(port)))
            ordered += names
        orders[edge["side"]] = ordered
    return orders


def on_side(side, box, die, notches, slack):
    """Whether a pin's box touches the described side: a die edge clear of the notches, or an edge of the first notch."""
    if side in ("west", "south", "north"):
        if any(overlap(box, notch) > 0 for notch in notches):
            return False
        return {"west": box[0] <= die[0] + slack, "south": box[1] <= die[1] + slack,
                "north": box[3] >= die[3] - slack}[side]
    if not notches:
        return False
    notch = notches[0]
    if side == "notch_south":
        return abs(box[3] - notch[1]) <= slack and box[0] >= notch[0] and box[2] <= notch[2]
    if side == "notch_west":
        return abs(box[2] - notch[0]) <= slack and box[1] >= notch[1] and box[3] <= notch[3]
    raise SystemExit(f"check_floorplan: no rule for the side {side}")


def along(side, box):
    """A pin's place along its edge: x on a horizontal edge, y on a vertical one."""
    return (box[1] + box[3]) / 2 if side in ("west", "notch_west") else (box[0] + box[2]) / 2


class Checks:
    # A failed item whose key (floorplan_ and its name) stands in
    # signoff/pending is open and fails nothing
    def __init__(self, pending):
        self.passed = 0
        self.open = 0
        self.failed = 0
        self.pending = [row for row in pending if row.startswith("floorplan_")]
        self.used = set()

    def judge(self, name, faults, note=""):
        key = "floorplan_" + re.sub(r"\W+", "_", name)
        rows = [row for row in self.pending if fnmatch.fnmatchcase(key, row)]
        if faults and rows:
            self.open += 1
            self.used.update(rows)
            print(f"open {name} ({key} in signoff/pending): {len(faults)} fault(s){'; ' + note if note else ''}")
        elif faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault(s){'; ' + note if note else ''}")
        else:
            self.passed += 1
            print(f"pass {name}{': ' + note if note else ''}")
        for fault in faults[:10]:
            print(f"     {fault}")

    def unused(self):
        return [row for row in self.pending if row not in self.used]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--geometry", required=True, help="floorplan_geometry.txt of the floorplan stage")
    parser.add_argument("--layout", required=True, help="the layout's description")
    parser.add_argument("--flow", default=os.path.dirname(os.path.abspath(__file__)),
                        help="folder of the flow's scripts")
    parser.add_argument("--chains", help="scan_chains.txt of the stitch stage, where it exists")
    parser.add_argument("--pending", required=True, help="signoff/pending, whose floorplan_ rows are open items")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    try:
        layout = description.load(args.layout)
    except description.DescriptionError as error:
        sys.exit(f"check_floorplan: {error}")
    sizes = read_sizes(args.platform)
    if not sizes:
        sys.exit(f"check_floorplan: no LEF sizes under {args.platform}")
    geometry = read_geometry(args.geometry)
    design = read_def(args.def_file)
    if not design["components"] or not design["pins"] or not design["regions"]:
        sys.exit("check_floorplan: the DEF has no components, pins or regions")
    if not os.path.isfile(args.pending):
        sys.exit(f"check_floorplan: no pending list {args.pending}")
    checks = Checks(read_pending(args.pending))

    boxes = {}
    unplaced = []
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            sys.exit(f"check_floorplan: no LEF size for {master}")
        if not place:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = [place[0], place[1], place[0] + width, place[1] + height]
    checks.judge("placed", unplaced)
    macros = {name: design["components"][name] for name in boxes
              if design["components"][name][0].startswith("fake")}

    # Regions of the floorplan
    # The always-on regions of the DEF and the switched areas of the geometry
    # must be the boxes that the description gives.
    die = geometry["die"]
    core = geometry["core"]
    margin = layout["core_margin"]
    faults = []
    described_regions = {region["name"]: region for region in layout["region"]}
    for name, region in described_regions.items():
        if not same_boxes(design["regions"].get(name, []), [shifted(region["box"], margin)]):
            faults.append(f"always-on region {name}: DEF {design['regions'].get(name)}, "
                          f"described {shifted(region['box'], margin)}")
    for name in sorted(set(design["regions"]) - set(described_regions)):
        faults.append(f"DEF region {name} is not described")
    switched = [area["name"] for area in layout["area"]]
    for area in layout["area"]:
        expected = [shifted(box, margin) for box in area["boxes"]]
        if not same_boxes(geometry["region"].get(area["name"], []), expected):
            faults.append(f"area {area['name']}: geometry {geometry['region'].get(area['name'])}, described {expected}")
    for name in sorted(set(geometry["region"]) - set(switched)):
        faults.append(f"geometry region {name} is not described")
    expected_die = [0.0, 0.0, layout["core_width"] + 2 * margin, layout["core_height"] + 2 * margin]
    expected_core = [margin, margin, layout["core_width"] + margin, layout["core_height"] + margin]
    if not same_boxes([die], [expected_die]) or not same_boxes([core], [expected_core]):
        faults.append(f"die {die} and core {core}, described {expected_die} and {expected_core}")
    notches = [to_die_edge(box, core, die) for box in geometry["notch"]]
    if not same_boxes(notches, described_notches(layout)):
        faults.append(f"notches: geometry {notches}, described {described_notches(layout)}")
    checks.judge("regions", faults, f"{len(described_regions)} always-on, {len(switched)} switched, "
                 f"{len(notches)} notches")

    target = geometry["target"][0]
    regions = {name: geometry["region"].get(name, []) for name in switched}
    west = next(region["name"] for region in layout["region"] if region["kind"] == "west")
    regions["aon"] = design["regions"].get(west, [])
    regions["bands"] = [box for name in described_regions if name != west for box in design["regions"].get(name, [])]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - sum(overlap(notch, core) for notch in notches)
    region_area = {region: box_area(region_boxes) for region, region_boxes in regions.items()}
    region_area["core"] = core_area
    missing = [region for region in region_area if region not in geometry["area"] or region_area[region] <= 0]
    if missing:
        sys.exit(f"check_floorplan: the geometry or DEF lacks the area or boxes of {', '.join(missing)}")

    # Starting utilization: the synthesized area of each region's contents
    # over the region's area at the floorplan
    faults = []
    notes = []
    for region in ["aon", "bands"] + switched + ["core"]:
        share = geometry["area"][region] / region_area[region]
        notes.append(f"{region} {100 * share:.1f}%")
        tolerance = CORE_TOLERANCE if region == "core" else REGION_TOLERANCE
        if region not in ("aon", "bands") and abs(share - target) > tolerance:
            faults.append(f"{region} starts at {100 * share:.1f}%, target "
                          f"{100 * target:.0f}% +- {100 * tolerance:.0f}")
    checks.judge("starting utilization", faults, ", ".join(notes))

    # Placed utilization
    # Scan flops, the scan_en tree and repair fill each region beyond its
    # start, which is expected. A region fails only above 80%, because the
    # clock tree, hold repair and the router's pin access still need free
    # sites there.
    counted = {name: box for name, box in boxes.items()
               if not PHYSICAL.match(design["components"][name][0])}
    faults = []
    notes = []
    for region, region_boxes in regions.items():
        used = sum(overlap(box, region_box) for box in counted.values() for region_box in region_boxes)
        share = used / region_area[region]
        notes.append(f"{region} {100 * share:.1f}%")
        if share > PLACED_CEILING:
            faults.append(f"{region} placed at {100 * share:.1f}%, over {100 * PLACED_CEILING:.0f}%")
    share = sum(overlap(box, core) - sum(overlap(box, notch) for notch in notches)
                for box in counted.values()) / core_area
    notes.append(f"core {100 * share:.1f}%")
    checks.judge("placed utilization", faults, ", ".join(notes))

    # Keep-outs: the notches, the always-on fences, the SRAM halos
    faults = [f"{name} in the notch at {notch[0]:.2f} {notch[1]:.2f}" for name, box in boxes.items()
              for notch in notches if overlap(box, notch) > 0]
    members = {}
    for group, (region, names) in design["groups"].items():
        for name in names:
            members[name] = region
            if name in boxes and not inside(boxes[name], design["regions"][region]):
                faults.append(f"{name} outside its region {region}")
    aon_boxes = [box for b in design["regions"].values() for box in b]
    for name, box in counted.items():
        if name not in members and name not in macros and any(overlap(box, a) > 1e-6 for a in aon_boxes):
            faults.append(f"{name} of the switched domain inside an always-on region")
    halo_x, halo_y = geometry["halo"]
    for macro in macros:
        m = boxes[macro]
        keep = [m[0] - halo_x + 0.01, m[1] - halo_y + 0.01, m[2] + halo_x - 0.01, m[3] + halo_y - 0.01]
        for name, box in counted.items():
            if name != macro and overlap(box, keep) > 1e-6 and name not in macros:
                faults.append(f"{name} inside the halo of {macro}")
    checks.judge("keep-outs", faults)

    # Pin sides and order
    # Each signal pin stands on the side that the description gives for its
    # port, and each edge holds its pins in the described order.
    faults = []
    bus_span = {}
    placed = {}
    for name, (layer, box) in design["pins"].items():
        if name in ("VDD_SW", "VDD_AON", "VSS"):
            continue
        if box is None:
            faults.append(f"{name} not placed")
            continue
        side, group = edge_of(layout, name)
        if not on_side(side, box, die, notches, EDGE_SLACK):
            faults.append(f"{name} at {box[0]:.2f} {box[1]:.2f}, not on the {side} edge")
        placed.setdefault(side, []).append((along(side, box), name))
        if layout_group(layout, side, group)["order"] == "buses":
            bus = int(name[2])
            low, high = bus_span.get(bus, (box[0], box[2]))
            bus_span[bus] = (min(low, box[0]), max(high, box[2]))
    for bus in sorted(bus_span)[:-1]:
        if bus + 1 in bus_span and bus_span[bus][1] >= bus_span[bus + 1][0]:
            faults.append(f"state bus {bus} is not west of bus {bus + 1}")
    missing = sorted(set(geometry["ports"]) - set(design["pins"]))
    faults += [f"port {name} has no pin" for name in missing]
    for side, expected in described_order(layout, geometry["ports"]).items():
        found = [name for _, name in sorted(placed.get(side, []))]
        if found != expected:
            first = next((index for index, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                         min(len(found), len(expected)))
            faults.append(f"{side} edge out of the described order from pin {first}: "
                          f"{' '.join(found[first:first + 3])} where {' '.join(expected[first:first + 3])}")
    checks.judge("pin sides", faults, ", ".join(f"{side} {len(names)}" for side, names in placed.items()))

    # Macro orientation: R0 or MY only, so the M4 pins stay on a vertical edge
    faults = [f"{name} is {design['components'][name][1][2]}" for name in macros
              if design["components"][name][1][2] not in ("N", "FN")]
    checks.judge("macro orientation", faults, f"{len(macros)} macros")

    # Routing layers: signals on M1 to M7 only
    faults = [f"pin {name} on {layer}" for name, (layer, _) in design["pins"].items()
              if layer and layer not in SIGNAL_LAYERS and name not in ("VDD_SW", "VDD_AON", "VSS")]
    faults += [f"signal wires on {layer}" for layer in design["routed_layers"] - SIGNAL_LAYERS]
    scripts = glob.glob(os.path.join(args.flow, "*.tcl"))
    settings = 0
    for path in scripts:
        for match in re.finditer(r"set_routing_layers(.*)", open(path).read()):
            settings += 1
            for low, high in re.findall(r"-(?:signal|clock)\s+(M\d)-(M\d)", match.group(1)):
                if high not in SIGNAL_LAYERS or low not in SIGNAL_LAYERS:
                    faults.append(f"{os.path.basename(path)} routes on {low}-{high}")
    if settings == 0:
        faults.append(f"no set_routing_layers in {args.flow}")
    checks.judge("routing layers", faults)

    # Scan chains, where the stitch stage has run
    if args.chains:
        if not os.path.exists(args.chains):
            sys.exit(f"check_floorplan: no chain report {args.chains}")
        rows = []
        for line in open(args.chains).read().splitlines()[1:]:
            if re.match(r"scan_en buffers: \d+$", line) or not line.strip():
                continue
            rows.append(line.split())
        faults = []
        if len(rows) != 16:
            faults.append(f"{len(rows)} chains, 16 planned")
        for row in rows:
            if len(row) != 4:
                sys.exit(f"check_floorplan: unread chain line {' '.join(row)}")
            chain, domain, clock, flops = row
            if int(flops) > CHAIN_FLOPS:
                faults.append(f"chain {chain} holds {flops} flops, over about 1400")
            expected = ("fabric_clk" if int(chain) < 2 else "core_clk")
            if clock != expected:
                faults.append(f"chain {chain} on {clock}, not {expected}")
        checks.judge("scan chains", faults, f"{len(rows)} chains, longest "
                     f"{max(int(row[3]) for row in rows) if rows else 0}")

    for row in checks.unused():
        print(f"note: nothing fails under the pending row {row}")
    print(f"check_floorplan: {checks.passed} passed, {checks.open} open, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
