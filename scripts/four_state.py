#!/usr/bin/env python3
"""Four-state reset run, in which no control output of nantucket may be unknown once the resets have acted."""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import kit_cells

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "four_state_tb.sv"
MACRO_MODELS = sorted((ROOT / "tb" / "ram").glob("*.v"))
CLEAR_CYCLES = 256
CLEAR_LIMIT = 4 * CLEAR_CYCLES


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="netlist to run in place of the RTL")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the RTL files")
    parser.add_argument("--work", help="folder for the models and the simulation (default: a temporary one)")
    args = parser.parse_args()

    work = Path(args.work or tempfile.mkdtemp(prefix="four_state_"))
    work.mkdir(parents=True, exist_ok=True)

    # Design files: the RTL with the kit's clock gate model, or a netlist with its cell models
    if args.netlist:
        design = [Path(args.netlist)] + kit_cells.write_models(Path(args.netlist).read_text(), work / "models")
    else:
        design = [ROOT / name for name in json.loads(Path(args.design).read_text())["files"]]
        design.append(kit_cells.ICG_MODEL)

    # The bench goes first so that its time scale holds for the files without one
    simulation = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(simulation), "-s", "four_state_tb", str(BENCH)]
    command += [str(path) for path in MACRO_MODELS + design]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print("FAIL")
        return 1
    run = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)

    figures = {}
    for line in run.stdout.splitlines():
        if line.startswith(("unknown ", "FIGURE ")):
            print(line)
        match = re.match(r"^FIGURE (\S+) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if "RUN END" not in run.stdout:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print("the simulation stopped before its end")
        print("FAIL")
        return 1

    # Verdict
    problems = []
    if figures["unknown_cycles"]:
        problems.append(f"a control output was unknown in {figures['unknown_cycles']} cycles")
    if not CLEAR_CYCLES <= figures["clear_cycles"] < CLEAR_LIMIT:
        problems.append(f"in_tready rose {figures['clear_cycles']} cycles after reset, not after the macro clear")
    if figures["beats_out"] == 0:
        problems.append("no beat left the east stream")
    if figures["ring_frames"] == 0:
        problems.append("no frame left the ring node")
    for problem in problems:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    # A check that cannot run fails
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, subprocess.CalledProcessError) as error:
        print(error)
        print("FAIL")
        sys.exit(1)
