#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ROOT / "build/meco/src"
DESIGN = ROOT / "designs/fce_meco.json"
REGS = "rtl/fce_regs.sv"

# PLANTS
# Each is one hand-written change to the late flag of fce_meco: name, file, text, replacement.
PLANTS = [
    ("never_set", REGS,
     "      late <= 1'b1;\n",
     "      late <= late;\n"),
    ("never_cleared", REGS,
     "end else if (state == EXECUTE && status_write && req_wdata[4]) begin",
     "end else if (1'b0) begin"),
    ("set_at_bound", REGS,
     "end else if (latency_valid && latency > LATENCY_BOUND) begin",
     "end else if (latency_valid && latency >= LATENCY_BOUND) begin"),
    ("set_without_load", REGS,
     "end else if (latency_valid && latency > LATENCY_BOUND) begin",
     "end else if (latency > LATENCY_BOUND) begin"),
    ("cleared_without_bit4", REGS,
     "end else if (state == EXECUTE && status_write && req_wdata[4]) begin",
     "end else if (state == EXECUTE && status_write) begin"),
    ("clear_wins", REGS,
     "end else if (latency_valid && latency > LATENCY_BOUND) begin",
     "end else if (latency_valid && latency > LATENCY_BOUND && !(state == EXECUTE && status_write && req_wdata[4])) begin"),
    ("write_refused", REGS,
     "resp_err <= refused & ~status_write;",
     "resp_err <= refused;"),
    ("reads_zero", REGS,
     "{discarded, framing_errors, frames, 3'd0, late, busy, phase}",
     "{discarded, framing_errors, frames, 3'd0, 1'b0, busy, phase}"),
]

# The same bound written in hex, which no run can tell apart
HARMLESS = ("bound_in_hex", REGS,
            "localparam logic [11:0] LATENCY_BOUND = 12'd1600;",
            "localparam logic [11:0] LATENCY_BOUND = 12'h640;")


class CheckError(Exception):
    pass


def make_copy(folder):
    if not (SOURCES / REGS).exists():
        raise CheckError(f"{SOURCES} has no {REGS}; run make meco-src first")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(SOURCES / "rtl", folder / "rtl")
    shutil.copytree(SOURCES / "tb", folder / "tb")

    design = json.loads(DESIGN.read_text())
    prefix = "build/meco/src/"
    for group in (design["files"], design["bench"]["files"]):
        for index, name in enumerate(group):
            if not name.startswith(prefix):
                raise CheckError(f"{DESIGN} names {name} outside {prefix}")
            group[index] = str(folder / name[len(prefix):])
    (folder / "design.json").write_text(json.dumps(design, indent=2))


def apply_plant(folder, plant):
    name, file, text, replacement = plant
    path = folder / file
    source = path.read_text()
    count = source.count(text)
    if count != 1:
        raise CheckError(f"plant {name}: its text occurs {count} times in {file}, not once")
    path.write_text(source.replace(text, replacement))


# The bench counts as run only when every run has given its verdict.
def run_bench(folder, jobs):
    command = [sys.executable, str(ROOT / "scripts/run_bench.py"), "--design", str(folder / "design.json"),
               "--jobs", str(jobs), "--out", str(folder / "bench")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    verdicts = [line.split()[:2] for line in lines if line.startswith(("PASS ", "FAIL "))]
    summary = [line for line in lines if line.endswith(" failed") and " passed, " in line]
    expected = len(json.loads((folder / "design.json").read_text())["bench"]["plusargs"])
    if not summary or len(verdicts) != expected:
        tail = "\n".join(lines[-5:])
        raise CheckError(f"the bench did not run in {folder}:\n{tail}")
    return [run for verdict, run in verdicts if verdict == "FAIL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/checks/fce_meco/late_plant"))
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_THREADS", "4")))
    parser.add_argument("--harmless", action="store_true", help="add a plant that changes nothing observable")
    parser.add_argument("--only", nargs="+", help="run only these plants")
    args = parser.parse_args()
    out = Path(args.out)
    plants = PLANTS + ([HARMLESS] if args.harmless else [])
    if args.only:
        unknown = set(args.only) - {plant[0] for plant in plants}
        if unknown:
            print(f"LATE PLANT FAIL: no plant named {', '.join(sorted(unknown))}")
            sys.exit(1)
        plants = [plant for plant in plants if plant[0] in args.only]

    try:
        # UNMODIFIED COPY
        folder = out / "unmodified"
        make_copy(folder)
        failed = run_bench(folder, args.jobs)
        if failed:
            raise CheckError(f"the unmodified copy fails {', '.join(failed)}")
        print("PASS unmodified: every run passes")

        # PLANTED COPIES
        missed = []
        for plant in plants:
            folder = out / plant[0]
            make_copy(folder)
            apply_plant(folder, plant)
            failed = run_bench(folder, args.jobs)
            if failed:
                print(f"CAUGHT {plant[0]}: {', '.join(failed)}")
            else:
                print(f"MISSED {plant[0]}: every run passes")
                missed.append(plant[0])
    except CheckError as error:
        print(f"LATE PLANT FAIL: {error}")
        sys.exit(1)

    if missed:
        print(f"LATE PLANT FAIL: {len(missed)} of {len(plants)} plants not caught ({', '.join(missed)})")
        sys.exit(1)
    print(f"LATE PLANT PASS: {len(plants)} of {len(plants)} plants caught, the unmodified copy passes")


if __name__ == "__main__":
    main()
