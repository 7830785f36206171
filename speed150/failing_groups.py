#!/usr/bin/env python3
"""Group the setup endpoints of a timing report by the speed grade's failing groups.

Reads one endpoint file of flow/report_endpoints.tcl (build/.../timing/REVISION/MODE_CORNER.tsv) and prints, for
each group of the Speed grade section of the specification, the worst setup slack, the number of endpoints below
zero, and the worst endpoint with its startpoint. A path belongs to the first group whose rule it meets, in the
order of GROUPS. A line that is not an endpoint or figure line, or a file without setup endpoints, stops the script
with exit 1.
"""

import argparse
import re
import sys

MEMORY_WRAPPERS = r"u_(sine|coef[01]|delay[01]|result[01])\."

# (group, rule on endpoint and startpoint), first match wins
GROUPS = [
    ("port res_ready", lambda end, start: start == "res_ready"),
    ("port encoder", lambda end, start: start.startswith("enc_")),
    ("port ADC", lambda end, start: start.startswith("adc_")),
    ("port other", lambda end, start: "/" not in start or "/" not in end),
    ("clock-gate enables", lambda end, start: end.endswith("/GATE")),
    ("half cycle into falling-edge memory registers",
     lambda end, start: re.match(MEMORY_WRAPPERS, end) is not None and ".u_macro/" not in end),
    ("macro paths", lambda end, start: ".u_macro/" in start or ".u_macro/" in end),
    ("accumulator loop",
     lambda end, start: re.match(r"(u_demodulator\.)?(g_word|sum_a|sum_b)", end) is not None),
    ("demodulator multipliers", lambda end, start: end.startswith("u_demodulator.")),
    ("divider", lambda end, start: end.startswith("u_normalizer.")),
    ("calibrator", lambda end, start: end.startswith("u_calibrator.")),
    ("position unit", lambda end, start: end.startswith("u_position.") or end.startswith("delay_")),
    ("result buffer", lambda end, start: end.startswith("u_result_buffer.") or end.startswith("result_memory_")),
    ("other", lambda end, start: True),
]

SETUP_CHECKS = {"setup", "output_setup", "latch_setup", "recovery"}


def read_endpoints(path):
    endpoints = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "figure" and len(fields) == 3:
                continue
            if fields[0] in ("max", "min") and len(fields) == 5:
                if fields[0] == "max" and fields[1] in SETUP_CHECKS:
                    endpoints.append((float(fields[2]), fields[3], fields[4]))
                continue
            sys.exit(f"failing_groups: {path}:{number}: not an endpoint or figure line: {line.strip()!r}")
    if not endpoints:
        sys.exit(f"failing_groups: {path} has no setup endpoints")
    return endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="endpoint file of flow/report_endpoints.tcl")
    args = parser.parse_args()
    summary = {name: [None, 0, "", ""] for name, _ in GROUPS}
    for slack, end, start in read_endpoints(args.report):
        name = next(name for name, rule in GROUPS if rule(end, start))
        entry = summary[name]
        if entry[0] is None or slack < entry[0]:
            entry[0], entry[2], entry[3] = slack, end, start
        if slack < 0:
            entry[1] += 1
    print(f"{'group':48} {'worst ns':>9} {'failing':>8}  worst endpoint <- startpoint")
    for name, _ in GROUPS:
        worst, failing, end, start = summary[name]
        if worst is None:
            print(f"{name:48} {'-':>9} {0:>8}")
        else:
            print(f"{name:48} {worst:9.3f} {failing:8d}  {end} <- {start}")


if __name__ == "__main__":
    main()
