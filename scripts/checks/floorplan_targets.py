#!/usr/bin/env python3
import argparse
import contextlib
import io
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import check_floorplan  # noqa: E402


def measured(step):
    # the floorplan check prints its figures and collects its failures; both are taken from it here
    check = check_floorplan.Checker()
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        step(check)
    return text.getvalue(), check.failures


def utilization(options, sizes):
    floorplan = check_floorplan.Def(options.floorplan)
    text, failures = measured(lambda check: check_floorplan.utilization(check, floorplan, sizes, options.utilization))
    found = re.search(r"starting utilization ([\d.]+)% \((\d+) um2 of (\d+) um2\)", text)
    faults = [failure for failure in failures if failure.startswith("utilization")]
    if not found:
        faults.append(f"no utilization figure from the floorplan check: {text.strip()!r}")
        figure = "not measured"
    else:
        figure = (f"starting utilization {found[1]}% ({found[2]} um2 of instances over {found[3]} um2 of core, "
                  f"target {options.utilization:g}% within 0.5)")
    return figure, faults


def channels(options, sizes):
    placed = check_floorplan.Def(options.top)
    settings = check_floorplan.read_settings(options.config)
    text, failures = measured(lambda check: check_floorplan.check_top(check, placed, settings, sizes))
    found = re.search(r"arm channels: ([\d.]+) um, ([\d.]+) um", text)
    faults = [failure for failure in failures if failure.startswith(("macros: banks found", "macros: u_bank"))]
    if not found:
        faults.append(f"no channel figures from the floorplan check: {failures[:3]}")
        return "not measured", faults
    widths = [float(found[1]), float(found[2])]
    if max(widths) > options.channel_limit:
        faults.append(f"channel of {max(widths):.2f} um over {options.channel_limit:g} um")
    return f"channels {widths[0]:.2f} um (north arm) and {widths[1]:.2f} um (east arm), limit {options.channel_limit:g} um", faults


def main():
    parser = argparse.ArgumentParser(description="The bank's starting utilization and the top's arm channels.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", help="the bank's floorplan DEF")
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--top", help="the top's DEF")
    parser.add_argument("--config", nargs="+", help="the top's flow settings, common ones first")
    parser.add_argument("--channel-limit", type=float, default=12.0)
    options = parser.parse_args()
    if not options.floorplan and not options.top:
        parser.error("give --floorplan, --top or both")

    sizes = check_floorplan.read_lef_sizes(options.lef)
    failed = False
    for part, step, given in (("utilization", utilization, options.floorplan), ("channels", channels, options.top)):
        if not given:
            continue
        try:
            figure, faults = step(options, sizes)
        except (OSError, KeyError, AttributeError, ValueError) as error:
            figure, faults = "not measured", [f"{type(error).__name__}: {error}"]
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"CHECK {options.name}_{part} {'FAIL' if faults else 'PASS'} {figure}")
        failed |= bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
