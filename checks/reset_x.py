#!/usr/bin/env python3
"""Control outputs of the final netlist known after the shortest resets from an unknown start"""

import argparse
import re
from pathlib import Path

from netlist_sim import fail, file_list, simulate, CHECKS

CHECK = "reset_x"
OUTPUTS = ["cmd_ready", "fetch_req_valid"] + [f"sb{bus}_valid" for bus in range(10)] + [
    "ahb_hreadyout", "ahb_hresp", "ahb_irq", "pwr_off_ack", "pwr_wake_req", "pwr_sw_rst_n"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--models", nargs="+", default=[], help="the kit's cell models")
    parser.add_argument("--core-period-ns", type=float, required=True, help="core_clk period of the speed grade")
    parser.add_argument("--core-cycles", type=int, default=1000)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # The bench splits the period into two phases of whole picoseconds. Past
    # 2.5 ns the power-up sequence no longer holds the switched reset long
    # enough (interface document, Resets and the neighbours).
    period_ns = args.core_period_ns
    period = f"{period_ns:g}"
    if not 0 < period_ns <= 2.5 or abs(period_ns * 1000 - round(period_ns * 1000)) > 1e-6:
        fail(CHECK, f"core period {period} ns is not a whole number of picoseconds up to 2.5 ns")
    if args.core_cycles < 2:
        fail(CHECK, "the window needs at least 2 core cycles to measure the period")
    work = args.build / "checks" / f"{CHECK}_{period}"
    print(f"{CHECK}: core_clk at {period} ns, work in {work}")
    files = file_list(CHECK, work, args.build / "final.v", args.models, CHECKS / "reset_x_tb.sv")
    status, lines, elapsed = simulate(CHECK, args.simulator, files, "reset_x_tb",
                                      [f"+core_period_ns={period}", f"+core_cycles={args.core_cycles}"],
                                      work / "sim.log", args.timeout)
    if status != 0 or "RESET_X END" not in lines:
        fail(CHECK, f"simulation at {period} ns ended with status {status}, see {work / 'sim.log'}")

    figures, unknown = {}, {}
    for line in lines:
        match = re.fullmatch(r"RESET_X (PERIOD|SAMPLES|RELEASED|SWITCHED_RESET_OFF|PORT_OPEN) (-?[\d.]+)",
                             line.strip())
        if match:
            figures[match[1]] = float(match[2])
        match = re.fullmatch(r"RESET_X OUTPUT (\w+) (\d+) (-?[\d.]+)", line.strip())
        if match:
            unknown[match[1]] = (int(match[2]), float(match[3]))
    if sorted(unknown) != sorted(OUTPUTS) or len(figures) != 5:
        fail(CHECK, f"simulation output unparsed, see {work / 'sim.log'}")
    if abs(figures["PERIOD"] - period_ns) > 0.0005:
        fail(CHECK, f"the bench ran core_clk at {figures['PERIOD']:.3f} ns, {period} ns asked")

    # The clamps hold the port at 0 until the switched domain is ready, which
    # would hide an unknown behind them, so the port must have opened early in
    # the window and stayed checked for the rest of it.
    window_ns = args.core_cycles * period_ns
    problems = []
    if figures["SWITCHED_RESET_OFF"] < 0:
        problems.append("pwr_sw_rst_n never rose")
    if figures["PORT_OPEN"] < 0 or figures["PORT_OPEN"] > window_ns / 2:
        problems.append(f"cmd_ready not high in the first half of the window ({figures['PORT_OPEN']:.1f} ns)")

    print(f"{'output':<16} {'unknown samples':>15} {'first (ns after release)':>25}")
    for name in OUTPUTS:
        count, first = unknown[name]
        print(f"{name:<16} {count:>15} {first if count else '-':>25}")
        if count:
            problems.append(f"{name} unknown in {count} samples from {first:.3f} ns")

    print(f"{CHECK}: {int(figures['SAMPLES'])} samples over {args.core_cycles} core cycles ({window_ns:.1f} ns) "
          f"after release, pwr_sw_rst_n high at {figures['SWITCHED_RESET_OFF']:.1f} ns, "
          f"cmd_ready at {figures['PORT_OPEN']:.1f} ns, {elapsed:.0f} s")
    if problems:
        fail(CHECK, f"at {period} ns: " + "; ".join(problems))
    print(f"{CHECK}: PASS at {period} ns, {len(OUTPUTS)} control outputs known")


if __name__ == "__main__":
    main()
