#!/usr/bin/env python3
"""Finishes the block's LEF abstract: supply pins on the bump layer, and the L obstructed with the notch left free."""

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD_AON": "POWER", "VDD_SW": "POWER", "VSS": "GROUND"}
TOP_SUPPLY_LAYER = "M9"


def fail(message):
    sys.exit(f"handoff_lef: {message}")


def read_figures(path):
    figures = {"supply": {name: [] for name in SUPPLIES}, "layers": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[0] in ("die", "notch") and len(words) == 5:
            figures[words[0]] = [float(word) for word in words[1:]]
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
    for key in ("die", "notch"):
        if key not in figures:
            fail(f"{path} gives no {key}")
    for name, boxes in figures["supply"].items():
        if not boxes:
            fail(f"{path} gives no {TOP_SUPPLY_LAYER} shape of {name}")
    return figures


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
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    figures = read_figures(args.figures)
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
    # Layers up to the top supply layer are closed over the L, as two
    # rectangles, and left free over the notch, so that the fetch unit's
    # wires reach the pins on the notch's edges. The layers above are free,
    # so that the top can drop vias and bumps onto the supply pins. The kit
    # has no OVERLAP layer to state the L as the macro's true outline.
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
    x0, y0, x1, y1 = figures["die"]
    notch_x0, notch_y0, notch_x1, notch_y1 = figures["notch"]
    if abs(notch_x1 - x1) > 1e-3 or abs(notch_y1 - y1) > 1e-3:
        fail(f"{args.figures}: the notch {figures['notch']} is not the box's north-east corner")
    l_shape = [[x0, y0, x1, notch_y0], [x0, notch_y0, notch_x0, y1]]
    obstruction = ["  OBS"]
    for name, boxes in blocked.items():
        if name not in names:
            obstruction += [f"    LAYER {name} ;"] + [rect(box, "     ") for box in boxes]
    for name in below:
        obstruction += [f"    LAYER {name} ;"] + [rect(box, "     ") for box in l_shape]
    obstruction.append("  END")

    text = [f"# Generated by flow/handoff_lef.py from {args.abstract.name} of the final layout"]
    text += [line for line in head if not line.startswith("# generated-by")]
    text += body + obstruction + lines[obs_end + 1:]
    args.output.write_text("\n".join(text) + "\n")
    print(f"handoff_lef: {sum(1 for line in body if line.startswith('  PIN '))} pins, "
          f"{len(below)} layers closed over the L, the notch free")


if __name__ == "__main__":
    main()
