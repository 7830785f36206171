#!/usr/bin/env python3
"""Final timing with the kit's own cell Liberty against the timing targets

Sign-off times the cells with the flow platform's copy of the Liberty (revision 0.1.3), and flow/checks/correlation.py
holds the flow's reading with that copy to sign-off's. This check stands in for sign-off on the kit's own copy
(revision 0.1.4), which every implementation stage optimizes against and the hand-off views are written from. It
reads the timing stage's files for that revision (build/flow/timing/kit/MODE_CORNER.tsv, written by
flow/report_endpoints.tcl) and holds each mode at each corner to the targets:
  - setup: every register setup, recovery and output slack above zero, so that the total negative slack is zero;
    a latch's setup slack of exactly zero is the borrowing of a head lockup latch and counts as met,
  - hold: every hold and removal slack above zero.
Fails where a file, a mode or a corner is missing, where a line can't be read, or where a target is missed.
"""

import argparse
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]


def fail(message):
    print(f"kit_timing: FAIL {message}")
    sys.exit(1)


def read(path):
    """(worst setup, total negative setup, worst hold, endpoint counts) from one file of the timing stage."""
    if not path.is_file():
        fail(f"{path} is missing")
    worst = {"max": None, "min": None}
    where = {"max": "", "min": ""}
    tns = 0.0
    counts = {"max": 0, "min": 0}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "figure" and len(fields) == 3:
            continue
        if len(fields) != 5 or fields[0] not in worst:
            fail(f"{path}:{number}: unread line: {line!r}")
        side, check, slack, endpoint, _start = fields
        try:
            value = float(slack)
        except ValueError:
            fail(f"{path}:{number}: slack {slack!r} is not a number")
        counts[side] += 1
        if side == "max" and check == "latch_setup" and value == 0.0:
            continue
        if value < 0 and side == "max":
            tns += value
        if worst[side] is None or value < worst[side]:
            worst[side] = value
            where[side] = f"{check} at {endpoint}"
    for side in ("max", "min"):
        if counts[side] == 0:
            fail(f"{path}: no {side} endpoint")
    return worst, where, tns, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", default="build/flow/timing/kit")
    args = parser.parse_args()

    misses = []
    for mode in MODES:
        for corner in CORNERS:
            worst, where, tns, counts = read(Path(args.timing) / f"{mode}_{corner}.tsv")
            setup, hold = worst["max"], worst["min"]
            print(f"kit_timing: {mode} {corner}: worst setup {setup:+.3f} ns ({where['max']}), TNS {tns:.3f} ns, "
                  f"worst hold {hold:+.3f} ns ({where['min']}), {counts['max']} and {counts['min']} endpoints")
            if setup <= 0:
                misses.append(f"{mode} {corner}: setup {setup:+.3f} ns, TNS {tns:.3f} ns at {where['max']}")
            if hold <= 0:
                misses.append(f"{mode} {corner}: hold {hold:+.3f} ns at {where['min']}")
    if misses:
        for miss in misses:
            print(f"kit_timing: {miss}")
        fail(f"{len(misses)} targets missed with the kit's cell Liberty")
    print("kit_timing: PASS setup and hold positive and TNS zero in every mode at every corner with the kit's cell "
          "Liberty")


if __name__ == "__main__":
    main()
