#!/usr/bin/env python3
"""SLVT share of the standard cells in the final netlist"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CHECK = "vt_mix"
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--limit", type=float, default=0.28, help="highest SLVT share of the cells")
    args = parser.parse_args()

    netlist = args.build / "final.v"
    if not netlist.is_file():
        print(f"{CHECK}: FAIL missing input {netlist}")
        sys.exit(1)

    # Cell count
    # Every standard-cell instance of the final netlist counts once, whatever
    # its size. Taps and fill are left out: the netlist is written without
    # them, and a tap, fill or decap cell found there is skipped all the same,
    # since they carry no logic. The SRAM macros are not standard cells.
    counts = Counter()
    physical = 0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", netlist.read_text(), re.M):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", master)
        if not match:
            print(f"{CHECK}: FAIL unknown threshold flavour of cell {master}")
            sys.exit(1)
        if re.match(r"(TAPCELL|FILLER|DECAP)", match[1]):
            physical += 1
            continue
        counts[FLAVOURS[match[2]]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"{CHECK}: FAIL no standard cells in {netlist}")
        sys.exit(1)

    print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<8} {counts[flavour]:>7} {counts[flavour] / total:>7.1%}")
    print(f"{'all':<8} {total:>7}   (taps and fill left out: {physical} in the netlist)")

    share = counts["SLVT"] / total
    if share > args.limit:
        print(f"{CHECK}: FAIL SLVT share {share:.1%} above {args.limit:.0%}")
        sys.exit(1)
    print(f"{CHECK}: PASS SLVT share {share:.1%}, limit {args.limit:.0%}")


if __name__ == "__main__":
    main()
