#!/usr/bin/env python3
"""Answers to the mutants that outlived the testbench: a run that catches each, or a proof that it changes nothing"""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

CHECK = "mutants"
CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
PATCHES = CHECKS / "mutants"

RTL = ["rtl/cp_pkg.sv"] + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv")
                                 if path.name != "cp_pkg.sv")
BENCH = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "sram").glob("*.sv")) + [
    "tb/cells/asap7_cells.sv", "tb/carnation_cp_tb.sv"]
CELL_MODELS = ROOT / "tb" / "cells" / "asap7_cells.sv"

# The compact derivative adds the register-file queue, which its define
# selects in the core
RTL_RFQ = RTL + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "rfq").glob("*.sv"))
DEFINES_RFQ = ["CP_QUEUE_RF"]

# Shortest reset of either port, in cycles of its clock
RESET_CYCLES = 4

# Units with no part in the port gate, cut out of the top for the proof of
# mutant 17: their inputs are compared and their outputs are free
GATE_UNRELATED = ["cp_engine", "cp_sb_queue", "cp_event_unit", "cp_addr_map", "cp_aligner", "cp_splitter",
                  "cp_decoder", "cp_bridge_core", "cp_ahb_regs", "cp_doorbell"]
MACROS = ["fakeram", "fakeregfile"]

# Units with no part in the bridge handshake, the core's ready flag or the
# clamps, cut out of the top for the proofs of the time-out mutants
BRIDGE_UNRELATED = ["cp_engine", "cp_sb_queue", "cp_event_unit", "cp_addr_map", "cp_aligner", "cp_splitter",
                    "cp_decoder", "cp_doorbell", "cp_stream_buffer", "cp_fetch_ctrl"]

# Interface rules that the environment proofs assume (Resets and the
# neighbours, and the clock limits of the integration notes)
CORE_RESET_FABRIC_EDGES = 3
CORE_RESET_CORE_EDGES = 4
FABRIC_RESET_EDGES = 4
# Most core_clk edges in one fabric_clk period: 3 at 909 ps, and 4 leaves
# room for the 1.2 GHz limits
CORE_EDGES_PER_FABRIC = 4


@dataclass
class Survivor:
    number: object
    answer: str
    run: str = ""
    top: str = ""
    files: list = field(default_factory=list)
    cut: list = field(default_factory=list)
    clocks: list = field(default_factory=list)
    resets: dict = field(default_factory=dict)
    held: dict = field(default_factory=dict)
    lemma: str = ""
    relation: str = ""
    differing: list = field(default_factory=list)
    interface: bool = False
    defines: list = field(default_factory=list)


SURVIVORS = [
    Survivor(12, "equivalence", top="cp_power_seq", files=["rtl/cp_sync.sv", "rtl/cp_power_seq.sv"],
             clocks=["clk"], resets={"rst_n": 0, "clamp_rst_n": 0}),

    # The mutant's port_open differs from the design's during the shadow
    # clear and while isolation holds the port shut. The lemma says that the
    # two places that read port_open see no request and no ready then, and
    # the relation that the mutant's flag is high whenever the design's is.
    Survivor(17, "induction", top="carnation_cp", files=RTL, cut=GATE_UNRELATED,
             held={"scan_en": 0, "scan_mode": 0},
             lemma="!(g.u_sw.u_fetch.request_valid || g.u_sw.u_stream.cmd_ready) || g.u_sw.port_open",
             relation="!g.u_sw.port_open || m.u_sw.port_open",
             differing=["u_sw.port_open"]),

    # Bank 0's macro takes its accesses half a cycle early, so an access in
    # the cycle after a read's reaches the read's data. The shadow_banks case
    # reads every bank with a write to that bank one cycle behind the read.
    Survivor(20, "run", run="credits_events"),

    Survivor(96, "run", run="ahb"),

    # The mutant keeps a timed-out request up through a core reset until
    # switched_open falls. The lemma, which needs the interface's reset and
    # clock rules, says that switched_open is already low whenever the reset
    # marker is seen with the handshake open, so the two designs never part.
    Survivor("timeout_drop_reset", "induction", top="carnation_cp", files=RTL, cut=BRIDGE_UNRELATED,
             held={"scan_en": 0, "scan_mode": 0}, interface=True,
             lemma="!(g.u_aon.u_regs.timeout_stale && g.u_aon.u_regs.core_reset_sync && !g.u_aon.u_regs.ack_sync "
                   "&& g.u_aon.u_regs.switched_open)"),
]


# The compact derivative's draw
RFQ_SURVIVORS = [
    # The L's proof, on the same module and files
    Survivor(12, "equivalence", top="cp_power_seq", files=["rtl/cp_sync.sv", "rtl/cp_power_seq.sv"],
             clocks=["clk"], resets={"rst_n": 0, "clamp_rst_n": 0}),

    # The L's proof, with the register-file queue cut in place of the flop queue
    Survivor(17, "induction", top="carnation_cp", files=RTL_RFQ, defines=DEFINES_RFQ,
             cut=[unit if unit != "cp_sb_queue" else "cp_sb_queue_rf" for unit in GATE_UNRELATED],
             held={"scan_en": 0, "scan_mode": 0},
             lemma="!(g.u_sw.u_fetch.request_valid || g.u_sw.u_stream.cmd_ready) || g.u_sw.port_open",
             relation="!g.u_sw.port_open || m.u_sw.port_open",
             differing=["u_sw.port_open"]),

    # No bench run sends an entry through queue 5's register file, and the
    # lockstep of the two queues does
    Survivor(22, "lockstep"),
]
DESIGNS = {"l": (SURVIVORS, PATCHES), "rfq": (RFQ_SURVIVORS, PATCHES / "rfq")}


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def run(words, log, timeout_s, cwd=ROOT):
    """Runs a command with its output in log; returns the exit status, or None on a time-out"""
    with open(log, "w") as out:
        try:
            return subprocess.run(words, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            fail(f"{words[0]} did not start: {error}")


def yosys(script, lines, timeout_s=1800, judged=False):
    """Runs a Yosys script; a script that builds a design must end cleanly, a judged one returns its status"""
    script.write_text("\n".join(lines) + "\n")
    log = script.with_suffix(".log")
    status = run(["yosys", "-q", "-l", str(log), "-s", str(script)], script.with_suffix(".out"), timeout_s)
    if status != 0 and not judged:
        fail(f"{script.name} ended with {'a time-out' if status is None else f'exit status {status}'}, see {log}")
    return log, status


def changed_files(rtl_dir):
    """Sources under rtl_dir that differ from the design's, relative to rtl/"""
    return [path.relative_to(rtl_dir) for path in sorted(Path(rtl_dir).rglob("*.sv"))
            if path.read_bytes() != (ROOT / "rtl" / path.relative_to(rtl_dir)).read_bytes()]


def mutated_copy(patch, work):
    """A copy of rtl/ with the mutation applied, under work/rtl"""
    if not patch.is_file():
        fail(f"missing patch {patch}")
    shutil.rmtree(work / "rtl", ignore_errors=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    status = run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(work), "-i", str(patch)],
                 work / "patch.log", 60)
    if status != 0:
        fail(f"patch {patch} does not apply, see {work / 'patch.log'}")
    changed = changed_files(work / "rtl")
    if not changed:
        fail(f"patch {patch} changes nothing under rtl/")
    return work / "rtl"


# Bench runs

def bench_outcome(log, status):
    """'pass', or the reason the run counts as failed"""
    if status is None:
        return "hung past its time-out"
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        return failed[0]
    if status != 0:
        return f"exit status {status}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return "pass"


def bench(rtl_dir, name, run_name, work, simulator, threads, period_ns):
    """Runs one bench run in Verilator and in the four-state simulator; returns both outcomes"""
    work.mkdir(parents=True, exist_ok=True)
    sources = [f"+incdir+{ROOT / 'tb'}"] + [str(Path(rtl_dir) / Path(path).name) for path in RTL] + [
        str(ROOT / path) for path in BENCH]
    plusargs = [f"+test={run_name}", "+seed=1", f"+period_ns={period_ns}"]

    binary = work / "verilator" / "tb"
    status = run(["verilator", "--binary", "--timing", "-j", str(threads), "--output-split", "20000",
                  "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "carnation_cp_tb",
                  "-Mdir", str(work / "verilator"), "-o", "tb", *sources], work / "verilator_build.log", 1800)
    if status != 0 or not binary.is_file():
        fail(f"Verilator build of the {name} design failed, see {work / 'verilator_build.log'}")
    log = work / f"verilator_{run_name}.log"
    outcomes = {"verilator": bench_outcome(log, run([str(binary), *plusargs], log, 600))}

    files = work / "files.f"
    files.write_text("\n".join(sources) + "\n")
    words = [word.format(files=files, top="carnation_cp_tb") for word in shlex.split(simulator)]
    log = work / f"four_state_{run_name}.log"
    outcomes["four-state"] = bench_outcome(log, run(words + plusargs, log, 600))
    return outcomes


def answer_with_run(survivor, patch, work, args):
    mutant_rtl = mutated_copy(patch, work / "mutant")
    problems = []
    # The run must catch the mutant at each grade's core period
    for period in args.core_periods:
        original = bench(ROOT / "rtl", "original", survivor.run, work / f"original_{period}", args.simulator,
                         args.threads, period)
        mutant = bench(mutant_rtl, "mutated", survivor.run, work / f"mutant_{period}", args.simulator,
                       args.threads, period)
        for simulator in original:
            print(f"  {period} ns {simulator:<10} original: {original[simulator]}")
            print(f"  {period} ns {simulator:<10} mutant:   {mutant[simulator]}")
        problems += [f"run {survivor.run} does not pass on the original RTL in {simulator} at {period} ns"
                     for simulator, outcome in original.items() if outcome != "pass"]
        problems += [f"run {survivor.run} passes on the mutant in {simulator} at {period} ns"
                     for simulator, outcome in mutant.items() if outcome == "pass"]
    periods = " and ".join(f"{period} ns" for period in args.core_periods)
    return problems, f"caught by run {survivor.run} at {periods}"


# Lockstep of the two queues

def lockstep(sources, work, args):
    """Runs the lockstep check on the register-file queue in sources; returns its exit status and last verdict"""
    work.mkdir(parents=True, exist_ok=True)
    log = work / "check.log"
    status = run([sys.executable, str(CHECKS / "queue_lockstep.py"), "--simulator", args.lockstep_simulator,
                  "--work", str(work / "work"), "--queue-sources", str(sources)], log, 3600)
    verdicts = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("queue_lockstep: ")]
    return status, verdicts[-1] if verdicts else f"no verdict, see {log}"


def answer_with_lockstep(survivor, patch, work, args):
    if not args.lockstep_simulator:
        fail("the lockstep answer needs --lockstep-simulator")
    mutant_rtl = mutated_copy(patch, work / "mutant")
    outside = [str(path) for path in changed_files(mutant_rtl) if path.parts[0] != "rfq"]
    if outside:
        return [f"the patch changes {', '.join(outside)}, which the lockstep check does not read"], ""

    problems = []
    status, verdict = lockstep(ROOT / "rtl" / "rfq", work / "original", args)
    print(f"  original: {verdict}")
    if status != 0 or not verdict.startswith("queue_lockstep: pass"):
        problems.append("the lockstep check does not pass on the design")

    # Only a mismatch of the outputs counts as caught. A failed build, a
    # time-out or missing traffic is a failed answer.
    status, verdict = lockstep(mutant_rtl / "rfq", work / "mutant_check", args)
    print(f"  mutant:   {verdict}")
    if status == 0:
        problems.append("the lockstep check passes on the mutant")
    elif not re.match(r"queue_lockstep: FAIL seed \d+: \d+ mismatches", verdict):
        problems.append(f"the lockstep check fails on the mutant without a mismatch, see {work / 'mutant_check'}")
    return problems, "caught by the lockstep of the flop and register-file queues"


# Designs for the proofs

def source(path, rtl_dir):
    """A survivor's file in the design or mutant under rtl_dir; models outside rtl/ are read as they are"""
    parts = Path(path).parts
    return Path(rtl_dir).joinpath(*parts[1:]) if parts[0] == "rtl" else ROOT / path


def read_design(survivor, rtl_dir, libraries):
    """Yosys commands that read and flatten the survivor's top, with held inputs tied and cut units as ports"""
    boxes = [f"{unit}*" for unit in survivor.cut]
    lines = [f"read_liberty -lib {library}" for library in libraries]
    defines = "".join(f"-D {name} " for name in survivor.defines)
    lines.append("read_slang --top {} --keep-hierarchy --single-unit --ignore-assertions {}{}".format(
        survivor.top, defines, " ".join(str(source(path, rtl_dir)) for path in survivor.files)))
    lines.append(f"hierarchy -top {survivor.top}")
    if boxes:
        lines.append("blackbox " + " ".join(boxes))
    lines += ["proc", "flatten", "delete t:$scopeinfo", "opt_expr -mux_undef -mux_bool", "opt_clean",
              "memory -nomap", "memory_map", "opt -fast"]
    for name, value in survivor.held.items():
        lines += [f"delete -port w:{name}", f"connect -set {name} 1'b{value}"]

    # Cut units and macros: inputs become outputs, outputs free inputs shared by name
    if boxes:
        lines.append("expose -evert " + " ".join(f"t:{box}" for box in boxes + [f"{m}*" for m in MACROS]))
        lines.append(f"hierarchy -top {survivor.top} -purge_lib")

    # Reads past the end of an array are never used, so a fixed 0 serves
    lines.append("setundef -undriven -zero")
    return lines


def answer_with_equivalence(survivor, patch, work, args):
    mutant_rtl = mutated_copy(patch, work / "mutant")
    work = work.resolve()
    netlists = {}
    for name, rtl_dir in (("golden", ROOT / "rtl"), ("candidate", mutant_rtl)):
        netlists[name] = work / f"{name}.v"
        yosys(work / f"{name}.ys", read_design(survivor, rtl_dir, args.cells + args.macros) + [
            "techmap", "opt -fast", "opt_expr -mux_undef", "opt_clean",
            f"write_verilog -noattr -noexpr {netlists[name]}"])
    fields = {
        "golden": netlists["golden"], "candidate": netlists["candidate"], "top": survivor.top,
        "folder": work / "proof", "clocks": ",".join(survivor.clocks),
        "resets": ",".join(f"{name}={value}" for name, value in survivor.resets.items()),
        "held": ",".join(f"{name}={value}" for name, value in survivor.held.items()),
        "reset_cycles": RESET_CYCLES, "liberty": " ".join(args.cells + args.macros),
    }
    words = [word.format(**fields) for word in shlex.split(args.equivalence)]
    start = time.monotonic()
    status = run(words, work / "proof.log", args.proof_timeout)
    verdicts = [line.split("Verdict:")[-1].strip() for line in
                (work / "proof.log").read_text(errors="replace").splitlines() if "Verdict:" in line]
    print(f"  {verdicts[-1] if verdicts else 'no verdict'} ({time.monotonic() - start:.0f} s)")
    if status != 0:
        reason = "ran past its time-out" if status is None else f"ended with exit status {status}"
        return [f"equivalence of {survivor.top} {reason}, see {work / 'proof.log'}"], ""
    return [], f"equivalent to the design at {survivor.top} from a reset"


# Proof by induction over both designs, from a lemma proved on the design
#
# Both clocks are free inputs of every step (clk2fflogic), so their edges come
# in any order. Every register starts at 0 and the resets are free inputs.

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def formula(text):
    """g.NAME and m.NAME of a survivor's formula as the wrapper's wires"""
    return re.sub(r"\b([gm])\.([\w.\[\]]+)", lambda match: escaped(f"{match[1]}_{match[2]}"), text)


def signals(text, prefix):
    return sorted(set(re.findall(rf"\b{prefix}\.([\w.\[\]]+)", text)))


def ports(design_json, module):
    table = json.loads(design_json.read_text())["modules"][module]["ports"]
    return [(name, len(port["bits"]), port["direction"]) for name, port in table.items()]


def wrapper(name, instances, port_list, body, declarations=()):
    """A module that drives every instance from the same inputs and names their outputs PREFIX_NAME"""
    inputs = [(port, width) for port, width, direction in port_list if direction == "input"]
    outputs = [(port, width) for port, width, direction in port_list if direction == "output"]
    vector = lambda width: f"[{width - 1}:0] " if width > 1 else ""
    lines = [f"module {name}({', '.join(escaped(port) for port, _ in inputs)});"]
    lines += [f"  input wire {vector(width)}{escaped(port)};" for port, width in inputs]
    for prefix, module in instances:
        lines += [f"  wire {vector(width)}{escaped(prefix + '_' + port)};" for port, width in outputs]
        connections = [f".{escaped(port)}({escaped(port)})" for port, _ in inputs]
        connections += [f".{escaped(port)}({escaped(prefix + '_' + port)})" for port, _ in outputs]
        lines.append(f"  {module} {prefix} ({', '.join(connections)});")
    lines += [f"  {line}" for line in declarations]
    lines += ["  always @* begin"] + [f"    {line}" for line in body] + ["  end", "endmodule"]
    return "\n".join(lines) + "\n"


# Interface rules for a lemma that holds only in what the neighbours may do.
# The clocks stay free inputs of every step, and these assumptions only bound
# them. An edge at a step samples the inputs of the step before it.

def environment():
    """Declarations and assumptions of the environment, for a wrapper around the design as g"""
    declarations = [
        "reg started, fabric_clk_before, core_clk_before, core_reset_before, fabric_reset_before, in_reset_before;",
        "reg [2:0] core_edges, core_reset_fabric_edges, core_reset_core_edges, fabric_reset_edges;",
        "wire fabric_edge = fabric_clk && !fabric_clk_before;",
        "wire core_edge = core_clk && !core_clk_before;",
        "wire [3:0] core_edges_now = core_edges + core_edge;",
        "wire [3:0] core_reset_fabric_now = core_reset_fabric_edges + (fabric_edge && !core_reset_before);",
        "wire [3:0] core_reset_core_now = core_reset_core_edges + (core_edge && !core_reset_before);",
        "wire [3:0] fabric_reset_now = fabric_reset_edges + (fabric_edge && !fabric_reset_before);",
        "wire in_reset = !core_rst_n || !fabric_rst_n || !g_pwr_sw_rst_n;",
        "function [2:0] capped(input [3:0] count);",
        "  capped = count > 4'd7 ? 3'd7 : count[2:0];",
        "endfunction",
        "always @($global_clock) begin",
        "  started <= 1'b1;",
        "  fabric_clk_before <= fabric_clk;",
        "  core_clk_before <= core_clk;",
        "  core_reset_before <= core_rst_n;",
        "  fabric_reset_before <= fabric_rst_n;",
        "  in_reset_before <= in_reset;",
        "  core_edges <= fabric_edge ? 3'd0 : capped(core_edges_now);",
        "  core_reset_fabric_edges <= core_rst_n ? 3'd0 : capped(core_reset_fabric_now);",
        "  core_reset_core_edges <= core_rst_n ? 3'd0 : capped(core_reset_core_now);",
        "  fabric_reset_edges <= fabric_rst_n ? 3'd0 : capped(fabric_reset_now);",
        "end",
    ]

    # Both resets from the first step, each held for its shortest length,
    # both clocks running in any reset and core_clk no faster than its limit.
    # Outside a reset core_clk may stop, as in a time-out.
    body = [
        "if (!started) assume(!core_rst_n && !fabric_rst_n);",
        f"if (started && core_rst_n && !core_reset_before) assume(core_reset_fabric_now >= {CORE_RESET_FABRIC_EDGES} "
        f"&& core_reset_core_now >= {CORE_RESET_CORE_EDGES});",
        f"if (started && fabric_rst_n && !fabric_reset_before) assume(fabric_reset_now >= {FABRIC_RESET_EDGES});",
        f"if (fabric_edge) assume(core_edges_now <= {CORE_EDGES_PER_FABRIC});",
        "if (fabric_edge && in_reset_before) assume(core_edges_now >= 1);",
    ]
    return declarations, body


def answer_with_induction(survivor, patch, work, args):
    mutant_rtl = mutated_copy(patch, work / "mutant")
    work = work.resolve()
    designs = {"gold": ROOT / "rtl", "gate": mutant_rtl}
    for name, rtl_dir in designs.items():
        libraries = args.macros
        lines = [f"read_verilog -sv {CELL_MODELS}", "proc"] + read_design(survivor, rtl_dir, libraries)
        yosys(work / f"{name}.ys", lines + [f"rename {survivor.top} {name}", f"write_rtlil {work / name}.il"])

    # Lemma: the design alone, property checking by IC3
    names = signals(survivor.lemma, "g")
    if survivor.lemma:
        yosys(work / "lemma_design.ys", [f"read_rtlil {work}/gold.il",
                                         "expose " + " ".join(f"w:{name}" for name in names),
                                         f"write_rtlil {work}/lemma_design.il", f"write_json {work}/lemma_design.json"])
        declarations, assumptions = environment() if survivor.interface else ([], [])
        text = wrapper("lemma_check", [("g", "gold")], ports(work / "lemma_design.json", "gold"),
                       assumptions + [f"assert({formula(survivor.lemma)});"], declarations)
        (work / "lemma_check.v").write_text(text)
        yosys(work / "lemma.ys", [f"read_rtlil {work}/lemma_design.il", f"read_verilog -formal {work}/lemma_check.v",
                                  "hierarchy -top lemma_check", "proc", "flatten", "clk2fflogic", "opt -fast",
                                  "techmap", "opt -fast", "dffunmap", "setundef -undriven -zero",
                                  "setundef -init -zero", "aigmap", "opt_clean",
                                  f"write_aiger -zinit {work}/lemma.aig"])
        start = time.monotonic()
        fold = "fold; strash; " if survivor.interface else ""
        status = run(["yosys-abc", "-c", f"read_aiger {work}/lemma.aig; {fold}&get; &scl; &put; print_stats; "
                      f"pdr -T {args.proof_timeout}; inv_print"], work / "lemma_proof.log", args.proof_timeout + 60)
        lemma_log = (work / "lemma_proof.log").read_text(errors="replace")
        proved = status == 0 and "Property proved." in lemma_log
        print(f"  lemma on the design: {'proved' if proved else 'not proved'} ({time.monotonic() - start:.0f} s)")
        if not proved:
            return [f"lemma not proved, see {work / 'lemma_proof.log'}"], ""

    # Both designs: every output and register alike but the differing ones,
    # by induction over one step, with the lemma assumed of the design
    for name in designs:
        yosys(work / f"{name}_exposed.ys", [
            f"read_rtlil {work}/{name}.il",
            "expose -dff w:* " + " ".join(f"w:{register} %d" for register in survivor.differing)]
            + (["expose " + " ".join(f"w:{signal}" for signal in survivor.differing + names)]
               if survivor.differing + names else [])
            + [f"write_rtlil {work}/{name}_exposed.il", f"write_json {work}/{name}_exposed.json"])
    port_list = ports(work / "gold_exposed.json", "gold")
    # Yosys may list the exposed registers in another order, and the wrapper
    # connects them by name
    if sorted(port_list) != sorted(ports(work / "gate_exposed.json", "gate")):
        return ["the two designs do not have the same ports once their registers are exposed"], ""
    outputs = [port for port, _, direction in port_list if direction == "output" and port not in survivor.differing]
    body = [f"assume({formula(survivor.lemma)});"] if survivor.lemma else []
    body += [f"assert({formula(survivor.relation)});"] if survivor.relation else []
    body += [f"assert({escaped('g_' + port)} == {escaped('m_' + port)});" for port in outputs]
    text = wrapper("alike", [("g", "gold"), ("m", "gate")], port_list, body)
    (work / "alike.v").write_text(text)
    start = time.monotonic()
    log, status = yosys(work / "alike.ys", [f"read_rtlil {work}/gold_exposed.il", f"read_rtlil {work}/gate_exposed.il",
                                    f"read_verilog -formal {work}/alike.v", "hierarchy -top alike", "proc",
                                    "flatten", "clk2fflogic", "opt -fast", "setundef -undriven -zero",
                                    f"sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 4 "
                                    f"-timeout {args.proof_timeout} -verify"], args.proof_timeout + 600, judged=True)
    proved = status == 0 and "Induction step proven: SUCCESS!" in log.read_text(errors="replace")
    print(f"  {len(outputs)} outputs and registers alike by induction: {'proved' if proved else 'not proved'} "
          f"({time.monotonic() - start:.0f} s)")
    if not proved:
        return [f"induction over both designs failed, see {log}"], ""
    held = ", ".join(f"{name} at {value}" for name, value in survivor.held.items())
    cut = f" with {len(survivor.cut)} units cut" if survivor.cut else ""
    return [], (f"equivalent to the design at {survivor.top}{cut}"
                f"{', ' + held if held else ''}{', under the interface rules' if survivor.interface else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("numbers", nargs="*", help="survivors to answer, by number or name; all by default")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="four-state simulator command with {files} and {top}")
    parser.add_argument("--equivalence", required=True,
                        help="equivalence command; each of its words may hold fields of a proof, such as {golden}")
    parser.add_argument("--cells", nargs="+", required=True, help="libraries of the kit cells that the RTL instances")
    parser.add_argument("--macros", nargs="+", required=True, help="libraries of the macros")
    parser.add_argument("--patch", type=Path, help="another mutation in place of the survivor's own")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--core-periods", nargs="+", required=True,
                        help="core periods in ns at which a bench run must catch its mutant")
    parser.add_argument("--proof-timeout", type=int, default=3600)
    parser.add_argument("--design", choices=sorted(DESIGNS), default="l",
                        help="the draw to answer: the L's, or the compact derivative's (rfq)")
    parser.add_argument("--lockstep-simulator", help="simulator command of the queue lockstep check")
    args = parser.parse_args()

    survivors, patches = DESIGNS[args.design]
    unknown = sorted(set(args.numbers) - {str(survivor.number) for survivor in survivors})
    if unknown:
        fail(f"no survivor named {unknown}")
    chosen = [survivor for survivor in survivors if not args.numbers or str(survivor.number) in args.numbers]
    if args.patch and len(chosen) != 1:
        fail("--patch needs exactly one survivor")
    answers = {"run": answer_with_run, "equivalence": answer_with_equivalence, "induction": answer_with_induction,
               "lockstep": answer_with_lockstep}

    problems = []
    for survivor in chosen:
        patch = args.patch.resolve() if args.patch else patches / f"{survivor.number}.patch"
        work = args.build / str(survivor.number)
        work.mkdir(parents=True, exist_ok=True)
        title = patch.read_text().splitlines()[0] if patch.is_file() else str(patch)
        print(f"{CHECK}: survivor {survivor.number}: {title}")
        found, summary = answers[survivor.answer](survivor, patch, work, args)
        problems += [f"survivor {survivor.number}: {problem}" for problem in found]
        if not found:
            print(f"{CHECK}: survivor {survivor.number} {summary}")

    if problems:
        fail("; ".join(problems))
    print(f"{CHECK}: PASS {len(chosen)} of {len(chosen)} survivors answered")


if __name__ == "__main__":
    main()
