#!/usr/bin/env python3
"""Clock edges of each gated macro clock pin in the workload, held to the accesses its gate may open for"""

import argparse
import math
import re
from pathlib import Path

from netlist_sim import fail, need, simulate, CHECKS, ROOT

CHECK = "gating"
TOP = "carnation_cp_tb"
MONITOR = CHECKS / "gating_monitor.sv"
GROUPS = {"shadow": 16, "firmware": 4, "scratch": 4, "stream": 4}
PINS = sum(GROUPS.values())

# The clear writes one row of every bank a cycle, from the edge after the
# reset's release until row 255 is written.
CLEAR_CYCLES = 256

# Windows of the table, by the names of the bench's figures
WINDOWS = {"steady": "steady", "mixed": "power"}

PIN = re.compile(r"GATING PIN (\d+) (\w+) (\S+) (\w+) (\d+) (\d+) (\d+|-) (\d+) (\d+)")
CLEAR = re.compile(r"GATING CLEAR (?:([\d.]+) ([\d.]+) (\d+)|none)")
CYCLES = re.compile(r"GATING CYCLES (\d+) (\d+)")
FIGURE = re.compile(r"FIGURE (\w+)_(from|to)_ns (-?\d+)")
RECORD = re.compile(r"(\d+) ([0-9a-f]{7}) ([0-9a-f]{7}) ([0-9a-f])")


def bench_files(work, rtl, defines):
    """The RTL as the layout reads it, the macro and cell models, the bench and the monitor"""
    sources = [need(CHECK, path if path.is_absolute() else ROOT / path) for path in rtl]
    if not sources:
        fail(CHECK, "no RTL given")
    models = sorted((ROOT / "tb" / "sram").glob("*.sv"))
    if not models:
        fail(CHECK, "no SRAM models under tb/sram")
    models.append(ROOT / "tb" / "cells" / "asap7_cells.sv")
    files = [*sources, *models, ROOT / "tb" / "carnation_cp_tb.sv", MONITOR]
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "files.f"
    options = [f"+incdir+{ROOT / 'tb'}"] + [f"+define+{define}" for define in defines]
    listing.write_text("\n".join(options + [str(need(CHECK, path)) for path in files]) + "\n")
    return listing


def read_log(lines, log):
    """Pins, clear window, figures and problems of the run's log"""
    run = {"pins": {}, "clear": None, "cycles": None, "figures": {}, "passed": False, "ended": False,
           "problems": []}
    problems = run["problems"]
    for line in lines:
        line = line.strip()
        if line == "BENCH PASS":
            run["passed"] = True
        elif line.startswith("BENCH FAIL"):
            problems.append(f"the bench failed: {line}")
        elif match := FIGURE.fullmatch(line):
            run["figures"][(match[1], match[2])] = int(match[3])
        elif not line.startswith("GATING "):
            continue
        elif match := PIN.fullmatch(line):
            index = int(match[1])
            if index in run["pins"]:
                problems.append(f"pin {index} reported twice in {log}")
            run["pins"][index] = {
                "group": match[2], "instance": match[3], "pin": match[4], "edges": int(match[5]),
                "accesses": int(match[6]), "term": None if match[7] == "-" else int(match[7]),
                "unknown_edges": int(match[8]), "unknown_enables": int(match[9])}
        elif match := CLEAR.fullmatch(line):
            run["clear"] = None if match[1] is None else (float(match[1]), float(match[2]), int(match[3]))
        elif match := CYCLES.fullmatch(line):
            run["cycles"] = (int(match[1]), int(match[2]))
        elif line == "GATING END":
            run["ended"] = True
        else:
            problems.append(f"unparsed line {line!r} in {log}")
    return run


def check_pins(run, log):
    """Problems with the set of pins that the monitor reported"""
    pins = run["pins"]
    if sorted(pins) != list(range(PINS)):
        return [f"the monitor reported {len(pins)} of the {PINS} pins, see {log}"]
    groups = {}
    for pin in pins.values():
        groups[pin["group"]] = groups.get(pin["group"], 0) + 1
        if (pin["term"] is None) == (pin["group"] == "scratch"):
            return [f"{pin['instance']} {pin['pin']}: term count missing or misplaced, see {log}"]
    if groups != GROUPS:
        return [f"the monitor's pins fall into groups {groups}, expected {GROUPS}"]
    return []


def read_trace(path, windows, scratch):
    """Counts of each pin over the run, in each window, and cycle by cycle against its term"""
    if not path.is_file():
        fail(CHECK, f"the monitor wrote no cycle record {path}")
    counts = [{"edges": 0, "accesses": 0, "term": 0, "extra": 0, "missing": 0, "first_extra": None,
               "first_missing": None, "window": {name: [0, 0] for name in windows}} for _ in range(PINS)]
    cycles = {name: 0 for name in windows}
    records = 0
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            match = RECORD.fullmatch(line.strip())
            if not match:
                fail(CHECK, f"unparsed cycle record {line.strip()!r} at line {number} of {path}")
            records += 1
            time_ns = int(match[1]) / 1000.0
            edges, accesses, term = int(match[2], 16), int(match[3], 16), int(match[4], 16)
            inside = [name for name, (start, end) in windows.items() if start <= time_ns < end]
            for name in inside:
                cycles[name] += 1
            allowed = accesses & ~sum(1 << index for index in scratch)
            for slot, index in enumerate(scratch):
                allowed |= ((term >> slot) & 1) << index
            for index in range(PINS):
                edge = (edges >> index) & 1
                access = (accesses >> index) & 1
                count = counts[index]
                count["edges"] += edge
                count["accesses"] += access
                if index in scratch:
                    count["term"] += (allowed >> index) & 1
                if edge and not (allowed >> index) & 1:
                    count["extra"] += 1
                    if count["first_extra"] is None:
                        count["first_extra"] = time_ns
                if access and not edge:
                    count["missing"] += 1
                    if count["first_missing"] is None:
                        count["first_missing"] = time_ns
                for name in inside:
                    count["window"][name][0] += edge
                    count["window"][name][1] += access
    return counts, cycles, records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--core-period-ns", type=float, required=True, help="core_clk period of the speed grade")
    parser.add_argument("--rtl", type=Path, nargs="+", required=True, help="the RTL files, package first")
    parser.add_argument("--define", action="append", default=[], help="a define of the layout's RTL")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the run")
    args = parser.parse_args()

    if "{files}" not in args.simulator or "{top}" not in args.simulator:
        fail(CHECK, "the simulator command needs {files} and {top}")
    period_ns = args.core_period_ns
    period = f"{period_ns:g}"
    if not 0 < period_ns <= 2.5 or abs(period_ns * 1000 - round(period_ns * 1000)) > 1e-6:
        fail(CHECK, f"core period {period} ns is not a whole number of picoseconds up to 2.5 ns")
    work = args.work.absolute()
    files = bench_files(work, args.rtl, args.define)
    trace = work / "cycles.txt"
    clear_window = work / "clear_window.txt"
    for old in (trace, clear_window):
        old.unlink(missing_ok=True)
    print(f"{CHECK}: workload at {period} ns{' with ' + ' '.join(args.define) if args.define else ''}, "
          f"work in {args.work}")

    status, lines, elapsed = simulate(CHECK, args.simulator, files, TOP,
                                      ["+test=workload", "+seed=1", f"+period_ns={period}",
                                       f"+gating_trace={trace}"], work / "sim.log", args.timeout)
    log = args.work / "sim.log"
    run = read_log(lines, log)
    if not run["ended"] or run["cycles"] is None:
        fail(CHECK, f"the monitor did not report, see {log}")
    problems = check_pins(run, log)
    if problems:
        fail(CHECK, problems[0])

    # A failed bench run still shows its table, which often names the pin.
    verdicts = list(run["problems"])
    if not run["passed"]:
        verdicts.insert(0, f"the run did not end in BENCH PASS, see {log}")
    if status != 0:
        verdicts.append(f"simulation ended with status {status}, see {log}")

    windows = {}
    for name, figure in WINDOWS.items():
        start, end = run["figures"].get((figure, "from")), run["figures"].get((figure, "to"))
        if start is None or end is None or start >= end:
            verdicts.append(f"no {name} window in the bench's figures {figure}_from_ns and {figure}_to_ns")
        else:
            windows[name] = (start, end)
    if run["clear"] is not None:
        windows["clear"] = run["clear"][:2]

    pins = run["pins"]
    scratch = [index for index in range(PINS) if pins[index]["group"] == "scratch"]
    counts, cycles, records = read_trace(trace, windows, scratch)
    core_cycles, repeated = run["cycles"]
    if records != core_cycles:
        fail(CHECK, f"{records} cycle records for {core_cycles} recorded cycles, see {args.work / trace.name}")
    if repeated:
        fail(CHECK, f"{repeated} pin edges fell in a core cycle that had already clocked the pin, "
                    f"see {args.work / trace.name}")
    for index, pin in pins.items():
        count = counts[index]
        if (count["edges"], count["accesses"]) != (pin["edges"], pin["accesses"]) or \
                (pin["term"] is not None and count["term"] != pin["term"]):
            fail(CHECK, f"{pin['instance']} {pin['pin']}: the cycle record and the monitor's totals differ")
    for name, count in cycles.items():
        if count == 0:
            verdicts.append(f"no core cycle inside the {name} window {windows[name][0]} to {windows[name][1]} ns")

    # table
    print(f"{'group':<9} {'instance':<30} {'pin':<4} {'edges':>7} {'accesses':>8} {'allowed':>7} "
          f"{'steady edges':>12} {'steady acc.':>11} {'mixed edges':>11} {'mixed acc.':>10}")
    for index in range(PINS):
        pin, count = pins[index], counts[index]
        allowed = pin["accesses"] if pin["term"] is None else pin["term"]
        inside = [str(figure) for name in WINDOWS for figure in count["window"].get(name, ["-", "-"])]
        print(f"{pin['group']:<9} {pin['instance']:<30} {pin['pin']:<4} {pin['edges']:>7} {pin['accesses']:>8} "
              f"{allowed:>7} {inside[0]:>12} {inside[1]:>11} {inside[2]:>11} {inside[3]:>10}")
        name = f"{pin['instance']} {pin['pin']}"
        if pin["edges"] > allowed or count["extra"]:
            verdicts.append(f"{name} clocked beyond its term: {pin['edges']} edges, {allowed} allowed, "
                            f"{count['extra']} cycles clocked outside the term, the first at {count['first_extra']:.3f} ns")
        if pin["edges"] < pin["accesses"] or count["missing"]:
            verdicts.append(f"{name} enabled with its gate shut: {pin['edges']} edges, {pin['accesses']} accesses, "
                            f"{count['missing']} accesses without an edge, the first at {count['first_missing']:.3f} ns")
        if pin["unknown_edges"] or pin["unknown_enables"]:
            verdicts.append(f"{name}: {pin['unknown_edges']} unknown edges and {pin['unknown_enables']} unknown "
                            f"enables after the first reset")

    # edge rates by window
    print(f"{'window':<8} {'from ns':>9} {'to ns':>9} {'core cycles':>11} "
          + " ".join(f"{group + ' edges/cycle':>20}" for group in GROUPS))
    for name, (start, end) in windows.items():
        rates = []
        for group in GROUPS:
            edges = sum(counts[index]["window"][name][0] for index in pins if pins[index]["group"] == group)
            rates.append(f"{edges / max(cycles[name], 1):>20.4f}")
        print(f"{name:<8} {start:>9g} {end:>9g} {cycles[name]:>11} " + " ".join(rates))

    # clear window
    if run["clear"] is None:
        verdicts.append("no clear of the shadow ended after the core reset's release")
    elif run["clear"][2] != CLEAR_CYCLES or cycles["clear"] != CLEAR_CYCLES:
        verdicts.append(f"the shadow's clear took {run['clear'][2]} core cycles, {CLEAR_CYCLES} expected")

    if verdicts:
        for verdict in verdicts[1:]:
            print(f"{CHECK}: {verdict}")
        fail(CHECK, verdicts[0] + (f" (and {len(verdicts) - 1} more)" if len(verdicts) > 1 else ""))

    # Outward to a tenth of a ns, so the window holds the whole clear
    start, end = math.floor(run["clear"][0] * 10) / 10, math.ceil(run["clear"][1] * 10) / 10
    clear_window.write_text(f"clear_from_ns {start:.1f}\nclear_to_ns {end:.1f}\n")
    print(f"{CHECK}: clear window {start:.1f} to {end:.1f} ns in {args.work / clear_window.name}")
    print(f"{CHECK}: pass ({PINS} pins at {period} ns, no pin clocked beyond its term or shut while enabled, "
          f"{core_cycles} core cycles, {elapsed:.1f} s)")

if __name__ == "__main__":
    main()
