# Beetlehead-LSP

Beetlehead-LSP is the height processor of a lithography scanner's level-sensor ASIC. It demodulates the photodiode
samples of twelve measurement spots, normalizes each spot's two channel amplitudes in a pipelined divider, calibrates
the ratio into a height with a polynomial for each spot and height segment, and tags each result with the stage
position interpolated at the centroid of its measurement window. It is one flat block, `beetlehead_lsp`, on IHP
SG13G2 at 133 MHz, built from hand-written SystemVerilog with seven SRAM macros on a restricted cell set, by its own
Yosys and OpenROAD flow.

![Routed design](runs/routed.png)

The picture is the routed design after fill: the macro column on the east edge, the sine table on the south edge,
and the logic to the west.

**Status: `signoff run` passes; one review finding is open.** The flow builds the design from the RTL to GDS and
hand-off views. On the build of commit f4956d5 (runs/second_full_pass.rst, run B) the whole `signoff run` ended
`SIGNOFF PASS` with 30 checks passed, DRC, LVS, setup and hold in both modes at every corner among them, and the
project's own scripts (`make checks`) all pass. Open in `signoff/pending` is the review finding R6: the result
output registers sit up to 165.5 um from their pins, against the 100 um set for that finding.

The RTL freeze candidate is the RTL of commit c12a7e6 (unchanged since), with `NUM_SPOTS` = 12. At 52% starting
utilization and 1.4:1 it gives a core of 1682.88 um by 1202.04 um and a die of 1703.04 um by 1224.72 um
(placed timing closure run, and 52.06% at the floorplan of run B).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock `clk_core` | 7.5 ns at slow, 1.08 V, 125 C with 5% OCV | sign-off setup passes (39 of 39 slack items) in both modes at every corner; flow's extraction WNS -0.010 ns, TNS -0.017 ns | second full pass, run B, f4956d5 |
| hold | met at slow and fast | sign-off worst +0.072 ns (fast, functional mode); flow's extraction +0.026 ns fast | second full pass, run B, f4956d5 |
| clock insertion and skew | at most 2.7 ns and 0.6 ns from the port | `clk_core` 2.178 ns and 0.479 ns at slow, 1.415 and 0.347 at typ, 1.003 and 0.280 at fast (`make checks`) | second full pass, run B, f4956d5 |
| clock slew | 150 ps at clock pins (sign-off) | 76.7 ps worst at typ | second full pass, run B, f4956d5 |
| throughput | 16 results in 128 cycles at the shortest window | 128 cycles per 16 results | bench `workload`, run B |
| first result | within 44 cycles of the window's last sample | 28 cycles | bench `workload`, run B |
| later results | within 4 cycles of the one before | 4 cycles | bench `workload`, run B |
| starting utilization | 52% | 52.06% at the floorplan, 63.56% at the end | `make checks`, run B |
| outline | 1.4:1 wide | 1.400 (core 1682.88 x 1202.04 um) | placed timing closure, 1cd0e49 |
| placed cells | about 31,000 (estimate) | 31,302 cells without buffers and ties (sign-off count), 39,932 in all after the ECO | second full pass, run B |
| cell set | no removed cell in any netlist or database | none, checked after every stage from synthesis to the final database | second full pass, run B |
| routing | Metal1 to Metal5 for signals | 0 violations, 0 opens, 0 antenna nets, nothing above Metal5 | second full pass, run B (signoff) |
| DRC and LVS | clean, no waiver | both pass (DRC 18 minutes) | second full pass, run B (signoff) |
| static IR drop | at most 3% per rail | 0.137% VDD, 0.267% VSS, 41.4 mW on the workload at typ | second full pass, run B (signoff) |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | second full pass, run B (signoff) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | second full pass, run B (signoff) |
| review R5 | hold at the macro inputs without hold buffers | at least 2.775 ns slow and 3.332 ns fast | `make review`, run B |
| review R6 | output register at the result channel's east end | channels 34.0%, 48.1% and 38.1% full; output registers 88.7 um from their pins on average, 165.5 um at most (100 um set) | `make review`, run B |

The runs are recorded in [runs/](runs/runs.rst).

## Building and testing

The tools are the installed `signoff` command (the project's sign-off, which this project uses and does not modify),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP
SG13G2 kit under `$PDK_ROOT`.

The test command of CI is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through
placement with its own checks (approved cells after every stage, floorplan and scan settings, unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies), each of those checks on a bad input, and
`signoff run --early` on the placed database, in about six minutes. `make help` lists every target.

The project's own scripts cover what `signoff` does not measure: scan shift through every chain, a four-state
simulation in which no control output is unknown after reset, clock insertion and skew from the `clk_core` port at
every corner, utilization against the 52% start, TopMetal2 spacing beside wide lines, and clock-path slew where the
SDC limits it. Each is shown failing on a bad input by `make test-checks`.

Other commands:

    make signoff                       # rebuild to GDS and views, run signoff and the project's own scripts
    make views                         # the flow through the ECO stage, GDS and hand-off views (about an hour)
    make checks                        # the project's own sign-off scripts on the final layout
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
