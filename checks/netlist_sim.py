"""Simulation of the final netlist for the checks: cell models, file list and the simulator run"""

import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent


def fail(check, message):
    print(f"{check}: FAIL {message}")
    sys.exit(1)


def need(check, path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(check, f"missing input {path}")
    return path


def kit_netlist(check, netlist, out, edit=None):
    """Copy of the netlist on the kit's RVT models, with a check's own edit if it has one.

    The kit models its cells in RVT alone, so every LVT and SLVT cell is
    simulated as the RVT cell of the same name and function.
    """
    text = need(check, netlist).read_text()
    if not re.search(r"^module carnation_cp\b", text, re.M):
        fail(check, f"no module carnation_cp in {netlist}")
    mapped, count = re.subn(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    if count == 0:
        fail(check, f"no kit cells in {netlist}")
    out.write_text(edit(mapped) if edit else mapped)
    return out


def file_list(check, work, netlist, models, bench, extra=(), edit=None):
    """Cell models, SRAM models, the netlist, the bench and any generated modules, in that order"""
    work.mkdir(parents=True, exist_ok=True)
    cells = [need(check, model) for model in models]
    if not cells:
        fail(check, "no cell models given")
    srams = sorted((ROOT / "tb" / "sram").glob("*.sv"))
    if not srams:
        fail(check, "no SRAM models under tb/sram")
    mapped = kit_netlist(check, netlist, work / "netlist_rvt.v", edit)
    files = work / "files.f"
    files.write_text("\n".join(str(path) for path in [*cells, *srams, mapped, need(check, bench), *extra]) + "\n")
    return files


def simulate(check, command, files, top, plusargs, log, timeout_s):
    """Runs the simulator command of the make include, with its {files} and {top} filled in"""
    words = [word.format(files=files, top=top) for word in shlex.split(command)]
    if not words:
        fail(check, "no simulator command given")
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(words + list(plusargs), stdout=out, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        fail(check, f"simulation ran over {timeout_s} s, see {log}")
    except OSError as error:
        fail(check, f"simulator did not start: {error}")
    elapsed = time.monotonic() - start
    lines = Path(log).read_text(errors="replace").splitlines()
    return result.returncode, lines, elapsed
