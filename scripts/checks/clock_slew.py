#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_report(path):
    if not path.exists():
        raise Unreadable(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise Unreadable(f"{path} ends before the timing session did")
    report = {"clocks": {}, "nets": {}, "pins": []}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if words[0] == "clock":
                report["clocks"][words[1]] = words[3] == "1"
            elif words[0] == "net":
                report["nets"][words[1]] = {"pins": int(words[3]), "annotated": words[5] == "1"}
            elif words[0] == "pin":
                net, pin, cell = words[1:4]
                rise, fall, limit = (float(word) for word in words[4:7])
                report["pins"].append({"net": net, "pin": pin, "cell": cell, "slew": max(rise, fall), "limit": limit})
            elif len(words) == 2:
                report[words[0]] = words[1]
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: unread line {line!r}")
    for key in ("level", "corner", "mode", "clock_nets", "timer_clock_nets"):
        if key not in report:
            raise Unreadable(f"{path} has no {key}")
    return report


def session_faults(report, options):
    faults = []
    if (report["corner"], report["mode"]) != ("SS", "func"):
        faults.append(f"session is {report['mode']} at {report['corner']}, not func at SS")
    if not report["clocks"]:
        faults.append("no clocks")
    ideal = [name for name, propagated in report["clocks"].items() if not propagated]
    if ideal:
        faults.append(f"clocks not propagated: {' '.join(ideal)}")
    if not report["nets"] or not report["pins"]:
        faults.append("no clock net found")
    if len(report["nets"]) != int(report["clock_nets"]):
        faults.append(f"{len(report['nets'])} clock nets reported of {report['clock_nets']} found")

    # every net that the timer counts in the clock network must have been walked
    if int(report["timer_clock_nets"]) > len(report["nets"]):
        faults.append(f"the timer lists {report['timer_clock_nets']} clock nets, {len(report['nets'])} were measured")

    unannotated = [name for name, net in report["nets"].items() if not net["annotated"]]
    if unannotated:
        faults.append(f"{len(unannotated)} clock nets without parasitics, first {' '.join(unannotated[:3])}")
    missing = set(options.clocks) - set(report["clocks"])
    if missing:
        faults.append(f"clocks not defined: {' '.join(sorted(missing))}")
    return faults


def judge(options):
    try:
        report = read_report(Path(options.run) / "clock_slew.rpt")
    except Unreadable as error:
        print(f"CHECK {options.name} FAIL {error}")
        return 1
    faults = session_faults(report, options)
    pins = report["pins"]
    if not pins:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"CHECK {options.name} FAIL session unusable")
        return 1

    over = [pin for pin in pins if pin["slew"] > pin["limit"]]
    over_target = [pin for pin in pins if pin["slew"] > options.target]
    worst = max(pins, key=lambda pin: pin["slew"])
    limits = sorted({pin["limit"] for pin in pins})
    print(f"{len(report['nets'])} clock nets with {len(pins)} pins at SS, limit {' '.join(f'{value:g}' for value in limits)} ps")
    print(f"worst {worst['slew']:.1f} ps at {worst['pin']} ({worst['cell']}) on net {worst['net']}")
    print(f"over the limit: {len(over)} pins on {len({pin['net'] for pin in over})} nets")
    print(f"over {options.target:g} ps: {len(over_target)} pins on {len({pin['net'] for pin in over_target})} nets")

    # worst nets, each by its slowest pin
    slowest = {}
    for pin in pins:
        if pin["net"] not in slowest or pin["slew"] > slowest[pin["net"]]["slew"]:
            slowest[pin["net"]] = pin
    ranked = sorted(slowest.values(), key=lambda pin: -pin["slew"])[:options.count]
    print(f"{'ps':>7}  {'pins':>5}  {'net':<40} slowest pin")
    for pin in ranked:
        print(f"{pin['slew']:>7.1f}  {report['nets'][pin['net']]['pins']:>5}  {pin['net']:<40} {pin['pin']} ({pin['cell']})")

    for pin in sorted(over, key=lambda pin: -pin["slew"])[:options.count]:
        faults.append(f"{pin['pin']} ({pin['cell']}) on {pin['net']} at {pin['slew']:.1f} ps over {pin['limit']:g} ps")
    if len(over) > options.count:
        faults.append(f"{len(over) - options.count} more pins over the limit")
    for fault in faults:
        print(f"FAIL {fault}")
    figure = (f"worst clock-net transition {worst['slew']:.1f} ps, {len(over)} pins over the limit, "
              f"{len(over_target)} over {options.target:g} ps")
    print(f"CHECK {options.name} {'FAIL' if faults else 'PASS'} {figure}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Judges the clock-net transitions of a level at SS.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--run", required=True, help="session folder")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clocks that the level must define")
    parser.add_argument("--target", type=float, default=65.0, help="the flow's slew target, ps, counted only")
    parser.add_argument("--count", type=int, default=8, help="worst nets and pins listed")
    return judge(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
