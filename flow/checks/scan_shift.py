#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

NAME = "scan_shift"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    PDK / "sg13g2_sram" / "verilog" / f"{name}.v"
    for name in (
        "RM_IHPSG13_1P_256x16_c2_bm_bist",
        "RM_IHPSG13_1P_256x48_c2_bm_bist",
        "RM_IHPSG13_1P_256x64_c2_bm_bist",
        "RM_IHPSG13_1P_core_behavioral_bm_bist",
    )
]
CHAIN_COUNT = 8
SCAN_PERIOD_NS = 40
PATTERN_BITS = 256

# Liberty gives the clock gate no function, so it gets this model.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, directory=None):
    say(f"running {Path(command[0]).name}, log in {log}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=directory).returncode
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {timeout} s")
    if status:
        print("".join(Path(log).read_text().splitlines(True)[-30:]))
        fail(f"{Path(command[0]).name} stopped with exit {status}")


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    """Return the flops of each chain in order, lockup latches left out."""
    columns = None
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "#":
            columns = []
            for field in fields[1:]:
                if field.startswith("("):
                    break
                columns.append(field)
            continue
        if not columns or not {"chain", "position", "instance", "kind"} <= set(columns):
            fail(f"{path}: no header naming the columns chain, position, instance and kind")
        if len(fields) != len(columns) or not fields[columns.index("chain")].isdigit():
            fail(f"{path}:{number}: unreadable line '{line}'")
        row = dict(zip(columns, fields))
        if row["kind"] not in ("rise", "fall", "lockup"):
            fail(f"{path}:{number}: unknown kind '{row['kind']}'")
        chains.setdefault(int(row["chain"]), []).append((int(row["position"]), plain(row["instance"]), row["kind"]))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)}, want 0 to {CHAIN_COUNT - 1}")
    flops = {}
    for chain, entries in chains.items():
        if [entry[0] for entry in entries] != list(range(len(entries))):
            fail(f"{path}: positions of chain {chain} are not 0 to {len(entries) - 1} in order")
        flops[chain] = [entry[1] for entry in entries if entry[2] != "lockup"]
    return flops


def write_netlist(odb, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)], work / "write_netlist.log", 600)


def top_ports(text, top):
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in the netlist")
    ports = []
    for direction, names in re.findall(r"\b(input|output|inout)\s+(?:\[\d+:\d+\])?\s*([^;]+);", match.group(1)):
        for name in names.split(","):
            ports.append((direction, name.strip()))
    return ports


def connection(direction, name):
    """Return the testbench expression for one port of the netlist."""
    base = plain(name)
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", base)
    stem, index = (bit.group(1), bit.group(2)) if bit else (base, None)
    if direction == "output":
        if stem == "scan_out":
            return f"scan_out[{index}]" if index is not None else "scan_out"
        return ""
    if stem in ("clk_core", "pclk"):
        return "scan_clock"
    if stem in ("rst_core_n", "presetn", "scan_mode", "scan_en"):
        return "1'b1"
    if stem == "scan_in":
        return f"scan_in[{index}]" if index is not None else "scan_in"
    return "'0"


def write_bench(path, top, ports, cycles, seed):
    lines = []
    for direction, name in ports:
        lines.append(f"    .{name} ({connection(direction, name)})")
    connections = ",\n".join(lines)
    path.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic scan_clock = 1'b0;
  logic [{CHAIN_COUNT - 1}:0] scan_in = '0;
  wire  [{CHAIN_COUNT - 1}:0] scan_out;
  integer log_file;
  integer seed = {seed};

  {top} dut (
{connections}
  );

  always #{SCAN_PERIOD_NS // 2} scan_clock = ~scan_clock;

  // Drive after the falling edge and strobe before the rising edge, as a tester does
  initial begin
    log_file = $fopen("shift.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge scan_clock);
      #1;
      scan_in = $random(seed);
      #{SCAN_PERIOD_NS // 2 - 2};
      $fdisplay(log_file, "%b %b", scan_in, scan_out);
    end
    $fclose(log_file);
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, default=Path("build/flow/final.odb"))
    parser.add_argument("--netlist", type=Path, help="a gate netlist, in place of writing one from --odb")
    parser.add_argument("--chains", type=Path, default=Path("build/flow/scan_chains.txt"))
    parser.add_argument("--top", default="beetlehead_lsp")
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)

    # Read the chain list
    if not args.chains.is_file():
        fail(f"chain list {args.chains} is missing")
    chains = read_chains(args.chains)
    lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
    say(f"chain list {args.chains}: lengths {' '.join(map(str, lengths))}")

    # Get the netlist
    if args.netlist:
        netlist = args.netlist
    else:
        if not args.odb.is_file():
            fail(f"database {args.odb} is missing")
        netlist = args.work / "netlist.v"
        write_netlist(args.odb, netlist, args.work)
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    say(f"netlist {netlist}")
    text = netlist.read_text()

    # Write the cell models from Liberty
    cells = args.work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {LIBERTY}; write_verilog -noattr {cells}"],
        args.work / "cells.log", 300)
    with open(cells, "a") as handle:
        handle.write(CLOCK_GATE_MODEL)
    models = cells.read_text()
    scan_masters = {name for name, header in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)", models, re.M)
                    if "SCD" in [pin.strip() for pin in header.split(",")]}

    # Check that every scan flop of the netlist is in a chain
    instances = re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|[\w$]+)\s*\(", text, re.M)
    in_netlist = {plain(name) for master, name in instances if master in scan_masters}
    # Spare flops (spare_<row>_<column>_flop*) join no chain: each must have its clock and scan pins on a tie-low net
    spares = sorted(name for name in in_netlist if name.startswith("spare_"))
    if spares:
        tied_low = set(re.findall(r"^\s*sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\s*\(\s*(\\\S+\s|[\w$]+)\s*\)", text, re.M))
        tied_low = {net.strip() for net in tied_low}
        bodies = {plain(name): body for name, body in
                  re.findall(r"^\s*sg13g2_\w+\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", text, re.M | re.S)}
        for name in spares:
            pins = dict((pin, net.strip()) for pin, net in
                        re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w$]+)\s*\)", bodies.get(name, "")))
            loose = [pin for pin in ("CLK", "SCE", "SCD") if pins.get(pin) not in tied_low]
            if loose:
                fail(f"spare flop {name}: {' '.join(loose)} not on a tie-low net")
        say(f"{len(spares)} spare flops left out of the chains, their CLK, SCE and SCD on tie-low nets")
        in_netlist -= set(spares)
    listed = [name for chain in range(CHAIN_COUNT) for name in chains[chain]]
    missing = sorted(in_netlist - set(listed))
    unknown = sorted(set(listed) - in_netlist)
    say(f"{len(in_netlist)} scan flops in the netlist, {len(listed)} in the chain list")
    for name in missing[:10]:
        say(f"  not in any chain: {name}")
    for name in unknown[:10]:
        say(f"  listed but not a scan flop of the netlist: {name}")
    if missing or unknown or len(listed) != len(set(listed)):
        fail(f"{len(missing)} scan flops are in no chain, {len(unknown)} listed names are no scan flop, "
             f"{len(listed) - len(set(listed))} listed twice")

    # Build the testbench
    ports = top_ports(text, args.top)
    cycles = max(lengths) + PATTERN_BITS
    bench = args.work / "scan_shift_tb.sv"
    write_bench(bench, args.top, ports, cycles, args.seed)
    build = args.work / "obj"
    run(["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--top-module", "scan_shift_tb", "-j", "4", "--Mdir", str(build), "-o", "bench",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
         str(bench), str(cells), str(netlist), *map(str, SRAM_MODELS)],
        args.work / "verilator.log", 3600)

    # Shift a random pattern through every chain from a random state
    shift_log = args.work / "shift.txt"
    shift_log.unlink(missing_ok=True)
    say(f"shifting {cycles} cycles at {1000 // SCAN_PERIOD_NS} MHz, scan_mode and scan_en high")
    run([str((build / "bench").resolve()), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
        args.work / "simulation.log", 1800, directory=args.work)
    rows = shift_log.read_text().split() if shift_log.exists() else []
    if len(rows) != 2 * cycles or any(set(row) - {"0", "1"} for row in rows):
        fail(f"the simulation wrote {len(rows) // 2} of {cycles} cycles, or unknown bits")
    driven = [rows[2 * cycle][::-1] for cycle in range(cycles)]
    seen = [rows[2 * cycle + 1][::-1] for cycle in range(cycles)]

    # Find the delay at which each scan_out repeats its scan_in
    failures = 0
    for chain in range(CHAIN_COUNT):
        stream_in = "".join(bits[chain] for bits in driven)
        stream_out = "".join(bits[chain] for bits in seen)
        delays = [delay for delay in range(cycles - PATTERN_BITS // 2)
                  if stream_out[delay:] == stream_in[:cycles - delay]]
        if delays == [lengths[chain]]:
            say(f"chain {chain}: {lengths[chain]} flops, pattern out after {lengths[chain]} cycles")
        else:
            failures += 1
            found = ", ".join(map(str, delays)) or "never"
            say(f"chain {chain}: {lengths[chain]} flops, pattern out after {found} cycles, want {lengths[chain]}")

    # Check the balance
    spread = max(lengths) - min(lengths)
    say(f"chain lengths {min(lengths)} to {max(lengths)}, spread {spread}, limit 1")
    if spread > 1:
        failures += 1
    say(f"done in {time.time() - started:.0f} s")
    if failures:
        fail(f"{failures} faults in {CHAIN_COUNT} chains")
    say(f"PASS {CHAIN_COUNT} chains shift {sum(lengths)} flops")


if __name__ == "__main__":
    main()
