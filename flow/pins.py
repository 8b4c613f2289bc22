#!/usr/bin/env python3
"""Writes the place_pin commands of carnation_cp from the layout's description and the floorplan's geometry."""

import re
import sys

import layout as description

PIN_LENGTH = 0.2
NOTCH_SETBACK = 0.1
WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}


def read_geometry(path):
    geometry = {"ports": [], "tracks": {}}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("region", "area"):
                continue
            if words[0] == "port":
                geometry["ports"].append(words[1])
            elif words[0] == "track":
                geometry["tracks"][words[1]] = (float(words[3]), float(words[4]))
            elif words[0] == "notch":
                geometry.setdefault("notches", []).append([float(word) for word in words[1:]])
            else:
                geometry[words[0]] = [float(word) for word in words[1:]]
    return geometry


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def edge_of(layout, port):
    """The side and group index of the edge whose patterns match the port first."""
    for edge in layout["edge"]:
        for index, group in enumerate(edge["groups"]):
            if any(re.search(pattern, port) for pattern in group["ports"]):
                return edge["side"], index
    raise SystemExit(f"pins.py: no edge for port {port}")


def rank_of(group, port):
    return next(rank for rank, pattern in enumerate(group["ports"]) if re.search(pattern, port))


def spread(count, low, high):
    step = (high - low) / count
    return [low + step * (index + 0.5) for index in range(count)]


def on_tracks(positions, track):
    origin, step = track
    taken = set()
    snapped = []
    for position in positions:
        index = round((position - origin) / step)
        while index in taken:
            index += 1
        taken.add(index)
        snapped.append(round(origin + index * step, 4))
    return snapped


def west_order(ports):
    def group(port):
        for rank, prefix in enumerate(("evt_", "core_rst_n", "scan_", "ahb_", "fabric", "pwr_")):
            if port.startswith(prefix):
                return rank
        return 9

    ordered = sorted(ports, key=lambda port: (group(port), bit_key(port)))
    # fabric_clk goes to the middle of the edge, inside the AHB group
    ordered.remove("fabric_clk")
    ordered.insert(len(ordered) // 2, "fabric_clk")
    return ordered


def south_order(ports):
    fields = ("valid", "offset", "data", "context", "credit")

    def key(port):
        bus, field = re.match(r"sb(\d)_([a-z]+)", port).groups()
        return int(bus), fields.index(field), bit_key(port)

    return sorted(ports, key=key)


def place(name, layer, x, y, horizontal):
    width = WIDTH[layer]
    size = f"{PIN_LENGTH} {width}" if horizontal else f"{width} {PIN_LENGTH}"
    return f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} -pin_size {{{size}}}"


def edge_line(side, geometry):
    """Where an edge's pins stand: the fixed coordinate, the span along the edge and whether the pins lie along x."""
    _, _, die_x1, die_y1 = geometry["die"]
    core_x0, core_y0, core_x1, core_y1 = geometry["core"]
    half = PIN_LENGTH / 2
    if side == "west":
        return half, (core_y0 + 1, core_y1 - 1), False
    if side == "south":
        return half, (core_x0 + 1, core_x1 - 1), True
    if side == "north":
        return die_y1 - half, (core_x0 + 1, core_x1 - 1), True
    # The notch pins stop short of the notch's obstruction, clear of its spacing
    notch_x, notch_y = geometry["notches"][0][:2]
    if side == "notch_south":
        return notch_y - NOTCH_SETBACK - half, (notch_x + 0.2, die_x1 - 1.5), True
    return notch_x - NOTCH_SETBACK - half, (notch_y + 1, die_y1 - 1.5), False


def main():
    layout = description.load(sys.argv[1])
    geometry = read_geometry(sys.argv[2])
    _, _, die_x1, _ = geometry["die"]
    core_x0 = geometry["core"][0]
    west = next(region for region in layout["region"] if region["kind"] == "west")
    west_band = core_x0 + west["box"][2]
    tracks = geometry["tracks"]

    members = {}
    for port in geometry["ports"]:
        members.setdefault(edge_of(layout, port), []).append(port)

    commands = []
    counts = []
    for edge in layout["edge"]:
        side, layer = edge["side"], edge["layer"]
        fixed, (low, high), along_x = edge_line(side, geometry)
        ports = []
        positions = []
        whole = []
        for index, group in enumerate(edge["groups"]):
            names = members.get((side, index), [])
            if group["order"] == "west":
                names = west_order(names)
            elif group["order"] == "buses":
                names = south_order(names)
            else:
                names = sorted(names, key=lambda port: (rank_of(group, port), bit_key(port)))
            if group["order"] == "buses":
                # Each bus takes an equal slot of the edge east of the west band
                buses = sorted({int(port[2]) for port in names})
                slot = (die_x1 - core_x0 - west_band) / len(buses)
                for bus in buses:
                    count = len([port for port in names if int(port[2]) == bus])
                    start = west_band + bus * slot
                    positions += spread(count, start + 0.5, start + slot - 0.5)
            elif "span" in group:
                start, end = [core_x0 + value for value in group["span"]] if along_x else \
                    [geometry["core"][1] + value for value in group["span"]]
                positions += spread(len(names), start, end)
            else:
                whole += list(range(len(ports), len(ports) + len(names)))
                positions += [None] * len(names)
            ports += names
        if whole:
            spread_positions = spread(len(whole), low, high)
            for slot_index, position in zip(whole, spread_positions):
                positions[slot_index] = position
        track = tracks[layer]
        for port, position in zip(ports, on_tracks(positions, track)):
            x, y = (position, fixed) if along_x else (fixed, position)
            commands.append(place(port, layer, x, y, not along_x))
        counts.append(f"{side} {len(ports)}")

    with open(sys.argv[3], "w") as out:
        out.write("\n".join(commands) + "\n")
    print(f"pins.py: {len(commands)} pins, {', '.join(counts)}")


if __name__ == "__main__":
    main()
