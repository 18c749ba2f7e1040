#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner from a sign-off run's timing reports.

usage: worst_paths.py SIGNOFF_OUT_FOLDER
"""
import pathlib
import re
import sys


def paths(report):
    block = []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        block.append(line)
    if block:
        yield block


def worst(report):
    found = None
    for block in paths(report):
        text = "\n".join(block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
        start = re.search(r"^Startpoint: (\S+)", text, re.M)
        end = re.search(r"^Endpoint: (\S+)", text, re.M)
        if not (slack and start and end):
            continue
        entry = (float(slack.group(1)), start.group(1), end.group(1))
        if found is None or entry[0] < found[0]:
            found = entry
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    timing = pathlib.Path(sys.argv[1]) / "timing"
    if not timing.is_dir():
        sys.exit(f"worst_paths: {timing} not found")
    failed = 0
    print(f"{'mode':6} {'corner':6} {'check':5} {'slack ns':>9}  startpoint -> endpoint")
    for mode in sorted(p.name for p in timing.iterdir() if p.is_dir()):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                entry = worst(report) if report.is_file() else None
                if entry is None:
                    print(f"{mode:6} {corner:6} {check:5} {'missing':>9}  {report}")
                    failed = 1
                    continue
                print(f"{mode:6} {corner:6} {check:5} {entry[0]:9.4f}  {entry[1]} -> {entry[2]}")
    sys.exit(failed)


if __name__ == "__main__":
    main()
