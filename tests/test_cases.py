import json
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def bench_cases():
    text = (ROOT / "tests" / "vmu_tb.sv").read_text()
    return set(re.findall(r'start_case\("(\w+)"\)', text))


def bench_runs():
    design = json.loads((ROOT / "designs" / "vmu_top.json").read_text())
    return {entry.split()[0].removeprefix("+test=") for entry in design["bench"]["plusargs"]}


def protocol_cases():
    text = (ROOT / "doc" / "protocol.rst").read_text()
    table = text.split("Testbench cases", 1)[1]
    table = re.split(r"\n\S[^\n]*\n[-=^~]{3,}\n", table, maxsplit=1)[0]
    return re.findall(r"^\s+\* - ``(\w+)``", table, flags=re.MULTILINE)


def test_protocol_cases_are_in_the_bench():
    names = protocol_cases()
    assert len(names) >= 10
    missing = [name for name in names if name not in bench_cases()]
    assert missing == []


def test_review_runs_exist():
    text = (ROOT / "doc" / "design_review.rst").read_text()
    runs = set(re.findall(r"``\+test=([a-z_]+)``", text))
    assert runs
    assert runs <= bench_runs()
    dispatch = (ROOT / "tests" / "vmu_tb.sv").read_text()
    for run in runs:
        assert f'"{run}": test_{run}();' in dispatch
