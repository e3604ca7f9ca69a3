#!/usr/bin/env python3
"""Holds the grade's named path classes to their setup floors."""
import argparse
import re
import sys

# Every loop stage keeps 0.2 ns at sign-off, and S4 the 0.6 ns that the
# threshold compare of a later revision needs. The classes found short at
# 6.666 ns keep the same 0.2 ns floor.
FLOORS = {
    "S1 lane product": 0.2,
    "S2 slice reduction": 0.2,
    "S3 solver sum": 0.2,
    "S4 shift, clamp, broadcast": 0.6,
    "S4 from frame settings": 0.2,
    "SRAM read capture": 0.2,
    "bank read capture": 0.2,
    "meas_valid to frame gate": 0.2,
    "step_first to lane gates": 0.2,
}


def read_classes(path):
    classes = {}
    section = False
    with open(path) as table:
        for line in table:
            line = line.rstrip("\n")
            if line.startswith("Worst path of each named class"):
                section = True
                continue
            if not section or not line.strip() or line.startswith("class "):
                continue
            match = re.match(r"^(.+?)\s+(-?\d+\.\d+)\s+(\S+ -> \S+)$", line)
            if not match:
                raise ValueError(f"unparsed line in {path}: '{line}'")
            classes[match.group(1)] = (float(match.group(2)), match.group(3))
    if not section:
        raise ValueError(f"{path} has no section of named classes")
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="the output of scripts/class_slack.tcl")
    args = parser.parse_args()
    try:
        classes = read_classes(args.table)
    except (OSError, ValueError) as error:
        print(f"grade_classes: {error}")
        print("GRADE CLASSES FAIL")
        return 1

    failures = 0
    print(f"{'class':28s} {'slack_ns':>9s} {'floor_ns':>9s}  verdict  path")
    for name, floor in FLOORS.items():
        if name not in classes:
            print(f"{name:28s} {'missing':>9s} {floor:9.3f}  FAIL")
            failures += 1
            continue
        slack, path = classes[name]
        verdict = "ok" if slack >= floor else "FAIL"
        failures += verdict == "FAIL"
        print(f"{name:28s} {slack:9.3f} {floor:9.3f}  {verdict:7s}  {path}")
    print("GRADE CLASSES PASS" if failures == 0 else f"GRADE CLASSES FAIL: {failures} below their floors")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
