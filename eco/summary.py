#!/usr/bin/env python3
"""Summary of the ECO against release 1.1, from both builds' reports."""

import argparse
import collections
import re
import sys
from pathlib import Path


def need(path):
    if not path.exists():
        raise SystemExit(f"summary: {path} is missing")
    return path.read_text()


def figures(text):
    return dict(line.split(None, 1) for line in text.splitlines() if line.strip())


def slack_rows(reports):
    rows = {}
    for mode in ("func", "shift", "off"):
        text = need(reports / f"routed_{mode}_summary.txt")
        found = re.search(r"setup WNS\s+(-?[\d.]+) ps .*?\((\w+)\)\s+hold WNS\s+(-?[\d.]+) ps .*?\((\w+)", text)
        if not found:
            raise SystemExit(f"summary: unread line in routed_{mode}_summary.txt")
        rows[mode] = (found.group(2), float(found.group(1)), found.group(4), float(found.group(3)))
    return rows


def clock_rows(reports, clock):
    text = need(reports / "clock_tree_func_1200mhz.txt")
    rows = re.findall(rf"^{clock} (\w+) .*registers (\d+) .*skew ([\d.]+)", text, re.M)
    if not rows:
        raise SystemExit(f"summary: no {clock} line in clock_tree_func_1200mhz.txt")
    return {corner: (int(registers), float(skew)) for corner, registers, skew in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, required=True, help="release 1.1's build folder")
    parser.add_argument("--eco", type=Path, required=True, help="the ECO's build folder")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    base = args.base / "reports"
    eco = args.eco / "reports"

    lines = ["Bridge time-out ECO against release 1.1", ""]
    stage = figures(need(eco / "eco_figures.txt"))
    layout = need(eco / "eco_layers.txt").split("\n\n")[0]
    lines += ["Layout against 1.1's final DEF"] + ["  " + line for line in layout.splitlines()] + [""]

    used = need(eco / "eco_spares_used.txt").split("\n")
    islands = collections.Counter()
    masters = collections.Counter()
    for line in used:
        fields = line.split()
        if len(fields) == 6:
            islands[fields[0].rsplit(".", 1)[0]] += 1
            masters[fields[1]] += 1
    lines.append(f"Spares used: {sum(islands.values())}")
    lines += [f"  {island:28s} {count}" for island, count in sorted(islands.items())]
    lines += [f"  {master:28s} {count}" for master, count in sorted(masters.items())]
    lines.append("Spares left: " + ", ".join(f"{key[len('spares_left_'):]} {value}"
                                              for key, value in sorted(stage.items()) if key.startswith("spares_left_")))
    lines.append("")

    before = slack_rows(base)
    after = slack_rows(eco)
    lines.append("Slack (ps), release 1.1 -> ECO")
    for mode in before:
        setup_corner, setup_before, hold_corner, hold_before = before[mode]
        _, setup_after, _, hold_after = after[mode]
        lines.append(f"  {mode:6s} setup {setup_corner} {setup_before:8.1f} -> {setup_after:8.1f}   "
                     f"hold {hold_corner} {hold_before:6.1f} -> {hold_after:6.1f}")
    lines.append("")

    clock_before = clock_rows(base, "fabric_clk")
    clock_after = clock_rows(eco, "fabric_clk")
    lines.append("fabric_clk registers and skew (ps), release 1.1 -> ECO")
    for corner in clock_before:
        lines.append(f"  {corner:3s} registers {clock_before[corner][0]} -> {clock_after[corner][0]}   "
                     f"skew {clock_before[corner][1]:.1f} -> {clock_after[corner][1]:.1f}")

    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
