#!/usr/bin/env python3
"""Writes the place_pin commands of carnation_cp from the floorplan's geometry."""

import re
import sys

PIN_LENGTH = 0.2
NOTCH_SETBACK = 0.1
WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
EDGE_LAYER = {"west": "M4", "south": "M5", "notch_h": "M5", "notch_v": "M4"}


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
            else:
                geometry[words[0]] = [float(word) for word in words[1:]]
    return geometry


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def edge_of(port):
    if port == "core_clk":
        return "corner"
    if port.startswith("cmd_"):
        return "notch_h"
    if port.startswith("fetch_"):
        return "notch_v"
    if re.match(r"sb\d_", port):
        return "south"
    if re.match(r"(evt_|ahb_|pwr_|scan_)", port) or port in ("fabric_clk", "core_rst_n", "fabric_rst_n"):
        return "west"
    raise SystemExit(f"pins.py: no edge for port {port}")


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


def main():
    geometry = read_geometry(sys.argv[1])
    _, _, die_x1, die_y1 = geometry["die"]
    core_x0, core_y0, _, core_y1 = geometry["core"]
    notch_x, notch_y = geometry["notch"]
    west_band = geometry["west_band"][0]
    tracks = geometry["tracks"]

    edges = {"west": [], "south": [], "notch_h": [], "notch_v": [], "corner": []}
    for port in geometry["ports"]:
        edges[edge_of(port)].append(port)

    commands = []
    half = PIN_LENGTH / 2

    west = west_order(edges["west"])
    for port, y in zip(west, on_tracks(spread(len(west), core_y0 + 1, core_y1 - 1), tracks["M4"])):
        commands.append(place(port, "M4", half, y, True))

    south = south_order(edges["south"])
    buses = sorted({int(port[2]) for port in south})
    slot = (die_x1 - core_x0 - west_band) / len(buses)
    positions = []
    for bus in buses:
        members = [port for port in south if int(port[2]) == bus]
        low = west_band + bus * slot
        positions += spread(len(members), low + 0.5, low + slot - 0.5)
    for port, x in zip(south, on_tracks(positions, tracks["M5"])):
        commands.append(place(port, "M5", x, half, False))

    # The notch pins stop short of the notch's obstruction, clear of its spacing
    notch_h = edges["corner"] + sorted(edges["notch_h"], key=bit_key)
    below = notch_y - NOTCH_SETBACK - half
    for port, x in zip(notch_h, on_tracks(spread(len(notch_h), notch_x + 0.2, die_x1 - 1.5), tracks["M5"])):
        commands.append(place(port, "M5", x, below, False))

    notch_v = sorted(edges["notch_v"], key=bit_key)
    beside = notch_x - NOTCH_SETBACK - half
    for port, y in zip(notch_v, on_tracks(spread(len(notch_v), notch_y + 1, die_y1 - 1.5), tracks["M4"])):
        commands.append(place(port, "M4", beside, y, True))

    with open(sys.argv[2], "w") as out:
        out.write("\n".join(commands) + "\n")
    print(f"pins.py: {len(commands)} pins, west {len(west)}, south {len(south)}, "
          f"notch {len(notch_h)} and {len(notch_v)}")


if __name__ == "__main__":
    main()
