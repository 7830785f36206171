#!/usr/bin/env python3
"""Restricted cell library for IHP SG13G2

The restricted Liberty of every corner is written from the installed kit's own copy (revision 0.1.4 as installed),
which every implementation stage and the hand-off views read. The installed flow's IHP SG13G2 platform carries an
older copy (revision 0.1.3), which is the one that sign-off times with; it goes through the same filter into
OUT/platform, for the timing stage's second reading and the correlation with sign-off. The two copies must hold the
same cells and give the same removed set. The cell LEF comes from the kit.
"""

import argparse
import os
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
COMPOUND = re.compile(r"^sg13g2_(a21o|a21oi|a221oi|a22oi|o21ai)_\d+$")
FOUR_INPUT_MUX = {"sg13g2_mux4_1"}
DELAY = re.compile(r"^sg13g2_dlygate")
KEEP_WEAKEST = re.compile(r"^sg13g2_(inv|buf|nand2|nor2)_\d+$")


def groups(text, start, end):
    """Yield (kind, argument, begin, stop) for each group directly inside text[start:end]."""
    header = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    position = start
    while True:
        match = header.search(text, position, end)
        if not match:
            return
        depth = 0
        index = match.end() - 1
        in_string = False
        while index < end:
            char = text[index]
            if in_string:
                if char == "\\":
                    index += 1
                elif char == '"':
                    in_string = False
            elif char == '"':
                in_string = True
            elif text.startswith("/*", index):
                index = text.index("*/", index) + 1
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            sys.exit(f"restrict_cells: unbalanced group {match.group(1)}({match.group(2)})")
        yield match.group(1), match.group(2).strip().strip('"'), match.start(), index + 1
        position = index + 1


def body_of(text, begin, stop):
    return text[text.index("{", begin) + 1:stop - 1]


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def signature(body):
    """Logic function of a cell: pins with direction and function, and its state groups."""
    parts = []
    for kind, argument, begin, stop in groups(body, 0, len(body)):
        inner = body_of(body, begin, stop)
        if kind == "pin":
            top = re.sub(r"\w+\s*\([^()]*\)\s*\{.*", "", inner, flags=re.S)
            parts.append(("pin", argument, attribute(inner, "direction"),
                          attribute(top, "function"), attribute(top, "three_state"),
                          attribute(top, "state_function")))
        elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
            lines = sorted(" ".join(line.split()) for line in inner.split(";") if line.strip())
            parts.append((kind, argument, tuple(lines)))
    return tuple(sorted(parts, key=str))


def has_logic(sig):
    return any(part[0] != "pin" or part[3] or part[5] for part in sig)


def read_cells(text):
    library = next(groups(text, 0, len(text)))
    inner_start = text.index("{", library[2]) + 1
    cells = {}
    for kind, name, begin, stop in groups(text, inner_start, library[3] - 1):
        if kind == "cell":
            cells[name] = (begin, stop, body_of(text, begin, stop))
    return cells


def weakest_drives(cells):
    """Each function's weakest drive, where the library has a stronger drive of the same function."""
    families = {}
    for name, (_, _, body) in cells.items():
        match = re.match(r"^(.*)_(\d+)$", name)
        sig = signature(body)
        if not match or not has_logic(sig):
            continue
        families.setdefault((match.group(1), sig), []).append((int(match.group(2)), name))
    weakest = []
    for members in families.values():
        if len(members) > 1:
            weakest.append(min(members)[1])
    return sorted(weakest)


def removed_cells(cells):
    reasons = {}
    for name in cells:
        if COMPOUND.match(name):
            reasons[name] = "AND-OR or OR-AND compound"
        elif name in FOUR_INPUT_MUX:
            reasons[name] = "four-input mux"
        elif DELAY.match(name):
            reasons[name] = "delay cell"
    for name in weakest_drives(cells):
        if name not in reasons and not KEEP_WEAKEST.match(name):
            reasons[name] = "weakest drive of its function"
    return reasons


def strip_cells(text, cells, removed):
    spans = sorted(cells[name][:2] for name in removed)
    kept = []
    position = 0
    for begin, stop in spans:
        line_start = text.rfind("\n", 0, begin) + 1
        kept.append(text[position:line_start])
        position = stop
        if text.startswith("\n", position):
            position += 1
    kept.append(text[position:])
    return "".join(kept)


def strip_macros(text, removed):
    out = []
    skipping = None
    found = set()
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skipping is None and len(words) >= 2 and words[0] == "MACRO" and words[1] in removed:
            skipping = words[1]
            found.add(skipping)
            continue
        if skipping is not None:
            if len(words) >= 2 and words[0] == "END" and words[1] == skipping:
                skipping = None
            continue
        out.append(line)
    if skipping is not None:
        sys.exit(f"restrict_cells: MACRO {skipping} has no END in the cell LEF")
    return "".join(out), found


def revision(path):
    match = re.search(r'revision\s*:\s*"\$Revision:\s*([^ $]+)', path.read_text()[:4000])
    if not match:
        sys.exit(f"restrict_cells: {path} names no revision")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "ihp-sg13g2", "lib"),
                        help="folder of the flow platform's cell Liberty, the copy that sign-off times with")
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    kit = Path(args.pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
    out = Path(args.out)
    sources = [("kit", kit / "lib", out), ("platform", Path(args.platform), out / "platform")]

    # Derive the removed set from the kit's slow corner
    texts = {}
    for name, folder, _target in sources:
        for corner in CORNERS:
            path = folder / f"sg13g2_stdcell_{corner}.lib"
            print(f"restrict_cells: reading {path} ({name}, revision {revision(path)})")
            texts[name, corner] = path.read_text()
    slow_cells = read_cells(texts["kit", CORNERS[0]])
    reasons = removed_cells(slow_cells)
    if not reasons:
        sys.exit("restrict_cells: no cell removed, the kit's Liberty was not understood")

    print(f"restrict_cells: {len(reasons)} of {len(slow_cells)} cells removed")
    for name in sorted(reasons):
        print(f"  {name:24s} {reasons[name]}")

    # Write the restricted Liberty of every corner, the kit's in OUT and the platform's in OUT/platform
    for name, _folder, target_dir in sources:
        target_dir.mkdir(parents=True, exist_ok=True)
        platform_reasons = removed_cells(read_cells(texts[name, CORNERS[0]]))
        if set(platform_reasons) != set(reasons):
            sys.exit(f"restrict_cells: the {name} copy gives another removed set than the kit's")
        for corner in CORNERS:
            cells = read_cells(texts[name, corner])
            if set(cells) != set(slow_cells):
                sys.exit(f"restrict_cells: {name} {corner} has another cell set than the kit's {CORNERS[0]}")
            restricted = strip_cells(texts[name, corner], cells, reasons)
            left = read_cells(restricted)
            if set(left) != set(cells) - set(reasons):
                sys.exit(f"restrict_cells: filtering {name} {corner} left the wrong cells")
            target = target_dir / f"sg13g2_stdcell_{corner}.lib"
            target.write_text(restricted)
            print(f"restrict_cells: wrote {target} ({len(left)} cells)")

    # Write the restricted cell LEF
    lef_text = (kit / "lef" / "sg13g2_stdcell.lef").read_text()
    restricted_lef, found = strip_macros(lef_text, set(reasons))
    missing = set(reasons) - found
    if missing:
        sys.exit(f"restrict_cells: not in the cell LEF: {' '.join(sorted(missing))}")
    (out / "sg13g2_stdcell.lef").write_text(restricted_lef)
    print(f"restrict_cells: wrote {out / 'sg13g2_stdcell.lef'}")

    # Write the removed and kept lists
    (out / "removed_cells.txt").write_text("".join(f"{name}\n" for name in sorted(reasons)))
    (out / "allowed_cells.txt").write_text(
        "".join(f"{name}\n" for name in sorted(set(slow_cells) - set(reasons))))
    print(f"restrict_cells: wrote {out / 'removed_cells.txt'} and {out / 'allowed_cells.txt'}")


if __name__ == "__main__":
    main()
