#!/usr/bin/env python3
"""Power cycle of the final netlist with the switched side's state lost while off, then a reload and the workload"""

import argparse
import re
from pathlib import Path

from netlist_sim import fail, file_list, need, simulate, CHECKS, ROOT

CHECK = "power_cycle"
CELL = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
INSTANCE = re.compile(r"^(\s*\w+\s+\\?)(\S+)(\s*\()(.*?)(\);)", re.M | re.S)
DATA_PINS = ("D", "ENA")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


def always_on_cells(def_file):
    """Instances of the always-on groups of the layout"""
    names, inside = set(), False
    with open(need(CHECK, def_file)) as lines:
        for line in lines:
            if line.startswith("GROUPS"):
                inside = True
            elif line.startswith("END GROUPS"):
                break
            elif inside:
                names.update(word.replace("\\", "") for word in line.replace(";", " ").split()
                             if word not in ("-", "+", "REGION"))
    if not names:
        fail(CHECK, f"no always-on groups in {def_file}")
    return names


def read_netlist(netlist):
    """Each cell's master and pins, and the cell that drives each net"""
    cells, drivers = {}, {}
    for master, name, text in CELL.findall(need(CHECK, netlist).read_text()):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", text)}
        cells[name] = (master, pins)
        drivers.update((net, name) for pin, net in pins.items() if pin in OUTPUTS)
    if not cells:
        fail(CHECK, f"no cells read from {netlist}")
    return cells, drivers


def named_elsewhere(cells, always_on):
    """Cells whose name puts them in one domain and the layout's groups in the other.

    Synthesis keeps the module's name of every register and clamp, and the
    spare cells are named into their domain. A cell under u_aon outside the
    groups sits on the switched supply, as a spare's tie cell would, since
    it has no input that the flow could take its domain from.
    """
    aon = {name for name in cells if name.startswith("u_aon.")}
    switched = {name for name in cells if name.startswith("u_sw.")}
    return sorted((aon - always_on) | (switched & always_on))


def switched_inputs(cells, drivers, always_on):
    """The switched-side input net of every clamp.

    The router may swap a clamp's two inputs, so the side is found by
    following each input back through buffers and inverters to the cell
    that drives it, which for the data input is a switched cell and for the
    enable the always-on sequencer.
    """
    def source(net):
        cell = drivers.get(net)
        while cell and re.match(r"(BUF|INV|HB|CKINV)", cells[cell][0]):
            cell = drivers.get(cells[cell][1]["A"])
        return cell

    nets = []
    for name, (master, pins) in cells.items():
        if not name.startswith("u_aon.u_iso."):
            continue
        if not re.match(r"(AND2|OR2)x\d+_ASAP7_75t_", master) or set(pins) != {"A", "B", "Y"}:
            fail(CHECK, f"{name} is a {master}, not a clamp cell")
        switched = [pin for pin in ("A", "B") if source(pins[pin]) and source(pins[pin]) not in always_on]
        # The always-on scan chains 0 and 1 end on clamps too, with no switched input
        if re.match(r"u_aon\.u_iso\.u_clamp_scan_out\[[01]\]\.", name) and not switched:
            continue
        if len(switched) != 1:
            fail(CHECK, f"clamp {name}: {len(switched)} inputs come from the switched side")
        nets.append(pins[switched[0]])
    return nets


def fed_from_switched(cells, drivers, always_on):
    """Always-on cells other than the clamps with an input driven by a switched cell.

    Such a cell, a repair buffer in front of a clamp's data pin for one, takes
    a floating input while the rail is off, which the bench cannot show since
    it forces only the clamps' inputs.
    """
    found = []
    for name, (master, pins) in cells.items():
        if name not in always_on or name.startswith("u_aon.u_iso."):
            continue
        for pin, net in pins.items():
            driver = drivers.get(net)
            if pin not in OUTPUTS and driver and driver not in always_on:
                found.append(f"{name}/{pin} from {driver}")
    return sorted(found)


def state_models(models):
    """Output pin of each kit cell that holds state, by model name.

    The kit's flops, latches and clock gates are the cells with a notifier.
    """
    outputs = {}
    for path in models:
        text = need(CHECK, path).read_text()
        for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            if re.search(r"^\s*reg\s+notifier\s*;", body, re.M):
                pins = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
                if len(pins) != 1:
                    fail(CHECK, f"state cell {name} has outputs {pins}, one expected")
                outputs[name] = pins[0]
    if not outputs:
        fail(CHECK, "no cell with a notifier in the cell models")
    return outputs


def switched_state(cells, always_on, models):
    """Every flop and clock gate of the switched domain, with its output and data pins.

    A flop whose output the netlist leaves unconnected, as on a spare, shows
    no state and is counted apart.
    """
    found, unread = [], []
    for name, (master, pins) in cells.items():
        model = re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", master)
        if model not in models:
            continue
        switched = name.startswith("u_sw.")
        if switched == (name in always_on):
            fail(CHECK, f"state cell {name} is " + ("in an always-on group" if switched else
                                                     "neither under u_sw nor in an always-on group"))
        if not switched:
            continue
        data = [pin for pin in DATA_PINS if pin in pins]
        if not OUTPUTS & set(pins) and len(data) == 1:
            unread.append(name)
            continue
        if models[model] not in pins or len(data) != 1:
            fail(CHECK, f"state cell {name} ({master}) has no {models[model]} pin or not one of {DATA_PINS}")
        found.append((name, models[model], data[0]))
    if not found:
        fail(CHECK, "no switched state cells in the netlist")
    return sorted(found), unread


def lose_state(flops):
    """Netlist edit that makes the switched state unknown while power_lost is.

    Each switched flop and clock gate drives a new net that passes an XOR
    with power_lost before it reaches its loads, and takes its data pin
    through another, so while the rail is off every one reads X and captures
    X at its next clock edge. Only a held asynchronous reset keeps a flop
    known, as it would at a real power-up. Forcing the 20,000 nets instead
    makes the simulator run some 70 times slower.
    """
    pins = {name: (index, output, data) for index, (name, output, data) in enumerate(flops)}

    def edit(text):
        if re.search(r"\bpower_lost", text):
            fail(CHECK, "the netlist already has a net named power_lost")
        added = ["  logic power_lost = 1'b0;\n"]
        inputs = {}

        def rewire(cell):
            if cell[2] not in pins:
                return cell[0]
            index, output, data = pins[cell[2]]

            def pin(connection):
                name, net = connection[1], connection[2].strip()
                if name == output:
                    new = state_net(index)
                    added.append(f"  wire {new};\n  assign {bare(net)} = {new} ^ power_lost;\n")
                    return f".{name}({new})"
                if name == data:
                    if net not in inputs:
                        inputs[net] = f"power_lost_d{len(inputs)}"
                        added.append(f"  wire {inputs[net]};\n  assign {inputs[net]} = {bare(net)} ^ power_lost;\n")
                    return f".{name}({inputs[net]})"
                return connection[0]

            return cell[1] + cell[2] + cell[3] + re.sub(r"\.(\w+)\(([^()]*)\)", pin, cell[4]) + cell[5]

        text = INSTANCE.sub(rewire, text)
        end = text.rindex("endmodule")
        text = text[:end] + "".join(added) + text[end:]
        if text.count("power_lost_q") != 3 * len(flops):
            fail(CHECK, "not every switched state cell was found in the simulation's copy of the netlist")
        return text

    return edit


def state_net(index):
    """Net between a switched state cell's output and its XOR"""
    return f"power_lost_q{index}"


def bare(net):
    return net + " " if net.startswith("\\") else net


def macro_models():
    """Output ports and arrays of each SRAM model"""
    models = {}
    for path in sorted((ROOT / "tb" / "sram").glob("*.sv")):
        for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", path.read_text(), re.M | re.S):
            outputs = re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", body)
            arrays = re.findall(r"^\s*logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*\[", body, re.M)
            if not outputs or not arrays:
                fail(CHECK, f"SRAM model {name} in {path}: no output or no array found")
            models[name] = (outputs, arrays)
    if not models:
        fail(CHECK, "no SRAM models under tb/sram")
    return models


def switched_macros(cells, models):
    found = []
    for name, (master, pins) in cells.items():
        if master in models:
            if not name.startswith("u_sw."):
                fail(CHECK, f"SRAM {name} lies outside the switched domain")
            found.append((name, *models[master]))
    return sorted(found)


def cell_path(name):
    """Hierarchical name of a netlist instance, escaped where the netlist escapes it"""
    if not re.fullmatch(r"[A-Za-z_]\w*", name):
        name = "\\" + name + " "
    return "power_cycle_tb.dut." + name


def write_forces(out, nets, flops, macros):
    """Clamp inputs and SRAM outputs unknown while off, SRAM contents lost at both rail edges.

    The contents are lost again as the rail returns, since the bench keeps
    clocking the domain while it is off. At that edge the module also counts
    the switched flops that hold a known state, which only a held
    asynchronous reset may explain.
    """
    out.write("// Generated by checks/power_cycle.py from the final netlist; switched side while the rail is off\n")
    out.write("module switched_forces (input logic off);\n\n")
    out.write("  task automatic lose_contents();\n")
    for name, outputs, arrays in macros:
        for array in arrays:
            out.write(f"    foreach ({cell_path(name)}.{array}[word]) {cell_path(name)}.{array}[word] = 'x;\n")
    out.write("  endtask\n\n")
    out.write("  task automatic count_lost();\n    int unknown = 0;\n")
    registers = [index for index, (name, output, data) in enumerate(flops) if output != "GCLK"]
    out.writelines(f"    unknown += $isunknown(power_cycle_tb.dut.{state_net(index)});\n" for index in registers)
    out.write(f'    $display("POWER_CYCLE LOST %0d of {len(registers)} switched flops unknown at power-up", '
              'unknown);\n')
    out.write("  endtask\n\n")
    out.write("  // The rail's start value may count as a change at time 0\n")
    out.write("  bit was_off = 0;\n\n")
    out.write("  always @(off) begin\n")
    out.write("    power_cycle_tb.dut.power_lost = off ? 1'bx : 1'b0;\n")
    out.write("    if (off) begin\n      was_off = 1;\n")
    out.writelines(f"      force power_cycle_tb.dut.{bare(net)} = 1'bx;\n" for net in nets)
    for name, outputs, arrays in macros:
        out.writelines(f"      force {cell_path(name)}.{output} = 'x;\n" for output in outputs)
    out.write("      lose_contents();\n    end else if (was_off) begin\n      count_lost();\n      lose_contents();\n")
    out.writelines(f"      release power_cycle_tb.dut.{bare(net)};\n" for net in nets)
    for name, outputs, arrays in macros:
        out.writelines(f"      release {cell_path(name)}.{output};\n" for output in outputs)
    out.write("    end\n  end\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--models", nargs="+", default=[], help="the kit's cell models")
    parser.add_argument("--clamps", type=int, default=614, help="clamps of the RTL on switched signals")
    parser.add_argument("--macros", type=int, default=24, help="SRAM macros of the RTL")
    parser.add_argument("--throughput", type=int, default=1000, help="least writes per 1,000 core cycles")
    parser.add_argument("--core-period-ns", type=float, required=True, help="core_clk period of the speed grade")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # The bench splits the period into two phases of whole picoseconds. Past
    # 2.5 ns the power-up sequence no longer holds the switched reset long
    # enough (interface document, Resets and the neighbours).
    period_ns = args.core_period_ns
    period = f"{period_ns:g}"
    if not 0 < period_ns <= 2.5 or abs(period_ns * 1000 - round(period_ns * 1000)) > 1e-6:
        fail(CHECK, f"core period {period} ns is not a whole number of picoseconds up to 2.5 ns")
    work = args.build / "checks" / f"{CHECK}_{period}"
    print(f"{CHECK}: core_clk at {period} ns, work in {work}")

    # Clamp inputs
    # Every signal that leaves the domain passes a clamp, the status into the
    # always-on logic among them, so forcing the clamps' switched-side inputs
    # covers what the always-on side sees. A netlist with fewer clamps than the
    # RTL has lost some, and fails here.
    cells, drivers = read_netlist(args.build / "final.v")
    always_on = always_on_cells(args.build / "final.def")
    misplaced = named_elsewhere(cells, always_on)
    if misplaced:
        fail(CHECK, f"{len(misplaced)} cells are named into one domain and grouped into the other: "
                    + ", ".join(misplaced[:5]) + (" and more" if len(misplaced) > 5 else ""))
    nets = sorted(set(switched_inputs(cells, drivers, always_on)))
    crossing = fed_from_switched(cells, drivers, always_on)
    if crossing:
        fail(CHECK, f"{len(crossing)} always-on cell inputs are driven from the switched side past the clamps: "
                    + ", ".join(crossing[:5]) + (" and more" if len(crossing) > 5 else ""))
    if len(nets) != args.clamps:
        fail(CHECK, f"{len(nets)} clamps on switched signals in the netlist, {args.clamps} in the RTL")

    # Switched state
    flops, unread = switched_state(cells, always_on, state_models(args.models))
    macros = switched_macros(cells, macro_models())
    if len(macros) != args.macros:
        fail(CHECK, f"{len(macros)} SRAMs in the netlist, {args.macros} in the RTL")
    gates = sum(pin == "GCLK" for name, pin, data in flops)
    held = sum(pin != "GCLK" and bool({"RESETN", "SETN"} & set(cells[name][1])) for name, pin, data in flops)

    work.mkdir(parents=True, exist_ok=True)
    forces = work / "switched_forces.sv"
    with open(forces, "w") as out:
        write_forces(out, nets, flops, macros)

    files = file_list(CHECK, work, args.build / "final.v", args.models, CHECKS / "power_cycle_tb.sv", [forces],
                      lose_state(flops))
    status, lines, elapsed = simulate(CHECK, args.simulator, files, "power_cycle_tb", [f"+core_period_ns={period}"],
                                      work / "sim.log", args.timeout)
    for line in lines:
        if line.startswith("POWER_CYCLE"):
            print(line)
    print(f"{CHECK}: {len(flops) - gates} flops, {gates} clock gates and {len(macros)} SRAMs of u_sw lose their "
          f"state while off, {len(unread)} unread flops left out, {len(nets)} clamp inputs forced unknown, "
          f"{elapsed:.0f} s")

    failures = sum(line.startswith("POWER_CYCLE FAIL") for line in lines)
    if status != 0 or failures or "POWER_CYCLE PASS" not in lines:
        fail(CHECK, f"at {period} ns: {failures} failures in the bench, simulator status {status}, "
                    f"see {work / 'sim.log'}")
    ran = [re.fullmatch(r"POWER_CYCLE PERIOD ([\d.]+) over (\d+) cycles", line.strip()) for line in lines]
    ran = [match for match in ran if match]
    if len(ran) != 1 or abs(float(ran[0][1]) - period_ns) > 0.0005:
        fail(CHECK, f"the bench ran core_clk at {ran[0][1] + ' ns' if ran else 'an unreported period'}, "
                    f"{period} ns asked")
    rounds = {}
    for line in lines:
        match = re.fullmatch(r"POWER_CYCLE ROUND (before|after) writes (\d+) of (\d+) fetches (\d+) of (\d+) "
                             r"writes_per_kcycle (-?\d+)", line.strip())
        if match:
            rounds[match[1]] = [int(figure) for figure in match.groups()[1:]]
    if sorted(rounds) != ["after", "before"]:
        fail(CHECK, f"rounds {sorted(rounds)} in the bench's output, before and after expected")
    for name, (writes, expected, fetches, requested, rate) in rounds.items():
        if expected == 0 or writes != expected or fetches != requested:
            fail(CHECK, f"workload {name} the power cycle: {writes} of {expected} writes, "
                        f"{fetches} of {requested} fetches")
        if rate < args.throughput:
            fail(CHECK, f"workload {name} the power cycle: {rate} writes per 1000 cycles, "
                        f"at least {args.throughput} needed")
    if rounds["after"][4] != rounds["before"][4]:
        fail(CHECK, f"{rounds['after'][4]} writes per 1000 cycles after the power cycle, {rounds['before'][4]} before")
    if not any(re.fullmatch(r"POWER_CYCLE OFF_AHB always_on [1-9]\d* switched_errors [1-9]\d* wake 1", line.strip())
               for line in lines):
        fail(CHECK, "no AHB transfers or no wake request while off")
    lost = [re.fullmatch(r"POWER_CYCLE LOST (\d+) of (\d+) switched flops unknown at power-up", line.strip())
            for line in lines]
    lost = [match for match in lost if match]
    if len(lost) != 1 or int(lost[0][2]) != len(flops) - gates or int(lost[0][1]) < len(flops) - gates - held:
        fail(CHECK, f"switched state not lost: {lost[0][0] if lost else 'no count of unknown flops'}, "
                    f"at most {held} flops with an asynchronous reset may stay known")
    if not any(re.fullmatch(r"POWER_CYCLE SAMPLES unknown 0 isolated [1-9]\d* off [1-9]\d*", line.strip())
               for line in lines):
        fail(CHECK, "unknown outputs, or no samples while isolated and off")
    print(f"{CHECK}: PASS at {period} ns, workload of {rounds['after'][1]} writes before and after, "
          f"{rounds['after'][4]} writes per 1000 cycles after the reload")


if __name__ == "__main__":
    main()
