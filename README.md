# Beetlehead-LSP

Beetlehead-LSP is the height processor of a lithography scanner's level-sensor ASIC. It demodulates the photodiode
samples of twelve measurement spots, normalizes each spot's two channel amplitudes in a pipelined divider, calibrates
the ratio into a height with a polynomial for each spot and height segment, and tags each result with the stage
position interpolated at the centroid of its measurement window. It is one flat block, `beetlehead_lsp`, on IHP
SG13G2 at 133 MHz, built from hand-written SystemVerilog with seven SRAM macros on a restricted cell set, by its own
Yosys and OpenROAD flow.

![Placed design](runs/placed.png)

The picture is the design after detailed placement: the macro column on the east edge, the sine table on the south
edge, and the logic to the west.

**Status: not signed off.** The design runs through detailed placement. The clock tree, routing and GDS are not built
yet, so most sign-off checks have not run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock `clk_core` | 7.5 ns at slow, 1.08 V, 125 C with 5% OCV | WNS +0.050 ns after placement (estimate, ideal clocks) | placed timing closure, 1cd0e49 |
| hold | met at slow and fast | +0.275 ns at slow after placement (ideal clocks); fast not judged | placed timing closure, 1cd0e49 |
| throughput | 16 results in 128 cycles at the shortest window | 128 cycles per 16 results | bench `workload`, fb4a7e9 |
| first result | within 44 cycles of the window's last sample | 28 cycles | bench `workload`, fb4a7e9 |
| later results | within 4 cycles of the one before | 4 cycles | bench `workload`, fb4a7e9 |
| starting utilization | 52% | 52.2% (core 1682.88 x 1202.04 um) | placed timing closure, 1cd0e49 |
| outline | 1.4:1 wide | 1.400 | placed timing closure, 1cd0e49 |
| placed cells | about 31,000 (estimate) | 35,111, of which 1,081 are tie cells | placed timing closure, 1cd0e49 |
| cell set | no removed cell in any netlist or database | none through placement | every stage of 1cd0e49 |
| clock insertion and skew | at most 2.7 ns and 0.6 ns | not built yet | |
| static IR drop | at most 3% per rail | 0.46% (estimate, before routing, fed from every strap) | first placement, ca28c97 |
| coverage | 90% of lines and branches | passes | signoff coverage, fb4a7e9 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30; control passes | signoff mutants, 444d0cd |

The runs are recorded in [runs/](runs/runs.rst). Open items stand in `signoff/pending`.

## Building and testing

The tools are the installed `signoff` command (the project's sign-off, which this project uses and does not modify),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP
SG13G2 kit under `$PDK_ROOT`.

The test command of CI is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through
placement with its own checks (approved cells after every stage, floorplan and scan settings, unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies), each of those checks on a bad input, and
`signoff run --early` on the placed database. `make help` lists every target. `make place_detail` runs the flow
through placement in about four minutes.

Other commands:

    make bench                         # the bench on the RTL, through signoff
    python3 model/make_vectors.py      # regenerate the vector sets in tests/cases
    python3 model/lsp_model.py F.stim  # expected results of a stimulus file

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `beetlehead_lsp` |
| `tb/` | the self-checking testbench, twelve runs |
| `model/` | the Python reference model and the vector generator |
| `tests/` | model tests, vector sets and bad inputs for the project's checks (`tests/cases/`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | cell filter, approved-cell check, one Tcl script per flow stage, flow checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and run records |
