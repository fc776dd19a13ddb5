#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_summary(run):
    path = Path(run) / "summary.rpt"
    if not path.exists():
        raise Unreadable(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise Unreadable(f"{path} ends before the timing session did")
    summary = {"clocks": {}, "crossing": [], "unannotated_driver": []}
    for line in lines:
        words = line.split()
        if words[0] == "clock":
            summary["clocks"][words[1]] = {"period": float(words[3]), "propagated": words[5] == "1"}
        elif words[0] == "crossing":
            summary["crossing"].append((words[1], words[2], None if words[3] == "none" else float(words[3])))
        elif words[0] == "unannotated_driver":
            summary["unannotated_driver"].append(words[1])
        elif len(words) == 2:
            summary[words[0]] = words[1]
    for key in ("corner", "mode", "unannotated", "setup_worst", "setup_tns", "hold_worst", "hold_tns"):
        if key not in summary:
            raise Unreadable(f"{path} has no {key}")
    return summary


def crossing_endpoints(run, kind):
    path = Path(run) / "paths.rpt"
    found = {}
    bank = None
    for line in path.read_text().splitlines() if path.exists() else []:
        heading = re.match(rf"(u_bank\d+) {kind}, worst ten endpoints", line)
        if heading:
            bank = heading[1]
        elif re.match(r"u_bank\d+ \w+, worst|worst \w+ path", line):
            bank = None
        elif bank and bank not in found and re.search(r"\((VIOLATED|MET)\)$", line):
            found[bank] = line.split()[0]
    return found


def worst_path(run, kind):
    path = Path(run) / "worst.rpt"
    section = False
    ends = {}
    for line in path.read_text().splitlines() if path.exists() else []:
        if line.startswith("worst "):
            section = line == f"worst {kind} path"
        elif section and line.startswith(("Startpoint:", "Endpoint:")) and line.split(":")[0] not in ends:
            ends[line.split(":")[0]] = line.split(":", 1)[1].split()[0]
    return f"{ends.get('Startpoint')} to {ends.get('Endpoint')}" if len(ends) == 2 else None


def session_faults(summary):
    faults = []
    if int(summary["unannotated"]):
        faults.append(f"{summary['unannotated']} loaded drivers without parasitics, first "
                      f"{summary['unannotated_driver'][:3]}")
    if not summary["clocks"]:
        faults.append("no clocks")
    ideal = [name for name, clock in summary["clocks"].items() if not clock["propagated"]]
    if ideal:
        faults.append(f"clocks not propagated: {' '.join(ideal)}")
    return faults


def judge_timing(options):
    failed = False
    for run in options.run:
        try:
            summary = read_summary(run)
        except Unreadable as error:
            print(f"CHECK {options.name} FAIL {run}: {error}")
            failed = True
            continue
        corner, mode = summary["corner"], summary["mode"]
        kind = "setup" if corner == options.setup_corner else "hold"
        limit = options.setup_limit if kind == "setup" else options.hold_limit
        worst = float(summary[f"{kind}_worst"])
        total = float(summary[f"{kind}_tns"]) / 1000.0
        crossings = [(bank, slack) for bank, what, slack in summary["crossing"] if what == kind]
        endpoints = crossing_endpoints(run, kind)
        for bank, slack in crossings:
            print(f"{mode} {corner} {kind} worst path through {bank}'s boundary: "
                  f"{'none' if slack is None else f'{slack:.1f} ps, to {endpoints.get(bank)}'}")
        faults = session_faults(summary)
        print(f"{mode} {corner} worst {kind} path: {worst_path(run, kind)}")
        if worst < limit:
            faults.append(f"{kind} worst slack {worst:.1f} ps under {limit:g} ps")
        if options.banks and len(crossings) != options.banks:
            faults.append(f"{len(crossings)} banks reported, {options.banks} expected")
        for fault in faults:
            print(f"FAIL {mode} {corner}: {fault}")
        crossing = min((slack for _, slack in crossings if slack is not None), default=None)
        figure = f"{kind} WNS {worst:.1f} ps, TNS {total:.3f} ns"
        if crossing is not None:
            figure += f", worst across a bank boundary {crossing:.1f} ps"
        print(f"CHECK {options.name}_{mode}_{corner} {'FAIL' if faults else 'PASS'} {figure}")
        failed |= bool(faults)
    return 1 if failed else 0


def read_insertion(run):
    path = Path(run) / "insertion.rpt"
    if not path.exists():
        raise Unreadable(f"no {path}")
    sinks, roots = {}, {}
    for number, line in enumerate(path.read_text().splitlines()[1:], 2):
        words = line.split()
        try:
            if words[0] == "root":
                roots[words[1]] = (float(words[2]), float(words[3]))
            else:
                sinks[words[0]] = (float(words[1]), float(words[2]))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: unread line {line!r}")
    return sinks, roots


def part_of(pin, level):
    found = re.match(r"(u_bank\d+)/", pin)
    return found[1] if found else level


def judge_insertion(options):
    try:
        summary = read_summary(options.run)
        sinks, roots = read_insertion(options.run)
    except Unreadable as error:
        print(f"CHECK {options.name} FAIL {error}")
        return 1
    faults = session_faults(summary)
    if summary.get("mode") != "func" or summary.get("corner") != "SS":
        faults.append(f"session is {summary.get('mode')} at {summary.get('corner')}, not func at SS")
    if not sinks:
        faults.append("no register or memory clock pins of clk")
    if int(summary.get("sinks_fall", "0")):
        faults.append(f"{summary['sinks_fall']} sinks on the falling edge, not measured")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"CHECK {options.name} FAIL session unusable")
        return 1

    parts = sorted({part_of(pin, options.level) for pin in sinks}, key=lambda name: (name != options.level, name))
    print(f"{'part':<10}{'sinks':>7}{'earliest ps':>13}{'latest ps':>11}{'nominal latest':>16}")
    for part in parts:
        values = [times for pin, times in sinks.items() if part_of(pin, options.level) == part]
        print(f"{part:<10}{len(values):>7}{min(v[0] for v in values):>13.1f}{max(v[0] for v in values):>11.1f}"
              f"{max(v[1] for v in values):>16.1f}")
    latest_pin = max(sinks, key=lambda pin: sinks[pin][0])
    earliest_pin = min(sinks, key=lambda pin: sinks[pin][0])
    insertion = sinks[latest_pin][0]
    skew = insertion - sinks[earliest_pin][0]
    print(f"latest {latest_pin} {insertion:.1f} ps, earliest {earliest_pin} {sinks[earliest_pin][0]:.1f} ps")

    # nominal split at each bank's clock pin
    internal_worst = 0.0
    for root, (_, nominal) in sorted(roots.items()):
        part = part_of(root, options.level)
        inside = [times[1] for pin, times in sinks.items() if part_of(pin, options.level) == part]
        internal = max(inside) - nominal
        internal_worst = max(internal_worst, internal)
        print(f"nominal {part}: port to clock pin {nominal:.1f} ps (budget {options.port_budget:g}), "
              f"inside {internal:.1f} ps (budget {options.internal_budget:g})")
    if options.banks and len(roots) < options.banks:
        faults.append(f"clock pins of {len(roots)} banks found, {options.banks} expected")

    figure = f"insertion {insertion:.1f} ps, skew {skew:.1f} ps over {len(sinks)} clock pins"
    if options.insertion_limit is not None and insertion > options.insertion_limit:
        faults.append(f"insertion {insertion:.1f} ps over {options.insertion_limit:g} ps")
    if skew > options.skew_limit:
        faults.append(f"skew {skew:.1f} ps over {options.skew_limit:g} ps")
    if options.judge_internal and internal_worst > options.internal_budget:
        faults.append(f"nominal insertion inside the bank {internal_worst:.1f} ps over {options.internal_budget:g} ps")
    if options.judge_internal:
        figure += f", nominal inside the bank {internal_worst:.1f} ps"
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"CHECK {options.name} {'FAIL' if faults else 'PASS'} {figure}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing sessions of a level.")
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--name", required=True)
    timing.add_argument("--run", nargs="+", required=True, help="session folders")
    timing.add_argument("--setup-corner", default="SS")
    timing.add_argument("--setup-limit", type=float, default=0.0, help="least setup slack, ps")
    timing.add_argument("--hold-limit", type=float, default=0.0, help="least hold slack, ps")
    timing.add_argument("--banks", type=int, default=0)
    insertion = commands.add_parser("insertion")
    insertion.add_argument("--name", required=True)
    insertion.add_argument("--level", required=True)
    insertion.add_argument("--run", required=True, help="the SS session in functional mode")
    insertion.add_argument("--insertion-limit", type=float, help="ps, late")
    insertion.add_argument("--skew-limit", type=float, required=True, help="ps, late")
    insertion.add_argument("--port-budget", type=float, required=True, help="nominal ps, port to bank clock pin")
    insertion.add_argument("--internal-budget", type=float, required=True, help="nominal ps inside the bank")
    insertion.add_argument("--judge-internal", action="store_true", help="fail on the nominal budget inside the bank")
    insertion.add_argument("--banks", type=int, default=0)
    options = parser.parse_args()
    return judge_timing(options) if options.command == "timing" else judge_insertion(options)


if __name__ == "__main__":
    sys.exit(main())
