#!/usr/bin/env python3
"""Report the routing that differs between two DEF files, layer by layer, and the new cells."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def say(message):
    print(f"ec1_layers: {message}", flush=True)


def read_nets(path):
    """Return each regular net's wiring as a set of (layer, segment) and the cells' places."""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = (match.group(2), place.groups() if place else None)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.S | re.M):
        wiring = set()
        for route in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: [^+;N]\S*| \([^)]*\))*)", match.group(2)):
            wiring.add((route.group(1), route.group(2).strip()))
        nets[match.group(1)] = wiring
    if not components or not nets:
        raise ValueError(f"{path}: no component or net was read")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="the start DEF")
    parser.add_argument("--changed", type=Path, required=True, help="the DEF after the change")
    parser.add_argument("--cells", type=Path, help="write each new cell's place here, in um, for the picture")
    args = parser.parse_args()

    for path in (args.base, args.changed):
        if not path.is_file():
            say(f"error: {path} is missing")
            return 1
    try:
        units, base_cells, base_nets = read_nets(args.base)
        _, changed_cells, changed_nets = read_nets(args.changed)
    except (ValueError, AttributeError) as error:
        say(f"error: {error}")
        return 1
    say(f"{len(base_nets)} nets in {args.base}, {len(changed_nets)} in {args.changed}")

    # Sort the differing wiring by layer
    layers = defaultdict(lambda: [set(), 0, 0])
    for name in sorted(set(base_nets) | set(changed_nets)):
        before = base_nets.get(name, set())
        after = changed_nets.get(name, set())
        for layer, _ in before ^ after:
            entry = layers[layer]
            entry[0].add(name)
        for layer, _ in after - before:
            layers[layer][1] += 1
        for layer, _ in before - after:
            layers[layer][2] += 1
    for layer in sorted(layers):
        nets, added, removed = layers[layer]
        say(f"{layer}: {len(nets)} nets changed, {added} segments or vias added, {removed} removed")

    # Report the new cells, fill aside
    new_cells = [(name, master, place) for name, (master, place) in changed_cells.items()
                 if not master.startswith("sg13g2_fill_") and name not in base_cells]
    masters = defaultdict(int)
    for _, master, _ in new_cells:
        masters[master] += 1
    say(f"{len(new_cells)} new cells: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    if new_cells:
        xs = [int(place[0]) / units for _, _, place in new_cells]
        ys = [int(place[1]) / units for _, _, place in new_cells]
        say(f"new cells lie in x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um")
    if args.cells:
        args.cells.write_text("".join(f"{x:.3f} {y:.3f}\n" for x, y in zip(xs, ys)))
        say(f"wrote {len(xs)} places to {args.cells}")
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
