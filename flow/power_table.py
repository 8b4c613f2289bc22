#!/usr/bin/env python3
"""Power of one sign-off run by class, by SRAM group and by SRAM clock port"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_MW = 0.1

# Classes
# The clock tree is found by names, not by activity, because a gated
# branch toggles below the clock rate. It holds every clock gate (ICG
# cells) and every cell named clkbuf_*, which is how the tree builder names
# its buffers (after the clock net) and how the flow names the buffer behind
# each SRAM clock gate (clkbuf_sram_N).
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLASSES = ["macro Liberty", "macro fixed", "clock tree", "registers", "logic"]
PORTS = ["clk", "wclk", "rclk"]

# SRAM groups by instance path. The queues' register files go by cell,
# wherever they sit.
REGISTER_FILE = "fakeregfile_32x46"
GROUPS = [
    ("shadow banks", "u_sw.u_shadow.g_bank["),
    ("firmware", "u_sw.u_engine.g_firmware["),
    ("scratch", "u_sw.u_engine.g_scratch["),
    ("stream", "u_sw.u_stream."),
    ("register files", None),
]

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')
UNITS = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None


# Report
def read_report(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}") from None
    figures = report.get("figures") or {}
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise Failure(f"{path}: no figure power_mw")
    notes = ((report.get("checks") or {}).get("power") or {}).get("notes") or []
    return figures, notes


# Instances
def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    rows = []
    seen = set()
    with path.open(newline="") as handle:
        lines = csv.reader(handle, delimiter="\t")
        header = next(lines, None)
        if header != INSTANCE_COLUMNS:
            raise Failure(f"{path}:1: header {header}, expected {INSTANCE_COLUMNS}")
        for line in lines:
            where = f"{path}:{lines.line_num}"
            if len(line) != len(INSTANCE_COLUMNS):
                raise Failure(f"{where}: {len(line)} fields, expected {len(INSTANCE_COLUMNS)}")
            instance, cell = line[0], line[1]
            internal, switching, leakage, total = (number(field, where) for field in line[2:])
            # a row cut short can still read as four numbers, so its sum is held to its total
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{where}: {instance} components do not add up to total_w {total}")
            if instance in seen:
                raise Failure(f"{where}: {instance} is listed twice")
            seen.add(instance)
            rows.append((instance, cell, internal, switching, leakage))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# Activity
# Rates are transitions per second, so a free-running clock has two a cycle.
# The file ends in the Tcl loop that applies the table, which is skipped as
# one brace-balanced block; any other line fails.
def read_activity(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    activity = {}
    depth = None
    for index, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{index}"
        if depth is not None:
            if depth == 0:
                raise Failure(f"{where}: unparsed line after the table's loop: {line[:80]}")
            depth += line.count("{") - line.count("}")
            continue
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        if match:
            pin = match.group(1).replace("\\", "")
            rate, probability = number(match.group(2), where), number(match.group(3), where)
            if rate < 0 or not 0 <= probability <= 1:
                raise Failure(f"{where}: {pin} has rate {rate} and probability {probability}")
            activity[pin] = rate
        elif line.startswith("foreach ") and activity:
            depth = line.count("{") - line.count("}")
        else:
            raise Failure(f"{where}: unparsed line: {line[:80]}")
    if depth:
        raise Failure(f"{path}: the table's loop is cut short")
    if not activity:
        raise Failure(f"{path}: no pin activity")
    return activity


# Liberty
# A small reader of groups, simple attributes and complex attributes, which
# is all that the SRAM views hold
def liberty_tokens(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
            break
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        tokens.append(token)
    return tokens


def liberty_group(tokens, position, path):
    body = {"attributes": {}, "groups": []}
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            if position + 2 >= len(tokens):
                raise Failure(f"{path}: {name} has no value")
            body["attributes"][name] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            arguments = []
            position += 2
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = liberty_group(tokens, position + 1, path)
                if position >= len(tokens):
                    raise Failure(f"{path}: group {name}({', '.join(arguments)}) is not closed")
                child.update(kind=name, arguments=arguments)
                body["groups"].append(child)
                position += 1
            else:
                body["attributes"][name] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise Failure(f"{path}: unparsed statement at {name!r} {following!r}")
    return body, position


def unit_scale(text, unit, path):
    match = re.fullmatch(r"([0-9.]+)\s*([munpf]?)" + unit, text.strip(), flags=re.I)
    if not match:
        raise Failure(f"{path}: unit {text!r} is not in {unit}")
    return float(match.group(1)) * UNITS[match.group(2).lower()]


def table_mean(group, path):
    values = []
    for row in group["attributes"].get("values", []):
        values += [number(value, path) for value in row.split(",")]
    if not values:
        raise Failure(f"{path}: {group['kind']} has no values")
    return sum(values) / len(values)


# Energy per transition of each clock pin, in joules. A clock pin's energy
# is the mean of its rise and fall tables, each averaged over its slews
# (the placeholder views' tables are flat). Internal energy is in the
# voltage unit squared times the capacitance unit.
def read_liberty(path):
    tokens = liberty_tokens(path)
    if len(tokens) < 3 or tokens[1] != "(":
        raise Failure(f"{path}: no library group")
    top, position = liberty_group(tokens, 0, path)
    if position != len(tokens) or len(top["groups"]) != 1 or top["groups"][0]["kind"] != "library":
        raise Failure(f"{path}: expected one library group")
    library = top["groups"][0]
    volts = unit_scale(library["attributes"].get("voltage_unit", ""), "V", path)
    capacitance = library["attributes"].get("capacitive_load_unit")
    if not isinstance(capacitance, list) or len(capacitance) != 2:
        raise Failure(f"{path}: no capacitive_load_unit")
    farads = number(capacitance[0], path) * unit_scale("1" + capacitance[1], "F", path)
    joules = volts * volts * farads

    cells = {}
    for cell in (group for group in library["groups"] if group["kind"] == "cell"):
        pins = {}
        members = [group for group in cell["groups"] if group["kind"] in ("pin", "bus")]
        for pin in members:
            if pin["attributes"].get("clock") != "true":
                continue
            name = pin["arguments"][0]
            powers = [group for group in pin["groups"] if group["kind"] == "internal_power"]
            if len(powers) != 1:
                raise Failure(f"{path}: clock pin {name} has {len(powers)} internal_power groups, expected one")
            tables = {group["kind"]: table_mean(group, path) for group in powers[0]["groups"]
                      if group["kind"] in ("rise_power", "fall_power")}
            pins[name] = (tables.get("rise_power", 0.0) + tables.get("fall_power", 0.0)) / 2 * joules
        cells[cell["arguments"][0]] = pins
    if not cells:
        raise Failure(f"{path}: no cell")
    return cells


# Fixed figures
# The configuration's includes are followed from the project's root, as the
# sign-off reads them.
def read_fixed(path, seen=None):
    seen = set() if seen is None else seen
    if path in seen:
        return {}
    seen.add(path)
    if not path.is_file():
        raise Failure(f"{path}: missing")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}") from None
    fixed = dict((config.get("power") or {}).get("macro_mw") or {})
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for cell, value in read_fixed(Path(include), seen).items():
            if cell in fixed and fixed[cell] != value:
                raise Failure(f"{path}: macro_mw.{cell} is {fixed[cell]} and {value} in its includes")
            fixed[cell] = value
    return fixed


def classify(instance, cell, macros):
    if cell in macros:
        return "macro Liberty"
    if CLOCK_GATE.match(cell) or CLOCK_BUFFER.match(instance):
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def group_of(instance, cell):
    if cell == REGISTER_FILE:
        return "register files"
    for name, prefix in GROUPS:
        if prefix and instance.startswith(prefix):
            return name
    raise Failure(f"{instance} ({cell}) is in no SRAM group")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the sign-off run's output folder")
    parser.add_argument("config", type=Path, help="its configuration or limits file, for the fixed macro figures")
    parser.add_argument("--csv", type=Path, help="write the tables here as well")
    args = parser.parse_args()

    figures, notes = read_report(args.run / "report.json")
    rows = read_instances(args.run / "power" / "instances.tsv")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    libraries = sorted((args.run / "power").glob("macro*.lib"))
    if not libraries:
        raise Failure(f"{args.run / 'power'}: no macro Liberty")
    macros = {}
    for path in libraries:
        macros.update(read_liberty(path))
    fixed = read_fixed(args.config)

    # Sums by class
    empty = {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "fixed": 0.0}
    classes = {name: dict(empty) for name in CLASSES}
    groups = {name: dict(empty, cells=set(), ports={}, gates=dict(empty)) for name, _ in GROUPS}
    wrappers = {}
    for instance, cell, internal, switching, leakage in rows:
        name = classify(instance, cell, macros)
        entry = classes[name]
        entry["count"] += 1
        entry["internal"] += internal * 1e3
        entry["switching"] += switching * 1e3
        entry["leakage"] += leakage * 1e3
        if name != "macro Liberty":
            continue

        classes["macro fixed"]["count"] += 1
        classes["macro fixed"]["fixed"] += fixed.get(cell, 0.0)
        group = groups[group_of(instance, cell)]
        group["count"] += 1
        group["cells"].add(cell)
        group["internal"] += internal * 1e3
        group["switching"] += switching * 1e3
        group["leakage"] += leakage * 1e3
        group["fixed"] += fixed.get(cell, 0.0)
        wrappers[instance.rpartition(".")[0] + "."] = group

        # Port power = sum over the group's pins of rate (1/s) x energy per transition (J)
        for pin, energy in macros[cell].items():
            key = f"{instance}.{pin}"
            if key not in activity:
                raise Failure(f"no activity for the SRAM clock pin {key}")
            port = group["ports"].setdefault(pin, {"pins": 0, "rate": 0.0, "power": 0.0, "energy": energy})
            port["pins"] += 1
            port["rate"] += activity[key]
            port["power"] += activity[key] * energy * 1e3

    # Clock gates inside the SRAM wrappers, shown with their group but
    # counted in the clock tree
    for instance, cell, internal, switching, leakage in rows:
        if not CLOCK_GATE.match(cell):
            continue
        for wrapper, group in wrappers.items():
            if instance.startswith(wrapper):
                gates = group["gates"]
                gates["count"] += 1
                gates["cell"] = cell
                gates["internal"] += internal * 1e3
                gates["switching"] += switching * 1e3
                gates["leakage"] += leakage * 1e3
                break

    for name in CLASSES:
        entry = classes[name]
        entry["total"] = entry["internal"] + entry["switching"] + entry["leakage"] + entry["fixed"]
    total = {key: sum(classes[name][key] for name in CLASSES)
             for key in ("internal", "switching", "leakage", "fixed", "total")}
    total["count"] = len(rows)
    unused = sorted(cell for cell in fixed if not any(cell in group["cells"] for group in groups.values()))

    # Tables
    records = []
    title = args.run.name
    span = f", over {figures['workload_ns']:.0f} ns of the workload" if "workload_ns" in figures else ""
    print(f"{title}: power by class, mW{span}")
    print(f"{'class':16} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'fixed':>9} {'total':>9}")
    for name in CLASSES + ["total"]:
        entry = total if name == "total" else classes[name]
        print(f"{name:16} {entry['count']:7d} {entry['internal']:9.3f} {entry['switching']:9.3f} "
              f"{entry['leakage']:9.3f} {entry['fixed']:9.3f} {entry['total']:9.3f}")
        records.append({"section": "class", "name": name, "count": entry["count"],
                        **{f"{key}_mw": round(entry[key], 6) for key in ("internal", "switching", "leakage", "fixed", "total")}})
    compared = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "leakage_power_mw"]
    print("report.json: " + ", ".join(f"{key} {figures[key]:.3f}" for key in compared if key in figures))

    print()
    print(f"{title}: SRAM groups and their clock ports, mW")
    print(f"{'group / port':16} {'cell':22} {'count':>5} {'liberty':>9} {'leakage':>9} {'fixed':>9} {'total':>9}")
    for name, _ in GROUPS:
        group = groups[name]
        if not group["count"]:
            continue
        liberty = group["internal"] + group["switching"] + group["leakage"]
        cells = "+".join(sorted(group["cells"]))
        print(f"{name:16} {cells:22} {group['count']:5d} {liberty:9.3f} {group['leakage']:9.3f} "
              f"{group['fixed']:9.3f} {liberty + group['fixed']:9.3f}")
        records.append({"section": "group", "name": name, "cell": cells, "count": group["count"],
                        "internal_mw": round(group["internal"], 6), "switching_mw": round(group["switching"], 6),
                        "leakage_mw": round(group["leakage"], 6), "fixed_mw": round(group["fixed"], 6),
                        "total_mw": round(liberty + group["fixed"], 6)})
        order = sorted(group["ports"], key=lambda pin: (PORTS.index(pin) if pin in PORTS else len(PORTS), pin))
        for pin in order:
            port = group["ports"][pin]
            rate = port["rate"] / port["pins"] * 1e-9
            energy = port["energy"] * 1e12
            label = f"{rate:.4f}/ns x {energy:.3f} pJ"
            print(f"  {pin:14} {label:22} {port['pins']:5d} {port['power']:9.3f}")
            records.append({"section": "port", "name": f"{name} {pin}", "count": port["pins"],
                            "internal_mw": round(port["power"], 6), "total_mw": round(port["power"], 6),
                            "rate_per_ns": round(rate, 6), "energy_pj": round(energy, 6)})
        gates = group["gates"]
        if gates["count"]:
            power = gates["internal"] + gates["switching"] + gates["leakage"]
            print(f"  {'clock gates':14} {gates['cell']:22} {gates['count']:5d} {power:9.3f} {gates['leakage']:9.3f}")
            records.append({"section": "gates", "name": name, "cell": gates["cell"], "count": gates["count"],
                            "internal_mw": round(gates["internal"], 6), "switching_mw": round(gates["switching"], 6),
                            "leakage_mw": round(gates["leakage"], 6), "total_mw": round(power, 6)})
    print("Ports are estimates: each clock pin's toggle rate times its Liberty energy per transition.")
    print("Clock gates in the SRAM wrappers are counted in the clock tree, not in their group.")
    for cell in unused:
        print(f"note: macro_mw.{cell} names no macro of this run")
    for note in notes:
        print(f"note: {note}")

    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        columns = ["section", "name", "cell", "count", "internal_mw", "switching_mw", "leakage_mw",
                   "fixed_mw", "total_mw", "rate_per_ns", "energy_pj"]
        with args.csv.open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=columns)
            writer.writeheader()
            writer.writerows(records)

    difference = total["total"] - figures["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        raise Failure(f"the table's total {total['total']:.3f} mW is {difference:+.3f} mW off power_mw "
                      f"{figures['power_mw']:.3f} (at most {TOLERANCE_MW})")
    print(f"power_table: pass, total {total['total']:.3f} mW against power_mw {figures['power_mw']:.3f}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_table: FAIL {failure}")
        sys.exit(1)
