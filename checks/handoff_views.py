#!/usr/bin/env python3
"""Hand-off views held to the block: each grade's timing models and stand-alone constraints, and the LEF abstract"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import layout as description  # noqa: E402
from pins import edge_of  # noqa: E402

CHECK = "handoff_views"
SUPPLIES = {"VDD_AON": "POWER", "VDD_SW": "POWER", "VSS": "GROUND"}
TOP_SUPPLY_LAYER = "M9"

# Inputs of the switched domain, as the interface and the UPF give them.
# Every other port, every output among them, is on VDD_AON.
SWITCHED_INPUTS = [r"cmd_valid", r"cmd_data\[\d+\]", r"cmd_tag\[\d+\]", r"fetch_req_ready",
                   r"sb\d_credit", r"evt_pulse\[\d+\]", r"core_clk", r"scan_in\[([2-9]|1[0-5])\]"]

# Arcs that the comparison reads, by Liberty timing type
COMPARED = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay",
            "minimum_period": "period", "min_clock_tree_path": "least", "max_clock_tree_path": "greatest"}
NOT_COMPARED = {"min_pulse_width"}


class Failed(Exception):
    pass


def fail(message):
    raise Failed(message)


def read(path):
    if not path.is_file():
        fail(f"missing input {path}")
    return path.read_text()


# Liberty
# A group is (name, arguments, attributes, groups). The reader takes simple
# attributes (name : value ;), complex ones (name (values) ;) and groups, and
# stops at anything else.

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(path, text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unread text")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append((token, match.start()))
    if position != len(text):
        fail(f"{path}: unread text at the end")
    return tokens


def read_liberty(path):
    text = read(path)
    tokens = liberty_tokens(path, text)
    index = 0

    def where():
        offset = tokens[min(index, len(tokens) - 1)][1]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        if index >= len(tokens):
            fail(f"{path}: ends inside a group")
        return tokens[index][0]

    def take(expected=None):
        nonlocal index
        token = peek()
        if expected is not None and token != expected:
            fail(f"{where()}: '{expected}' expected, '{token}' found")
        index += 1
        return token

    def statements(closing):
        attributes, groups = [], []
        while (index < len(tokens) and peek() != closing) if closing is None else peek() != closing:
            name = take()
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                fail(f"{where()}: unread statement '{name}'")
            if peek() == ":":
                take(":")
                value = take()
                take(";")
                attributes.append((name, value.strip('"')))
            elif peek() == "(":
                take("(")
                arguments = []
                while peek() != ")":
                    arguments.append(take().strip('"'))
                    if peek() == ",":
                        take(",")
                take(")")
                if peek() == "{":
                    take("{")
                    inner_attributes, inner_groups = statements("}")
                    take("}")
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    take(";")
                    attributes.append((name, arguments))
            else:
                fail(f"{where()}: unread statement '{name} {peek()}'")
        return attributes, groups

    attributes, groups = statements(None)
    if attributes or len(groups) != 1 or groups[0][0] != "library":
        fail(f"{path} holds no single library group")
    return groups[0]


def attribute(group, name, default=None):
    values = [value for key, value in group[2] if key == name]
    if len(values) > 1:
        fail(f"{group[0]} {group[1]} has {name} {len(values)} times")
    return values[0] if values else default


def numbers(argument):
    return [float(value) for value in argument.replace("\\", "").split(",") if value.strip()]


def table_value(table, templates, point):
    """The table's value at the point, interpolated and extrapolated linearly on each axis."""
    template = table[1][0] if table[1] else "scalar"
    values = [numbers(row) for row in attribute(table, "values")]
    if template == "scalar":
        if len(values) != 1 or len(values[0]) != 1:
            fail(f"scalar table {table[0]} holds {values}")
        return values[0][0]
    if template not in templates:
        fail(f"table {table[0]} names an unknown template {template}")
    axes = []
    for number in (1, 2, 3):
        variable = templates[template].get(f"variable_{number}")
        if variable is None:
            break
        index = attribute(table, f"index_{number}") or templates[template].get(f"index_{number}")
        if index is None:
            fail(f"table {table[0]} of template {template} has no index_{number}")
        if variable not in point:
            fail(f"table {table[0]} varies with {variable}, which the comparison does not set")
        axes.append((numbers(index[0]), point[variable]))

    def along(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        upper = next((i for i in range(1, len(axis)) if axis[i] >= value), len(axis) - 1)
        lower = upper - 1
        share = (value - axis[lower]) / (axis[upper] - axis[lower])
        return [(lower, 1 - share), (upper, share)]

    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return sum(weight * row[i] for i, weight in along(*axes[0]))
    if len(axes) == 2:
        return sum(w1 * w2 * values[i][j] for i, w1 in along(*axes[0]) for j, w2 in along(*axes[1]))
    fail(f"table {table[0]} has {len(axes)} axes")


def model_arcs(path, external_load, derates):
    """Arcs of the model: {(kind, port, clock, edge, side): value}, the pins' supplies and the library's name."""
    library = read_liberty(path)
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1][0]] = {key: value for key, value in group[2]}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != ["carnation_cp"]:
        fail(f"{path} holds no single cell carnation_cp")
    cell = cells[0]

    supplies = {attribute(group, "pg_type"): [] for group in cell[3] if group[0] == "pg_pin"}
    for group in cell[3]:
        if group[0] == "pg_pin":
            supplies[attribute(group, "pg_type")].append(group[1][0])

    pins = []
    for group in cell[3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [inner for inner in group[3] if inner[0] == "pin"]

    arcs, rails, skipped = {}, {}, {}
    for pin in pins:
        name = pin[1][0]
        rails[name] = (attribute(pin, "direction"), attribute(pin, "related_power_pin"),
                       attribute(pin, "related_ground_pin"))
        for timing in pin[3]:
            if timing[0] in ("internal_power",):
                continue
            if timing[0] != "timing":
                fail(f"{path}: pin {name} has a group {timing[0]} that the check does not read")
            kind = attribute(timing, "timing_type")
            clock = attribute(timing, "related_pin")
            if kind in NOT_COMPARED:
                skipped[kind] = skipped.get(kind, 0) + 1
                continue
            if kind not in COMPARED:
                fail(f"{path}: pin {name} has a {kind} arc, which the check cannot compare")
            tables = {group[0]: group for group in timing[3]}
            if COMPARED[kind] == "period":
                arcs["clock_period", name] = table_value(tables["rise_constraint"], templates, {})
            elif COMPARED[kind] in ("least", "greatest"):
                side = "early" if COMPARED[kind] == "least" else "late"
                for edge in ("rise", "fall"):
                    value = table_value(tables[f"cell_{edge}"], templates, {"input_net_transition": 0.0})
                    arcs["clock_tree", name, edge, COMPARED[kind]] = value * derates[side]
            elif COMPARED[kind] in ("setup", "hold"):
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        value = table_value(tables[f"{edge}_constraint"], templates, point)
                        arcs["input", name, clock, edge, COMPARED[kind]] = value
            else:
                side = "early" if attribute(timing, "sdf_cond") is not None else "late"
                load = float(attribute(pin, "capacitance")) + external_load
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" not in tables:
                        fail(f"{path}: pin {name} has a clock arc from {clock} without cell_{edge}")
                    value = table_value(tables[f"cell_{edge}"], templates, point) * derates[side]
                    key = ("output", name, clock, edge, side)
                    if key in arcs:
                        fail(f"{path}: pin {name} has two {side} arcs from {clock}")
                    arcs[key] = value
    return arcs, rails, supplies, skipped, library[1][0] if library[1] else None


def read_flat(path):
    figures = {}
    clocks = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "clock":
            clocks[words[1]] = float(words[2])
        elif len(words) == 6 and words[0] in ("input", "output"):
            figures[tuple(words[:5])] = float(words[5])
        elif len(words) == 3 and words[0] == "clock_period":
            figures[tuple(words[:2])] = float(words[2])
        elif len(words) == 5 and words[0] == "clock_tree":
            figures[tuple(words[:4])] = float(words[4])
        else:
            fail(f"{path}:{number}: unread line '{line}'")
    if not figures or not clocks:
        fail(f"{path} holds no port figures")
    return figures, clocks


def read_sdc_terms(path):
    """The global derates and the output load that the comparison applies to the model."""
    text = read(path)
    derates = {}
    for side, value in re.findall(r"^set_timing_derate -(early|late) ([0-9.]+)\s*$", text, re.M):
        if side in derates:
            fail(f"{path} sets the global {side} derate twice")
        derates[side] = float(value)
    loads = re.findall(r"^set_load ([0-9.]+) \[all_outputs\]\s*$", text, re.M)
    if set(derates) != {"early", "late"} or len(loads) != 1:
        fail(f"{path} gives no single early and late derate and load on all outputs")
    return derates, float(loads[0])


def read_grade(path):
    """The core period in ps that a grade's constraint file sets."""
    periods = re.findall(r"^set core_period ([0-9.]+)\s*$", read(path), re.M)
    if len(periods) != 1:
        fail(f"{path} sets core_period {len(periods)} times")
    return float(periods[0])


def stray_views(views, grades, corners, names):
    """Models and constraints that the flow does not write, from an older run or a copy."""
    expected = {f"lib/carnation_cp_{grade}_{corner}.lib" for grade in grades for corner in corners}
    expected |= {f"sdc/carnation_cp_{name}_{corner}.sdc" for name in names for corner in corners}
    found = {f"{folder}/{path.name}" for folder in ("lib", "sdc") for path in (views / folder).glob("*")}
    return [f"{path} is no view of the flow" for path in sorted(found - expected)]


def compare_timing(grade, period, corner, model_path, flat_path, derates, load, limit, report):
    """A model's name and supplies, and its arcs against the flat block where flat_path is given."""
    arcs, rails, supplies, skipped, library = model_arcs(model_path, load, derates)
    faults = []
    label = f"{grade} {corner}"

    # A model copied over another grade's or corner's keeps its own name, and
    # the arcs alone would not show it: both grades' models hold the same arcs.
    expected = f"carnation_cp_{grade}_{corner}"
    if library != expected:
        faults.append(f"{label}: {model_path.name} holds library {library}, where {expected} was expected")

    # Supplies
    if sorted(supplies.get("primary_power", [])) != ["VDD_AON", "VDD_SW"] or supplies.get("primary_ground") != ["VSS"]:
        faults.append(f"{label}: supply pins {supplies}, where VDD_AON and VDD_SW power and VSS ground were expected")
    for name, (direction, power, ground) in sorted(rails.items()):
        switched = direction == "input" and any(re.fullmatch(pattern, name) for pattern in SWITCHED_INPUTS)
        expected_rail = "VDD_SW" if switched else "VDD_AON"
        if power != expected_rail or ground != "VSS":
            faults.append(f"{label}: {name} relates to {power} and {ground}, where {expected_rail} and VSS were expected")

    if flat_path is None:
        report.append(f"{grade} {corner.upper()}: {model_path.name}, library {library}, {len(arcs)} arcs, "
                      f"supplies read; arcs not compared at this corner")
        return faults

    # Arcs
    flat, clocks = read_flat(flat_path)
    if clocks.get("core_clk") != period:
        faults.append(f"{label}: {flat_path.name} times core_clk at {clocks.get('core_clk')} ps, "
                      f"where the grade's period is {period:g} ps")
    worst = {}
    for key, value in flat.items():
        kind = {"input": key[-1], "output": "clock to output", "clock_period": "clock period",
                "clock_tree": "clock insertion"}[key[0]]
        if key not in arcs:
            faults.append(f"{label}: the model has no {' '.join(key)} arc, which the block has at {value:.1f} ps")
            continue
        difference = arcs[key] - value
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key, arcs[key], value)
        if abs(difference) > limit:
            faults.append(f"{label}: {' '.join(key)}: model {arcs[key]:.1f} ps, block {value:.1f} ps, "
                          f"{difference:+.1f} ps apart")
    for key in sorted(set(arcs) - set(flat)):
        faults.append(f"{label}: the model has a {' '.join(key)} arc that the block lacks")

    report.append(f"{grade} {corner.upper()}: {len(flat)} port figures of the block at core_clk "
                  f"{clocks.get('core_clk', 0):g} ps against {len(arcs)} arcs of {model_path.name}; not compared: "
                  f"{', '.join(f'{count} {kind}' for kind, count in sorted(skipped.items()))}")
    for kind in ("setup", "hold", "clock to output", "clock period", "clock insertion"):
        if kind in worst:
            difference, key, model, block = worst[kind]
            report.append(f"  {kind:16s} largest difference {signed(difference):>6s} ps at {' '.join(key[1:])} "
                          f"(model {model:.2f}, block {block:.2f})")
    return faults


# Constraints

def read_slacks(path):
    slacks = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output") or words[2] not in ("max", "min"):
            fail(f"{path}:{number}: unread line '{line}'")
        slacks[words[0], words[1], words[2]] = None if words[3] == "none" else float(words[3])
    if not slacks:
        fail(f"{path} holds no port")
    return slacks


def signed(value):
    return f"{value:+.2f}" if round(value, 2) != 0 else "0.00"


def core_clock_period(path):
    periods = re.findall(r"^create_clock -name core_clk -period ([0-9.]+) ", read(path), re.M)
    if len(periods) != 1:
        fail(f"{path} creates core_clk {len(periods)} times")
    return float(periods[0])


def compare_sdc(views, folder, names, corners, grades, report):
    """Port slacks under the hand-off constraints against those under the committed ones.

    A name is GRADE_MODE, or a mode without a core period. An input's slack
    must be the same. An output's may only be lower, by the clock
    reconvergence credit that a plain budget cannot carry.
    """
    faults = []
    tolerance = 0.05
    lines = []
    for name in names:
        if "_" in name and name.split("_")[0] not in grades:
            fail(f"constraints {name} name no grade of {sorted(grades)}")
    for grade in grades:
        if not any(name.startswith(f"{grade}_") for name in names):
            fail(f"no constraints of grade {grade} among {names}")
    for name in names:
        grade = name.split("_")[0] if name.split("_")[0] in grades else None
        for corner in corners:
            if grade is not None:
                path = views / "sdc" / f"carnation_cp_{name}_{corner}.sdc"
                period = core_clock_period(path)
                if period != grades[grade]:
                    faults.append(f"{name} {corner}: {path.name} clocks core_clk at {period:g} ps, "
                                  f"where the grade's period is {grades[grade]:g} ps")
            committed = read_slacks(folder / f"slack_committed_{name}_{corner}.txt")
            plain = read_slacks(folder / f"slack_plain_{name}_{corner}.txt")
            if set(committed) != set(plain):
                faults.append(f"{name} {corner}: the constraints time different ports")
                continue
            largest = {"input": 0.0, "output": 0.0}
            for key, before in committed.items():
                after = plain[key]
                if (before is None) != (after is None):
                    faults.append(f"{name} {corner}: {' '.join(key)} timed under one file only")
                    continue
                if before is None:
                    continue
                difference = after - before
                if key[1] == "input" and abs(difference) > tolerance:
                    faults.append(f"{name} {corner}: input {key[0]} {key[2]} slack {after:.2f} ps, committed {before:.2f} ps")
                if key[1] == "output" and difference > tolerance:
                    faults.append(f"{name} {corner}: output {key[0]} {key[2]} slack {after:.2f} ps, "
                                  f"above the committed {before:.2f} ps")
                if abs(difference) > abs(largest[key[1]]):
                    largest[key[1]] = difference
            timed = sum(1 for value in committed.values() if value is not None)
            lines.append(f"  {name:12s} {corner}: {timed:4d} port slacks, largest change inputs "
                         f"{signed(largest['input'])} ps, outputs {signed(largest['output'])} ps")
    report.append(f"Constraints with plain budgets against the committed ones, port by port "
                  f"(inputs within {tolerance} ps, outputs no better):")
    report += lines
    return faults


# LEF and DEF

def read_def(path, notch_count):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} gives no units or die area of two corners")
    scale = float(units[1])
    outline = [int(value) / scale for value in die.groups()]

    def section(name, needed=True):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            if needed:
                fail(f"{path} has no {name} section")
            return ""
        return match[1]

    pins = {}
    for entry in re.split(r"\n(?=    - )", section("PINS").rstrip()):
        head = re.match(r"\s*- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", entry)
        if not head:
            fail(f"{path}: unread pin '{entry[:80]}'")
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or place[3] != "N" or not layers:
                fail(f"{path}: pin {head[1]} has a port that is not placed upright with shapes")
            x, y = int(place[1]), int(place[2])
            for layer, x0, y0, x1, y1 in layers:
                shapes.append((layer, ((x + int(x0)) / scale, (y + int(y0)) / scale,
                                       (x + int(x1)) / scale, (y + int(y1)) / scale)))
        if not shapes:
            fail(f"{path}: pin {head[1]} has no shape")
        pins[head[1]] = {"direction": head[2], "use": head[3], "shapes": shapes}

    # Each notch is one hard placement blockage, and there are no others
    blockages = re.findall(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                           section("BLOCKAGES", needed=notch_count > 0), re.M)
    if len(blockages) != notch_count:
        fail(f"{path} has {len(blockages)} hard placement blockages, where the layout has {notch_count} notches")
    notches = [[int(value) / scale for value in blockage] for blockage in blockages]

    # Top-layer straps of the supply nets, with square ends
    straps = {name: [] for name in SUPPLIES}
    net = None
    for line in section("SPECIALNETS").splitlines():
        head = re.match(r"    - (\S+)", line)
        if head:
            net = head[1]
            continue
        if f" {TOP_SUPPLY_LAYER} " not in line:
            continue
        path_shape = re.search(rf"(?:ROUTED|NEW) {TOP_SUPPLY_LAYER} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*$", line)
        via = re.search(rf"(?:ROUTED|NEW) {TOP_SUPPLY_LAYER} \d+ \+ SHAPE \w+ \( -?\d+ -?\d+ \) \w+\s*$", line)
        if via:
            continue
        if not path_shape or net not in straps:
            fail(f"{path}: unread special wire of {net}: '{line.strip()}'")
        width, x0, y0 = int(path_shape[1]), int(path_shape[2]), int(path_shape[3])
        x1 = x0 if path_shape[4] == "*" else int(path_shape[4])
        y1 = y0 if path_shape[5] == "*" else int(path_shape[5])
        if x0 == x1:
            box = (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
        elif y0 == y1:
            box = (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
        else:
            fail(f"{path}: a slanted strap of {net}")
        straps[net].append(tuple(value / scale for value in box))
    return outline, notches, pins, straps


def read_lef(path):
    """The macro's size, pins and obstructions; every line is read or the check stops."""
    text = read(path)
    size, pins, obstructions = None, {}, {}
    block = []
    pin = layer = None
    via_statements = r"(LAYER \S+|RECT .*|VIARULE \S+|CUTSIZE .*|LAYERS .*|CUTSPACING .*|ENCLOSURE .*|ROWCOL .*|ORIGIN .*|OFFSET .*|PATTERN .*) ;"
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        stripped = line.strip()
        where = f"{path}:{number}"
        if not words or stripped.startswith("#"):
            continue
        if not block:
            if re.fullmatch(r"(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+) ;", stripped) or stripped == "END LIBRARY":
                continue
            if stripped == "UNITS" or (words[0] in ("VIA", "MACRO") and len(words) == 2):
                block.append(stripped)
                continue
            fail(f"{where}: unread line '{stripped}'")
        top = block[-1]
        if top == "UNITS":
            if stripped == "END UNITS":
                block.pop()
            elif not re.fullmatch(r"DATABASE MICRONS \d+ ;", stripped):
                fail(f"{where}: unread line '{stripped}'")
        elif top.startswith("VIA "):
            if stripped == f"END {top.split()[1]}":
                block.pop()
            elif not re.fullmatch(via_statements, stripped):
                fail(f"{where}: unread line '{stripped}'")
        elif top == "MACRO carnation_cp":
            match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", stripped)
            if match:
                size = (float(match[1]), float(match[2]))
            elif re.fullmatch(r"(FOREIGN carnation_cp 0 0|CLASS BLOCK|ORIGIN 0 0|SYMMETRY .*) ;", stripped):
                continue
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
                block.append("PIN")
            elif stripped == "OBS":
                block.append("OBS")
                layer = None
            elif stripped == "END carnation_cp":
                block.pop()
            else:
                fail(f"{where}: unread line '{stripped}'")
        elif top.startswith("MACRO"):
            fail(f"{where}: a macro other than carnation_cp")
        elif top == "PIN":
            match = re.fullmatch(r"(DIRECTION|USE) (\S+) ;", stripped)
            if match:
                pins[pin][match[1].lower()] = match[2]
            elif stripped == "PORT":
                block.append("PORT")
                layer = None
            elif stripped == f"END {pin}":
                block.pop()
            else:
                fail(f"{where}: unread line '{stripped}'")
        elif top in ("PORT", "OBS"):
            match = re.fullmatch(r"LAYER (\S+) ;", stripped)
            rect = re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", stripped)
            if match:
                layer = match[1]
            elif rect and layer is not None:
                box = tuple(float(value) for value in rect.groups())
                if top == "PORT":
                    pins[pin]["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            elif stripped == "END":
                block.pop()
            else:
                fail(f"{where}: unread line '{stripped}'")
    if block:
        fail(f"{path} ends inside {block[-1]}")
    if size is None:
        fail(f"{path} has no macro carnation_cp with a size")
    return size, pins, obstructions


def tech_layers(path):
    text = read(path)
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (ROUTING|CUT) ;", text, re.M)
    if not layers:
        fail(f"{path} defines no routing or cut layer")
    return [name for name, _ in layers]


def notch_label(index, notches):
    return "notch" if len(notches) == 1 else f"notch {index + 1}"


def side(box, outline, notches):
    """The edge of the outline that a pin touches, within 0.2 um: a die edge where no notch cuts it, or a notch's."""
    x0, y0, x1, y1 = box
    near = 0.2
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    edges = []
    if not any(n[0] < centre[0] < n[2] and n[1] < centre[1] < n[3] for n in notches):
        if x0 <= outline[0] + near:
            edges.append("west")
        if y0 <= outline[1] + near:
            edges.append("south")
        if x1 >= outline[2] - near:
            edges.append("east")
        if y1 >= outline[3] - near:
            edges.append("north")
    for index, (nx0, ny0, nx1, ny1) in enumerate(notches):
        label = notch_label(index, notches)
        along_y = y1 >= ny0 - near and y0 <= ny1 + near
        along_x = x1 >= nx0 - near and x0 <= nx1 + near
        if nx0 > outline[0] and abs(x1 - nx0) <= near and along_y:
            edges.append(f"{label} west edge")
        if ny0 > outline[1] and abs(y1 - ny0) <= near and along_x:
            edges.append(f"{label} south edge")
        if nx1 < outline[2] and abs(x0 - nx1) <= near and along_y:
            edges.append(f"{label} east edge")
        if ny1 < outline[3] and abs(y0 - ny1) <= near and along_x:
            edges.append(f"{label} north edge")
    return "+".join(edges) or "inside"


def described_side(layout, name, notches):
    """The edge that the layout's description gives for a port, named as side() names it."""
    edge = edge_of(layout, name)[0]
    if edge.startswith("notch_"):
        return f"{notch_label(0, notches)} {edge[len('notch_'):]} edge"
    return edge


def closed_over(boxes, outline, notches):
    """Whether the boxes together cover the die less its notches."""
    xs = sorted({outline[0], outline[2]} | {v for box in boxes + notches for v in (box[0], box[2])})
    ys = sorted({outline[1], outline[3]} | {v for box in boxes + notches for v in (box[1], box[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not (outline[0] < x < outline[2] and outline[1] < y < outline[3]):
                continue
            if any(n[0] < x < n[2] and n[1] < y < n[3] for n in notches):
                continue
            if not any(b[0] < x < b[2] and b[1] < y < b[3] for b in boxes):
                return False
    return True


def covers(boxes, target):
    return any(b[0] <= target[0] + 1e-6 and b[1] <= target[1] + 1e-6 and
               b[2] >= target[2] - 1e-6 and b[3] >= target[3] - 1e-6 for b in boxes)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_bumps(path):
    """The points where the bumps feed each supply net, as the power-grid stage wrote them."""
    try:
        sources = tomllib.loads(read(path))["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{path}: no bump feed points ({error})")
    if set(sources) != set(SUPPLIES):
        fail(f"{path} feeds {sorted(sources)}, where {sorted(SUPPLIES)} were expected")
    return sources


def compare_lef(lef_path, def_path, tech_path, sources_path, layout, report):
    bumps = read_bumps(sources_path)
    outline, notches, def_pins, straps = read_def(def_path, len(layout.get("notch", [])))
    size, lef_pins, obstructions = read_lef(lef_path)
    layers = tech_layers(tech_path)
    faults = []

    if abs(size[0] - (outline[2] - outline[0])) > 1e-3 or abs(size[1] - (outline[3] - outline[1])) > 1e-3 or outline[:2] != [0, 0]:
        faults.append(f"LEF size {size[0]} by {size[1]}, DEF die {outline}")

    # Signal pins
    sides = {}
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    for name, pin in sorted(signals.items()):
        if name not in lef_pins:
            faults.append(f"pin {name} of the DEF is missing from the LEF")
            continue
        lef = lef_pins[name]
        if lef["direction"] != pin["direction"] or lef["use"] != "SIGNAL":
            faults.append(f"pin {name}: LEF {lef['direction']} {lef['use']}, DEF {pin['direction']} SIGNAL")
        def_shapes = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in pin["shapes"])
        lef_shapes = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in lef["shapes"])
        if def_shapes != lef_shapes:
            faults.append(f"pin {name}: LEF shapes {lef_shapes}, DEF shapes {def_shapes}")
            continue
        pin_sides = {side(box, outline, notches) for _, box in lef["shapes"]}
        if len(pin_sides) != 1 or "inside" in pin_sides:
            faults.append(f"pin {name} lies on {pin_sides}, not on one edge of the outline")
            continue
        edge = pin_sides.pop()
        expected = described_side(layout, name, notches)
        if edge != expected:
            faults.append(f"pin {name} lies on the {edge}, where the layout puts it on the {expected}")
        layer = lef["shapes"][0][0]
        sides.setdefault((edge, layer), []).append(name)
    extra = sorted(set(lef_pins) - set(signals) - set(SUPPLIES))
    if extra:
        faults.append(f"{len(extra)} LEF pins that the DEF lacks, {extra[0]} first")

    # Supply pins: the top-layer straps of each net, where the bumps land
    for name, use in SUPPLIES.items():
        lef = lef_pins.get(name)
        if lef is None:
            faults.append(f"supply pin {name} is missing from the LEF")
            continue
        if lef["use"] != use or lef["direction"] != "INOUT":
            faults.append(f"supply pin {name}: USE {lef['use']} DIRECTION {lef['direction']}, where USE {use} INOUT was expected")
        lef_shapes = sorted(tuple(round(v, 3) for v in box) for layer, box in lef["shapes"])
        wrong = {layer for layer, _ in lef["shapes"] if layer != TOP_SUPPLY_LAYER}
        strap_shapes = sorted(tuple(round(v, 3) for v in box) for box in straps[name])
        if wrong or lef_shapes != strap_shapes:
            faults.append(f"supply pin {name}: {len(lef_shapes)} LEF shapes (layers {wrong or TOP_SUPPLY_LAYER}), "
                          f"{len(strap_shapes)} {TOP_SUPPLY_LAYER} straps in the DEF")
        if name in def_pins:
            pin_shapes = {tuple(round(v, 3) for v in box) for _, box in def_pins[name]["shapes"]}
            if not pin_shapes <= set(lef_shapes):
                faults.append(f"supply pin {name}: {len(pin_shapes - set(lef_shapes))} shapes of the DEF pin are not in the LEF")
        landing = [(x, y) for layer, x, y in bumps[name] if layer == TOP_SUPPLY_LAYER]
        missed = [point for point in landing if not covers(lef_shapes, (*point, *point))]
        if len(landing) != len(bumps[name]) or missed:
            faults.append(f"supply pin {name}: {len(missed)} of {len(bumps[name])} bump feed points off its shapes")
        above = layers[layers.index(TOP_SUPPLY_LAYER) + 1:]
        for layer in above:
            if any(overlaps(box, strap) for box in obstructions.get(layer, []) for strap in straps[name]):
                faults.append(f"supply pin {name} lies under an obstruction on {layer}")

    # The outline closed on every layer up to the top supply layer, the notches free
    closed = layers[:layers.index(TOP_SUPPLY_LAYER) + 1]
    open_layers = [layer for layer in closed if not closed_over(obstructions.get(layer, []), outline, notches)]
    if open_layers:
        faults.append(f"the outline is open on {', '.join(open_layers)}")
    notch_layers = [layer for layer in layers
                    if any(overlaps(box, notch) for box in obstructions.get(layer, []) for notch in notches)]
    if notch_layers:
        faults.append(f"a notch is obstructed on {', '.join(notch_layers)}")

    report.append(f"LEF: {size[0]} by {size[1]} um as the DEF's die; {len(signals)} signal pins as in the DEF:")
    for (edge, layer), names in sorted(sides.items()):
        report.append(f"  {edge:17s} {layer}  {len(names)}")
    report.append("  supply pins on " + TOP_SUPPLY_LAYER + ", straps and bump feed points: " + ", ".join(
        f"{name} {len(lef_pins.get(name, {'shapes': []})['shapes'])} and {len(bumps[name])}" for name in SUPPLIES))
    report.append(f"  outline closed on {len(closed) - len(open_layers)} of {len(closed)} layers up to {TOP_SUPPLY_LAYER}, "
                  + (f"notches {notches} free on {len(layers) - len(notch_layers)} of {len(layers)} layers"
                     if notches else "no notch"))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="the hand-off folder")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat block's figures, one file a grade and corner")
    parser.add_argument("--grades", nargs="+", required=True, help="GRADE=FILE, the grade's committed core period")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the models and constraints")
    parser.add_argument("--flat-corners", nargs="+", required=True, help="corners at which the models meet the flat block")
    parser.add_argument("--sdc", type=Path, required=True, help="the functional mode's committed SDC")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--sources", type=Path, required=True, help="the bump feed points of the supply nets")
    parser.add_argument("--layout", type=Path, required=True, help="the layout's description")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--slacks", type=Path, required=True, help="folder of the port slacks under both constraints")
    parser.add_argument("--constraints", nargs="+", required=True, help="GRADE_MODE of each grade's modes, and shift")
    args = parser.parse_args()

    report, faults = [], []
    try:
        try:
            layout = description.load(args.layout)
        except description.DescriptionError as error:
            fail(str(error))
        derates, load = read_sdc_terms(args.sdc)
        report.append(f"Models at the port: ideal drivers, {load} fF on each output, delays derated "
                      f"{derates['early']} early and {derates['late']} late; limit {args.limit} ps")
        grades = {}
        for entry in args.grades:
            grade, _, path = entry.partition("=")
            if not grade or not path:
                fail(f"--grades takes GRADE=FILE, not '{entry}'")
            grades[grade] = read_grade(Path(path))
        report.append("Grades: " + ", ".join(f"{grade} core_clk {period:g} ps" for grade, period in grades.items()))
        if not set(args.flat_corners) <= set(args.corners):
            fail(f"flat corners {args.flat_corners} outside the models' corners {args.corners}")
        faults += stray_views(args.views, grades, args.corners, args.constraints)
        for grade, period in grades.items():
            for corner in args.corners:
                flat = args.flat / f"flat_{grade}_{corner}.txt" if corner in args.flat_corners else None
                faults += compare_timing(grade, period, corner, args.views / "lib" / f"carnation_cp_{grade}_{corner}.lib",
                                         flat, derates, load, args.limit, report)
        faults += compare_sdc(args.views, args.slacks, args.constraints, args.corners, grades, report)
        faults += compare_lef(args.views / "carnation_cp.lef", args.def_path, args.tech_lef, args.sources, layout, report)
    except Failed as error:
        print("\n".join(report))
        print(f"{CHECK}: FAIL {error}")
        sys.exit(1)
    except (KeyError, IndexError, ValueError) as error:
        print("\n".join(report))
        print(f"{CHECK}: FAIL an input that it cannot read ({type(error).__name__} {error})")
        sys.exit(1)

    print("\n".join(report))
    for fault in faults[:40]:
        print(f"{CHECK}: {fault}")
    if len(faults) > 40:
        print(f"{CHECK}: and {len(faults) - 40} more")
    print(f"{CHECK}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
