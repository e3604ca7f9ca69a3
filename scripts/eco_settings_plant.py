#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ROOT / "build/eco/src"
DESIGN = ROOT / "designs/fce_eco.json"
REGS = "rtl/fce_regs.sv"
MESSAGE = "frame_solver_ctrl changed at the edge before a current write or bypass"

# The host traffic of this run writes SOLVER_CTRL at random points of its frames, so a frame
# often takes two writes of different values, the second of them during the solve.
RUN = "+test=backpressure"

# PLANT
# The frame gate also opens on a SOLVER_CTRL write, so the copy takes the value of SOLVER_CTRL
# before the write, which differs from the frame's own once an earlier write in the frame changed it.
GATE = "  fce_clock_gate u_gate_frame (\n    .clk         (clk),\n    .enable      (frame_start),\n"
PLANT = ("gate_opens_on_write", REGS, GATE, GATE.replace("(frame_start)", "(frame_start | write_solver)"))

# The gate opens on a write that never comes, which no run can tell apart
HARMLESS = ("gate_opens_on_no_write", REGS, GATE, GATE.replace("(frame_start)", "(frame_start | (write_solver & 1'b0))"))


class CheckError(Exception):
    pass


def make_copy(folder):
    if not (SOURCES / REGS).exists():
        raise CheckError(f"{SOURCES} has no {REGS}; run make eco-src first")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(SOURCES / "rtl", folder / "rtl")
    shutil.copytree(SOURCES / "tb", folder / "tb")

    design = json.loads(DESIGN.read_text())
    prefix = "build/eco/src/"
    for group in (design["files"], design["bench"]["files"]):
        for index, name in enumerate(group):
            if not name.startswith(prefix):
                raise CheckError(f"{DESIGN} names {name} outside {prefix}")
            group[index] = str(folder / name[len(prefix):])
    design["bench"]["plusargs"] = [RUN]
    (folder / "design.json").write_text(json.dumps(design, indent=2))


def apply_plant(folder, plant):
    name, file, text, replacement = plant
    path = folder / file
    source = path.read_text()
    count = source.count(text)
    if count != 1:
        raise CheckError(f"plant {name}: its text occurs {count} times in {file}, not once")
    path.write_text(source.replace(text, replacement))


# A run that gives no verdict, or takes the whole timeout, has not been run
def run_bench(folder, jobs, timeout):
    command = [sys.executable, str(ROOT / "scripts/run_bench.py"), "--design", str(folder / "design.json"),
               "--jobs", str(jobs), "--out", str(folder / "bench"), "--timeout", str(timeout)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout + 900)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the bench in {folder} did not finish within {timeout + 900} s")
    lines = (result.stdout + result.stderr).splitlines()
    name = RUN.replace("+", "").replace(" ", ",")
    verdicts = [line for line in lines if re.match(rf"(PASS|FAIL) {re.escape(name)} [0-9.]+ s ", line)]
    if len(verdicts) != 1:
        tail = "\n".join(lines[-5:])
        raise CheckError(f"the bench did not run {RUN} in {folder}:\n{tail}")
    seconds = float(verdicts[0].split()[2])
    if seconds >= timeout:
        raise CheckError(f"{RUN} timed out after {seconds:.0f} s")
    log = folder / "bench" / f"{name}.log"
    if not log.exists():
        raise CheckError(f"{RUN} left no log at {log}")
    return verdicts[0].split()[0], log.read_text(errors="replace").splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/checks/fce_eco/settings_plant"))
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=120, help="seconds for the run, as run_bench.py allows")
    parser.add_argument("--harmless", action="store_true", help="plant a change that no run can tell apart instead")
    args = parser.parse_args()
    plant = HARMLESS if args.harmless else PLANT

    try:
        folder = Path(args.out) / plant[0]
        make_copy(folder)
        apply_plant(folder, plant)
        verdict, lines = run_bench(folder, args.jobs, args.timeout)
    except CheckError as error:
        print(f"SETTINGS PLANT FAIL: {error}")
        sys.exit(1)

    caught = [line for line in lines if "Assertion failed" in line and MESSAGE in line]
    if verdict == "FAIL" and caught:
        print(f"CAUGHT {plant[0]}: {caught[0].strip()}")
        print(f"SETTINGS PLANT PASS: {RUN} stopped on the frame settings assertion")
        return
    own = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    print(f"MISSED {plant[0]}: {RUN} gave {verdict} without the assertion's message, its last line: "
          f"{own[-1] if own else 'none'}")
    print(f"SETTINGS PLANT FAIL: the frame settings assertion did not stop {RUN}")
    sys.exit(1)


if __name__ == "__main__":
    main()
