#!/usr/bin/env python3
"""Power cycle of the final netlist with the switched side unknown while off, then a reload and range writes"""

import argparse
import re
from pathlib import Path

from netlist_sim import fail, file_list, need, simulate, CHECKS

CHECK = "power_cycle"
CELL = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--models", nargs="+", default=[], help="the kit's cell models")
    parser.add_argument("--clamps", type=int, default=614, help="clamps of the RTL on switched signals")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # Nets forced unknown while the rail is off
    # Every signal that leaves the domain passes a clamp, the status into the
    # always-on logic among them, so forcing the clamps' switched-side inputs
    # covers them all. A netlist with fewer clamps than the RTL has lost some,
    # and fails here.
    cells, drivers = read_netlist(args.build / "final.v")
    always_on = always_on_cells(args.build / "final.def")
    nets = switched_inputs(cells, drivers, always_on)
    crossing = fed_from_switched(cells, drivers, always_on)
    if crossing:
        fail(CHECK, f"{len(crossing)} always-on cell inputs are driven from the switched side past the clamps: "
                    + ", ".join(crossing[:5]) + (" and more" if len(crossing) > 5 else ""))
    if len(nets) != args.clamps:
        fail(CHECK, f"{len(nets)} clamps on switched signals in the netlist, {args.clamps} in the RTL")
    work = args.build / "checks" / CHECK
    work.mkdir(parents=True, exist_ok=True)
    forces = work / "switched_forces.sv"
    names = [net if not net.startswith("\\") else net + " " for net in sorted(set(nets))]
    with open(forces, "w") as out:
        out.write("// Data inputs of the isolation clamps, unknown while off is high\n")
        out.write("module switched_forces (input logic off);\n  always @(off) begin\n    if (off) begin\n")
        out.writelines(f"      force power_cycle_tb.dut.{name} = 1'bx;\n" for name in names)
        out.write("    end else begin\n")
        out.writelines(f"      release power_cycle_tb.dut.{name};\n" for name in names)
        out.write("    end\n  end\nendmodule\n")

    files = file_list(CHECK, work, args.build / "final.v", args.models, CHECKS / "power_cycle_tb.sv", [forces])
    status, lines, elapsed = simulate(CHECK, args.simulator, files, "power_cycle_tb", [], work / "sim.log",
                                      args.timeout)
    for line in lines:
        if line.startswith("POWER_CYCLE"):
            print(line)
    print(f"{CHECK}: {len(names)} nets forced unknown while off, {elapsed:.0f} s")
    failures = sum(line.startswith("POWER_CYCLE FAIL") for line in lines)
    if status != 0 or failures or "POWER_CYCLE PASS" not in lines:
        fail(CHECK, f"{failures} failures in the bench, simulator status {status}, see {work / 'sim.log'}")
    if not any(re.match(r"POWER_CYCLE SAMPLES unknown 0 off [1-9]", line) for line in lines):
        fail(CHECK, "unknown outputs, or no samples while off")
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    main()
