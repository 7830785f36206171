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

**Status: not signed off.** The flow builds the design from the RTL to GDS and hand-off views. The first whole
`signoff run` (runs/first_full_pass.rst) passed 20 checks, DRC and LVS among them, and failed setup in the
functional mode, hold and port skew in the shift mode, fanout and macro pin limits, and the RTL comparison. Gate
simulation, power and IR drop could not run on that build. The fixes that run called for are in the flow, and the
open items stand in `signoff/pending` once a whole run has listed them.

The RTL freeze candidate is the RTL of commit fb4a7e9 (unchanged since), with `NUM_SPOTS` = 12. At 52% starting
utilization and 1.4:1 it gives a core of 1682.88 um by 1202.04 um and a die of 1703.04 um by 1224.72 um
(placed timing closure run and the first full pass).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock `clk_core` | 7.5 ns at slow, 1.08 V, 125 C with 5% OCV | setup WNS -0.285 ns, TNS -10.4 ns after routing (flow's extraction); +0.050 ns after placement | routed run 3, e9c1b09; placed timing closure, 1cd0e49 |
| hold | met at slow and fast | +0.007 ns fast, functional mode, after routing | routed run 3, e9c1b09 |
| clock insertion and skew | at most 2.7 ns and 0.6 ns from the port | `clk_core` 2.221 ns and 0.428 ns, `pclk` 1.991 ns and 0.040 ns, slow corner | routed run 3, e9c1b09 |
| throughput | 16 results in 128 cycles at the shortest window | 128 cycles per 16 results | bench `workload`, fb4a7e9 |
| first result | within 44 cycles of the window's last sample | 28 cycles | bench `workload`, fb4a7e9 |
| later results | within 4 cycles of the one before | 4 cycles | bench `workload`, fb4a7e9 |
| starting utilization | 52% | 52.2% (core 1682.88 x 1202.04 um) | placed timing closure, 1cd0e49 |
| outline | 1.4:1 wide | 1.400 | placed timing closure, 1cd0e49 |
| placed cells | about 31,000 (estimate) | 35,111 placed, 39,483 after the clock tree and repairs | placed timing closure, 1cd0e49; first full pass |
| cell set | no removed cell in any netlist or database | none, checked after every stage from synthesis to the final database | routed run 3, e9c1b09 |
| routing | Metal1 to Metal5 for signals | 0 router violations, 0 antenna nets, nothing above Metal5 | first full pass |
| DRC and LVS | clean, no waiver | both pass | first full pass (signoff) |
| static IR drop | at most 3% per rail | not measured by signoff yet (power could not run); 0.46% flow estimate before routing | first placement, ca28c97 |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | first full pass (signoff) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | first full pass (signoff) |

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
    make views                         # the flow through GDS and the hand-off views (about 40 minutes)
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
