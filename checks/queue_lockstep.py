#!/usr/bin/env python3
"""Lockstep of the flop and register-file state-bus queues on random legal traffic, seed by seed"""

import argparse
import math
import re
import time
from pathlib import Path

from netlist_sim import fail, need, simulate, CHECKS, ROOT

CHECK = "queue_lockstep"
TOP = "queue_lockstep_tb"
MAX_SHOWN = 8

# Least count of each traffic feature in a million cycles of one seed
MINIMUM_PER_MILLION = {
    "direct_writes": 10000,
    "full_no_credit": 1000,
    "full_zero_limit": 250,
    "full_hold": 200,
    "full_with_output": 2000,
    "drains_from_full": 150,
    "push_send_fill_1": 800,
    "push_send_fill_2": 500,
    "push_send_fill_3": 500,
    "push_send_near_full": 10000,
    "credits": 40000,
    "credit_waits": 50000,
    "credit_bursts": 700,
    "credit_stalls": 150,
    "stray_credits": 10000,
    "credits_with_write": 20000,
    "limit_changes": 5000,
    "limit_zero": 1000,
    "limit_one": 500,
    "limit_below_outstanding": 2000,
    "limit_max": 1000,
    "hold_on_full": 1500,
    "hold_on_part_full": 1500,
    "hold_single": 3000,
    "hold_long": 200,
    "hold_resumes": 1000,
    "reset_full": 300,
    "reset_part_full": 40,
    "reset_empty": 10,
    "reset_single": 150,
    "reset_long": 80,
    "full_then_empty": 80,
    "empty_then_full": 400,
    "row_wraps": 1000,
}

START = re.compile(r"LOCKSTEP START (\d+) (\d+)")
COUNT = re.compile(r"LOCKSTEP COUNT (\w+) (\d+)")
MISMATCH = re.compile(r"LOCKSTEP MISMATCH (\d+) (\w+) ([0-9a-fxz]+) ([0-9a-fxz]+)", re.I)
ORDER = re.compile(r"LOCKSTEP ORDER (\d+) (none|[0-9a-fxz]+) ([0-9a-fxz]+)", re.I)
HISTORY = re.compile(r"LOCKSTEP HISTORY (\d+) ([01xz]) ([01xz]) ([01xz]) ([0-9a-fxz]+) (\d+) ([01xz]) (\d+)", re.I)
END = re.compile(r"LOCKSTEP END (\d+) (\d+) (\d+)")


def bench_files(work, sources):
    """The two queues with their cells and macro model, then the bench"""
    register_file = sorted(path for path in sources.glob("*") if path.is_file())
    if not register_file:
        fail(CHECK, f"no register-file queue sources in {sources}")
    files = [ROOT / "rtl" / name for name in ("cp_pkg.sv", "cp_clock_gate.sv", "cp_sb_queue.sv")]
    files += register_file
    files += [ROOT / "tb" / "sram" / "fakeregfile_32x46.sv", ROOT / "tb" / "cells" / "asap7_cells.sv",
              CHECKS / "queue_lockstep_tb.sv"]
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "files.f"
    listing.write_text("\n".join(str(need(CHECK, path)) for path in files) + "\n")
    return listing


def read_run(seed, cycles, status, lines, log):
    """Counts, mismatches and problems of one seed's log"""
    run = {"counts": {}, "mismatches": [], "order": [], "history": [], "problems": [], "end": None, "complete": False}
    started = None
    for line in lines:
        line = line.strip()
        if not line.startswith("LOCKSTEP "):
            continue
        if match := START.fullmatch(line):
            started = (int(match[1]), int(match[2]))
        elif match := COUNT.fullmatch(line):
            run["counts"][match[1]] = int(match[2])
        elif match := MISMATCH.fullmatch(line):
            run["mismatches"].append((int(match[1]), match[2], match[3], match[4]))
        elif match := ORDER.fullmatch(line):
            run["order"].append((int(match[1]), match[2], match[3]))
        elif match := HISTORY.fullmatch(line):
            run["history"].append(match.groups())
        elif match := END.fullmatch(line):
            run["end"] = tuple(int(field) for field in match.groups())
        else:
            run["problems"].append(f"unparsed line {line!r} in {log}")

    problems = run["problems"]
    if status != 0:
        problems.append(f"simulation ended with status {status}, see {log}")
    if started != (seed, cycles):
        problems.append(f"the bench did not start seed {seed} for {cycles} cycles, see {log}")
    if run["end"] is None:
        problems.append(f"simulation did not end, see {log}")
        return run
    ran, mismatch_count, order_count = run["end"]
    if mismatch_count or run["mismatches"]:
        first = run["mismatches"][0] if run["mismatches"] else None
        where = f", first at cycle {first[0]} on {first[1]} (flop {first[2]}, register file {first[3]})" if first else ""
        problems.append(f"{mismatch_count} mismatches{where}")
    if order_count or run["order"]:
        problems.append(f"the flop queue sent {order_count} writes out of order, the traffic is not legal")
    if ran != cycles:
        if not problems:
            problems.append(f"the bench stopped at cycle {ran} of {cycles}")
        return run
    if sorted(run["counts"]) != sorted(MINIMUM_PER_MILLION):
        problems.append(f"traffic counts unparsed, see {log}")
        return run
    run["complete"] = True
    for name, minimum in MINIMUM_PER_MILLION.items():
        needed = max(1, math.ceil(minimum * cycles / 1_000_000))
        if run["counts"][name] < needed:
            problems.append(f"{name} reached {run['counts'][name]} times, at least {needed} needed")
    return run


def show_mismatch(seed, run):
    print(f"{CHECK}: seed {seed}, inputs before the first mismatch")
    print(f"{'cycle':>8} {'rst_n':>5} {'hold':>4} {'in_valid':>8} {'write':>12} {'limit':>5} {'credit':>6} "
          f"{'reserved':>8}")
    for past, reset, hold, valid, write, limit, credit, reserved in run["history"]:
        print(f"{past:>8} {reset:>5} {hold:>4} {valid:>8} {write:>12} {limit:>5} {credit:>6} {reserved:>8}")
    print(f"{'cycle':>8} {'output':<12} {'flop':>10} {'register file':>14}")
    for cycle, name, flop, register_file in run["mismatches"][:MAX_SHOWN]:
        print(f"{cycle:>8} {name:<12} {flop:>10} {register_file:>14}")
    for cycle, expected, seen in run["order"][:MAX_SHOWN]:
        print(f"{cycle:>8} flop queue sent {seen}, expected {expected}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--queue-sources", type=Path, default=ROOT / "rtl" / "rfq",
                        help="folder of the register-file queue's sources")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--cycles", type=int, default=2_000_000)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each seed")
    args = parser.parse_args()

    if "{files}" not in args.simulator or "{top}" not in args.simulator:
        fail(CHECK, "the simulator command needs {files} and {top}")
    if args.cycles <= 0 or not args.seeds:
        fail(CHECK, "no cycles or no seeds to run")
    work = args.work.resolve()
    files = bench_files(work, args.queue_sources.resolve())
    print(f"{CHECK}: seeds {' '.join(map(str, args.seeds))}, {args.cycles} cycles each, work in {work}")

    start = time.monotonic()
    runs, failed = {}, []
    for seed in args.seeds:
        log = work / f"seed_{seed}.log"
        status, lines, elapsed = simulate(CHECK, args.simulator, files, TOP, [f"+seed={seed}", f"+cycles={args.cycles}"],
                                          log, args.timeout)
        run = read_run(seed, args.cycles, status, lines, log)
        runs[seed] = run
        verdict = "; ".join(run["problems"]) if run["problems"] else "no mismatch"
        print(f"{CHECK}: seed {seed}, {elapsed:.1f} s, {verdict}")
        if run["problems"]:
            failed.append(seed)

    complete = [run for run in runs.values() if run["complete"]]
    if complete:
        print(f"{'traffic feature':<24} {'least needed':>12} {'fewest':>8} {'total':>10}")
        for name, minimum in MINIMUM_PER_MILLION.items():
            needed = max(1, math.ceil(minimum * args.cycles / 1_000_000))
            counts = [run["counts"][name] for run in complete]
            print(f"{name:<24} {needed:>12} {min(counts):>8} {sum(counts):>10}")

    elapsed = time.monotonic() - start
    if failed:
        first = failed[0]
        if runs[first]["mismatches"] or runs[first]["order"]:
            show_mismatch(first, runs[first])
        fail(CHECK, f"seed {first}: {runs[first]['problems'][0]}"
                    + (f" (and {len(failed) - 1} more seeds failed)" if len(failed) > 1 else ""))
    print(f"{CHECK}: pass ({len(args.seeds)} seeds of {args.cycles} cycles, no mismatch, every traffic feature "
          f"reached, {elapsed:.0f} s)")


if __name__ == "__main__":
    main()
