#!/usr/bin/env python3
"""Reads a layout description of carnation_cp and writes it out as a Tcl dictionary."""

import argparse
import math
import sys
import tomllib

KINDS = ("west", "horizontal", "vertical")
SIDES = ("west", "south", "north", "notch_south", "notch_west")
ORDERS = ("west", "buses", "bits")
UNITS = ("queues", "map", "shadow", "engine", "stream")


class DescriptionError(Exception):
    pass


def need(table, key, kind, where):
    if key not in table:
        raise DescriptionError(f"{where}: no {key}")
    value = table[key]
    if kind is float and isinstance(value, int):
        value = float(value)
    if not isinstance(value, kind):
        raise DescriptionError(f"{where}: {key} is not a {kind.__name__}")
    return value


def box_of(table, key, where):
    box = [float(value) for value in need(table, key, list, where)]
    if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
        raise DescriptionError(f"{where}: {key} {box} is no box")
    return box


def load(path):
    """The description at path, checked for its keys and boxes."""
    try:
        with open(path, "rb") as text:
            layout = tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise DescriptionError(f"{path}: {error}")

    width = need(layout, "core_width", float, path)
    height = need(layout, "core_height", float, path)
    need(layout, "name", str, path)
    need(layout, "core_margin", float, path)
    need(layout, "utilization", float, path)
    core = [0.0, 0.0, width, height]

    def within(box, where):
        if box[0] < -1e-9 or box[1] < -1e-9 or box[2] > width + 1e-9 or box[3] > height + 1e-9:
            raise DescriptionError(f"{path}: {where} {box} leaves the core {core}")

    for index, notch in enumerate(layout.get("notch", [])):
        within(box_of(notch, "box", f"{path} notch {index}"), "notch")

    regions = need(layout, "region", list, path)
    names = set()
    for region in regions:
        name = need(region, "name", str, f"{path} region")
        where = f"{path} region {name}"
        if need(region, "kind", str, where) not in KINDS:
            raise DescriptionError(f"{where}: kind is not one of {', '.join(KINDS)}")
        within(box_of(region, "box", where), where)
        need(region, "row_name", str, where)
        need(region, "spare_islands", int, where)
        need(region, "spare_prefix", str, where)
        names.add(name)
    if sum(region["kind"] == "west" for region in regions) != 1:
        raise DescriptionError(f"{path}: exactly one region of kind west is needed")

    for key in ("enable_region", "fabric_clock_region"):
        if need(layout, key, str, path) not in names:
            raise DescriptionError(f"{path}: {key} names no region")

    for branch in layout.get("enable_branch", []):
        where = f"{path} enable_branch"
        if need(branch, "region", str, where) not in names:
            raise DescriptionError(f"{where}: region names no region")
        need(branch, "driver", str, where)
        for repeater in need(branch, "repeaters", list, where):
            if need(repeater, "region", str, where) not in names:
                raise DescriptionError(f"{where}: a repeater's region names no region")
            need(repeater, "cell", str, where)

    for area in need(layout, "area", list, path):
        where = f"{path} area {need(area, 'name', str, path)}"
        for unit in need(area, "units", list, where):
            if unit not in UNITS:
                raise DescriptionError(f"{where}: unit {unit} is not one of {', '.join(UNITS)}")
        for index, _ in enumerate(need(area, "boxes", list, where)):
            within(box_of({"box": area["boxes"][index]}, "box", where), where)

    groups = set()
    for group in need(layout, "macros", list, path):
        name = need(group, "group", str, f"{path} macros")
        where = f"{path} macros {name}"
        for key in ("unit", "master"):
            need(group, key, str, where)
        for key in ("count", "rows"):
            need(group, key, int, where)
        if ("x" in group) == ("x_after" in group):
            raise DescriptionError(f"{where}: give x or x_after")
        if ("y" in group) == ("y_top" in group):
            raise DescriptionError(f"{where}: give y or y_top")
        if "x_after" in group and group["x_after"] not in groups:
            raise DescriptionError(f"{where}: x_after names no group placed before it")
        for key in ("x", "y", "y_top", "pair_pitch"):
            if key in group:
                group[key] = float(need(group, key, float, where))
        groups.add(name)

    for edge in need(layout, "edge", list, path):
        where = f"{path} edge {need(edge, 'side', str, path)}"
        if edge["side"] not in SIDES:
            raise DescriptionError(f"{where}: side is not one of {', '.join(SIDES)}")
        if edge["side"].startswith("notch") and not layout.get("notch"):
            raise DescriptionError(f"{where}: no notch")
        need(edge, "layer", str, where)
        for group in need(edge, "groups", list, where):
            need(group, "ports", list, where)
            if need(group, "order", str, where) not in ORDERS:
                raise DescriptionError(f"{where}: order is not one of {', '.join(ORDERS)}")
            if "span" in group:
                span = [float(value) for value in group["span"]]
                if len(span) != 2 or span[1] <= span[0]:
                    raise DescriptionError(f"{where}: span {span} is no span")
                group["span"] = span

    flow = need(layout, "flow", dict, path)
    for key in ("clamp_enable_guard", "hold_margin_eco"):
        need(flow, key, int, f"{path} flow")

    bumps = need(layout, "bumps", dict, path)
    for key in ("pitch", "pad_half", "feed_step"):
        bumps[key] = need(bumps, key, float, f"{path} bumps")
    need(bumps, "aon_columns", int, f"{path} bumps")
    if "row_y0" in bumps:
        bumps["row_y0"] = need(bumps, "row_y0", float, f"{path} bumps")
    if bumps.get("sw_parity", 0) not in (0, 1):
        raise DescriptionError(f"{path} bumps: sw_parity is 0 or 1")
    return layout


def tcl_word(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (int, float)):
        if isinstance(value, float) and not math.isfinite(value):
            raise DescriptionError(f"no Tcl value for {value}")
        return repr(value)
    if isinstance(value, str):
        if any(char in value for char in "{}\\") or value == "":
            escaped = "".join("\\" + char if char in "{}\\[]$\" " else char for char in value)
            return escaped if value else "{}"
        return "{" + value + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    raise DescriptionError(f"no Tcl value for {value!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description")
    parser.add_argument("--tcl", action="store_true", help="print the description as a Tcl dictionary")
    args = parser.parse_args()
    try:
        layout = load(args.description)
        if args.tcl:
            print(tcl_word(layout)[1:-1])
        else:
            print(f"layout {layout['name']}: {len(layout['region'])} regions, {len(layout['macros'])} macro groups, "
                  f"{len(layout['edge'])} pin edges")
    except DescriptionError as error:
        sys.exit(f"layout: {error}")


if __name__ == "__main__":
    main()
