#!/usr/bin/env python3
"""Flow timing against sign-off's timing on the same final database

Reads the flow's endpoint slacks with the cell Liberty revision that sign-off times with, the flow platform's copy
(build/flow/timing/platform/MODE_CORNER.tsv, written by flow/report_endpoints.tcl), and
sign-off's (its timing folder, MODE/CORNER/sta.tsv, slack lines), and compares for each mode and corner:
  - the worst slack of each side (setup side: every check; hold side: every check),
  - the worst register setup (check 'setup', which leaves out the head lockup latches' borrowing) and worst hold,
  - the 20 worst setup endpoints and the 20 worst hold endpoints in sign-off's order, endpoint by endpoint.
Fails where two figures differ by more than the tolerance (20 ps), where an endpoint is missing on one side, where
the endpoint counts differ, or where a line can't be read. Writes the comparison as a reStructuredText table.
"""

import argparse
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
WORST = 20


def fail(message):
    print(f"correlation: FAIL {message}")
    sys.exit(1)


def read_flow(path):
    """{side: {endpoint: (check, slack)}} from the flow's file; the worst path per endpoint and side."""
    ends = {"max": {}, "min": {}}
    if not path.is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "figure" and len(fields) == 3:
            continue
        if len(fields) != 5 or fields[0] not in ends:
            fail(f"{path}:{number}: unread line: {line!r}")
        side, check, slack, endpoint, _start = fields
        try:
            value = float(slack)
        except ValueError:
            fail(f"{path}:{number}: slack {slack!r} is not a number")
        if endpoint not in ends[side] or value < ends[side][endpoint][1]:
            ends[side][endpoint] = (check, value)
    return ends


def read_signoff(path):
    """The same from sign-off's facts: lines 'slack SIDE CHECK PORT SLACK ENDPOINT STARTPOINT'."""
    ends = {"max": {}, "min": {}}
    if not path.is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ends:
            fail(f"{path}:{number}: unread slack line: {line!r}")
        _kind, side, check, _port, slack, endpoint, _start = fields
        try:
            value = float(slack)
        except ValueError:
            fail(f"{path}:{number}: slack {slack!r} is not a number")
        check = check.replace(" ", "_")
        if endpoint not in ends[side] or value < ends[side][endpoint][1]:
            ends[side][endpoint] = (check, value)
    return ends


def worst(ends, check=None):
    values = [slack for kind, slack in ends.values() if check is None or kind == check]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow/timing/platform")
    parser.add_argument("--signoff", default="build/signoff/beetlehead_lsp/timing")
    parser.add_argument("--out", default="build/checks/correlation.rst")
    parser.add_argument("--tolerance", type=float, default=0.020)
    parser.add_argument("--title", default="Flow timing against sign-off")
    args = parser.parse_args()

    faults = []
    summary = []
    endpoints = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            flow = read_flow(Path(args.flow) / f"{mode}_{corner}.tsv")
            signoff = read_signoff(Path(args.signoff) / mode / name / "sta.tsv")
            where = f"{mode} {corner}"
            for side in ("max", "min"):
                if not signoff[side]:
                    fail(f"{where}: sign-off's file has no {side} slack")
                if len(flow[side]) != len(signoff[side]):
                    faults.append(f"{where}: {len(flow[side])} {side} endpoints in the flow, "
                                  f"{len(signoff[side])} at sign-off")
            for label, side, check in (("worst setup side", "max", None), ("worst register setup", "max", "setup"),
                                       ("worst hold side", "min", None), ("worst register hold", "min", "hold")):
                theirs = worst(signoff[side], check)
                ours = worst(flow[side], check)
                if theirs is None or ours is None:
                    faults.append(f"{where}: {label}: no such check on one side")
                    continue
                delta = ours - theirs
                summary.append((mode, corner, label, ours, theirs, delta))
                if abs(delta) > args.tolerance:
                    faults.append(f"{where}: {label}: flow {ours:.3f} ns, sign-off {theirs:.3f} ns")
            for side, check in (("max", "setup"), ("min", "hold")):
                ranked = sorted((slack, end) for end, (kind, slack) in signoff[side].items() if kind == check)
                for slack, end in ranked[:WORST]:
                    if end not in flow[side]:
                        faults.append(f"{where}: {end} has no {side} slack in the flow")
                        continue
                    ours = flow[side][end][1]
                    endpoints.append((mode, corner, check, end, ours, slack, ours - slack))
                    if abs(ours - slack) > args.tolerance:
                        faults.append(f"{where}: {check} at {end}: flow {ours:.3f} ns, sign-off {slack:.3f} ns")

    largest = max(abs(row[-1]) for row in summary + endpoints)
    lines = [".. Written by flow/checks/correlation.py from the flow's and sign-off's timing of one final database.", "",
             args.title, "=" * len(args.title), "",
             f"The flow's timing stage with the cell Liberty that sign-off reads ({args.flow}) against sign-off's "
             f"timing of the same final database, in ns. The check fails on a difference over "
             f"{args.tolerance * 1000:.0f} ps.", "",
             "Worst slacks", "-" * 12, "", ".. csv-table::", "   :header: mode, corner, figure, flow, sign-off, difference", ""]
    lines += [f"   {m}, {c}, {label}, {o:.3f}, {t:.3f}, {d:+.3f}" for m, c, label, o, t, d in summary]
    title = f"The {WORST} worst endpoints of each mode and corner"
    lines += ["", title, "-" * len(title), "", ".. csv-table::",
              "   :header: mode, corner, check, endpoint, flow, sign-off, difference", ""]
    lines += [f"   {m}, {c}, {k}, \"{e}\", {o:.3f}, {t:.3f}, {d:+.3f}" for m, c, k, e, o, t, d in endpoints]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    for m, c, label, o, t, d in summary:
        print(f"correlation: {m} {c}: {label}: flow {o:.3f} ns, sign-off {t:.3f} ns, {d:+.3f}")
    print(f"correlation: {len(endpoints)} endpoints compared, largest difference {largest * 1000:.1f} ps, "
          f"table in {out}")
    if faults:
        for fault in faults[:20]:
            print(f"correlation: {fault}")
        fail(f"{len(faults)} differences over {args.tolerance * 1000:.0f} ps or missing")
    print(f"correlation: PASS every figure within {args.tolerance * 1000:.0f} ps")


if __name__ == "__main__":
    main()
