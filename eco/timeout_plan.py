#!/usr/bin/env python3
"""Maps the bridge time-out onto release 1.1's always-on spare cells.

The change is written below as gates of the spare mix. Existing signals are
found by function: every net of the layout netlist is simulated over random
states, and a net whose values equal the RTL signal's is a tap. Each gate then
takes the nearest free spare of its master in the always-on islands, and the
plan is checked by simulation against the synthesized netlist of the patched
RTL before any edit is written.
"""

import argparse
import collections
import math
import random
import re
import sys

from netlist import Netlist, read_liberty_functions

VECTORS = 512
REGS = "u_aon.u_regs."
POWER = "u_aon.u_power."

# The islands that fabric_clk's tree reaches (its leaves lie in the west band)
CLOCKED_ISLANDS = ("AON_WEST",)

# Spare masters by function, with the pins that stand for a smaller gate
MASTERS = {
    "NAND2": [("NAND2x1_ASAP7_75t_L", {"A": "A", "B": "B"})],
    "NOR2": [("NOR2x1_ASAP7_75t_L", {"A": "A", "B": "B"})],
    "INV": [("INVx2_ASAP7_75t_L", {"A": "A"})],
    "OA21": [("OA21x2_ASAP7_75t_L", {"A1": "A1", "A2": "A2", "B": "B"})],
    "AO21": [("AO21x1_ASAP7_75t_L", {"A1": "A1", "A2": "A2", "B": "B"}),
             ("AO22x1_ASAP7_75t_L", {"A1": "A1", "A2": "A2", "B": ("B1", "B2")})],
    "DFF": [("DFFHQNx1_ASAP7_75t_L", {"D": "D"})],
}
OUTPUT_PIN = {"DFF": "QN"}

# Flip-flops of the change: the register's RTL name, its next state, and the
# name of its inverted output
FLOPS = [
    ("timeout_stale", "stale_next", "stale_n"),
    ("timeout_count[0]", "count_next_0", "count_n_0"),
    ("timeout_count[1]", "count_next_1", "count_n_1"),
    ("timeout_count[2]", "count_next_2", "count_n_2"),
    ("timeout_count[3]", "count_next_3", "count_n_3"),
    ("timeout_count[4]", "count_next_4", "count_n_4"),
]

# Gates of the change: name, function, inputs by pin, output
# waiting is the count's enable, bridge_waiting with fabric_rst_n folded in.
# carry_i is the and of the count's bits below i, and same_i the xnor of bit i
# with its carry, so bit i's next state is waiting and not same_i.
GATES = [
    ("phase_not_both", "NAND2", {"A": "phase_1", "B": "phase_0"}),
    ("phase_either_reset", "NOR2", {"A": "phase_neither", "B": "reset_n"}),
    ("waiting_n_part", "NAND2", {"A": "phase_not_both", "B": "phase_either_reset"}),
    ("waiting", "NOR2", {"A": "waiting_n_part", "B": "phase_n_2"}),
    ("waiting_n", "INV", {"A": "waiting"}),

    ("count_next_0", "OA21", {"A1": "count_n_0", "A2": "count_n_0", "B": "waiting"}),
    ("carry_2", "NOR2", {"A": "count_n_1", "B": "count_n_0"}),
    ("same_1", "AO21", {"A1": "count_n_1", "A2": "count_n_0", "B": "carry_2"}),
    ("count_next_1", "NOR2", {"A": "waiting_n", "B": "same_1"}),
    ("carry_n_2", "INV", {"A": "carry_2"}),
    ("carry_3", "NOR2", {"A": "count_n_2", "B": "carry_n_2"}),
    ("same_2", "AO21", {"A1": "count_n_2", "A2": "carry_n_2", "B": "carry_3"}),
    ("count_next_2", "NOR2", {"A": "waiting_n", "B": "same_2"}),
    ("carry_n_3", "INV", {"A": "carry_3"}),
    ("carry_4", "NOR2", {"A": "count_n_3", "B": "carry_n_3"}),
    ("same_3", "AO21", {"A1": "count_n_3", "A2": "carry_n_3", "B": "carry_4"}),
    ("count_next_3", "NOR2", {"A": "waiting_n", "B": "same_3"}),
    ("carry_n_4", "INV", {"A": "carry_4"}),
    ("carry_5", "NOR2", {"A": "count_n_4", "B": "carry_n_4"}),
    ("same_4", "AO21", {"A1": "count_n_4", "A2": "carry_n_4", "B": "carry_5"}),
    ("count_next_4", "NOR2", {"A": "waiting_n", "B": "same_4"}),
    ("carry_n_5", "INV", {"A": "carry_5"}),

    ("timeout", "NOR2", {"A": "waiting_n", "B": "carry_n_5"}),
    ("phase_next_2", "OA21", {"A1": "waiting_n", "A2": "carry_n_5", "B": "old:phase[2]"}),
    ("phase_next_0", "AO21", {"A1": "timeout", "A2": "timeout", "B": "old:phase[0]"}),
    ("phase_next_1", "AO21", {"A1": "timeout", "A2": "timeout", "B": "old:phase[1]"}),
    ("hresp_next", "AO21", {"A1": "timeout", "A2": "timeout", "B": "old:ahb_hresp"}),

    ("stale", "INV", {"A": "stale_n"}),
    ("stale_hold", "OA21", {"A1": "br_req", "A2": "ack_sync", "B": "reset"}),
    ("stale_next", "AO21", {"A1": "stale", "A2": "stale_hold", "B": "timeout"}),

    ("answer_or_reset", "NAND2", {"A": "ack_sync_n", "B": "core_reset_sync_n"}),
    ("handshake_held", "NOR2", {"A": "answer_or_reset", "B": "switched_closed"}),
    ("br_req_next", "OA21", {"A1": "stale_n", "A2": "handshake_held", "B": "old:br_req"}),

    ("switched_closed_or_stale", "AO21", {"A1": "stale", "A2": "stale", "B": "switched_closed"}),
]

# Flip-flops whose D input moves to a gate of the change, the old D net
# becoming that gate's input
INTERCEPTS = {
    "phase[0]": "phase_next_0",
    "phase[1]": "phase_next_1",
    "phase[2]": "phase_next_2",
    "ahb_hresp": "hresp_next",
    "br_req": "br_req_next",
}

# Every load of this signal's net moves to the gate's output
REPLACED = {"switched_closed": "switched_closed_or_stale"}


def reference_signals(netlist, values, mask):
    """The RTL's signals from the stored state of the layout's flip-flops."""
    def state(name):
        found = [instance for instance in netlist.instances
                 if instance.startswith(name + "$") and netlist.is_sequential(netlist.instances[instance][0])]
        if len(found) != 1:
            raise SystemExit(f"plan: flip-flop {name} found {len(found)} times")
        return netlist.state_of(values, found[0]) & mask

    phase = [state(f"{REGS}phase[{bit}]") for bit in range(3)]
    power_state = [state(f"{POWER}state[{bit}]") for bit in range(3)]

    def power_is(value):
        result = mask
        for bit, level in enumerate(power_state):
            result &= level if (value >> bit) & 1 else ~level & mask
        return result

    # switched_open as cp_power_seq writes it
    off_request = state(f"{POWER}u_sync_power.sync_out[1]")
    core_running = state(f"{POWER}u_sync_core.sync_out[2]")
    core_idle = state(f"{POWER}u_sync_core.sync_out[1]")
    core_ready = state(f"{POWER}u_sync_core.sync_out[0]")
    doorbell_busy = (state("u_aon.u_doorbell.kept") | state("u_aon.u_doorbell.db_pending")
                     | state("u_aon.u_doorbell.u_sync_ack.sync_out"))
    domain_up = power_is(0) | power_is(1)
    commit = power_is(1) & off_request & core_idle & ~doorbell_busy & ~phase[2] & mask
    switched_open = domain_up & ~commit & core_ready & core_running & mask

    ack = state(f"{REGS}u_sync_status.sync_out[1]")
    core_reset = state(f"{REGS}u_sync_status.sync_out[0]")
    return {
        "phase_0": phase[0],
        "phase_1": phase[1],
        "phase_n_2": ~phase[2] & mask,
        "phase_neither": ~(phase[1] | phase[0]) & mask,
        "reset": values["fabric_rst_n"] & mask,
        "reset_n": ~values["fabric_rst_n"] & mask,
        "br_req": state(f"{REGS}br_req"),
        "ack_sync": ack,
        "ack_sync_n": ~ack & mask,
        "core_reset_sync_n": ~core_reset & mask,
        "switched_closed": ~switched_open & mask,
    }


def read_placement(path):
    """Instance origins and the layers of each routed net, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nCOMPONENTS ")
    components = text[start:text.find("\nEND COMPONENTS", start)]
    places = {}
    for name, x, y in re.findall(r"\n\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    start = text.find("\nNETS ")
    nets = text[start:text.find("\nEND NETS", start)]
    layers = {}
    for block in nets.split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", block))
    return places, layers


def read_spares(path):
    spares = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 6 and fields[2] == "VDD_AON":
            name, master, supply, group, x, y = fields
            spares.append({"name": name, "master": master, "group": group, "island": name.rsplit(".", 1)[0],
                           "x": float(x), "y": float(y)})
    if not spares:
        raise SystemExit(f"plan: no always-on spares in {path}")
    return spares


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--count", help="write the spare count here")
    parser.add_argument("--plan", help="write the plan here")
    parser.add_argument("--edits", help="write the layout's edit commands here")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    reference_netlist = Netlist(args.reference)
    functions = read_liberty_functions(args.liberty, netlist.masters() | reference_netlist.masters())
    mask = (1 << VECTORS) - 1
    # Functional mode: the scan controls held low
    values = netlist.simulate(functions, VECTORS, fixed={"scan_en": 0, "scan_mode": 0})
    signals = reference_signals(netlist, values, mask)
    places, routed_layers = read_placement(args.def_file)
    spares = read_spares(args.spares)

    # Count against the reachable spares
    needed = collections.Counter(function for _, function, _ in GATES)
    needed["DFF"] = len(FLOPS)
    by_master = collections.defaultdict(lambda: collections.Counter())
    for spare in spares:
        by_master[spare["master"]]["all"] += 1
        if spare["group"] in CLOCKED_ISLANDS:
            by_master[spare["master"]]["clocked"] += 1
    count_lines = ["Spare count of the bridge time-out, mapped onto the spare mix alone",
                   "Written by eco/timeout_plan.py from release 1.1's final netlist and spare list",
                   "",
                   f"{'function':10s} {'needed':>6s}   {'masters that serve':34s} {'west band':>9s} {'always-on':>9s}"]
    short = []
    for function in ("NAND2", "NOR2", "INV", "OA21", "AO21", "DFF"):
        masters = [master for master, _ in MASTERS[function]]
        clocked = sum(by_master[master]["clocked"] for master in masters)
        every = sum(by_master[master]["all"] for master in masters)
        count_lines.append(f"{function:10s} {needed[function]:6d}   {' '.join(masters):34s} {clocked:9d} {every:9d}")
        limit = clocked if function == "DFF" else every
        if needed[function] > limit:
            short.append(f"{function} needs {needed[function]}, {limit} reachable")
    count_lines += ["",
                    f"gates {len(GATES)}, flip-flops {len(FLOPS)}",
                    "Flip-flops must sit in the west band, which fabric_clk's leaves reach; gates may come from any "
                    "always-on island.",
                    "short: " + ("; ".join(short) if short else "none")]
    if args.count:
        open(args.count, "w").write("\n".join(count_lines) + "\n")
    print("\n".join(count_lines))
    if short:
        raise SystemExit("plan: the spares cannot hold the change")

    # Taps
    def candidates(signal):
        value = signals[signal]
        return [net for net, net_value in values.items() if net_value == value and net in netlist.drivers]

    taps = {}
    for signal in signals:
        found = candidates(signal)
        if not found:
            raise SystemExit(f"plan: no net carries {signal}")
        taps[signal] = found

    regs_flops = {name: instance for instance in netlist.instances for name in INTERCEPTS
                  if instance.startswith(f"{REGS}{name}$")}
    if len(regs_flops) != len(INTERCEPTS):
        raise SystemExit("plan: an intercepted flip-flop is missing")
    old_nets = {name: netlist.instances[instance][1]["D"] for name, instance in regs_flops.items()}

    def driver_place(net):
        if net in netlist.drivers:
            return places.get(netlist.drivers[net][0])
        return None

    # Spares, flip-flops first: the flag nearest the bridge's registers
    anchor_points = [places[instance] for instance in regs_flops.values()]
    anchor = (sum(point[0] for point in anchor_points) / len(anchor_points),
              sum(point[1] for point in anchor_points) / len(anchor_points))
    free = [spare for spare in spares]
    chosen = {}
    located = {}

    def take(name, function, near, clocked):
        options = [(master, pins) for master, pins in MASTERS[function]]
        best = None
        for spare in free:
            if clocked and spare["group"] not in CLOCKED_ISLANDS:
                continue
            for rank, (master, pins) in enumerate(options):
                if spare["master"] == master:
                    key = (distance(near, (spare["x"], spare["y"])) + rank * 20.0)
                    if best is None or key < best[0]:
                        best = (key, spare, master, pins)
        if best is None:
            raise SystemExit(f"plan: no spare left for {name} ({function})")
        _, spare, master, pins = best
        free.remove(spare)
        chosen[name] = (spare, master, pins)
        located[name] = (spare["x"], spare["y"])

    for register, next_state, output in FLOPS:
        take(register, "DFF", anchor, True)
        located[output] = located[register]

    tap_nets = {}

    def place_of(signal):
        if signal in located:
            return located[signal]
        if signal.startswith("old:"):
            return places[regs_flops[signal[4:]]]
        if signal in tap_nets:
            return driver_place(tap_nets[signal])
        return None

    # Gates that feed the bridge's own registers take the nearest spares first
    first = set(INTERCEPTS.values()) | set(REPLACED.values())
    order = [gate for gate in GATES if gate[0] in first] + [gate for gate in GATES if gate[0] not in first]
    for name, function, inputs in order:
        points = [place_of(signal) for signal in inputs.values()]
        for register, next_state, _ in FLOPS:
            if next_state == name:
                points.append(located[register])
        for flop, gate in INTERCEPTS.items():
            if gate == name:
                points.append(places[regs_flops[flop]])
        points = [point for point in points if point] or [anchor]
        near = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        take(name, function, near, False)
        for signal in inputs.values():
            if signal in signals and signal not in tap_nets:
                def score(net):
                    place = driver_place(net) or anchor
                    upper = bool(routed_layers.get(net, set()) & {"M6", "M7"})
                    return distance(place, located[name]) + (100.0 if upper else 0.0)
                tap_nets[signal] = min(taps[signal], key=score)

    # Wire length
    # The greedy choice leaves far gates on long nets, so gates then trade
    # spares (a free one, or another gate's of the same function) while the
    # sum of the nets' half perimeters falls.
    loads_of = collections.defaultdict(list)
    for name, function, inputs in GATES:
        for signal in inputs.values():
            loads_of[signal].append(name)
    for register, next_state, _ in FLOPS:
        loads_of[next_state].append(register)
    fixed_loads = collections.defaultdict(list)
    for flop, gate in INTERCEPTS.items():
        fixed_loads[gate].append(places[regs_flops[flop]])
    for signal, gate in REPLACED.items():
        for instance, _ in netlist.loads.get(taps[signal][0], []):
            fixed_loads[gate].append(places[instance])
    drivers_of = {name: name for name, _, _ in GATES}
    for register, _, output in FLOPS:
        drivers_of[output] = register

    def net_length(signal):
        points = [located[load] for load in loads_of[signal]] + fixed_loads[signal]
        if signal in drivers_of:
            points.append(located[drivers_of[signal]])
        elif signal.startswith("old:"):
            points.append(places[regs_flops[signal[4:]]])
        elif signal in tap_nets:
            points.append(driver_place(tap_nets[signal]) or anchor)
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def nets_of(name):
        found = {signal for signal, loads in loads_of.items() if name in loads}
        found |= {signal for signal, driver in drivers_of.items() if driver == name}
        return found

    function_of = {name: function for name, function, _ in GATES}
    function_of.update({register: "DFF" for register, _, _ in FLOPS})

    def fits(name, spare):
        if function_of[name] == "DFF" and spare["group"] not in CLOCKED_ISLANDS:
            return None
        for master, pins in MASTERS[function_of[name]]:
            if spare["master"] == master:
                return master, pins
        return None

    def place(name, spare):
        master, pins = fits(name, spare)
        chosen[name] = (spare, master, pins)
        located[name] = (spare["x"], spare["y"])
        for register, _, output in FLOPS:
            if register == name:
                located[output] = located[name]

    for sweep in range(20):
        improved = False
        for name in function_of:
            affected = nets_of(name)
            current = chosen[name][0]
            best = (0.0, None, None)
            before = sum(net_length(signal) for signal in affected)
            options = [(spare, None) for spare in free if fits(name, spare)]
            options += [(chosen[other][0], other) for other in function_of
                         if other != name and function_of[other] == function_of[name]]
            for spare, other in options:
                touched_nets = affected | (nets_of(other) if other else set())
                old_length = sum(net_length(signal) for signal in touched_nets)
                place(name, spare)
                if other:
                    place(other, current)
                gain = old_length - sum(net_length(signal) for signal in touched_nets)
                place(name, current)
                if other:
                    place(other, spare)
                if gain > best[0] + 1e-6:
                    best = (gain, spare, other)
            if best[1] is not None:
                gain, spare, other = best
                if other:
                    place(other, current)
                else:
                    free.remove(spare)
                    free.append(current)
                place(name, spare)
                improved = True
        if not improved:
            break
    total = sum(net_length(signal) for signal in set(loads_of) | set(drivers_of))
    print(f"placement: {sweep + 1} sweeps, {total:.0f} um of half perimeters")

    # Taps again, nearest the gates' final places
    for name, function, inputs in GATES:
        for signal in inputs.values():
            if signal in signals:
                def score(net):
                    place_point = driver_place(net) or anchor
                    upper = bool(routed_layers.get(net, set()) & {"M6", "M7"})
                    return distance(place_point, located[name]) + (100.0 if upper else 0.0)
                tap_nets[signal] = min(taps[signal], key=score)

    # Nets after the change
    new_net = {name: f"{REGS}eco_{name}" for name, _, _ in GATES}
    for register, next_state, output in FLOPS:
        new_net[output] = f"{REGS}eco_{output}"

    def net_of(signal):
        if signal.startswith("old:"):
            return old_nets[signal[4:]]
        if signal in tap_nets:
            return tap_nets[signal]
        return new_net[signal]

    replaced_net = {tap_nets[signal]: new_net[gate] for signal, gate in REPLACED.items()}
    replaced_loads = {net: [load for load in netlist.loads.get(net, [])] for net in replaced_net}

    # Simulated check against the patched RTL's netlist
    # The new logic feeds the old only through the replaced net, so the old
    # logic is simulated again with that net's new value. The new gates still
    # read the replaced net's old value, since its driver stays.
    evaluate_gate = {
        "NAND2": lambda pins: ~(pins["A"] & pins["B"]),
        "NOR2": lambda pins: ~(pins["A"] | pins["B"]),
        "INV": lambda pins: ~pins["A"],
        "OA21": lambda pins: (pins["A1"] | pins["A2"]) & pins["B"],
        "AO21": lambda pins: (pins["A1"] & pins["A2"]) | pins["B"],
    }
    generator = random.Random(7)
    state_bits = {register: generator.getrandbits(VECTORS) for register, _, _ in FLOPS}
    patched_values = dict(values)
    for register, next_state, output in FLOPS:
        patched_values[new_net[output]] = ~state_bits[register] & mask

    def evaluate_gates(current):
        for name, function, inputs in GATES:
            pins = {}
            for pin, signal in inputs.items():
                net = net_of(signal)
                pins[pin] = values[net] if net in replaced_net else current[net]
            current[new_net[name]] = evaluate_gate[function](pins) & mask

    evaluate_gates(patched_values)
    override = {net: patched_values[new] for net, new in replaced_net.items()}
    relaxed = netlist.simulate(functions, VECTORS, fixed={"scan_en": 0, "scan_mode": 0}, override=override)
    for net, value in relaxed.items():
        if net not in replaced_net:
            patched_values[net] = value
    evaluate_gates(patched_values)

    # Reference: the same states by register name
    flop_states = {}
    for instance, (master, connections) in netlist.instances.items():
        if netlist.is_sequential(master) and not master.startswith(("fake", "ICG")) and "QN" in connections:
            flop_states[instance.split("$")[0]] = netlist.state_of(values, instance) & mask
    for register, bits in state_bits.items():
        flop_states[REGS + register] = bits
    fixed = {"scan_en": 0, "scan_mode": 0}
    for net in values:
        if net in netlist.input_bits:
            fixed[net] = values[net]
    for instance, (master, connections) in reference_netlist.instances.items():
        base = instance.split("$")[0]
        if reference_netlist.is_sequential(master) and base in flop_states and "QN" in connections:
            fixed[connections["QN"]] = ~flop_states[base] & mask
    for instance, (master, connections) in reference_netlist.instances.items():
        if master.startswith("fake") and instance in netlist.instances:
            layout_connections = netlist.instances[instance][1]
            for pin, net in connections.items():
                layout_net = layout_connections.get(pin)
                if pin.startswith("rd_out") and layout_net in values:
                    fixed[net] = values[layout_net]
    expected = reference_netlist.simulate(functions, VECTORS, fixed=fixed, seed=3)

    mismatches = []
    compared = 0
    for instance, (master, connections) in reference_netlist.instances.items():
        base = instance.split("$")[0]
        if not reference_netlist.is_sequential(master) or "D" not in connections or not base.startswith("u_aon."):
            continue
        register = base[len(REGS):] if base.startswith(REGS) else None
        if register in state_bits:
            flop_next = [next_state for name, next_state, _ in FLOPS if name == register][0]
            actual = patched_values[new_net[flop_next]]
        else:
            layout = [name for name in netlist.instances if name.split("$")[0] == base
                      and netlist.is_sequential(netlist.instances[name][0])]
            if len(layout) != 1:
                mismatches.append(f"{base} (found {len(layout)} times in the layout)")
                continue
            layout_connections = netlist.instances[layout[0]][1]
            short_name = base[len(REGS):] if base.startswith(REGS) else None
            if short_name in INTERCEPTS:
                actual = patched_values[new_net[INTERCEPTS[short_name]]]
            else:
                actual = patched_values[layout_connections["D"]]
        compared += 1
        if actual != expected[connections["D"]]:
            mismatches.append(base)
    print(f"check: {compared} always-on registers' next states compared with the patched RTL's netlist, "
          f"{len(mismatches)} differ")
    if compared == 0 or mismatches:
        raise SystemExit("plan: the mapped change differs from the patched RTL: " + " ".join(mismatches[:10]))

    # Clock leaves for the new flip-flops
    leaves = {}
    for net in netlist.loads:
        if re.fullmatch(r"clknet_leaf_\d+_fabric_clk", net) and net in netlist.drivers:
            leaves[net] = places[netlist.drivers[net][0]]
    if not leaves:
        raise SystemExit("plan: no fabric_clk leaf found")

    plan_lines = ["Plan of the bridge time-out on the always-on spares", ""]
    edits = ["# Edits of the bridge time-out, written by eco/timeout_plan.py", ""]
    for register, next_state, output in FLOPS:
        spare, master, pins = chosen[register]
        leaf = min(leaves, key=lambda net: distance(leaves[net], located[register]))
        plan_lines.append(f"flop {register:20s} {spare['name']:34s} {master:24s} "
                          f"({spare['x']:.1f}, {spare['y']:.1f}) clock {leaf} "
                          f"{distance(leaves[leaf], located[register]):.1f} um from its driver")
        edits.append(f"eco_use {spare['name']} {{D {new_net[next_state]} CLK {leaf}}} {{QN {new_net[output]}}}")
    for name, function, inputs in GATES:
        spare, master, pins = chosen[name]
        connections = []
        for pin, signal in inputs.items():
            for master_pin in ((pins[pin],) if isinstance(pins[pin], str) else pins[pin]):
                connections += [master_pin, net_of(signal)]
        plan_lines.append(f"gate {name:26s} {function:5s} {spare['name']:34s} {master:24s} "
                          f"({spare['x']:.1f}, {spare['y']:.1f}) " +
                          " ".join(f"{pin}={net_of(signal)}" for pin, signal in inputs.items()))
        edits.append(f"eco_use {spare['name']} {{{' '.join(connections)}}} {{Y {new_net[name]}}}")
    for flop, gate in INTERCEPTS.items():
        edits.append(f"eco_move_pin {{{regs_flops[flop]}}} D {new_net[gate]}")
        plan_lines.append(f"moved {regs_flops[flop]} D from {old_nets[flop]} to {new_net[gate]}")
    for net, new in replaced_net.items():
        for instance, pin in replaced_loads[net]:
            edits.append(f"eco_move_pin {{{instance}}} {pin} {new}")
            plan_lines.append(f"moved {instance} {pin} from {net} to {new}")
    plan_lines.append("")
    for signal, net in sorted(tap_nets.items()):
        layers = " ".join(sorted(routed_layers.get(net, set()))) or "unrouted"
        plan_lines.append(f"tap {signal:22s} {net:28s} layers {layers}")
    if args.plan:
        open(args.plan, "w").write("\n".join(plan_lines) + "\n")
    if args.edits:
        open(args.edits, "w").write("\n".join(edits) + "\n")
    print("\n".join(plan_lines))


if __name__ == "__main__":
    sys.exit(main())
