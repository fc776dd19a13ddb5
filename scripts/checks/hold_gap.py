#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CLASSES = ("scan", "memories", "port inputs", "bank boundary", "far-bank link", "rest")
SCAN_END = re.compile(r"/SI$|/scan_in\[[0-9]+\]$|^scan_out")


class Unreadable(Exception):
    pass


def read_table(path, reading, mode, corner):
    path = Path(path)
    if not path.exists():
        raise Unreadable(f"no {path}")
    header = {}
    rows = {}
    unparsed = []
    complete = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# complete "):
            complete = line.split()[2]
        elif line.startswith("# endpoint\t"):
            continue
        elif line.startswith("# "):
            words = line[2:].split(None, 1)
            if words[0] == "unannotated_driver":
                header.setdefault("drivers", []).append(words[1])
            elif len(words) == 2:
                header[words[0]] = words[1]
            else:
                unparsed.append(number)
        else:
            fields = line.split("\t")
            try:
                if len(fields) != 5 or fields[0] in rows:
                    raise ValueError
                rows[fields[0]] = {"slack": float(fields[1]), "start": fields[2], "start_master": fields[3],
                                   "end_master": fields[4]}
            except ValueError:
                unparsed.append(number)

    faults = []
    if complete is None:
        faults.append(f"{path} ends before its timing session did")
    elif not complete.isdigit() or int(complete) != len(rows) + len(unparsed):
        faults.append(f"{path} holds {len(rows) + len(unparsed)} rows, its session wrote {complete}")
    for key, expected in (("reading", reading), ("mode", mode), ("corner", corner)):
        if header.get(key) != expected:
            faults.append(f"{path} is of {key} {header.get(key)}, not {expected}")
    if unparsed:
        faults.append(f"{path}: {len(unparsed)} lines unparsed, first line {unparsed[0]}")
    if header.get("unannotated") != "0":
        faults.append(f"{reading}: {header.get('unannotated', 'unknown')} loaded drivers without parasitics, "
                      f"first {header.get('drivers', [])[:3]}")
    if not rows:
        faults.append(f"{path} lists no endpoint")
    return rows, faults


def side_master(name, master, banks):
    if any(name.startswith(bank + "/") for bank in banks):
        return "vmu_bank"
    return master


def path_class(end, row, banks):
    start = row["start"]
    start_master = side_master(start, row["start_master"], banks)
    end_master = side_master(end, row["end_master"], banks)
    if SCAN_END.search(end):
        return "scan"
    if start_master.startswith("fake") or end_master.startswith("fake"):
        return "memories"
    if start_master == "PORT":
        return "port inputs"
    if "vmu_bank" in (start_master, end_master):
        return "bank boundary"
    if start.startswith("u_link") or end.startswith("u_link"):
        return "far-bank link"
    return "rest"


def quantile(ordered, fraction):
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary_row(label, names, views, flat, gaps):
    ordered = sorted(gaps[name] for name in names)
    worst_views = min(views[name]["slack"] for name in names)
    worst_flat = min(flat[name]["slack"] for name in names)
    return {"label": label, "count": len(names), "views": worst_views, "flat": worst_flat,
            "lower": min(worst_views, worst_flat),
            "gap": [quantile(ordered, fraction) for fraction in (0.0, 0.05, 0.5, 0.95, 1.0)]}


def print_table(rows, mode, corner):
    print(f"hold at {corner}, {mode}: worst slack by the views, flat and the lower of the two, and the gap "
          f"(views minus flat) per endpoint, in ps")
    print(f"{'class':<14} {'endpoints':>9} {'views':>8} {'flat':>8} {'lower':>8} "
          f"{'gap min':>8} {'5%':>7} {'median':>7} {'95%':>7} {'max':>7}")
    for row in rows:
        gap = row["gap"]
        print(f"{row['label']:<14} {row['count']:>9} {row['views']:>8.2f} {row['flat']:>8.2f} {row['lower']:>8.2f} "
              f"{gap[0]:>8.2f} {gap[1]:>7.2f} {gap[2]:>7.2f} {gap[3]:>7.2f} {gap[4]:>7.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="hold_gap")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--views", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--banks", nargs="+", default=["u_bank0", "u_bank1", "u_bank2", "u_bank3"])
    parser.add_argument("--hold-limit", type=float, default=0.0)
    parser.add_argument("--largest", type=int, default=5)
    parser.add_argument("--joined")
    options = parser.parse_args()
    name = f"{options.name}_{options.mode}"

    faults = []
    tables = {}
    for reading in ("views", "flat"):
        try:
            tables[reading], read_faults = read_table(getattr(options, reading), reading, options.mode, options.corner)
            faults += read_faults
        except Unreadable as error:
            faults.append(str(error))
    if len(tables) < 2:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"CHECK {name} FAIL {faults[0]}")
        return 1
    views, flat = tables["views"], tables["flat"]

    only_views = sorted(set(views) - set(flat))
    only_flat = sorted(set(flat) - set(views))
    if only_views:
        faults.append(f"{len(only_views)} endpoints only in the views reading, first {only_views[:3]}")
    if only_flat:
        faults.append(f"{len(only_flat)} endpoints only in the flat reading, first {only_flat[:3]}")

    # the class follows the views reading, in which a bank is one cell as the flow sees it
    common = [end for end in views if end in flat]
    gaps = {end: views[end]["slack"] - flat[end]["slack"] for end in common}
    members = {label: [] for label in CLASSES}
    moved = 0
    for end in common:
        label = path_class(end, views[end], options.banks)
        members[label].append(end)
        moved += label != path_class(end, flat[end], options.banks)

    rows = [summary_row(label, members[label], views, flat, gaps) for label in CLASSES if members[label]]
    if common:
        rows.append(summary_row("all", common, views, flat, gaps))
    print_table(rows, options.mode, options.corner)
    print(f"{moved} endpoints whose flat start would put them in another class")

    print("largest gaps by size:")
    for end in sorted(common, key=lambda end: -abs(gaps[end]))[:options.largest]:
        print(f"  {end}: {gaps[end]:+.2f} ps, views {views[end]['slack']:.2f} from {views[end]['start']}, "
              f"flat {flat[end]['slack']:.2f} from {flat[end]['start']}")

    if options.joined:
        with open(options.joined, "w") as joined:
            joined.write("endpoint\tclass\tviews_ps\tflat_ps\tgap_ps\tviews_start\tflat_start\n")
            for label in CLASSES:
                for end in sorted(members[label], key=lambda end: gaps[end]):
                    joined.write(f"{end}\t{label}\t{views[end]['slack']:.3f}\t{flat[end]['slack']:.3f}\t"
                                 f"{gaps[end]:.3f}\t{views[end]['start']}\t{flat[end]['start']}\n")

    for row in rows:
        if row["label"] != "all" and row["lower"] < options.hold_limit:
            faults.append(f"{row['label']}: hold {row['lower']:.2f} ps under {options.hold_limit:g} ps")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"CHECK {name} FAIL {faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else ""))
        return 1
    lowest = min(rows[:-1], key=lambda row: row["lower"])
    whole = rows[-1]
    print(f"CHECK {name} PASS {whole['count']} endpoints, lowest hold {lowest['lower']:.2f} ps ({lowest['label']}), "
          f"gap {whole['gap'][0]:+.2f} to {whole['gap'][4]:+.2f} ps, median {whole['gap'][2]:+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
