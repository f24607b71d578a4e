#!/usr/bin/env python3
"""Write the worst paths of each mode, corner and path group from the sign-off's timing reports.

Reads TIMING/MODE/CORNER/setup.rpt and hold.rpt (the OpenSTA reports of 'signoff run') and prints,
for each report and path group, the worst paths with slack, start and end point, as a short
excerpt for a run's record. A report that is missing or has no path fails the script.
"""

import argparse
import re
import sys
from pathlib import Path


def paths(report):
    start = end = group = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split()[2]
        else:
            match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                yield group, float(match.group(1)), start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the sign-off's timing folder")
    parser.add_argument("--count", type=int, default=2, help="paths per report and path group")
    args = parser.parse_args()
    timing = Path(args.timing)
    modes = sorted(path for path in timing.iterdir() if path.is_dir())
    if not modes:
        print(f"no mode folders in {timing}", file=sys.stderr)
        return 1
    for mode in modes:
        for corner in sorted(path for path in mode.iterdir() if path.is_dir()):
            for check in ("setup", "hold"):
                report = corner / f"{check}.rpt"
                if not report.exists():
                    print(f"missing {report}", file=sys.stderr)
                    return 1
                groups = {}
                for group, slack, start, end in paths(report):
                    groups.setdefault(group, []).append((slack, start, end))
                if not groups:
                    print(f"no path in {report}", file=sys.stderr)
                    return 1
                print(f"{mode.name} {corner.name} {check}")
                for group in sorted(groups, key=lambda name: min(groups[name])[0]):
                    for slack, start, end in sorted(groups[group])[: args.count]:
                        print(f"  {slack:9.4f}  {group:<14} {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
