#!/usr/bin/env python3
"""Run every testbench run named in the design description and time it."""

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="simulator command line, before the plusargs")
    parser.add_argument("--design", default="designs/vmu_top.json")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--period", default="1.25")
    parser.add_argument("--only", nargs="*", help="run only these plusargs entries")
    parser.add_argument("--extra", default="", help="plusargs added to every run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    if arguments.only:
        runs = [run for run in runs if run in arguments.only or run_name(run) in arguments.only]
    if not runs:
        print("no run selected")
        return 1

    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    failed = 0
    total = 0.0
    for plusargs in runs:
        name = run_name(plusargs)
        log = logs / f"{name.replace('=', '_').replace(',', '_')}.log"
        command = (shlex.split(arguments.command) + shlex.split(plusargs) + shlex.split(arguments.extra)
                   + [f"+period_ns={arguments.period}"])
        start = time.monotonic()
        with open(log, "w") as output:
            status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        total += seconds
        lines = log.read_text(errors="replace").splitlines()
        # the simulator's own closing report starts with '- ' and follows the bench's last line
        own = [line for line in lines if not line.startswith("- ")]
        passed = status == 0 and own and own[-1].strip() == "BENCH PASS"
        first = next((line for line in lines if line.startswith(("FAIL", "BENCH FAIL", "%Error"))), "")
        if not passed and not first:
            first = f"exit {status}, last line: {own[-1] if own else '(none)'}"
        print(f"{name:<22} {'PASS' if passed else 'FAIL'} {seconds:7.2f} s  {'' if passed else first}")
        for line in lines:
            if line.startswith("FIGURE"):
                print(f"{'':<22} {line}")
        failed += not passed
    print(f"{len(runs) - failed} passed, {failed} failed")
    print(f"all runs {total:.2f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
