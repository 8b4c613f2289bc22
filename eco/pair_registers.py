#!/usr/bin/env python3
"""A copy of the ECO's netlist with the RTL's register names on its spare flops.

The spare flops keep their island names in the layout. The equivalence
checker pairs registers by name, so this copy gives each used spare flop the
name of the register that the plan mapped onto it.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--reference", required=True, help="the patched RTL's reference netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    mapping = re.findall(r"^flop (\S+)\s+(\S+)", open(args.plan).read(), re.M)
    if not mapping:
        raise SystemExit(f"pair: no flop in {args.plan}")
    reference = open(args.reference).read()
    text = open(args.netlist).read()
    for register, spare in mapping:
        names = set(re.findall(r"\\(u_aon\.u_regs\." + re.escape(register) + r"\$\S*) ", reference))
        if len(names) != 1:
            raise SystemExit(f"pair: {register} is named {len(names)} times in {args.reference}")
        pattern = re.compile(r"\\" + re.escape(spare) + r" ")
        text, count = pattern.subn("\\\\" + names.pop().replace("\\", "\\\\") + " ", text)
        if count != 1:
            raise SystemExit(f"pair: {spare} found {count} times in {args.netlist}")
    open(args.output, "w").write(text)
    print(f"pair: {len(mapping)} spare flops named as the RTL's registers")


if __name__ == "__main__":
    sys.exit(main())
