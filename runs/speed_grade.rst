Speed grade
===========

The speed grade ``beetlehead_lsp_150`` runs ``clk_core`` at 6.667 ns with release 1.4's function in release 1.3's
outline and pinout. This record gives the failing groups of release 1.4's layout at the new
period, each attempt on the way to closure, failed ones too, and the release build. The specification's Speed grade
section gives the fixes and their reasons.

Release 1.4's layout at 6.667 ns
--------------------------------

Release 1.4's final database from the release 1.4 build was timed with ``flow/report_endpoints.tcl`` and
``speed150/func.sdc``, each mode at each corner with each cell Liberty revision in a session of its own, and its
setup endpoints grouped with ``speed150/failing_groups.py``. Only ``func`` at slow fails: 527 endpoints with revision
0.1.4 (worst -0.479 ns, TNS -84.9 ns) and 227 with 0.1.3 (worst -0.337 ns, TNS -16.6 ns). ``func`` at typ and fast and every corner of
``shift`` pass setup (worst +0.728 ns, ``func`` at typ with 0.1.4), and hold passes everywhere (worst +0.038 ns at fast
with 0.1.4 and +0.062 ns with 0.1.3, as at 7.5 ns). Setup at slow by group:

.. list-table::
   :header-rows: 1

   * - group
     - 0.1.4 worst (ns)
     - 0.1.4 failing
     - 0.1.3 worst (ns)
     - 0.1.3 failing
   * - port res_ready
     - -0.479
     - 4
     - -0.337
     - 3
   * - port encoder
     - -0.190
     - 2
     - -0.120
     - 1
   * - port ADC
     - +2.298
     - 0
     - +2.352
     - 0
   * - port other
     - +0.000
     - 0
     - +0.000
     - 0
   * - clock-gate enables
     - -0.003
     - 1
     - +0.163
     - 0
   * - half cycle into falling-edge memory registers
     - +0.625
     - 0
     - +0.663
     - 0
   * - macro paths
     - -0.267
     - 37
     - -0.244
     - 29
   * - accumulator loop
     - -0.454
     - 308
     - -0.270
     - 137
   * - demodulator multipliers
     - -0.108
     - 1
     - +0.187
     - 0
   * - divider
     - -0.367
     - 54
     - -0.155
     - 14
   * - calibrator
     - -0.374
     - 71
     - -0.180
     - 22
   * - position unit
     - -0.215
     - 17
     - +0.031
     - 0
   * - result buffer
     - -0.315
     - 24
     - -0.083
     - 21
   * - other
     - -0.073
     - 8
     - +0.076
     - 0


The worst paths, from the timer's reports (0.1.4, slow):

- ``res_ready``: 2.5 ns of logic from the pin through the read request, the increment and the enable, into a
  register clocked 0.28 ns before the mean arrival that the budget counts from.
- Accumulator loop: ``read_select[7]`` reaches its 76 loads through ``fanout11371`` and ``place10526`` to
  ``place10520`` (``buf_1`` and ``buf_2``, 2.3 ns) before the AND-OR tree and the adder.
- Encoder: ``enc_x[3]`` passes five ``buf_1`` hold buffers (1.7 ns at slow), three of them ahead of the port buffer.
  At fast the path keeps +0.456 ns of hold.
- Macro paths: ``u_result0.u_macro/A_CLK`` arrives at 2.301 ns through seven ``delaybuf`` stages, its capture
  registers at 1.639 ns, and the SRAM's clock-to-output is 5.572 ns.
- Result buffer, divider: the height add and the normalizer's sum came out of ABC as ``nand2`` carry chains.

Attempts
--------

Each run built the speed grade from synthesis in a build folder of its own. A run was judged at global route and
stopped there unless setup was nearly met. Figures are the flow's stage figures at slow with revision 0.1.4
(``metrics: stage`` lines): after the clock tree's repair, after global route's repair, and after detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 10 10 26

   * - run
     - change
     - tree
     - global route
     - routed
     - result
   * - 1
     - constraints at 6.667 ns, synthesis target 4.4 ns, release 1.4's RTL
     - -0.115
     - -0.540
     - not run
     - stopped: hold buffers on the encoder inputs, the normalizer's sum a carry chain
   * - 2
     - RTL patch (copies, precomputed read pointer), height and weighing groups, SRAM clocks moved up their whole
       strings
     - -0.299
     - -0.248
     - -0.143, -0.013 after the ECO
     - rejected: skew 1.097 ns at global route, the SRAMs 0.5 ns ahead of every register
   * - 3
     - groups mapped for their own least delay, SRAM moves held 50 ps inside the skew limit
     - -0.565
     - -0.041 in repair
     - not run
     - stopped by an error in the new port-net step; the encoder's hold buffers cost 0.57 ns after the tree
   * - 4
     - ``res_ready``'s final select kept apart, input port nets untouched by hold repair
     - -0.027
     - -0.182
     - not run
     - stopped: the normalizer's sum still a carry chain inside its group
   * - 5
     - the sum and difference a group of their own
     - -0.100
     - +0.070
     - -0.267
     - rejected: skew 0.618 ns at global route and 0.610 ns after routing, with the SRAMs the earliest sinks
   * - 6
     - SRAM moves held 0.2 ns inside the skew limit
     - -0.100
     - +0.063
     - -0.413, -0.260 after one ECO round
     - the calibrator's multiply alone fails, from ``coef_data`` (0.27 pF) on a branch 0.48 ns late
   * - 7
     - setup repaired to 0.3 ns after the tree
     - -0.100
     - +0.070
     - -0.254
     - the calibrator's multiply alone fails
   * - 8
     - the multiply stage's branch two clock buffers later
     - +0.063
     - -0.002
     - release build
     - +0.023 ns (0.1.4) after the ECO in the first release build, every group met; pins not release 1.3's
   * - 9
     - release 1.3's pins copied from its final database
     - +0.104
     - +0.287
     - -0.181, +0.009 after the ECO
     - every group met; taken to the release build
   * - 10
     - run 9 with the multiply stage three clock buffers later
     - +0.089
     - not run
     - not run
     - stopped: skew 0.612 ns after the tree, over the limit

In run 6's routed database after one ECO round every group passed but the calibrator: ``res_ready`` +0.385 ns, the
encoder +0.265 ns, the loop +0.316 ns, the macro paths +0.494 ns, the divider +0.487 ns, the position unit +0.532 ns
and the result buffer +1.232 ns, against -0.260 ns on 18 multiply endpoints.

Run 6's ECO was also tried with buffering in its setup repair. On read parasitics the resizer refused every driver:

::

   [WARNING RSZ-0075] makeBufferedNet failed for driver coef_data\[111\]$_DFF_P_/Q
   [WARNING RSZ-0075] makeBufferedNet failed for driver _29855_/X

So the ECO rounds repair by resizing only, as in releases 1.3 and 1.4. A move of the coefficient capture registers'
clock gates up their strings was also tried; in run 7's tree no delay buffer stood in front of them, so nothing
moved, and the setting was dropped. Run 8's useful skew on the multiply stage took its setup after the tree from
-0.100 ns to +0.063 ns with no endpoint below zero.

Run 2 went on to its end while the later runs were judged: its ECO reached -0.013 ns, TNS -0.023 ns. Its SRAM clocks
broke the skew limit, so it shows what the RTL and the groups give, not a layout that could be signed off.

First release build
-------------------

The first release build came from a fresh clone beside the checkout with an empty build folder, so that ``lock``
compared the three limits files, the locked bench and the change's locked bench patch. It was made at 9a93649 and
brought to a2505b0 before the speed grade was built, and to c1662ec for a second build of it. Release 1.3's layout was
rebuilt beside it from its clock tree on, since ``flow/cts.tcl`` had changed: its final database is byte for byte the
one of the release 1.4 build (md5 165e8f5f...), and its DEF the same, so the shared scripts' defaults left it as it
was. ``make s150`` took 52 minutes from synthesis, and 49 from the clock tree in the second build (stage times, 4
threads, 8 for routing and the ECO), beside release 1.3's rebuild (48 minutes).

In the first build the multiply stage's skew buffer and its net shared a name, which the written netlist can't hold,
so sign-off's netlist reader stopped (``rtl``, ``structure``, ``crossings``, ``equiv``, ``gatesim``), and
``parasitics`` found the two nets without parasitics. The nets were renamed (c1662ec). ``signoff run --record`` on the
second build then failed one check, ``frozen``:

::

   FAIL  frozen       2 of 4 items passed, 525 s
           fail pins: 299 changes: adc_sample_a[0] (was Metal4 45.98 0.0 46.18 0.72, is Metal4 143.9 0.0 144.1 0.72), ...
           fail pin_order: 290 changes: ...

The placement stage places the pins against the cells (``place_pins`` after the first global placement), so the
speed grade's own placement gave its own pins. With ``pin_source_db`` set, the stage now copies every signal pin's
layer, place and size from release 1.3's final database, which make builds first, before the placement with pins and
again after the output registers are placed (ab11b08). On a speed grade build from synthesis with that change, all
337 signal pins at placement equal release 1.3's. Every other check of the ``--record`` run passed, among them
``lock``, ``bench``, ``coverage``, ``mutants``, ``equiv``, ``gatesim``, ``crossings``, ``slack`` (39 of 39),
``clocks``, ``electrical``, ``parasitics``, ``routing``, ``antenna`` and ``lvs``; it was stopped before ``drc``,
``power`` and ``ir`` ended, since its layout had the wrong pins. The first build's DRC had passed.

Setup at slow by group on the second build, before and after (``speed150/failing_groups.py`` on the timing stage's
files; the figure in parentheses is the count of endpoints below zero):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.4 at 6.667 ns, 0.1.4
     - speed grade, 0.1.4
     - speed grade, 0.1.3
   * - port res_ready
     - -0.479 (4)
     - +0.506 (0)
     - +0.577 (0)
   * - port encoder
     - -0.190 (2)
     - +0.286 (0)
     - +0.352 (0)
   * - port ADC
     - +2.298 (0)
     - +2.065 (0)
     - +2.110 (0)
   * - port other
     - +0.000 (0)
     - +0.000 (0)
     - +0.000 (0)
   * - clock-gate enables
     - -0.003 (1)
     - +0.399 (0)
     - +0.542 (0)
   * - half cycle into falling-edge memory registers
     - +0.625 (0)
     - +0.335 (0)
     - +0.368 (0)
   * - macro paths
     - -0.267 (37)
     - +0.504 (0)
     - +0.523 (0)
   * - accumulator loop
     - -0.454 (308)
     - +0.404 (0)
     - +0.590 (0)
   * - demodulator multipliers
     - -0.108 (1)
     - +0.791 (0)
     - +0.982 (0)
   * - divider
     - -0.367 (54)
     - +0.452 (0)
     - +0.634 (0)
   * - calibrator
     - -0.374 (71)
     - +0.023 (0)
     - +0.244 (0)
   * - position unit
     - -0.215 (17)
     - +0.522 (0)
     - +0.738 (0)
   * - result buffer
     - -0.315 (24)
     - +1.221 (0)
     - +1.399 (0)
   * - other
     - -0.073 (8)
     - +0.178 (0)
     - +0.345 (0)


Timing of that layout, the ``timing`` stage, each mode at each corner with each revision in a session of its own
(worst setup / worst hold, ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - kit 0.1.4
     - platform 0.1.3
   * - ``func``, slow
     - +0.023 / +0.164
     - +0.244 / +0.213
   * - ``func``, typ
     - +1.109 / +0.067
     - +1.163 / +0.104
   * - ``func``, fast
     - +1.565 / +0.011
     - +1.607 / +0.042
   * - ``shift``, slow
     - +17.001 / +0.164
     - +17.034 / +0.213
   * - ``shift``, typ
     - +18.182 / +0.067
     - +18.208 / +0.104
   * - ``shift``, fast
     - +18.838 / +0.011
     - +18.858 / +0.042

``clk_core`` on that layout, measured by ``clock_tree`` with 0.1.4: insertion and skew 2.244 / 0.508 ns at slow,
1.446 / 0.358 ns at typ and 0.999 / 0.266 ns at fast. The flow's stage lines:

::

   metrics: stage, cts, slow_setup_wns_ns, 0.063, slow_setup_tns_ns, 0.000, slow_hold_wns_ns, 0.203, ...
   metrics: stage, route, slow_setup_wns_ns, -0.110, slow_setup_tns_ns, -0.350, slow_hold_wns_ns, 0.184, ...
   metrics: stage, eco1, slow_setup_wns_ns, 0.023, slow_setup_tns_ns, 0.000, slow_hold_wns_ns, 0.164, ...
   metrics: eco2, nothing to repair

In the same clone at c1662ec, ``signoff run --release`` ended ``SIGNOFF PASS beetlehead_lsp: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` and ``SIGNOFF PASS beetlehead_lsp_eco1: 31 passed; not applicable:
rebuilt, levels, faults``, each with ``record`` 19 of 19 against the release 1.4 rows of ``runs/signoff.csv`` and DRC
passing: the shared scripts' defaults left releases 1.3 and 1.4 as they were.

``make signoff-base`` there ended ``SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` with the project's scripts 8 of 8.

Run 9: release 1.3's pins
-------------------------

Run 9 built the speed grade from synthesis with release 1.3's pins (``pin_source_db``), in the checkout's own build
folder at ab11b08. It read +0.104 ns after the tree and +0.287 ns after global route's repair (0.1.4, slow; -0.243 ns
before it), against +0.063 and -0.002 ns with its own pins, and ``clk_core``'s skew 0.464 ns at global route. After
detailed routing it read -0.181 ns, TNS -1.228 ns, again on the calibrator's multiply, against -0.110 ns with its own
pins. The worst path after routing:

::

   Startpoint: coef_data[112]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_calibrator.product_sum[20]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
                               1.957    1.957   clock network delay (propagated)
        3    0.259    0.824    0.906    2.863 ^ coef_data[112]$_DFF_P_/Q (sg13g2_sdfrbp_2)
        7    0.130    0.428    0.848    3.711 ^ _29863_/X (sg13g2_mux2_2)
   ...
                               1.844    8.511   clock network delay (propagated)
                                       -0.181   slack (VIOLATED)

The coefficient capture registers stand at x = 1,490 to 1,550 um, east of the coefficient SRAMs, where release 1.3
spread them from 840 to 1,430 um; the calibrator's multiply stage stands near x = 940 um. Routing moved the tree as
well: ``clk_core``'s skew went from 0.464 ns at global route to 0.545 ns, and the multiply stage's registers, two
buffers late, were clocked 0.11 ns before the capture register that launches the path. The ECO's first round
resized the path to +0.009 ns (0.1.4) and the second had nothing to repair:

::

   metrics: stage, route, slow_setup_wns_ns, -0.181, slow_setup_tns_ns, -1.228, slow_hold_wns_ns, 0.175, ...
   metrics: stage, eco1, slow_setup_wns_ns, 0.009, slow_setup_tns_ns, 0.000, slow_hold_wns_ns, 0.174, ...
   metrics: eco2, nothing to repair

Every group then passed with both revisions, the calibrator last (+0.009 ns with 0.1.4, +0.209 ns with 0.1.3).

Run 10 took run 9's stitched database and clocked the multiply stage three buffers later, for more margin on that
path. After the tree, before repair, ``clock_tree``'s measure read:

::

   metrics: clock clk_core, 5607 sinks, insertion 2.468 ns (limit 2.7), mean 2.209 ns, skew 0.612 ns (limit 0.6), MISSED

The third buffer made the multiply stage the latest branch and broke the skew limit, so the run was stopped after
the tree, and run 9's settings, which the checkout holds, went to the release build.

Release 1.5 build
-----------------

The release 1.5 build came from a fresh clone of f2769dc beside the checkout, with an empty build folder, so that
``lock`` compared the three locked limits files, the locked bench and engineering change 1's locked bench patch. The
clone holds run 9's settings. Its stage times, with up to three builds or sign-off runs sharing the machine:

- ``make views timing`` rebuilt release 1.3's layout in 43 minutes; its final database has the same content as the
  release 1.4 build's (MD5 165e8f5f...).
- ``make ec1`` applied engineering change 1 to it in 12 minutes (the ECO stage 650 s).
- ``make s150`` built the speed grade in 52 minutes: synthesis 31 s, placement 146 s, the tree 365 s, global route
  372 s, detailed route 1,349 s, the two ECO rounds 645 s, finish, views and timing 160 s.

Every stage figure of ``make s150`` equals run 9's: +0.104 ns after the tree, -0.243 and +0.287 ns at global route
before and after repair, -0.181 ns (TNS -1.228 ns) after detailed routing, and after the ECO:

::

   metrics: stage, eco2_start, slow_setup_wns_ns, 0.009, slow_setup_tns_ns, 0.000, slow_hold_wns_ns, 0.174, fast_setup_wns_ns, 1.560, ...
   metrics: eco2, nothing to repair
   metrics: final kit func slow, worst max_setup 0.009 ns
   metrics: final platform func slow, worst max_setup 0.209 ns
   metrics: final kit func fast, worst min_hold 0.045 ns
   metrics: final platform func fast, worst min_hold 0.071 ns

The tree stage's own estimate, after its repairs and before routing, read ``clk_core``'s skew 3 ps over the limit
(``skew 0.603 ns (limit 0.6), MISSED``); the stage reports this and goes on, as it did in run 9. Global route read
0.464 ns, and the final layout 0.544 ns (below).

The timing stage's worst register slacks (ns), each mode at each corner with each revision in a session of its own;
TNS is zero in every row:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 0.1.4
     - setup, 0.1.3
     - hold, 0.1.4
     - hold, 0.1.3
   * - func, slow
     - +0.009
     - +0.209
     - +0.174
     - +0.215
   * - func, typ
     - +1.144
     - +1.195
     - +0.105
     - +0.137
   * - func, fast
     - +1.578
     - +1.622
     - +0.045
     - +0.071
   * - shift, slow
     - +16.975
     - +17.019
     - +0.174
     - +0.215
   * - shift, typ
     - +18.120
     - +18.153
     - +0.105
     - +0.137
   * - shift, fast
     - +18.782
     - +18.809
     - +0.045
     - +0.071

Setup at slow by group at the end (``speed150/failing_groups.py`` on the timing stage's ``func_slow.tsv`` of each
revision), beside release 1.4's layout at 6.667 ns (the first section); no endpoint of the speed grade is below zero:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.4 at 6.667 ns, 0.1.4 (failing)
     - release 1.5, 0.1.4
     - release 1.5, 0.1.3
   * - port res_ready
     - -0.479 (4)
     - +0.414
     - +0.485
   * - port encoder
     - -0.190 (2)
     - +0.343
     - +0.412
   * - port ADC
     - +2.298
     - +2.240
     - +2.290
   * - clock-gate enables
     - -0.003 (1)
     - +0.647
     - +0.794
   * - half cycle into falling-edge memory registers
     - +0.625
     - +0.309
     - +0.352
   * - macro paths
     - -0.267 (37)
     - +0.343
     - +0.369
   * - accumulator loop
     - -0.454 (308)
     - +0.308
     - +0.491
   * - demodulator multipliers
     - -0.108 (1)
     - +0.884
     - +1.051
   * - divider
     - -0.367 (54)
     - +0.320
     - +0.555
   * - calibrator
     - -0.374 (71)
     - +0.009
     - +0.209
   * - position unit
     - -0.215 (17)
     - +0.601
     - +0.868
   * - result buffer
     - -0.315 (24)
     - +1.221
     - +1.376
   * - other
     - -0.073 (8)
     - +0.310
     - +0.447

Sign-off of the release 1.5 build, each run in the clone with its own output folder:

- ``signoff run signoff/beetlehead_lsp_150.toml --record`` (at f2769dc, 31 minutes): ``SIGNOFF PASS
  beetlehead_lsp_150: 30 passed; not applicable: rebuilt, levels, faults, record``, 17 figures written to
  ``runs/signoff.csv``, committed as 8d49f1e; the clone was brought to it.
- ``make signoff-150`` (at 8d49f1e, 37 minutes): ``SIGNOFF PASS beetlehead_lsp_150: 31 passed; not applicable:
  rebuilt, levels, faults``, then ``make s150-checks``: the copy proofs 4 of 4, the project's sign-off scripts 8 of 8
  (``correlation``: 240 endpoints, largest difference 0.0 ps), the floorplan and scan check, the R5 and R6 figures
  and the power estimate, all passing.
- ``signoff run --release``: ``SIGNOFF PASS beetlehead_lsp_150: 31 passed; not applicable: rebuilt, levels, faults``
  at 8d49f1e (12 minutes), and at f2769dc ``SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen, rebuilt,
  levels, faults`` (9 minutes) and ``SIGNOFF PASS beetlehead_lsp_eco1: 31 passed; not applicable: rebuilt, levels,
  faults`` (14 minutes), each with ``record`` 19 of 19 and DRC 590 rules.
- ``make signoff-base`` and ``make signoff-eco1`` (at f2769dc): ``SIGNOFF PASS beetlehead_lsp: 30 passed; not
  applicable: frozen, rebuilt, levels, faults`` (29 minutes) and ``SIGNOFF PASS beetlehead_lsp_eco1: 31 passed; not
  applicable: rebuilt, levels, faults`` (30 minutes), ``record`` 19 of 19 at each, so the shared scripts' defaults
  left releases 1.3 and 1.4 as they were, and the project's scripts 8 of 8 on each layout.

Between f2769dc and 8d49f1e only the run records and the speed grade's rows of ``runs/signoff.csv`` changed, so the
runs of the first two levels were not repeated.

The speed grade's figures from these runs:

- ``frozen`` against release 1.3's final database: ports, pins, pin order and outline 0 changes each. Its other
  figures count a new layout against the old one and bind nothing: 4,229 cells added, 2,860 removed, 20,093 resized,
  36,313 moved, 42,889 nets rerouted. The LEF abstracts of ``build/flow/views`` and ``build/s150/flow/views`` have
  the same 339 pins with the same shapes, ``VDD`` and ``VSS`` too (a comparison of the two files by script).
- ``clock_tree`` (``make s150-checks``), ``clk_core`` from the port: kit slow 2.279 ns insertion and 0.544 ns skew,
  typ 1.434 / 0.359, fast 0.990 / 0.275; platform slow 2.251 / 0.529, typ 1.413 / 0.348, fast 0.969 / 0.262. The final
  stage log reads a ``pclk`` mean of 1.979 ns against a ``clk_core`` mean of 1.978 ns. Sign-off ``clocks``: clock
  slew 112.7 ps, ``clock_skew_ns`` 0.543 ns, port skew 0.240 ns (limit 0.5).
- ``power``: 23.06 mW on ``workload`` at typ at 6.667 ns, 9.09 mW in the clock network, 11.69 mW in registers,
  2.20 mW in logic and 0.08 mW in the memories. ``make s150-checks``'s estimate gives 23.03 mW, 9.08 mW of it clock.
- ``ir``: 0.094% (1.13 mV) on ``VDD`` and 0.072% (0.86 mV) on ``VSS``, with ideal supplies at the 16 TopMetal2 pin
  shapes of each rail.
- ``size``: 31,835 cells of the 70,000 planned; ``synth_cells`` 32,661. ``utilization``: 52.37% at the floorplan and
  64.06% at the end.
- ``coverage``: 100% of lines (874 of 874), 99.7% of branches (318 of 319, the ``else`` at ``lsp_apb_bridge.sv``
  line 121). ``mutants``: 29 of 30 and 20 of 20 in control; the survivor is ``u_coef0.read_pending`` stuck at 1, the
  same one as release 1.3's draw, which no input can show (specification, Mutants).
- ``drc`` 862 rules and ``lvs`` pass; ``routing`` 0 violations with nothing above Metal5; every stage's cell-set check
  passed from synthesis to the final database.
- Review R5: hold at 756 macro inputs at least 2.392 ns at slow and 2.862 ns at fast, with 69 buffers from slew and
  pin-margin repair. R6: the result output registers 66.8 um from the pins on average, 89.9 um at most; the channels
  33.3%, 53.5% and 37.5% full. Scan: 8 chains of 710 and 711 flops, 5,683 in all, each shifts its pattern through.

The speed grade's layout, from the final stage's picture:

.. image:: speed_grade.png

What went unchecked
-------------------

- No EQY run compares the changed units with release 1.4's: each gains registers without a partner there. The
  copies are proved equal to their originals by induction, unit by unit, with the clock gates passed through
  (``make s150-proofs``), and sign-off's ``equiv`` holds the netlist to the patched RTL.
- The useful skew rests on the flow's estimate after the tree; the extracted tree is measured by ``clock_tree`` and
  sign-off, not by the step that moves the pins.
- The project's ``clock_slew`` script passes on all three layouts without measuring anything: no SDC sets a
  clock-path transition limit, so it has none to hold the tree to. The specification's 150 ps at the clock pins is
  judged by sign-off's ``clocks``, at typ only (112.7 ps). A one-off run of the script on the speed grade's final
  database, with SDC copies that add ``set_max_transition 0.150 -clock_path [all_clocks]``, read the register, latch
  and macro clock pins at 163 ps at slow (16 pins over 150 ps), 113 ps at typ and 81 ps at fast (0.1.3), and the
  clock gates' clock pins up to 267 ps at slow and 193 ps at typ (``u_delay0.u_gate_read``). Release 1.4's final database read alike with 0.1.4 (165 ps at slow at 8 register pins,
  its gates up to 277 ps). No limit at slow was set, and none is met there; the script and the SDCs were left as
  they are.
- The tree stage's estimate read ``clk_core``'s skew 0.603 ns, 3 ps over the limit, and the stage went on; the
  limit is held on the final layout only, by ``clock_tree`` and sign-off.
- The setup margin with the kit's 0.1.4 is 9 ps on the calibrator's multiply, the thinnest of any release; sign-off's
  0.1.3 reads +0.209 ns.
- Base and engineering change 1 were signed off at f2769dc and not again at 8d49f1e, which changes no flow input.
- The ECO's buffering move was tried once and failed on read parasitics (RSZ-0075); the speed grade closes without
  it.
- The bench's gaps of release 1.4 stay: no run masks spots with both resets together, and the results inside a mask
  write are not checked to switch once.
- The layer density reading is a reading, not a check; the block carries no fill.

