#!/usr/bin/env python3
"""Scan shift of the final netlist: every chain delivers its pattern after exactly its length"""

import argparse
import re
from collections import defaultdict
from pathlib import Path

from netlist_sim import fail, file_list, need, simulate, CHECKS

CHECK = "scan_shift"
CHAINS = 16
PATTERN = [0, 1, 1, 0, 1, 0, 0, 1]
WALK = CHAINS + 2


def chain_table(check, reports):
    """Flops of each chain in shift order, from the stitch's table"""
    chains = defaultdict(list)
    table = need(check, reports / "scan_chains.tsv")
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(check, f"{table}:{number} unparsed: {line!r}")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        if position != len(chains[chain]):
            fail(check, f"{table}:{number} chain {chain} position {position} out of order")
        chains[chain].append(name)
    if sorted(chains) != list(range(CHAINS)):
        fail(check, f"{table} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    # The stitch's summary must count the same flops
    summary = need(check, reports / "scan_chains.txt")
    counted = {int(chain): int(flops) for chain, flops in
               re.findall(r"^(\d+)\s+\w+\s+\w+\s+(\d+)$", summary.read_text(), re.M)}
    for chain, flops in chains.items():
        if counted.get(chain) != len(flops):
            fail(check, f"chain {chain}: {len(flops)} flops in {table.name}, {counted.get(chain)} in {summary.name}")
    return chains


def flop_cells(check, netlist):
    cells = {}
    for master, name in re.findall(r"^\s*(SDFH\w+)\s+\\?(\S+)\s*\(", need(check, netlist).read_text(), re.M):
        cells[name] = master
    if not cells:
        fail(check, f"no scan flops in {netlist}")
    return cells


def stimulus(chain, cycle):
    """The shared pattern, then a one at a place of the chain's own"""
    if cycle < len(PATTERN):
        return PATTERN[cycle]
    return int(cycle - len(PATTERN) == chain)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--models", nargs="+", default=[], help="the kit's cell models")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # Chain lengths and inversions
    # Each SDFH flop passes its state on through QN, so a chain inverts once
    # per flop. Nothing else on the chain inverts: the stitch joins QN to SI
    # directly and a switched chain ends on its AND clamp.
    chains = chain_table(CHECK, args.build / "reports")
    cells = flop_cells(CHECK, args.build / "final.v")
    lengths, inverted = {}, {}
    for chain, flops in chains.items():
        missing = [name for name in flops if name not in cells]
        if missing:
            fail(CHECK, f"chain {chain}: {len(missing)} flops not in the netlist, first {missing[0]}")
        lengths[chain] = len(flops)
        inverted[chain] = len(flops) % 2

    # Stimulus and run
    sequence = len(PATTERN) + WALK
    cycles = max(lengths.values()) + sequence + 2
    work = args.build / "checks" / CHECK
    work.mkdir(parents=True, exist_ok=True)
    stimulus_file = work / "stimulus.mem"
    with open(stimulus_file, "w") as out:
        for cycle in range(cycles):
            bits = [stimulus(chain, cycle) if cycle < sequence else 0 for chain in range(CHAINS)]
            out.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    files = file_list(CHECK, work, args.build / "final.v", args.models, CHECKS / "scan_shift_tb.sv")
    status, lines, elapsed = simulate(CHECK, args.simulator, files, "scan_shift_tb",
                                      [f"+stimulus={stimulus_file.resolve()}", f"+cycles={cycles}"],
                                      work / "sim.log", args.timeout)

    samples = {}
    for line in lines:
        match = re.fullmatch(r"SCAN (\d+) ([01xXzZ]{16})", line.strip())
        if match:
            samples[int(match[1])] = match[2].lower()[::-1]
    if status != 0 or f"SCAN END {cycles}" not in lines or len(samples) != cycles:
        fail(CHECK, f"simulation ended with status {status} after {len(samples)} of {cycles} samples, see {work / 'sim.log'}")

    # Compare
    # Until the chain's length has passed, its output must still show the
    # unknown start state, and from then on the stimulus, so a chain one flop
    # short or long, or crossed with another, fails.
    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  result")
    for chain in range(CHAINS):
        length, flip = lengths[chain], inverted[chain]
        problem = None
        for cycle in range(length + sequence):
            seen = samples[cycle][chain]
            if cycle < length:
                expected = "x"
            else:
                expected = str(stimulus(chain, cycle - length) ^ flip)
            if seen != expected:
                problem = f"cycle {cycle}: scan_out[{chain}] is {seen}, expected {expected}"
                break
        failures += problem is not None
        print(f"{chain:>5} {length:>6} {'yes' if flip else 'no':>8}  {problem or 'pass'}")

    print(f"{CHECK}: {cycles} shift cycles in {elapsed:.0f} s")
    if failures:
        fail(CHECK, f"{failures} of {CHAINS} chains")
    print(f"{CHECK}: PASS all {CHAINS} chains")


if __name__ == "__main__":
    main()
