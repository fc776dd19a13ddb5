#!/usr/bin/env python3
"""Build the automotive grade set-up from the installed ASAP7 platform.

Everything is written under the output folder. The platform's own files are
only read, so the kit's decks and the flow's defaults see them unchanged.
"""

import argparse
import gzip
import os
import re
import statistics
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
THRESHOLDS = ("LVT", "RVT", "SLVT")
CELL_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
              ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
MACROS = ("fakeram_256x128", "fakeram7_64x28", "fakeregfile_32x46", "fakeregfile_128x64", "fakeregfile_64x64")
LEVELS = {
    "vmu_bank": {"macros": ("fakeram_256x128", "fakeram7_64x28", "fakeregfile_32x46"), "clock_layers": ("M5", "M6")},
    "vmu_top": {"macros": ("fakeregfile_128x64", "fakeregfile_64x64"), "clock_layers": ("M6", "M7")},
}

# transition limits in ps
# Clock pins take 60 ps at TT, the sign-off's bar on clock-pin slew at the typical corner.
DATA_TRANSITION_PS = 150.0
CLOCK_TRANSITION_PS = {"SS": 75.0, "TT": 60.0, "FF": 75.0}

# derates
OCV = 0.05
SETUP_AGING = 0.07
HOLD_CLOCK_AGING = 0.03
TYPICAL_VIEW = 0.10

# flops whose clock-to-output gives the corner ratio
RATIO_FLOPS = ("DFFHQN", "SDFH")

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def write_text(path, text):
    """Replace the file at once, so that a flow step reading it never sees half of it."""
    path = Path(path)
    partial = path.with_name(path.name + ".partial")
    if path.name.endswith(".gz"):
        with gzip.open(partial, "wt", compresslevel=3) as out:
            out.write(text)
    else:
        partial.write_text(text)
    os.replace(partial, path)


def time_unit_ps(text):
    match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not match:
        raise SystemExit("no time_unit in a Liberty header")
    return {"ps": 1.0, "ns": 1000.0}[match[1]]


def scaled(line, factor):
    return NUMBER.sub(lambda number: f"{float(number[0]) * factor:.6g}", line)


def rewrite(text, data_limit, clock_limit, ratio=None):
    """Tighten transition limits and, given a ratio, scale a typical view's timing.

    Limits are in the library's time unit. Returns the new text and the number of
    limits lowered or added.
    """
    out = []
    stack = []
    changed = 0
    in_values = False
    for number, line in enumerate(text.split("\n"), 1):
        opened = GROUP.match(line)
        if opened:
            stack.append({"kind": opened[1], "start": len(out), "clock": False, "limits": [], "timing_type": None})
            out.append(line)
            if "}" in line[opened.end():]:
                stack.pop()
            continue
        bare = re.sub(r'"[^"]*"', '""', line)
        if "{" in bare:
            raise SystemExit(f"line {number}: a group that this reader does not follow: {line.strip()}")

        stripped = line.strip()
        if "}" in bare and not stripped.startswith("}"):
            stack.pop()
        elif stripped.startswith("}"):
            closing = stack.pop()
            if closing["kind"] in ("pin", "bus"):
                limit = clock_limit if closing["clock"] else data_limit
                for index in closing["limits"]:
                    match = re.match(r"(\s*max_transition\s*:\s*)([-\d.eE]+)(.*)", out[index])
                    if float(match[2]) > limit:
                        out[index] = f"{match[1]}{limit:g}{match[3]}"
                        changed += 1
                if closing["clock"] and not closing["limits"]:
                    indent = re.match(r"\s*", out[closing["start"]])[0] + "  "
                    out[closing["start"]] += f"\n{indent}max_transition : {limit:g};"
                    changed += 1
            out.append(line)
            continue

        owner = stack[-1] if stack else {"kind": None}
        if owner["kind"] in ("pin", "bus"):
            if re.match(r"clock\s*:\s*true", stripped):
                owner["clock"] = True
            elif stripped.startswith("max_transition"):
                owner["limits"].append(len(out))
        elif owner["kind"] == "timing" and (match := re.match(r"timing_type\s*:\s*(\w+)", stripped)):
            owner["timing_type"] = match[1]

        if match := re.match(r"(\s*default_max_transition\s*:\s*)([-\d.eE]+)(.*)", line):
            if float(match[2]) > data_limit:
                line = f"{match[1]}{data_limit:g}{match[3]}"
                changed += 1
        elif ratio is not None and (match := re.match(r"(\s*min_period\s*:\s*)([-\d.eE]+)(.*)", line)):
            line = f"{match[1]}{float(match[2]) * max(1.0, ratio):.6g}{match[3]}"
        elif ratio is not None and owner["kind"] in TABLES:
            if stripped.startswith("values"):
                in_values = True
                head, _, rest = line.partition("values")
                line = head + "values" + scaled(rest, table_factor(stack, ratio))
            elif in_values:
                line = scaled(line, table_factor(stack, ratio))
            if in_values and ")" in line:
                in_values = False
        out.append(line)
    if stack:
        raise SystemExit("a Liberty group is left open at the end of the file")
    return "\n".join(out), changed


def table_factor(stack, ratio):
    """Delays and slews follow the corner. Setup and hold only ever grow, so a fast view keeps the typical checks."""
    table = stack[-1]["kind"]
    timing = next((entry for entry in reversed(stack) if entry["kind"] == "timing"), {})
    if table in ("rise_constraint", "fall_constraint"):
        return max(1.0, ratio) if (timing.get("timing_type") or "").startswith(("setup", "hold")) else ratio
    return ratio


def corner_conditions(kit, corner):
    text = Path(kit, f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib").read_text()
    found = {key: float(re.search(rf"nom_{key}\s*:\s*([-\d.]+)", text)[1]) for key in ("voltage", "temperature")}
    return found


def clock_to_output(path):
    """{(cell, arc): values} of the rising-edge arcs of the ratio flops."""
    text = Path(path).read_text()
    found = {}
    for cell in re.finditer(r"\n  cell \((\w+)\) \{", text):
        if not cell[1].startswith(RATIO_FLOPS):
            continue
        end = text.find("\n  cell (", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for arc in re.finditer(r"timing_type : rising_edge;(.*?)\n      \}", body, re.S):
            for kind in ("cell_rise", "cell_fall"):
                table = re.search(kind + r" \(\w+\) \{.*?values \((.*?)\);", arc[1], re.S)
                found[cell[1], kind] = [float(value) for value in NUMBER.findall(table[1])]
    return found


def derive_ratios(kit):
    """Per threshold and corner, the median ratio of clock-to-output against the typical corner."""
    ratios = {}
    for threshold in THRESHOLDS:
        typical = clock_to_output(Path(kit, f"asap7sc7p5t_SEQ_{threshold}_TT_nldm_220123.lib"))
        for corner in ("SS", "FF"):
            other = clock_to_output(Path(kit, f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib"))
            pairs = [slow / base for key in typical for slow, base in zip(other[key], typical[key])]
            if not pairs:
                raise SystemExit(f"no clock-to-output arcs found for {threshold} at {corner}")
            ratios[threshold, corner] = (statistics.median(pairs), min(pairs), max(pairs), len(pairs))
    return ratios


def cell_library(job):
    source, target, corner = job
    text = open_text(source).read()
    unit = time_unit_ps(text)
    text, count = rewrite(text, DATA_TRANSITION_PS / unit, CLOCK_TRANSITION_PS[corner] / unit)
    write_text(Path(target), text)
    return target, count


def macro_view(kit, name, corner, ratio, conditions, target):
    text = Path(kit, f"{name}.lib").read_text()
    unit = time_unit_ps(text)
    text, count = rewrite(text, DATA_TRANSITION_PS / unit, CLOCK_TRANSITION_PS[corner] / unit, ratio)
    text = re.sub(rf"library\s*\(\s*{name}\s*\)", f"library ({name}_{corner})", text, count=1)
    text = re.sub(r'comment\s*:\s*"[^"]*"', f'comment : "estimate: typical view times {ratio:.4g} for {corner}"', text, count=1)
    text = re.sub(r"(nom_voltage\s*:\s*)[-\d.]+", rf"\g<1>{conditions['voltage']:g}", text, count=1)
    text = re.sub(r"(nom_temperature\s*:\s*)[-\d.]+", rf"\g<1>{conditions['temperature']:g}", text, count=1)
    text = re.sub(r"(\n\s*voltage\s*:\s*)[-\d.]+", rf"\g<1>{conditions['voltage']:g}", text, count=1)
    text = re.sub(r"(\n\s*temperature\s*:\s*)[-\d.]+", rf"\g<1>{conditions['temperature']:g}", text, count=1)
    note = (f"/* Estimate: {name} at {corner}, scaled from the platform's typical-only view by {ratio:.4g},\n"
            f"   the median clock-to-output ratio of the platform's own flops. Transition limits tightened. */\n")
    write_text(target, note + text)
    return count


def derate_file(level, corner):
    late_cell = 1 + OCV
    late_clock = 1 + OCV
    if corner == "SS":
        late_cell = (1 + OCV) * (1 + SETUP_AGING)
    if corner == "FF":
        late_clock = (1 + OCV) * (1 + HOLD_CLOCK_AGING)
    macro_late = max(1 + TYPICAL_VIEW, late_cell, late_clock)
    macro_early = min(1 - TYPICAL_VIEW, 1 - OCV)
    cells = " ".join(f"*/{name}" for name in LEVELS[level]["macros"])
    lines = [
        "# on-chip variation",
        f"set_timing_derate -early -cell_delay {1 - OCV:.6g}",
        f"set_timing_derate -early -net_delay {1 - OCV:.6g}",
        f"set_timing_derate -late -data -cell_delay {late_cell:.6g}",
        f"set_timing_derate -late -data -net_delay {1 + OCV:.6g}",
        f"set_timing_derate -late -clock -cell_delay {max(late_cell, late_clock):.6g}",
        f"set_timing_derate -late -clock -net_delay {late_clock:.6g}",
        "",
        "# memories with a typical view only",
        f"set_timing_derate -early -cell_delay {macro_early:.6g} [get_lib_cells {{{cells}}}]",
        f"set_timing_derate -late -cell_delay {macro_late:.6g} [get_lib_cells {{{cells}}}]",
        "",
    ]
    return "\n".join(lines)


def parasitics_file(level, platform):
    bottom, top = LEVELS[level]["clock_layers"]
    return "\n".join([
        f"source {platform}/setRC.tcl",
        "",
        "# clock trunks",
        f"set ::clock_trunk_layers {{{bottom} {top}}}",
        f"set_wire_rc -clock -layers {{{bottom} {top}}}",
        "",
    ])


def make_fragment(level, out):
    bottom, top = LEVELS[level]["clock_layers"]
    lines = [f"GRADE_LIB_DIR = {out}/lib",
             f"GRADE_PARASITICS = {out}/{level}/parasitics.tcl",
             f"GRADE_CLOCK_TRUNK_LAYERS = {bottom} {top}",
             f"GRADE_CLOCK_TRUNK_MIN = {bottom}",
             f"GRADE_CLOCK_TRUNK_MAX = {top}"]
    for corner in CORNERS:
        lines.append(f"GRADE_DERATE_{corner} = {out}/{level}/derate_{corner}.tcl")
        lines.append(f"GRADE_MACRO_LIBS_{corner} = " + " ".join(f"{out}/lib/{name}_{corner}.lib" for name in LEVELS[level]["macros"]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/grade")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    platform = Path(options.platform).resolve()
    kit = platform / "lib" / "NLDM"
    out = Path(options.out).resolve()
    (out / "lib").mkdir(parents=True, exist_ok=True)

    # corner ratios from the flops
    ratios = derive_ratios(kit)
    scale = {"SS": max(ratios[vt, "SS"][0] for vt in THRESHOLDS), "TT": 1.0,
             "FF": min(ratios[vt, "FF"][0] for vt in THRESHOLDS)}
    report = ["Clock-to-output of the platform's flops (DFFHQN*, SDFH*), corner over typical", "",
              f"{'threshold':<10} {'corner':<7} {'median':>7} {'least':>7} {'most':>7} {'points':>7}"]
    for (threshold, corner), (median, least, most, count) in sorted(ratios.items()):
        report.append(f"{threshold:<10} {corner:<7} {median:7.4f} {least:7.4f} {most:7.4f} {count:7d}")
    report += ["", "Memory views are scaled by the slowest threshold's median at SS and the fastest one's at FF:"]
    report += [f"  {corner}: {scale[corner]:.4f}" for corner in CORNERS]
    report += ["", "Every figure that rests on these memory views is an estimate."]

    # cell libraries
    jobs = []
    for corner in CORNERS:
        for threshold in THRESHOLDS:
            for part, ending in CELL_PARTS:
                name = f"asap7sc7p5t_{part}_{threshold}_{corner}_nldm_{ending}"
                jobs.append((str(kit / name), str(out / "lib" / name), corner))
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        done = list(pool.map(cell_library, jobs))
    report += ["", f"Cell libraries tightened: {len(done)} files, {sum(count for _, count in done)} pin limits lowered or added"]

    # memory views
    for corner in CORNERS:
        conditions = corner_conditions(kit, corner)
        for name in MACROS:
            count = macro_view(kit, name, corner, scale[corner], conditions, out / "lib" / f"{name}_{corner}.lib")
            report.append(f"  {name}_{corner}.lib: {count} pin limits lowered or added")

    # derates, clock trunks and the flow's variables
    for level in LEVELS:
        (out / level).mkdir(exist_ok=True)
        for corner in CORNERS:
            write_text(out / level / f"derate_{corner}.tcl", derate_file(level, corner))
        write_text(out / level / "parasitics.tcl", parasitics_file(level, platform))
        write_text(out / level / "grade.mk", make_fragment(level, out))

    write_text(out / "ratios.rpt", "\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    sys.exit(main())
