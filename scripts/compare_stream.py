#!/usr/bin/env python3
"""Compare the estimate stream of the workload run with the previous revision's record."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^STREAM\s+(\d+)\s+(\d+)\s+(\d+)\s+([0-9a-fA-F]{8})\s*$")


def read_stream(path):
    words = []
    for number, text in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if not text.startswith("STREAM"):
            continue
        match = LINE.match(text)
        if not match:
            sys.exit(f"compare_stream: {path}:{number}: unparsed line: {text!r}")
        frame, word, cycle, data = match.groups()
        words.append((int(frame), int(word), int(cycle), data.lower()))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the workload run")
    parser.add_argument("record", help="record of the previous revision")
    parser.add_argument("--write", action="store_true", help="write the record from this log")
    args = parser.parse_args()

    words = read_stream(args.log)
    if not words:
        sys.exit(f"compare_stream: no STREAM line in {args.log}")
    frames = len({word[0] for word in words})
    if len(words) != 53 * frames:
        sys.exit(f"compare_stream: {len(words)} words in {frames} frames, expected {53 * frames}")

    if args.write:
        lines = ["# estimate stream of the workload run: frame, word, cycles after the frame's 64th sample, data"]
        lines += [f"{f} {w} {c} {d}" for f, w, c, d in words]
        Path(args.record).write_text("\n".join(lines) + "\n")
        print(f"recorded {len(words)} words of {frames} frames in {args.record}")
        return

    previous = []
    for text in Path(args.record).read_text().splitlines():
        if text.startswith("#") or not text.strip():
            continue
        frame, word, cycle, data = text.split()
        previous.append((int(frame), int(word), int(cycle), data))
    differences = [(a, b) for a, b in zip(words, previous) if a != b]
    if len(words) != len(previous):
        print(f"compare_stream: {len(words)} words now, {len(previous)} in the record")
    for now, before in differences[:10]:
        print(f"differs: now {now}, record {before}")
    if differences or len(words) != len(previous):
        print(f"STREAM DIFFERS: {len(differences)} of {len(previous)} words")
        sys.exit(1)
    print(f"STREAM IDENTICAL: {len(words)} words of {frames} frames, cycle for cycle")


if __name__ == "__main__":
    main()
