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
