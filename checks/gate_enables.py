#!/usr/bin/env python3
"""Proof that every gated macro clock is open whenever its port is enabled, one unit at a time"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHECK = "check_gate_enables"
CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
STAND_INS = CHECKS / "gate_enables"

WRAPPERS = ["cp_pkg.sv", "cp_clock_gate.sv", "cp_sram_1p_256x32.sv", "cp_sram_1p_256x64.sv", "cp_sram_2p_128x64.sv"]
STAND_IN_FILES = ["ICGx1_ASAP7_75t_R.sv", "fakeram7_256x32.sv", "fakeram_256x64.sv", "fakeregfile_128x64.sv"]
TOOLS = ["yosys", "sby", "yosys-smtbmc", "z3"]

# Macro clock pin of each stand-in assertion
PINS = {"clock_open": "clk", "write_clock_open": "wclk", "read_clock_open": "rclk"}
BOTH_PORTS = ["write_clock_open", "read_clock_open"]

# Gated macro ports of each unit: its instance in the core, then each
# wrapper instance with the assertions of its macro
UNITS = {
    "cp_shadow": ("u_shadow", {f"g_bank[{bank}].u_bank": ["clock_open"] for bank in range(16)}),
    "cp_engine": ("u_engine", {**{f"g_firmware[{bank}].u_imem": ["clock_open"] for bank in range(4)},
                               **{f"g_scratch[{bank}].u_dmem": BOTH_PORTS for bank in range(2)}}),
    "cp_stream_buffer": ("u_stream", {"u_low": BOTH_PORTS, "u_high": BOTH_PORTS}),
}
PORT_COUNT = 28

MODEL_ASSERT = re.compile(r"^; yosys-smt2-assert \d+ (\S+)", re.M)
FAILED = re.compile(r"engine_\d+\.basecase: .*Assert failed in \S+: (\S+)$", re.M)
TRACE = re.compile(r"summary: counterexample trace \[basecase\]: (\S+)")
DONE = re.compile(r"DONE \((\w+), rc=(\d+)\)")


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def expected_asserts(unit):
    """Assertion names of the unit's ports, in the table's order"""
    _, wrappers = UNITS[unit]
    return [f"{wrapper}.u_macro.{label}" for wrapper, labels in wrappers.items() for label in labels]


def port_name(unit, name):
    """Core instance path and macro pin of a stand-in assertion"""
    instance = UNITS[unit][0]
    wrapper, _, label = name.rpartition(".u_macro.")
    return f"{instance}.{wrapper} {PINS.get(label, label)}"


def write_job(unit, rtl, work, depth, timeout_s):
    files = [rtl / name for name in WRAPPERS] + [rtl / f"{unit}.sv"] + [STAND_INS / name for name in STAND_IN_FILES]
    for path in files:
        if not path.is_file():
            fail(f"missing input {path}")

    # Registers start free and every input stays free, so the base case
    # covers every state and the induction closes the proof.
    job = work / f"{unit}.sby"
    job.write_text("\n".join([
        "[options]",
        "mode prove",
        f"depth {depth}",
        f"timeout {timeout_s}",
        "",
        "[engines]",
        "smtbmc --keep-going z3",
        "",
        "[script]",
        "plugin -i slang",
        f"read_slang -j 1 --top {unit} " + " ".join(str(path) for path in files),
        # The two stream macros' assertions are alike and would be merged, so
        # every assertion is kept to count each port in the model.
        "setattr -set keep 1 t:$check",
        f"prep -top {unit}",
        "",
    ]))
    return job


def prove(unit, rtl, work, depth, threads, timeout_s):
    """One unit's proof: its verdict, and the ports found enabled with the gate shut, or None without a verdict"""
    job = write_job(unit, rtl, work, depth, timeout_s)
    folder = work / unit
    log = work / f"{unit}.log"
    start = time.monotonic()
    try:
        with log.open("w") as out:
            status = subprocess.run(["sby", "-f", "-j", str(threads), "-d", str(folder), str(job)],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout_s + 60).returncode
    except subprocess.TimeoutExpired:
        return f"FAIL no verdict after {timeout_s + 60} s, see {log}", None
    elapsed = time.monotonic() - start
    text = log.read_text()

    # Assertions in the model
    model = folder / "model" / "design_smt2.smt2"
    if not model.is_file():
        return f"FAIL no model was written, see {log}", None
    found = set(MODEL_ASSERT.findall(model.read_text()))
    expected = expected_asserts(unit)
    missing = [name for name in expected if name not in found]
    unexpected = sorted(name for name in found - set(expected) if name.rpartition(".")[2] in PINS)
    if missing or unexpected:
        problems = [f"{len(missing)} port assertions missing ({', '.join(missing[:4])})" if missing else "",
                    f"{len(unexpected)} unexpected ({', '.join(unexpected[:4])})" if unexpected else ""]
        return f"FAIL {'; '.join(filter(None, problems))}, see {log}", None
    others = len(found - set(expected))
    seen = f"{len(expected)} macro ports" + (f" and {others} other assertions" if others else "")

    # Verdict
    done = DONE.search(text)
    verdict = done[1] if done else "none"
    failed = set(FAILED.findall(text))
    shut = [name for name in expected if name in failed] + sorted(failed - set(expected))
    if shut:
        trace = TRACE.search(text)
        where = f"trace {folder.parent / trace[1]}" if trace else f"see {log}"
        return (f"FAIL {len(shut)} of {seen} enabled with the gate shut ({', '.join(shut)}), {where}",
                [port_name(unit, name) for name in shut])
    if status != 0 or verdict != "PASS" or "successful proof by k-induction" not in text:
        return f"FAIL proof ended {verdict} with status {status}, see {log}", None
    return f"pass, {seen} proved by k-induction at depth {depth}, {elapsed:.0f} s", []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each unit")
    args = parser.parse_args()

    for tool in TOOLS:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if sum(len(expected_asserts(unit)) for unit in UNITS) != PORT_COUNT:
        fail(f"the unit table does not hold {PORT_COUNT} macro ports")
    if args.depth < 1 or args.threads < 1:
        fail("depth and threads must be at least 1")
    rtl = args.rtl.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    shut, broken = [], []
    for unit in UNITS:
        line, ports = prove(unit, rtl, work, args.depth, args.threads, args.timeout)
        print(f"{CHECK}: {unit} {line}")
        if ports is None:
            broken.append(unit)
        else:
            shut += ports

    if shut:
        fail(f"{len(shut)} of {PORT_COUNT} macro ports enabled with the gate shut: {', '.join(shut)}"
             + (f"; no verdict in {', '.join(broken)}" if broken else ""))
    if broken:
        fail(f"no verdict in {', '.join(broken)}")
    print(f"{CHECK}: pass, {PORT_COUNT} macro ports")


if __name__ == "__main__":
    main()
