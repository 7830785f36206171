Speed grade revision
====================

Release 1.6 rebuilds the speed grade ``beetlehead_lsp_150`` with its clock tree held to 150 ps of clock-path slew at
every corner and with spare cell groups for later metal-only fixes. Its function, cycles, die and pins are release
1.5's. This record gives the clock pins of release 1.5's layout, each attempt on the way, failed ones too, and the
release build. The specification's Clock-path slew and Spare cells sections give the plans, and the design review
rows S1 to S8 what a review of them found.

Release 1.5's clock pins
------------------------

Release 1.5's final database (the release 1.5 build) was read with ``flow/checks/clock_slew.tcl`` and a copy of the
speed grade's constraints with ``set_max_transition 0.150 -clock_path`` added, in both modes, at each corner with each
cell Liberty revision, on the kit's pattern extraction. ``speed150/clock_pins.py`` sorted the pins by kind. Both modes
read alike, since they share the tree:

.. list-table::
   :header-rows: 1

   * - corner
     - pins over 150 ps, 0.1.4 / 0.1.3
     - worst pin, 0.1.4 / 0.1.3
     - worst register, latch or SRAM clock pin, 0.1.4 / 0.1.3
   * - slow
     - 103 / 96 of 8,735
     - 0.492 / 0.479 ns
     - 0.168 / 0.163 ns
   * - typ
     - 69 / 69
     - 0.312 / 0.302 ns
     - 0.117 / 0.113 ns
   * - fast
     - 21 / 15
     - 0.218 / 0.215 ns
     - 0.084 / 0.081 ns

At slow with 0.1.4 the 103 pins are 58 buffer and inverter inputs, 25 clock-gate outputs, 16 register clock pins, 3
clock-gate clock inputs and the port. The worst of them, with what drives each:

::

   0.492 clkbuf_0_u_normalizer.g_gate\[12\].u_gate.gated_clk_clone_1/A <- u_normalizer.g_gate\[12\].u_gate.u_cell (sg13g2_slgcp_1, 2 loads, box 324.0 um)
   0.455 clkbuf_0_clk_core/A <- port:clk_core (port, 2 loads, box 1414.7 um)
   0.454 clkbuf_0_u_normalizer.g_gate\[11\].u_gate.gated_clk_clone_1/A <- u_normalizer.g_gate\[11\].u_gate.u_cell (sg13g2_slgcp_1, 2 loads, box 234.4 um)
   0.412 delaybuf_63_clk_core/A <- port:clk_core (port, 2 loads, box 1414.7 um)
   0.385 clkbuf_0_u_normalizer.g_gate\[3\].u_gate.gated_clk_clone_1/A <- u_normalizer.g_gate\[3\].u_gate.u_cell (sg13g2_slgcp_1, 2 loads, box 170.1 um)
   0.286 clkbuf_leaf_99_clk_core_regs/A <- clkbuf_5_20_0_clk_core_regs (sg13g2_buf_16, 5 loads, box 653.6 um)
   0.278 u_coef1.u_clock_inverter.u_cell_share_2/A <- clkbuf_5_20_0_clk_core_regs (sg13g2_buf_16, 5 loads, box 653.6 um)
   0.269 u_delay0.u_gate_read.u_cell/CLK <- clkbuf_leaf_17_clk_core (sg13g2_buf_8, 3 loads, box 597.4 um)
   0.168 u_coef0.memory_write_data\[21\]$_DFF_P_/CLK <- u_coef0.u_clock_inverter.u_cell_share_1 (sg13g2_inv_4, 8 loads, box 162.8 um)

The four causes (weak clock gates driving two root buffers, the port's driver across 1,415 um, long tree nets into
the SRAM channels, and inverter copies with 8 registers) are in the specification. Release 1.3's and 1.4's layouts,
read the same way in ``func``, have 159 and 161 pins over at slow with 0.1.4 (132 and 131 with 0.1.3), worst 0.534 ns
at the same gate, and 8 register clock pins over, worst 0.165 ns. Their constraints set no clock-path limit, so this
is a reading, not a check.

Attempts
--------

Each attempt started from the speed grade's stitched database with the spares in and ran the tree step, and was
judged at the tree and at global route on the stage logs, and after routing with ``clock_slew`` on the extracted
layout.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - attempt
     - tree
     - result
   * - 1
     - gate drivers, the tree builder's own port repair, inverter copies of 4, and a backstop that copied any driver
       of a net over 0.11 ns on the placement estimate
     - The backstop diverged: 74, 94, 63 and 99 nets over in four rounds, 211 copies, worst 1.104 ns, and a skew of
       1.028 ns at the tree. The port still drove the root across 1,404 um: 0.795 ns at the root's input on the
       estimate, in the same tree without the backstop.
   * - 2
     - the backstop from the root down, one new load per parent a round; a string of ``buf_16`` from the pin
       towards the centre of the port's loads
     - 73 nets over, then 9 and 6: converged. Skew 0.566 ns and insertion 2.616 ns at the tree. The backstop copied
       the string's last stage, whose two loads stood 1,404 um apart. The same tree with the tree builder's
       distance between buffers at 150 um read 3.147 ns of insertion at the tree and was stopped.
   * - 3
     - the gate drivers after the useful-skew buffers; the tree builder's macro clusters of 4 within 150 um; the
       string towards the farthest port load with every load on its nearest stage
     - Skew 0.771 ns at the tree: the register tree's delay string, which the tree builder ran from the pin, now
       hung on the string's first stage and came two stages early.
   * - 4 (run 3)
     - every port load on the last stage, the delay string moved beside it
     - Skew 0.503 ns and insertion 2.398 ns at the tree, 0.454 and 2.272 ns at global route, 0.582 and 2.397 ns
       after routing. 12 pins over at slow after routing (worst 0.311 ns), all on upper tree nets into the SRAM
       channels, which the backstop's copies had lengthened to up to 1,035 um, and the ``pclk`` root's input behind
       its ``buf_4`` delay stage (0.168 ns). Setup +0.068 ns with 0.1.4 and +0.276 ns with 0.1.3 at the end.
   * - 5
     - nets longer than 500 um held to 0.08 ns and given a repeater halfway to their far loads
     - 17 repeaters, and a skew of 0.670 ns at the tree: the far branches came one stage late. Stopped.
   * - 6
     - the coefficient capture registers (``coef_data``) moved half way to their loads after global placement
     - At global route the macro paths lost 0.31 ns and the calibrator 0.06 ns against run 3
       (``speed150/stage_endpoints.tcl``), so the move was dropped.
   * - 7 (release)
     - run 3's tree; a long net's driver copy placed halfway to its far loads, not onto them
       (``clock_long_net_um``); a sizing pass after the ``pclk`` balance
     - Skew 0.530 ns and insertion 2.387 ns at the tree, 0.477 and 2.267 ns at global route, 0.517 and 2.290 ns
       after routing. Setup -0.117 ns after routing, -0.033 ns after the first ECO round and +0.036 ns after the
       second, with 0.1.4. 8 pins over at slow (worst 0.289 ns), 6 at typ and 6 at fast, all on the branches into the
       coefficient channel. The release build is this run.

Run 3's sign-off timing also found the spares' tie nets unread in every SPEF (``parasitics``, 213 nets): each tie
net had its cell's name, and a SPEF names a net's nodes ``NET:N``, which the reader took for pins of the cell. The
nets now have names of their own (``spare_r03_c07_tied_lo0``).

Release 1.6 build
-----------------

The release build came from a fresh clone beside the checkout with an empty build folder, so that ``lock`` compared
the three locked limits files, the locked bench and engineering change 1's locked bench patch. The clone started at
f4a4871 and followed the flow's changes as they landed. Release 1.3's layout was rebuilt there at 8d72ad0, from the
tree step on after the last change to the tree script (4 to 16 minutes a stage, 46 minutes from the tree to the
timing stage), and ``make ec1`` and ``make s150`` then ran at da0606d beside the sign-off runs. Every later commit
changes no stage's input.

The shared stage scripts keep releases 1.3 and 1.4 by their defaults: the rebuilt final databases of release 1.3 and
of engineering change 1 have the same content as the release 1.5 build's (MD5 165e8f5f... and 214ecacd...), and
their sign-off ``record`` compared 19 of 19 figures each with the rows of ``runs/signoff.csv``. The speed grade's final
database has the same content as run 4's in the checkout (MD5 77c30981...), so run 4's readings below stand for it.

``make s150`` took 72 minutes, with up to three builds or sign-off runs sharing the machine: synthesis 50 s,
placement 315 s, detailed placement with the spares 112 s, the tree 479 s, global route 435 s, detailed route
1,046 s, the two ECO rounds 1,619 s, finish, views and timing 244 s. The stage logs:

::

   metrics: 71 spare groups of 13 cells, 13011.1 um2, pitch 140 um
   metrics: clk_core buffered by 4 buffers of 16 over 1476 um
   metrics: 4 delay buffers from clk_core moved beside its last port buffer
   metrics: 90 clock gates drive one sg13g2_buf_8 each
   metrics: clock slew guard: 6 drivers upsized, 82 split, 0 repeated, 9 clock nets left over 0.110 ns,  worst 0.156 ns
   metrics: clock clk_core, 5607 sinks, insertion 2.387 ns (limit 2.7), mean 2.148 ns, skew 0.530 ns (limit 0.6), met
   metrics: stage, route, slow_setup_wns_ns, -0.117, slow_setup_tns_ns, -0.504, slow_hold_wns_ns, 0.189, ...
   metrics: stage, eco2, slow_setup_wns_ns, 0.036, slow_setup_tns_ns, 0.000, slow_hold_wns_ns, 0.196, ...
   metrics: final kit func slow, worst max_setup 0.036 ns
   metrics: final platform func slow, worst max_setup 0.243 ns
   metrics: final kit func fast, worst min_hold 0.039 ns
   metrics: final platform func fast, worst min_hold 0.056 ns

Sign-off in the clone, each run from the project's root:

- ``signoff run --record`` (at da0606d, 32 minutes): ``SIGNOFF PASS beetlehead_lsp_150: 30 passed; not applicable:
  rebuilt, levels, faults, record``, ``frozen`` 4 of 4, DRC 862 rules, LVS passing with the spares; its 17 figures
  replace release 1.5's in ``runs/signoff.csv`` (932be5c).
- ``make signoff-150`` (at 932be5c, 39 minutes): ``SIGNOFF PASS beetlehead_lsp_150: 31 passed; not applicable:
  rebuilt, levels, faults``, ``record`` 19 of 19; then the project's scripts ``7 passed, 0 not measured, 2 open, 0
  failed`` (``clock_slew`` and ``spare_reach`` open with their pending rows), the copy proofs 4 of 4, the floorplan
  and scan check, R5 2.425 ns at slow and 2.909 ns at fast with 76 buffers, R6 66.8 um on average and 89.9 um at
  most, and the power estimate 24.38 mW. ``correlation``: 240 endpoints, largest difference 0.0 ps.
- ``make signoff-base`` and ``make signoff-eco1`` (at da0606d): ``SIGNOFF PASS beetlehead_lsp: 30 passed`` and
  ``SIGNOFF PASS beetlehead_lsp_eco1: 31 passed``, ``record`` 19 of 19 each; the project's scripts 7 passed and 2 not
  measured (``clock_slew``: no SDC of the level sets a clock-path limit; ``spare_reach``: no spares) on each layout.
- ``signoff run --release``: all three ``SIGNOFF PASS`` (DRC 590 rules each), base and engineering change 1 at
  a79b3b9, the speed grade at 932be5c with ``record`` 19 of 19.
- ``make test-checks`` (at 7a54b3b): every project script failed on its bad input, the two new cases too.

Clock-path pins over 150 ps on the final database, ``clock_slew``, both modes alike, against release 1.5's:

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.5, 0.1.4 / 0.1.3
     - release 1.6, 0.1.4 / 0.1.3
     - release 1.6 worst pin, 0.1.4 / 0.1.3
     - release 1.6 worst register, latch or SRAM clock pin, 0.1.4 / 0.1.3
   * - slow
     - 103 / 96 (worst 0.492 / 0.479 ns)
     - 8 / 8
     - 0.289 / 0.287 ns
     - 0.102 / 0.096 ns
   * - typ
     - 69 / 69 (0.312 / 0.302 ns)
     - 6 / 6
     - 0.242 / 0.240 ns
     - 0.070 / 0.065 ns
   * - fast
     - 21 / 15 (0.218 / 0.215 ns)
     - 6 / 6
     - 0.209 / 0.206 ns
     - 0.050 / 0.046 ns

The 8 pins at slow, with what drives each:

::

   0.289 clkbuf_leaf_104_clk_core_regs/A <- clkbuf_5_20_0_clk_core_regs_split_1 (sg13g2_buf_16, 3 loads, box 593.5 um)
   0.288 clkbuf_leaf_105_clk_core_regs/A <- clkbuf_5_20_0_clk_core_regs_split_1 (sg13g2_buf_16, 3 loads, box 593.5 um)
   0.278 clkbuf_leaf_107_clk_core_regs/A <- clkbuf_5_20_0_clk_core_regs_split_1 (sg13g2_buf_16, 3 loads, box 593.5 um)
   0.265 clkbuf_3_5__f_clk_core_split_0/A <- clkbuf_2_2_0_clk_core (sg13g2_buf_16, 3 loads, box 716.8 um)
   0.219 eco1_clock_leaf_0/A <- clkbuf_5_20_0_clk_core_regs (sg13g2_buf_16, 4 loads, box 560.5 um)
   0.218 clkbuf_leaf_106_clk_core_regs/A <- clkbuf_5_20_0_clk_core_regs (sg13g2_buf_16, 4 loads, box 560.5 um)
   0.165 clkbuf_3_5__f_clk_core/A <- clkbuf_2_2_0_clk_core (sg13g2_buf_16, 3 loads, box 716.8 um)
   0.163 clkbuf_5_21_0_clk_core_regs_split_0/A <- clkbuf_3_5_0_clk_core_regs_split_1 (sg13g2_buf_16, 3 loads, box 528.7 um)

The ``clk_core`` tree from the port (``clock_tree``): at slow 2.294 and 0.516 ns with 0.1.4, 2.270 and 0.508 ns with
0.1.3 (release 1.5: 2.279 / 0.544 and 2.251 / 0.529 ns); at typ 1.516 / 0.386 and 1.498 / 0.379 ns; at fast
1.061 / 0.278 and 1.043 / 0.270 ns.

Setup at slow by group at the end (``speed150/failing_groups.py`` on the timing stage's ``func_slow.tsv``), against
release 1.5's; no endpoint is below zero:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.5, 0.1.4 / 0.1.3 (ns)
     - release 1.6, 0.1.4 / 0.1.3 (ns)
   * - port res_ready
     - +0.414 / +0.485
     - +0.448 / +0.520
   * - port encoder
     - +0.343 / +0.412
     - +0.517 / +0.580
   * - port ADC
     - +2.240 / +2.290
     - +2.000 / +2.059
   * - clock-gate enables
     - +0.647 / +0.794
     - +0.967 / +1.110
   * - half cycle into falling-edge memory registers
     - +0.309 / +0.352
     - +0.654 / +0.692
   * - macro paths
     - +0.343 / +0.369
     - +0.533 / +0.550
   * - accumulator loop
     - +0.308 / +0.491
     - +0.359 / +0.532
   * - demodulator multipliers
     - +0.884 / +1.051
     - +0.793 / +0.974
   * - divider
     - +0.320 / +0.555
     - +0.488 / +0.662
   * - calibrator
     - +0.009 / +0.209
     - +0.036 / +0.243
   * - position unit
     - +0.601 / +0.868
     - +0.614 / +0.821
   * - result buffer
     - +1.221 / +1.376
     - +0.618 / +0.773
   * - other
     - +0.310 / +0.447
     - +0.453 / +0.663

The calibrator's multiply is still the worst path, from a coefficient capture register into ``product_sum``, and gains
27 ps with 0.1.4. It was not recovered at its cause: moving the capture registers towards their loads (attempt 6) cost
the macro paths more than it gave. The result buffer's height add lost 0.60 ns and the ADC ports 0.24 ns against
release 1.5, with the new tree and placement; both keep more margin than any other group.

What is open and what went unchecked
------------------------------------

- **Clock-path slew.** 8 tree buffer inputs at slow, 6 at typ and 6 at fast are over 150 ps, on the branches into the
  coefficient channel (above). The item is open in ``signoff/pending``, and ``make signoff-150`` counts
  ``clock_slew`` as open with that reason.
- **Spare reach.** The legalizer split 5 of the 71 groups, which stand in channels next to the SRAMs: the second of
  a group's two rows was blocked there, and the cells that did not fit went to the far side of the SRAM or of the
  channel, up to 385 um from the rest. ``spare_reach`` takes such a group as no group, and over the other 66, 160
  placed cells (101 logic cells, 59 fill) are beyond 150 um, worst 206.3 um. Counted to every group's centre the
  worst reach would read 142.2 um. The item is open in ``signoff/pending``. The 1.6% of spare area is met.
- **Spares in a real change.** No metal-only change was tried on the release database (design review S5, S6), and
  the project's ``scan_shift`` and ``spare_reach`` take every spare as unused (S7).
- **Estimates.** The tree step judges slews on the placement's estimates. On the long nets into the channels the
  extracted slew read up to twice the estimate, so the backstop's 0.11 ns and 0.08 ns leave no margin there.
- **Carried gaps.** As for release 1.5: no bench run masks spots with both resets together, results inside a mask write
  are not checked to switch once, the block carries no fill, the TopMetal2 supply pins lie 10.08 um inside the
  outline, and no EQY run covers the changed units (the copy proofs and sign-off's equivalence stand instead).
