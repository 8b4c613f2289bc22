#!/usr/bin/env python3
"""Holds the routed layout's reports to zero faults and met timing, except for open items."""

import argparse
import fnmatch
import os
import re
import sys

MODES = ("func", "shift", "off")
LINE = re.compile(r"^(\w+) (-?\d+(?:\.\d+)?)$")


def read_figures(path):
    if not os.path.exists(path):
        sys.exit(f"check_flow: no report {path}")
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"check_flow: {path}:{number}: unread line '{line.rstrip()}'")
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(None, 1)
            if len(words) < 2:
                sys.exit(f"check_flow: {path}:{number}: a row needs a key and a reason")
            rows.append(words[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    def figure(name, key):
        figures = read_figures(os.path.join(args.reports, name))
        if key not in figures:
            sys.exit(f"check_flow: no {key} in {name}")
        return figures[key]

    # Each item: key of signoff/pending, figure, and whether it fails
    items = []
    for key, name, figure_key in (
        ("flow_route_overflow", "route_global_figures.txt", "overflow"),
        ("flow_antennas", "route_global_figures.txt", "antennas"),
        ("flow_route_drc", "route_detail_figures.txt", "route_drc"),
        ("flow_route_drc", "hold_eco_figures.txt", "route_drc"),
        ("flow_illegal_macros", "final_figures.txt", "illegal_macros"),
        ("flow_unconnected_supply", "final_figures.txt", "unconnected_supply_pins"),
        ("flow_unrouted_nets", "final_figures.txt", "unrouted_nets"),
    ):
        value = figure(name, figure_key)
        items.append((key, f"{figure_key} {value:g}", value != 0))
    for mode in MODES:
        name = f"routed_{mode}_figures.txt"
        for key, figure_key in (("flow_unconstrained", "unconstrained"),
                                ("flow_unmatched_constraints", "unmatched")):
            value = figure(name, figure_key)
            items.append((key, f"{mode} {figure_key} {value:g}", value != 0))
        # Macro inputs behind shut clock gates: the register files' gates
        # close in scan shift, and in no other mode
        value = figure(name, "gated_off_macro_inputs")
        items.append(("flow_gated_off_macros", f"{mode} gated_off_macro_inputs {value:g}",
                      value != 0 and mode != "shift"))
        setup = figure(name, "setup_wns")
        items.append((f"{args.design}:slack:setup/{mode}/ss", f"{mode} setup WNS {setup:.1f} ps", setup < 0))
        hold = figure(name, "hold_wns")
        items.append((f"{args.design}:slack:hold/{mode}/ff", f"{mode} hold WNS {hold:.1f} ps", hold < 0))

    pending = read_pending(args.pending)
    used = set()
    failed = 0
    for key, text, fails in items:
        rows = [row for row in pending if fnmatch.fnmatchcase(key, row)]
        if not fails:
            state = "pass"
        elif rows:
            state = "open"
            used.update(rows)
        else:
            state = "FAIL"
            failed += 1
        print(f"{state:5} {key:40} {text}")
    for row in pending:
        if row not in used and (":" not in row or row.startswith(f"{args.design}:slack:")) \
                and any(fnmatch.fnmatchcase(key, row) for key, _, _ in items):
            print(f"note: nothing fails under the pending row {row}")

    print(f"check_flow: {len(items) - failed} of {len(items)} items pass or are open")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
