#!/usr/bin/env python3
"""Setup slack of the same endpoints under the flow's parasitics and under the sign-off's, from flow/gap_table.tcl"""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s+(\S+)\s+(\S+)\s+([+-]\d+\.\d+)\s+(\S+) -> (\S+)$")


def flow_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        match = ROW.match(line)
        if match:
            kind, unit, slack, start, end = match.groups()
            # an endpoint can end paths of several groups: keep its worst
            if end not in rows or float(slack) < rows[end][1]:
                rows[end] = (kind, float(slack), start)
    if not rows:
        sys.exit(f"gap_compare: no endpoint rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="the table under the flow's parasitics")
    parser.add_argument("--signoff", type=Path, required=True, help="the table under the sign-off's parasitics")
    parser.add_argument("--shown", type=int, default=15)
    args = parser.parse_args()

    flow = flow_rows(args.flow)
    signoff = {end: slack for end, (_, slack, _) in flow_rows(args.signoff).items()}
    both = [(end, kind, flow_slack, signoff[end]) for end, (kind, flow_slack, _) in flow.items() if end in signoff]
    missing = len(flow) - len(both)
    if not both:
        sys.exit("gap_compare: no endpoint is in both")

    # gap > 0: the flow reads the endpoint kinder than the sign-off
    print(f"{len(both)} endpoints in both tables, {missing} of the flow's table not in the other")
    by_kind = {}
    for end, kind, flow_slack, signoff_slack in both:
        by_kind.setdefault(kind, []).append(flow_slack - signoff_slack)
    print(f"{'class':16s} {'count':>6s} {'kindest':>8s} {'harshest':>8s} {'mean':>7s}  (flow minus sign-off, ps)")
    for kind, gaps in sorted(by_kind.items()):
        print(f"{kind:16s} {len(gaps):6d} {max(gaps):+8.1f} {min(gaps):+8.1f} {sum(gaps) / len(gaps):+7.1f}")
    print()
    print("Endpoints that the flow reads kindest")
    for end, kind, flow_slack, signoff_slack in sorted(both, key=lambda row: row[3] - row[2])[:args.shown]:
        print(f"  {kind:16s} flow {flow_slack:+7.1f}  sign-off {signoff_slack:+7.1f}  gap {flow_slack - signoff_slack:+6.1f}  {end}")
    print()
    print("Worst at the sign-off")
    for end, kind, flow_slack, signoff_slack in sorted(both, key=lambda row: row[3])[:args.shown]:
        print(f"  {kind:16s} flow {flow_slack:+7.1f}  sign-off {signoff_slack:+7.1f}  gap {flow_slack - signoff_slack:+6.1f}  {end}")


if __name__ == "__main__":
    main()
