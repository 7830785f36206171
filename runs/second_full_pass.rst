Second full pass
================

This pass rebuilt the block from the RTL to GDS with the fixes that the first full pass called for, added a repair
stage after routing, and ran the whole ``signoff run`` twice. Run A is the build of commit d02f692, and run B the
build of commit f4956d5 (the same RTL and synthesis, with the scan output gates, the ECO's pin buffers and the
clock-check extraction added). Both use the RTL of commit c12a7e6.

.. image:: routed.png

The picture is run B after fill: the macro column on the east edge, the sine table on the south edge, the logic
to the west, and the long result, delay-line and coefficient buses on Metal3 and Metal5 (red).

Global route stalled on an unbuffered scan enable
-------------------------------------------------

The build with the fixes of the first pass stayed in antenna repair at global route for over 40 minutes. A stack
trace of the stalled process showed it in the antenna checker on one net:

::

    #2  grt::RepairAntennas::checkAntennaViolations(...)
    #0  ant::AntennaChecker::Impl::calculateAreas(...)

``func.sdc`` now holds ``scan_en`` low by case analysis, and the resizer leaves a net under case analysis
unbuffered, so ``scan_en`` had become one net with 5,657 loads. Placement and stitching now free the scan ports for
``buffer_ports`` and ``repair_design`` and hold them again for timing repair. Global route then took 6 minutes.

Timing closure after routing
----------------------------

After detailed routing the flow's extraction read setup 0.5 ns worse than the global-route estimate, on the
demodulator's accumulator loop (``read_select`` through the 16-way read and the 38-bit add into ``word_b[37]``) and
the divider's remainder chain. The launch and capture clocks of that loop come from different branches of the tree,
and the 5% derate on about 2 ns of insertion costs about 0.2 ns there.

The new ``eco`` stage repairs on the extracted parasitics of the routed database and routes only the nets whose pins
changed, in two rounds, each from a new extraction. A first version reached only -0.284 ns from -0.374 ns, because
the resizer drops the parasitics of every net that it changes and so sees its moves as better than they are. The
stage now repairs setup to a margin of 0.3 ns, and the second round starts from the extraction of the first.

.. list-table:: Slow-corner setup and fast-corner hold, the flow's extraction
   :header-rows: 1

   * - build
     - after route
     - after ECO round 1
     - after ECO round 2
     - hold after ECO
   * - run A (d02f692)
     - -0.284 ns, TNS -10.5 ns
     - -0.165 ns, TNS -0.21 ns
     - +0.011 ns
     - +0.046 ns
   * - run B (f4956d5)
     - -0.335 ns, TNS -10.8 ns
     - -0.163 ns, TNS -0.42 ns
     - -0.010 ns, TNS -0.017 ns
     - +0.026 ns

Sign-off's own extraction passed setup and hold in both modes at every corner in both runs. Its worst setup item
is 0 ns at the input of the head lockup latches, which borrow time, and its worst hold is +0.072 ns at the fast
corner (``g_word[6].word_a[30]`` to ``g_word[5].word_a[30]``, a scan path).

A trial that took 0.4 of the platform's clock-wire resistance for the estimates, which matched the extracted clock
arrivals better (0.05 ns rms against 0.31 ns), gave a worse routed result (-0.440 ns, skew 0.613 ns) and was not
kept.

Worst paths of run B
--------------------

In the flow's extraction the worst setup path at the slow corner runs from ``u_calibrator.product_sum[11]`` to
``u_calibrator.added_height[13]``, through a string of 27 ``rebuffer`` cells of drive 1 that timing repair added
at the clock tree and global route steps:

::

    Startpoint: u_calibrator.product_sum[11]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_calibrator.added_height[13]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
         1.858   clock network delay (propagated)
         4.223 v rebuffer14224/X (sg13g2_buf_1)
         ...     25 more rebuffer stages of about 0.1 ns each, and one more after place10565
         6.995 v place10565/X (sg13g2_buf_2)
         8.705   data arrival time
         8.695   data required time
        -0.010   slack (VIOLATED)

The design holds 71 such cells, 56 of them from the clock tree step. Removing those strings and repairing again is
the next step for setup margin. The worst hold path at the fast corner is a scan input into its head lockup latch:

::

    Startpoint: scan_in[4] (input port clocked by clk_core)
    Endpoint: scan_lockup_4_head (negative level-sensitive latch clocked by clk_core)
         0.891   data arrival time
         0.865   data required time
         0.026   slack (MET)

Run A
-----

``signoff run`` on run A passed 22 checks. It failed these, with the tool's own lines:

::

    FAIL  electrical   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_delay1.u_macro/A_DIN[33] 0.6163 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_coef1.u_macro/A_DOUT[8] 71.64 fF (at most 64)
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 159.32 ps (at most 150), coef_data[112]$_DFFE_PP_/CLK; 1 of 5624 pins over
    FAIL  gatesim      fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors, first:
                       scan_out is 7e in functional operation
    ERROR power, ir    error run: the workload test=workload fails on the final netlist

The other failures were pending rows with nothing left under them: clock root fanout (fixed by cloning the 13
gated roots that drove 16 sinks), routed setup, and the RTL comparison, which passed 7 of 7 items after synthesis
kept its register names.

The fixes, in run B:

- The stitched chains drove ``scan_out`` from their last flops, while the interface keeps it low in functional
  operation. An AND gate with ``scan_mode`` now sits before each ``scan_out`` port buffer.
- The resizer leaves the nets that a macro drives alone, and did not repair the macro input's slew. The ECO stage
  now buffers every macro pin within 15% of the macro's own limit (24 pins in round 1 and 1 in round 2).
- ``coef_data[112]`` hung directly on a tree branch that crosses a macro pair. The ECO stage gives such registers
  a leaf buffer of their own. A first version that repeated whole branches made the far leaves a stage late and
  raised the skew from 0.50 to 0.74 ns, and was dropped.

Run B
-----

``signoff run --record`` on run B passed 26 checks. It failed only on ``record`` (no ``runs/signoff.csv`` before
this run) and on the pending rows that had nothing left under them, which were then removed. A second whole run
on the same build, with the new ``signoff.csv``, ended ``SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable:
frozen, rebuilt, levels, faults``. Figures from its report:

::

    PASS  electrical   19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  rtl          7 of 7 items passed
        note: not a full proof: 2 of 18530 compare points rest on 20000 random cycles (sine_address[6], sine_address[7])

The project's own scripts on run B, ``make checks``:

::

    scan_shift: PASS 8 chains shift 5614 flops
    xprop_rtl: PASS no control output unknown after reset, over 36 results and 12 APB transfers
    clock_tree: slow: within limits, insertion 2.178 ns (limit 2.7), skew 0.479 ns (limit 0.6), 5538 pins
    clock_tree: typ: within limits, insertion 1.415 ns (limit 2.7), skew 0.347 ns (limit 0.6), 5538 pins
    clock_tree: fast: within limits, insertion 1.003 ns (limit 2.7), skew 0.280 ns (limit 0.6), 5538 pins
    utilization: PASS start 52.06% (target 52%), end 63.56%
    tm2_spacing: PASS no TopMetal2 line within 5.0 um of a line wider than 5.0 um over 50.0 um
    clock_slew: PASS no SDC sets set_max_transition -clock_path, so there is no clock-path limit to measure

The clock-tree script first extracted with the kit's magic corner rules, which read 3.083 ns of insertion and
0.876 ns of skew at the slow corner on run A. Sign-off's corners use the kit's pattern rules with capacitance times
1.12 and 0.88, which read 2.108 ns and 0.451 ns on the same layout, so both clock scripts now extract that way. The
difference between the two rule sets, about 45% of insertion at the slow corner, is not explained here.

Review findings R5 and R6 (``make review`` on run B):

::

    review: R6 channel u_delay0: 596.5 um by 100.5 um, 583 cells, 20376 um2 of cells, density 34.0%
    review: R6 channel u_result0: 596.5 um by 142.0 um, 1232 cells, 40759 um2 of cells, density 48.1%
    review: R6 channel u_coef0: 784.5 um by 100.5 um, 745 cells, 30045 um2 of cells, density 38.1%
    review: R6 result output registers: 97, distance to the east pins 88.7 um on average, 165.5 um at most (limit 100 um), MISSED
    review: R5 hold at 756 macro inputs, slow corner: worst slack 2.775 ns
    review: R5 hold at 756 macro inputs, fast corner: worst slack 3.332 ns
    review: R5 buffers between the falling-edge registers and the macro inputs: 80

The output registers now start beside their pins, but legalization spreads them up to 140 um west, because the
rows that they were given include the macros' 10 um pin-face halos and other cells already sit there. R6 stays
open in ``signoff/pending``. A trial placement that kept the registers FIRM in four columns clear of the halos
brought them to 76.5 um on average and 111.3 um at most after legalization, still over the 100 um, and was not
carried further than the clock tree. The 97 registers are 19.2 um wide, and the 32 rows between the halos need at
least four columns of them, so the farthest column starts about 97 um from the core's edge before any vertical
offset. The 100 um bound therefore needs either a narrower output stage or a bound set from the result ports'
timing, where sign-off's port skew passes with 0.177 ns of 0.5 ns.

Left open or not checked
------------------------

- R6, as above.
- The SRAM views carry no antenna gate area, so neither the flow nor sign-off judges the nets into the macro
  inputs. A stricter copy of the kit's antenna deck, which counts no diode that only a higher metal joins, found two
  gates over the ratio of 200 on run A's GDS, both on one net at the bottom edge of ``u_result0`` near x = 1144 um
  (cumulative Metal1 to Metal3 ratio 203.9). That run took 9 minutes and was not repeated on run B.
- Seven mutants survive (two divider propagate terms, a coefficient read flag, the schedule counter's reset, and
  three in control), within the bars.
