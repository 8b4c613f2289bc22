#!/usr/bin/env python3
"""Finishes the block's LEF abstract: supply pins on the bump layer, and the outline obstructed with its notches left free."""

import argparse
import re
import sys
from pathlib import Path

import layout as description
from check_floorplan import described_notches

SUPPLIES = {"VDD_AON": "POWER", "VDD_SW": "POWER", "VSS": "GROUND"}
TOP_SUPPLY_LAYER = "M9"


def fail(message):
    sys.exit(f"handoff_lef: {message}")


def read_figures(path):
    figures = {"supply": {name: [] for name in SUPPLIES}, "layers": [], "notches": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[0] == "die" and len(words) == 5:
            figures["die"] = [float(word) for word in words[1:]]
        elif words[0] == "notch" and len(words) == 5:
            figures["notches"].append([float(word) for word in words[1:]])
        elif words[0] == "layer" and len(words) == 3:
            figures["layers"].append((words[1], words[2]))
        elif words[0] == "supply" and len(words) == 7 and words[1] in SUPPLIES:
            if words[2] != TOP_SUPPLY_LAYER:
                fail(f"{path}:{number}: supply shape on {words[2]}")
            figures["supply"][words[1]].append([float(word) for word in words[3:]])
        elif words[0] == "port" and len(words) in (4, 5):
            continue
        else:
            fail(f"{path}:{number}: unread line '{line}'")
    if "die" not in figures:
        fail(f"{path} gives no die")
    for name, boxes in figures["supply"].items():
        if not boxes:
            fail(f"{path} gives no {TOP_SUPPLY_LAYER} shape of {name}")
    return figures


def outline_boxes(die, notches):
    """The die less its notches as rectangles: bands between the notches' y edges, cut at the notches, then
    joined upwards where a band continues the one below at the same x."""
    ys = sorted({die[1], die[3]} | {y for notch in notches for y in (notch[1], notch[3]) if die[1] < y < die[3]})
    boxes = []
    for low, high in zip(ys, ys[1:]):
        cuts = sorted((notch[0], notch[2]) for notch in notches if notch[1] < high and notch[3] > low)
        x = die[0]
        for start, end in cuts + [(die[2], die[2])]:
            if start > x:
                below = next((box for box in boxes if box[0] == x and box[2] == start and box[3] == low), None)
                if below:
                    below[3] = high
                else:
                    boxes.append([x, low, start, high])
            x = max(x, end)
    return boxes


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect(box, indent):
    return f"{indent}RECT  {' '.join(number(value) for value in box)} ;"


def supply_pin(name, use, boxes):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
             f"      LAYER {TOP_SUPPLY_LAYER} ;"]
    lines += [rect(box, "        ") for box in sorted(boxes)]
    lines += ["    END", f"  END {name}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", type=Path, required=True)
    parser.add_argument("--figures", type=Path, required=True)
    parser.add_argument("--layout", type=Path, required=True, help="the layout's description")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    figures = read_figures(args.figures)
    try:
        layout = description.load(args.layout)
    except description.DescriptionError as error:
        fail(str(error))
    lines = args.abstract.read_text().splitlines()

    # Macro body
    try:
        macro = lines.index("MACRO carnation_cp")
        obs = lines.index("  OBS", macro)
        obs_end = lines.index("  END", obs)
    except ValueError:
        fail(f"{args.abstract} has no macro carnation_cp with an OBS section")
    if lines[obs_end + 1] != "END carnation_cp":
        fail(f"{args.abstract}: the OBS section is not the macro's last")

    # Supply pins
    # The abstract takes VDD_AON from its straps on M7 to M9 and the other
    # two from their pins. Each is written again with its top-layer straps
    # alone, which are where the bumps land.
    head = lines[:macro + 1]
    body = []
    index = macro + 1
    while index < obs:
        match = re.fullmatch(r"  PIN (\S+)", lines[index])
        if match and match[1] in SUPPLIES:
            end = lines.index(f"  END {match[1]}", index)
            index = end + 1
            continue
        body.append(lines[index])
        index += 1
    for name, use in SUPPLIES.items():
        body += supply_pin(name, use, figures["supply"][name])

    # Obstructions
    # Layers up to the top supply layer are closed over the die less its
    # notches, in rectangles, and left free over the notches, so that wires
    # of the top reach the pins on a notch's edges. The layers above are
    # free, so that the top can drop vias and bumps onto the supply pins. The
    # kit has no OVERLAP layer to state a notched outline as the macro's own.
    blocked = {}
    layer = None
    for line in lines[obs + 1:obs_end]:
        match = re.fullmatch(r"\s+LAYER (\S+) ;", line)
        if match:
            layer = match[1]
            blocked.setdefault(layer, [])
            continue
        match = re.fullmatch(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if not match or layer is None:
            fail(f"{args.abstract}: unread OBS line '{line}'")
        blocked[layer].append([float(value) for value in match.groups()])

    names = [name for name, _ in figures["layers"]]
    if TOP_SUPPLY_LAYER not in names:
        fail(f"{args.figures} lists no layer {TOP_SUPPLY_LAYER}")
    below = names[:names.index(TOP_SUPPLY_LAYER) + 1]
    die = figures["die"]
    notches = sorted(figures["notches"])
    expected = sorted(described_notches(layout))
    if len(notches) != len(expected) or any(abs(a - b) > 1e-3 for found, wanted in zip(notches, expected)
                                            for a, b in zip(found, wanted)):
        fail(f"{args.figures}: notches {notches}, where {args.layout} gives {expected}")
    outline = outline_boxes(die, notches)
    obstruction = ["  OBS"]
    for name, boxes in blocked.items():
        if name not in names:
            obstruction += [f"    LAYER {name} ;"] + [rect(box, "     ") for box in boxes]
    for name in below:
        obstruction += [f"    LAYER {name} ;"] + [rect(box, "     ") for box in outline]
    obstruction.append("  END")

    text = [f"# Generated by flow/handoff_lef.py from {args.abstract.name} of the final layout"]
    text += [line for line in head if not line.startswith("# generated-by")]
    text += body + obstruction + lines[obs_end + 1:]
    args.output.write_text("\n".join(text) + "\n")
    print(f"handoff_lef: {sum(1 for line in body if line.startswith('  PIN '))} pins, "
          f"{len(below)} layers closed over the outline in {len(outline)} rectangles, {len(notches)} notches free")


if __name__ == "__main__":
    main()
