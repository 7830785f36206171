#!/usr/bin/env python3
"""Summarize the clock-path slew reports of flow/checks/clock_slew.tcl by corner and pin kind.

Reads WORK/<revision>.<mode>.<corner>.slew.txt (slew, limit, pin, driver, driver master, loads, net pF, box um) and
prints, for each file, the pins over the limit by kind, the worst pin and the worst register, latch or SRAM clock pin,
and the worst pins with what drives them.
"""

import argparse
import collections
import sys
from pathlib import Path


def kind(pin):
    if "/" not in pin:
        return "port"
    if pin.endswith("/GCLK"):
        return "gate output"
    if pin.endswith("/CLK") and ".u_gate" in pin:
        return "gate clock input"
    if pin.endswith("/A_CLK"):
        return "SRAM"
    if pin.endswith("/CLK") or pin.endswith("/GATE_N"):
        return "register or latch"
    if pin.endswith("/A0") or pin.endswith("/A1"):
        return "scan mux"
    return "buffer or inverter input"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", type=Path, help="clock_slew work folder")
    parser.add_argument("--top", type=int, default=0, help="list this many worst pins of each slow-corner file")
    args = parser.parse_args()
    files = sorted(args.work.glob("*.slew.txt"))
    if not files:
        print(f"clock_pins: no slew reports in {args.work}")
        return 1
    for path in files:
        rows = []
        for line in path.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 8:
                print(f"clock_pins: {path}: unparsed line: {line}")
                return 1
            rows.append((float(fields[0]), float(fields[1]), *fields[2:]))
        if not rows:
            print(f"clock_pins: {path}: no pins")
            return 1
        over = [row for row in rows if row[0] > row[1]]
        kinds = collections.Counter(kind(row[2]) for row in over)
        worst = max(rows)
        sinks = [row for row in rows if kind(row[2]) in ("register or latch", "SRAM")]
        worst_sink = max(sinks) if sinks else None
        name = path.name[: -len(".slew.txt")]
        print(f"{name}: {len(rows)} pins, {len(over)} over the limit"
              + (f" ({', '.join(f'{count} {label}' for label, count in sorted(kinds.items()))})" if over else ""))
        print(f"    worst {worst[0]:.3f} ns at {worst[2]}, driven by {worst[3]} ({worst[4]}, {worst[5]} loads, "
              f"box {worst[7]} um)")
        if worst_sink:
            print(f"    worst sink {worst_sink[0]:.3f} ns at {worst_sink[2]}, driven by {worst_sink[3]} "
                  f"({worst_sink[4]}, {worst_sink[5]} loads, box {worst_sink[7]} um)")
        if args.top and name.endswith(".slow"):
            for row in sorted(rows, reverse=True)[: args.top]:
                print(f"      {row[0]:.3f} {row[2]} <- {row[3]} ({row[4]}, {row[5]} loads, box {row[7]} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
