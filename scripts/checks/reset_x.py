#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Judges the four-state reset run of the top from its log.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, help="file that holds the simulator's exit status")
    parser.add_argument("--name", default="reset_x")
    args = parser.parse_args()

    log = Path(args.log)
    status_file = Path(args.status)
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    status = status_file.read_text().strip() if status_file.exists() else "missing"

    summary = None
    problems = []
    for line in lines:
        found = re.search(r"RESET_X summary outputs=(\d+) samples=(\d+) unknown=(\d+)", line)
        if found:
            summary = tuple(map(int, found.groups()))
        elif "RESET_X" in line:
            print(f"  {line.strip()}")
        elif re.search(r"\berror\b", line, re.I):
            problems.append(line.strip())

    for line in problems[:20]:
        print(f"  {line}")
    if summary is None:
        reason = "time-out" if status == "124" else f"simulator status {status}"
        print(f"CHECK {args.name} FAIL the run ended without its summary ({reason}, {len(lines)} log lines)")
        return 1
    outputs, samples, unknown = summary
    good = unknown == 0 and samples > 0 and status == "0"
    verdict = "PASS" if good else "FAIL"
    print(f"CHECK {args.name} {verdict} {unknown} unknown of {samples * outputs} samples "
          f"({outputs} control outputs, {samples} cycles, simulator status {status})")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
