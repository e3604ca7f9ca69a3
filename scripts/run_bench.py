#!/usr/bin/env python3
"""Build the top-level testbench with Verilator and run every run of designs/fce.json."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]


def build(design, out, jobs):
    bench = design["bench"]
    files = [ROOT / f for f in design["files"] + bench["files"]]
    for path in files + KIT_MODELS:
        if not path.exists():
            sys.exit(f"run_bench: missing {path}")
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", bench["top"], "-DFUNCTIONAL", "-CFLAGS", "-O1", "--timescale", bench.get("timescale", "1ns/1ps"),
        "-j", str(jobs), "--Mdir", str(out / "obj"), "-o", "bench",
    ] + [str(p) for p in KIT_MODELS + files]
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"run_bench: Verilator build failed, see {log}")
    return out / "obj" / "bench"


def run(binary, plusargs, period_ns, out, timeout):
    name = plusargs.replace("+", "").replace(" ", ",") or "default"
    log = out / f"{name}.log"
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    # Verilator's closing report follows the bench's own last line
    own = [line.strip() for line in lines if not line.startswith("- ")]
    last = own[-1] if own else ""
    failed = any("BENCH FAIL" in line or "%Error" in line for line in lines)
    passed = code == 0 and last == "BENCH PASS" and not failed
    return name, passed, seconds, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "designs/fce.json"))
    parser.add_argument("--out", default=str(ROOT / "build/tb"))
    parser.add_argument("--only", help="run only the runs whose plusargs contain this text")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = build(design, out, args.jobs)
    period_ns = design["clocks"][0]["period_ns"]

    results = []
    for plusargs in design["bench"]["plusargs"]:
        if args.only and args.only not in plusargs:
            continue
        results.append(run(binary, plusargs, period_ns, out, args.timeout))

    if not results:
        sys.exit("run_bench: no run selected")
    for name, passed, seconds, log in results:
        print(f"{'PASS' if passed else 'FAIL'} {name} {seconds:.1f} s {log}")
    passed = sum(1 for result in results if result[1])
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
