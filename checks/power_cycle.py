#!/usr/bin/env python3
"""Power cycle of the final netlist with the switched side unknown while off, then a reload and range writes"""

import argparse
import re
from pathlib import Path

from netlist_sim import fail, file_list, need, simulate, CHECKS

CHECK = "power_cycle"
CLAMP = re.compile(r"^\s*(\w+)\s+\\?(u_aon\.u_iso\.\S+)\s*\((.*?)\);", re.M | re.S)


def switched_nets(netlist):
    """Data inputs of the clamps, which carry every signal leaving the switched domain"""
    nets = []
    for master, name, pins in CLAMP.findall(need(CHECK, netlist).read_text()):
        if not re.match(r"(AND2|OR2)x\d+_ASAP7_75t_", master):
            fail(CHECK, f"{name} is a {master}, not a clamp cell")
        data = re.search(r"\.A\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", pins)
        if not data:
            fail(CHECK, f"clamp {name} has no net on its data pin")
        nets.append(data[1].strip())
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--models", nargs="+", default=[], help="the kit's cell models")
    parser.add_argument("--clamps", type=int, default=614, help="clamp instances of the RTL")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # Nets forced unknown while the rail is off
    # Every clamp's data pin is on the switched side, the status clamps into
    # the always-on logic among them, so forcing those nets covers each
    # signal that leaves the domain. A netlist with fewer clamps than the RTL
    # has lost some, and fails here.
    nets = switched_nets(args.build / "final.v")
    if len(nets) != args.clamps:
        fail(CHECK, f"{len(nets)} clamps in the netlist, {args.clamps} in the RTL")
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
