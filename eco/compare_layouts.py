#!/usr/bin/env python3
"""Cells, pins and wires of the ECO's DEF against release 1.1's, by layer."""

import argparse
import collections
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            raise SystemExit(f"compare: {path} has no {name} section")
        end = text.index(f"\nEND {name}", start.end())
        found[name] = text[start.end():end]
    found["DIEAREA"] = re.search(r"^DIEAREA .*;", text, re.M).group(0)
    return found


def components(section):
    cells = {}
    for entry in section.split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            cells[fields[1]] = (fields[2], " ".join(fields[3:]))
    return cells


def wiring(section):
    """Each net's wiring as a set of (layer, statement) pieces."""
    nets = {}
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split(None, 1)[0]
        pieces = set()
        for piece in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)(.*?)(?=\s+NEW\s|\s+\+ |\s*;\s*$|$)",
                                entry, re.S):
            layer, rest = piece
            pieces.add((layer, " ".join(rest.split())))
        nets[name] = pieces
    return nets


def via_layers(statement):
    return re.findall(r"\b(V\d|via\d\w*|VIA\d\w*)", statement)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    before = sections(args.start)
    after = sections(args.final)
    lines = []

    cells_before = components(before["COMPONENTS"])
    cells_after = components(after["COMPONENTS"])
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    changed = sorted(name for name in set(cells_before) & set(cells_after) if cells_before[name] != cells_after[name])
    lines += [f"cells_added {len(added)}", f"cells_removed {len(removed)}", f"cells_changed {len(changed)}"]
    lines += [f"pins_changed {int(before['PINS'] != after['PINS'])}",
              f"die_changed {int(before['DIEAREA'] != after['DIEAREA'])}",
              f"supply_wiring_changed {int(before['SPECIALNETS'] != after['SPECIALNETS'])}"]

    nets_before = wiring(before["NETS"])
    nets_after = wiring(after["NETS"])
    rerouted = []
    layers = collections.Counter()
    for name in sorted(set(nets_before) | set(nets_after)):
        old = nets_before.get(name, set())
        new = nets_after.get(name, set())
        if old == new:
            continue
        rerouted.append(name)
        for layer, statement in old ^ new:
            layers[layer] += 1
    lines.append(f"nets_rerouted {len(rerouted)}")
    for layer in sorted(layers):
        lines.append(f"layer_changed {layer} {layers[layer]} pieces")
    lines.append("")
    lines += [f"rerouted {name}" for name in rerouted]
    lines += [f"added {name}" for name in added] + [f"removed {name}" for name in removed]
    lines += [f"changed {name}" for name in changed]
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("rerouted ", "added ", "removed ", "changed "))))


if __name__ == "__main__":
    sys.exit(main())
