#!/usr/bin/env python3
"""Prove the speed grade's register copies"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

NAME = "prove_copies"
HERE = Path(__file__).resolve().parent / "proofs"

# Unit, assertion that it must prove, files besides the unit
PROOFS = [
    ("lsp_demodulator", "read_select_a_high === read_select", []),
    ("lsp_calibrator", "fresh_copy[0] == fresh", []),
    ("lsp_position", "axis_lane[0] == axis_select[2:1]", []),
    ("lsp_result_buffer", "read_pointer_next == read_pointer + 9'd1", ["reset_first.sv"]),
]

SBY = """[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang --top {unit} gate_model.sv lsp_clock_gate.sv {unit}.sv {extra}
prep -top {unit}
select -set proven t:$check a:src={unit}.sv:{line}.* %i
chformal -assert -remove t:$check @proven %d
chformal -assert -skip 1

[files]
{files}
"""


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def assertion_line(path, marker):
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        if marker in line:
            for start in range(index, max(index - 4, -1), -1):
                if "assert property" in lines[start]:
                    return start + 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=Path("build/s150/rtl"), help="the speed grade's patched RTL")
    parser.add_argument("--work", type=Path, default=Path("build/s150/proofs"))
    parser.add_argument("--unit", action="append", default=[], metavar="NAME=FILE",
                        help="prove FILE in place of a unit of --rtl")
    args = parser.parse_args()
    replaced = dict(entry.split("=", 1) for entry in args.unit)
    if shutil.which("sby") is None:
        fail("sby is not on the path")
    failed = []
    for unit, marker, extra in PROOFS:
        source = Path(replaced.get(unit, args.rtl / f"{unit}.sv"))
        gate = args.rtl / "lsp_clock_gate.sv"
        for path in (source, gate):
            if not path.is_file():
                fail(f"{path} is missing")
        line = assertion_line(source, marker)
        if line is None:
            fail(f"{source} has no assertion with '{marker}'")
        work = args.work / unit
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        files = [str(HERE / "gate_model.sv"), f"{gate.resolve()}", f"{unit}.sv {source.resolve()}"]
        files += [str(HERE / name) for name in extra]
        (work / f"{unit}.sby").write_text(SBY.format(unit=unit, line=line, extra=" ".join(extra),
                                                     files="\n".join(files)))
        try:
            result = subprocess.run(["sby", "-f", f"{unit}.sby"], cwd=work, capture_output=True, text=True,
                                    timeout=900)
        except subprocess.TimeoutExpired:
            say(f"{unit}: timed out")
            failed.append(unit)
            continue
        (work / "sby.log").write_text(result.stdout + result.stderr)
        model = work / unit / "model" / "design.il"
        checks = re.findall(r'parameter \\FLAVOR "assert"', model.read_text()) if model.is_file() else []
        if len(checks) != 1:
            say(f"{unit}: {len(checks)} assertions left to prove at line {line}, not one, see {work}/sby.log")
            failed.append(unit)
        elif result.returncode == 0 and "DONE (PASS" in result.stdout:
            say(f"{unit}: proved by induction, line {line}: {marker}")
        else:
            say(f"{unit}: not proved, line {line}: {marker}, see {work}/sby.log")
            failed.append(unit)
    if failed:
        fail(f"not proved: {' '.join(failed)}")
    say(f"PASS {len(PROOFS)} of {len(PROOFS)} copy invariants proved")


if __name__ == "__main__":
    main()
