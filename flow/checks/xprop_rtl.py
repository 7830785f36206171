#!/usr/bin/env python3
"""Unknown control outputs after reset"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

NAME = "xprop_rtl"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = PDK / "sg13g2_sram" / "verilog"
SRAM_LIBERTY = PDK / "sg13g2_sram" / "lib"
CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

BENCH = r"""`timescale 1ns/1ps
module xprop_tb;
  localparam real CORE_PERIOD = CORE_PERIOD_NS;
  localparam real APB_PERIOD = 20.0;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int WINDOWS = 3;
  localparam int WINDOW_LENGTH = 8;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic [3:0]  adc_spot = '0;
  logic [15:0] adc_sample_a = '0;
  logic [15:0] adc_sample_b = '0;
  logic        enc_valid = 1'b0;
  logic [31:0] enc_x = '0;
  logic [31:0] enc_y = '0;
  logic [31:0] enc_z = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [95:0] res_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  TOP dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // Watch the control outputs once both resets have ended
  bit watching = 1'b0;
  int unknown = 0;
  int results = 0;
  int transfers = 0;
  int errors = 0;
  int faults = 0;
  always @(watching, res_valid, apb_pready, apb_pslverr, scan_out, posedge clk_core, posedge pclk) begin
    if (watching && ^{res_valid, apb_pready, apb_pslverr, scan_out} === 1'bx) begin
      unknown++;
      if (unknown <= 10)
        $display("xprop_rtl: %0t ps: res_valid %b apb_pready %b apb_pslverr %b scan_out %b",
                 $time, res_valid, apb_pready, apb_pslverr, scan_out);
    end
  end

  // Count the results taken
  always @(posedge clk_core)
    if (watching && res_valid === 1'b1 && res_ready === 1'b1)
      results++;

  task automatic apb(input bit write, input logic [13:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    int waited = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1 || waited == 64)
        break;
      waited++;
    end
    if (waited == 64) begin
      faults++;
      $display("xprop_rtl: %0t ps: APB transfer to 0x%h got no apb_pready in 64 cycles", $time, address);
    end else begin
      transfers++;
      if (apb_pslverr === 1'b1)
        errors++;
    end
    read_data = apb_prdata;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] read_data;
  int spots;

  // Configure, then send windows of samples with encoder samples beside them
  initial begin
    #1;
    $display("xprop_rtl: %0t ps: in reset, res_valid %b apb_pready %b apb_pslverr %b scan_out %b",
             $time, res_valid, apb_pready, apb_pslverr, scan_out);
    repeat (RESET_CORE_CYCLES) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    #1;
    watching = 1'b1;
    $display("xprop_rtl: %0t ps: resets ended, watching %s", $time, "res_valid apb_pready apb_pslverr scan_out");

    apb(1'b0, 14'h001C, 32'h0, read_data);
    spots = read_data[4:0];
    if ($isunknown(read_data[4:0]) || spots < 1 || spots > 16) begin
      $display("xprop_rtl: INFO reads %h, taking 12 spots", read_data);
      spots = 12;
      faults++;
    end
    apb(1'b1, 14'h1000, 32'h0000_4000, read_data);
    apb(1'b1, 14'h0004, WINDOW_LENGTH, read_data);
    apb(1'b1, 14'h0028, 32'h0, read_data);
    apb(1'b1, 14'h0000, 32'h1, read_data);

    fork
      begin
        for (int window = 0; window < WINDOWS; window++)
          for (int round = 0; round < WINDOW_LENGTH; round++)
            for (int spot = 0; spot < spots; spot++) begin
              @(posedge clk_core);
              #1;
              adc_valid = 1'b1;
              adc_spot = spot;
              adc_sample_a = 16'h1000 + 16'(spot * 64 + round);
              adc_sample_b = 16'h0800 - 16'(spot * 32);
            end
        @(posedge clk_core);
        #1;
        adc_valid = 1'b0;
      end
      begin
        repeat (WINDOWS * WINDOW_LENGTH * spots / 16 + 24) begin
          repeat (15) @(posedge clk_core);
          #1;
          enc_valid = 1'b1;
          enc_x = enc_x + 32'd100;
          enc_y = enc_y - 32'd40;
          enc_z = enc_z + 32'd3;
          @(posedge clk_core);
          #1;
          enc_valid = 1'b0;
        end
      end
      begin
        repeat (WINDOWS * WINDOW_LENGTH * spots + 300) begin
          @(posedge clk_core);
          #1;
          res_ready = $urandom_range(0, 3) != 0;
        end
      end
      begin
        repeat (6) apb(1'b0, 14'h0018, 32'h0, read_data);
      end
    join

    apb(1'b1, 14'h0000, 32'h0, read_data);
    repeat (20) @(posedge clk_core);
    $display("xprop_rtl: %0d results taken, %0d APB transfers (%0d with apb_pslverr), %0d faults",
             results, transfers, errors, faults);
    $display("xprop_rtl: %0d unknown control outputs seen", unknown);
    $finish;
  end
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
    output = Path(log).read_text()
    if status:
        print("".join(output.splitlines(True)[-30:]))
        fail(f"{Path(command[0]).name} stopped with exit {status}")
    return output


def cell_models(masters, path):
    """Copy the kit's models of the given cells without their timing, which Icarus can't read."""
    text = CELL_MODELS.read_text()
    models = []
    for master in sorted(masters):
        match = re.search(rf"^module {master} \(.*?^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no model of {master} in {CELL_MODELS}")
        model = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S)
        # Without the timing checks the delayed copies of the inputs have no driver, so tie them to the inputs.
        delayed = re.findall(r"\bdelayed_(\w+)", model)
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in sorted(set(delayed)))
        models.append(model.replace("endmodule", assigns + "endmodule"))
    path.write_text("`timescale 1ns/10ps\n" + "\n".join(models) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--files", type=Path, nargs="+", help="RTL files in place of the design's own")
    parser.add_argument("--work", type=Path, default=Path("build/checks/xprop_rtl"))
    args = parser.parse_args()
    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)

    # Collect the RTL
    design = json.loads(args.design.read_text())
    top = design["top"]
    files = args.files or [Path(name) for name in design["files"]]
    for path in files:
        if not path.is_file():
            fail(f"RTL file {path} is missing")
    say(f"{len(files)} RTL files, top {top}")

    # Elaborate the RTL to plain Verilog
    # Icarus can't elaborate the RTL's arrays of structs, so yosys writes the design out first. Its if-statements
    # become multiplexers, which pass an unknown select on more widely than the RTL's own semantics would.
    rtl = "\n".join(path.read_text() for path in files)
    masters = set(re.findall(r"^\s*(sg13g2_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", rtl, re.M))
    macros = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\w+\s*\(", rtl, re.M))
    say(f"kit cells {' '.join(sorted(masters)) or 'none'}, SRAMs {' '.join(sorted(macros)) or 'none'}")
    libraries = [CELL_LIBERTY] + [SRAM_LIBERTY / f"{macro}_typ_1p20V_25C.lib" for macro in sorted(macros)]
    elaborated = args.work / "rtl.v"
    elaborated.unlink(missing_ok=True)
    script = "".join(f"read_liberty -lib {library}\n" for library in libraries)
    script += f"read_slang --top {top} --ignore-assertions {' '.join(map(str, files))}\n"
    script += f"write_verilog -noattr {elaborated}\n"
    (args.work / "elaborate.ys").write_text(script)
    run(["yosys", "-q", "-s", str(args.work / "elaborate.ys")], args.work / "yosys.log", 600)

    # Copy the cell and SRAM models
    cells = args.work / "cells.v"
    cell_models(masters, cells)
    srams = [SRAM_MODELS / f"{macro}.v" for macro in sorted(macros)]
    if macros:
        srams.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

    # Build and run the testbench
    bench = args.work / "xprop_tb.sv"
    # clk_core's period is the design file's (7.5 ns for releases 1.3 and 1.4, 6.667 ns for the speed grade)
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(periods) != 1:
        fail(f"{args.design} gives {len(periods)} periods for clk_core, not one")
    say(f"clk_core period {periods[0]} ns")
    bench.write_text(BENCH.replace("TOP dut", f"{top} dut").replace("CORE_PERIOD_NS", str(periods[0])))
    image = args.work / "xprop.vvp"
    image.unlink(missing_ok=True)
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "xprop_tb", str(bench),
         str(elaborated), str(cells), str(CELL_PRIMITIVES), *map(str, srams)],
        args.work / "iverilog.log", 600)
    output = run(["vvp", "-n", str(image)], args.work / "simulation.log", 1200)
    for line in output.splitlines():
        if line.startswith(f"{NAME}:"):
            print(line, flush=True)

    # Judge the run
    summary = re.search(r"(\d+) results taken, (\d+) APB transfers \((\d+) with apb_pslverr\), (\d+) faults", output)
    unknown = re.search(r"(\d+) unknown control outputs seen", output)
    if not summary or not unknown:
        fail("the simulation ended without its summary")
    results, transfers, errors, faults = map(int, summary.groups())
    say(f"done in {time.time() - started:.0f} s")
    if int(unknown.group(1)):
        fail(f"{unknown.group(1)} times a control output was X or Z after reset")
    if faults or not results or not transfers or not errors:
        fail(f"the run did not exercise the outputs: {results} results, {transfers} transfers, "
             f"{errors} with apb_pslverr, {faults} faults")
    say(f"PASS no control output unknown after reset, over {results} results and {transfers} APB transfers")


if __name__ == "__main__":
    main()
