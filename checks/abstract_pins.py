#!/usr/bin/env python3
"""The outline, the pins and their order along each edge, from a DEF, against a release's or a layout's description.

'write' records a DEF's outline and pins; 'check' holds a DEF to such a record
and fails on any pin added, removed or changed (direction, use, layer,
shape or place), on a changed outline, and on a changed order of the pins
along any edge. 'layout' holds a DEF to a layout's description and the
netlist's ports: the outline is the described die, every port has exactly
one pin, of the port's direction, on the side that the description names
for it, and the pins of each edge stand in the described order.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import layout as description  # noqa: E402
from check_floorplan import along, described_notches, described_order, on_side  # noqa: E402
from pins import edge_of  # noqa: E402

CHECK = "abstract_pins"
EDGE_SLACK = 0.35
SUPPLIES = ("VDD_AON", "VDD_SW", "VSS")


def fail(message):
    sys.exit(f"{CHECK}: FAIL {message}")


def read_def(path):
    text = path.read_text()
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    outline = " ".join(re.findall(r"-?\d+", die.group(1)))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS")
    start = re.search(r"^PINS (\d+) ;", text, re.M)
    if not start:
        fail(f"{path} has no PINS section")
    end = text.find("\nEND PINS", start.end())
    if end < 0:
        fail(f"{path}: the PINS section has no end")
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + text[start.end():end])[1:]:
        name = entry.split(None, 1)[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and use and shapes and place):
            fail(f"{path}: pin {name} unparsed")
        pins[name] = {
            "direction": direction.group(1),
            "use": use.group(1),
            "shapes": ";".join(" ".join(shape) for shape in shapes),
            "place": " ".join(place.groups()),
        }
    if len(pins) != int(start.group(1)):
        fail(f"{path}: PINS gives {start.group(1)} pins, {len(pins)} read")
    return outline, units.group(1), pins


def edge_order(outline, pins):
    """Signal pins by the edge nearest to them, in order along it."""
    numbers = [int(value) for value in outline.split()]
    xs, ys = numbers[0::2], numbers[1::2]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        x, y = (int(value) for value in pin["place"].split()[:2])
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(found)] for edge, found in edges.items()}


def record(path):
    outline, units, pins = read_def(path)
    lines = [f"outline {outline}", f"units {units}"]
    for name in sorted(pins):
        pin = pins[name]
        lines.append(f"pin {name} {pin['direction']} {pin['use']} at {pin['place']} shapes {pin['shapes']}")
    for edge, names in edge_order(outline, pins).items():
        lines.append(f"order {edge} {' '.join(names)}")
    return lines


def read_ports(path):
    """Ports of the netlist's carnation_cp, bit by bit, with their directions."""
    if not path.exists():
        fail(f"no netlist {path}")
    module = re.search(r"^module carnation_cp\b(.*?)^endmodule", path.read_text(), re.M | re.S)
    if not module:
        fail(f"{path} has no module carnation_cp")
    ports = {}
    declaration = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for kind, high, low, names in re.findall(declaration, module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"\w+", name):
                fail(f"{path}: port declaration '{name}' unparsed")
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = kind.upper()
            else:
                ports[name] = kind.upper()
    if not ports:
        fail(f"{path}: carnation_cp declares no ports")
    return ports


def pin_box(pin, scale):
    """The pin's first shape in um; pins stand upright, so the shape is only moved to the pin's place."""
    x, y, orientation = pin["place"].split()
    if orientation != "N":
        return None
    _, x0, y0, x1, y1 = pin["shapes"].split(";")[0].split()
    return [(int(x) + int(x0)) / scale, (int(y) + int(y0)) / scale, (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale]


def check_layout(def_path, layout_path, netlist_path):
    """Faults of a DEF against the layout's description and the netlist's ports, and the count of each edge's pins."""
    try:
        layout = description.load(layout_path)
    except description.DescriptionError as error:
        fail(str(error))
    outline, units, pins = read_def(def_path)
    ports = read_ports(netlist_path)
    scale = int(units)
    faults = []

    # Outline: the core and its margin on each side
    margin = layout["core_margin"]
    die = [0.0, 0.0, layout["core_width"] + 2 * margin, layout["core_height"] + 2 * margin]
    expected = " ".join(str(round(value * scale)) for value in die)
    if outline != expected:
        faults.append(f"outline {outline}, where the description gives {expected}")

    # Pins against ports
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    faults += [f"port {name} has no pin" for name in sorted(set(ports) - set(signals))]
    faults += [f"pin {name} is no port of the netlist" for name in sorted(set(signals) - set(ports))]
    faults += [f"supply pin {name} is no supply of the block" for name, pin in sorted(pins.items())
               if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES]

    # Sides and order
    placed = {}
    for name in sorted(set(signals) & set(ports)):
        pin = signals[name]
        if pin["direction"] != ports[name]:
            faults.append(f"pin {name} is {pin['direction']}, the port {ports[name]}")
        box = pin_box(pin, scale)
        if box is None:
            faults.append(f"pin {name} is not placed upright ({pin['place']})")
            continue
        side = edge_of(layout, name)[0]
        if not on_side(side, box, die, described_notches(layout), EDGE_SLACK):
            faults.append(f"pin {name} at {box[0]:.3f} {box[1]:.3f} is not on the {side} edge")
        placed.setdefault(side, []).append((along(side, box), name))
    counts = {}
    for side, order in described_order(layout, sorted(ports)).items():
        found = [name for _, name in sorted(placed.get(side, []))]
        counts[side] = len(found)
        if found != order:
            first = next((index for index, pair in enumerate(zip(found, order)) if pair[0] != pair[1]),
                         min(len(found), len(order)))
            faults.append(f"{side} edge leaves the described order at pin {first}: "
                          f"{' '.join(found[first:first + 3]) or 'nothing'} where {' '.join(order[first:first + 3]) or 'nothing'}")
    return faults, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check", "layout"])
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--record", type=Path, help="the release's record, for write and check")
    parser.add_argument("--source", default="", help="what the record was written from, for its header")
    parser.add_argument("--layout", type=Path, help="the layout's description, for layout")
    parser.add_argument("--netlist", type=Path, help="the netlist whose ports the pins must be, for layout")
    args = parser.parse_args()

    if args.action == "layout":
        if not args.layout or not args.netlist:
            fail("layout takes --layout and --netlist")
        faults, counts = check_layout(args.def_path, args.layout, args.netlist)
        for fault in faults[:20]:
            print(f"layout: {fault}")
        if faults:
            fail(f"{args.def_path} differs from {args.layout} ({len(faults)} faults)")
        print(f"{CHECK}: PASS outline, {sum(counts.values())} signal pins, their sides and their order along each "
              f"edge as {args.layout} describes them ({', '.join(f'{side} {count}' for side, count in counts.items())})")
        return

    if not args.record:
        fail(f"{args.action} takes --record")
    lines = record(args.def_path)
    if args.action == "write":
        header = [f"# Generated by checks/abstract_pins.py from {args.source or args.def_path}",
                  "# The outline, every pin with its direction, use, place and shapes, and the order of",
                  "# the signal pins along each edge (DEF units)"]
        args.record.write_text("\n".join(header + lines) + "\n")
        print(f"{CHECK}: wrote {len(lines)} lines to {args.record}")
        return

    if not args.record.exists():
        fail(f"no record {args.record}")
    expected = [line for line in args.record.read_text().splitlines() if line and not line.startswith("#")]
    if not expected:
        fail(f"{args.record} is empty")
    missing = [line for line in expected if line not in set(lines)]
    extra = [line for line in lines if line not in set(expected)]
    kinds = {}
    for line in missing + extra:
        kinds.setdefault(line.split()[0], 0)
        kinds[line.split()[0]] += 1
    pins = sum(1 for line in lines if line.startswith("pin "))
    if missing or extra:
        for line in (missing[:5] + extra[:5]):
            print(("record: " if line in missing else "layout: ") + line[:200])
        fail(f"{args.def_path} differs from {args.record}: " +
             ", ".join(f"{count} {kind} lines" for kind, count in sorted(kinds.items())))
    print(f"{CHECK}: PASS outline, {pins} pins and their order along each edge equal to {args.record}")


if __name__ == "__main__":
    main()
