Release 1.7
===========

Release 1.7 mends the position unit's stamps in the RTL of every level and makes ``make signoff`` fail on a measured
miss of the project's own scripts. The mend changes the netlist of every level, so each is laid out again: the base
level ``beetlehead_lsp`` and the speed grade ``beetlehead_lsp_150`` from synthesis, and engineering change 1
``beetlehead_lsp_eco1`` as its ECO on the new base layout. This record gives the failing bench before the mend, each
attempt on the way to the layouts, failed ones too, the release build and what went unchecked.

The stamps
----------

``lsp_position`` stamped each sample with a free-running 16-bit cycle counter and took every stamp difference
modulo 2^16. A window long after the encoder stopped, an encoder gap of 16 + n x 65,536 cycles, and a window of over
65,536 cycles therefore gave a position from stale samples, marked valid. The unit now counts the cycles since the
newest encoder sample and since the window's first sample, each count stopping at 2^20 - 1 (specification,
Position). A run continues only at a distance of exactly 16, and a window of 2^20 - 1 cycles or more has no valid
position, so a stopped count decides the outcome as the whole difference does. The counter, the start gate and 19
gated flops go; the two counts add 40 flops on the ungated clock.

The locked bench's ``encoder`` run holds the three cases. Run at 7dbf3cf with the locked bench in a clone of its own
(``signoff run ... --only lock,design,bench``), it failed at every level, 15 of 16 bench runs passing:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 17 s
           fail run/test=encoder,seed=6: BENCH FAIL: 37 errors, first: window 23 spot 0: expected
           40eaf9c60000000000000000 (spot 0 lost 0 invalid 1 ...), seen 00f46dbf800e5e4085577e34 (... invalid 0 ...)

The 37 errors are the 12 results of each of the three windows, all valid where they must be invalid, and
``STATUS.ENC_GAP`` left at 0 after the 65,552-cycle gap. ``make ec1-bench`` and ``make s150-bench`` failed the same
way, 37 errors each. With the mend (9c03a7b) the base level's bench, coverage and mutants passed (``lock``,
``design``, ``bench`` 16 of 16, ``coverage`` 100% of lines and 99.7% of branches, ``mutants`` 29 of 30 and 20 of 20
in control), and ``make ec1-bench`` and ``make s150-bench`` passed 16 of 16. The mutants' survivor is the one that
the specification's Mutants section lists. The reference model takes whole differences with the same limit, its
vectors came out unchanged, and ``tests/test_model.py`` adds a test for each case.

Pins
----

Every level keeps release 1.3's pins, since the block's slot on the chip is wired to them. ``flow/write_pins.tcl``
wrote them from the place stage of release 1.3's layout rebuilt at 7dbf3cf to ``flow/pins.tsv`` (337 pin boxes),
and the place stage of the base level and of the speed grade copies them from it, so the speed grade no longer waits
for the base level's build. The
place stage of the base level built from the mended RTL gave the file's 337 boxes exactly, and the speed grade's
``frozen`` check on the release build found its ports, pins, pin order and outline equal to the base level's.

Attempts
--------

Each was judged on the release build's own databases, at the stage named.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - level, stage
     - change
     - result
   * - base, tree
     - release 1.3's tree on the mended netlist's placement
     - Insertion 2.660 ns and skew 0.733 ns before repair (limit 0.6 ns), hold -0.324 ns at fast. Hold repair
       inserted 3,659 buffers, left -0.060 ns, and stopped at its buffer limit (RSZ-0060). The latest sinks were
       the gated branches: each clock gate, with the drive of a size-1 cell, drove two root buffers of 16
       (``u_normalizer.g_gate[7]``: 0.27 ns in the gate).
   * - base, tree
     - each gate drives one ``buf_8`` beside it
     - Skew 0.675 ns, hold -0.298 ns at fast, before repair.
   * - base, tree (release)
     - the speed grade's structure: gate drivers, a ``buf_16`` string from the ``clk_core`` pin, SRAM and gate
       pins clustered 4 to a leaf within 150 um, 4 falling-edge registers to an inverter copy
     - Skew 0.479 ns and hold -0.095 ns before repair; 0.470 ns, setup +0.069 ns and hold +0.020 ns after it. The
       same with the speed grade's slew backstop read 0.487 ns and -0.122 ns and was not taken.
   * - speed grade, placement
     - the second row of a spare group on the first row's side where the row above does not hold it
     - The same 5 groups split, up to 391 um: their points lay on rows under the blockages of the macro column's
       gaps and halos, which the rows run under.
   * - speed grade, placement
     - the rows that the groups are chosen from less the blockages
     - 63 groups; 2 still split, at the output register's fixed flops at the result pins, and 203 cells beyond
       150 um (worst 270.7 um). Leaving out the squares that global placement had filled changed nothing.
   * - speed grade, placement (release)
     - the rows less the blockages and the fixed cells, each group on legal sites in the nearest pair of rows that
       holds it, fixed before the logic is legalized
     - 64 groups, 832 cells, 11,728 um\ :sup:`2`, 3 moved off their points, none spread; every placed cell within
       144.8 um of a group's centre at placement.
   * - engineering change 1, ECO
     - release 1.4's ECO script on the new base layout
     - Sign-off passed (``SIGNOFF PASS beetlehead_lsp_eco1: 31 passed``), but ``scan_shift`` failed: chain 3 gave no
       pattern out (75.6% of the bits right at 703 cycles), and the chains held 703 to 705 flops. The scan path out of
       ``result_valid``'s flop now runs through a hold buffer, which the script took for a functional load and moved
       onto ``kept``, so the chain shifted through the mask select. Its fixed plan of chains was release 1.3's.
   * - engineering change 1, ECO (release)
     - a buffer whose loads all serve the chain stays on ``result_valid``; each mask flop joins the chain with the
       fewest flops
     - See the release build below.
   * - speed grade, tree
     - clock nets into an SRAM channel from a driver in another channel or east of the channel's west end handed
       to a copy of the driver at the channel's west end, before the slew backstop, and again after it
     - At global route the two nets into the coefficient channel that read 0.160 and 0.133 ns on the estimate
       were gone, but the backstop's copies made a new one (0.157 ns) until the second pass. Setup at the tree fell
       from +0.138 to -0.147 ns and the skew rose from 0.420 to 0.535 ns, since the channel holds the coefficient
       capture registers that feed the calibrator's multiply. Not taken.

The release build's tree is the third row's, its spare groups the sixth's and its engineering change the eighth's.
The channel entry of the last row is the fourth attempt at the speed grade's clock-path slew, after the three of the
run record *Speed grade revision*.

Release 1.7 build
-----------------

The release build came from a fresh clone of acf7553 beside the checkout with an empty build folder, so that ``lock``
compared the three locked limits files, the locked bench and engineering change 1's locked bench patch. The clone
was brought to a91fa9b, which changes no flow input, before sign-off. ``make finish`` built the base level and
``make s150`` the speed grade side by side, each from synthesis, and ``make ec1`` then applied engineering change 1
to the base level's final database.

Final timing (``timing`` stage), worst register setup at slow and hold at fast, ns, 0.1.4 / 0.1.3:

.. list-table::
   :header-rows: 1

   * - level
     - setup, func
     - hold, func
     - setup, shift
     - hold, shift
   * - base level (7.5 ns)
     - +0.134 / +0.323
     - +0.000 / +0.022
     - +17.103 / +17.162
     - +0.000 / +0.022
   * - engineering change 1 (7.5 ns)
     - +0.024 / +0.170
     - +0.005 / +0.028
     - +17.078 / +17.137
     - +0.005 / +0.028
   * - speed grade (6.667 ns)
     - +0.120 / +0.295
     - +0.018 / +0.036
     - +17.227 / +17.277
     - +0.018 / +0.036

The base level's worst setup is the calibrator's add stage, and its hold at fast with 0.1.4 is 0.3 ps, on the scan
input of ``u_coef0.memory_write_data[23]`` from ``u_sine.memory_write_data[10]``, two falling-edge SRAM-wrapper
registers. Engineering change 1's worst setup is the ``SPOT_MASK`` read, ``access_address[2]`` into
``access_read_data[7]``. The speed grade's is the calibrator's multiply from ``coef_data[114]``, and it gained
0.084 ns against release 1.6; its hold fell from +0.039 to +0.018 ns.

``clk_core`` from the port (``clock_tree``), insertion / skew, ns, 0.1.4 then 0.1.3:

.. list-table::
   :header-rows: 1

   * - level
     - slow
     - typ
     - fast
   * - base level
     - 2.286 / 0.573, 2.262 / 0.564
     - 1.521 / 0.418, 1.501 / 0.410
     - 1.072 / 0.298, 1.052 / 0.290
   * - engineering change 1
     - 2.282 / 0.562, 2.259 / 0.554
     - 1.518 / 0.410, 1.498 / 0.402
     - 1.069 / 0.293, 1.049 / 0.284
   * - speed grade
     - 2.336 / 0.594, 2.316 / 0.589
     - 1.522 / 0.405, 1.504 / 0.398
     - 1.058 / 0.278, 1.041 / 0.270

The skews are within 0.6 ns, the speed grade's by 6 ps. Release 1.3's base tree read 2.196 / 0.524 ns at slow.

Clock-path pins over 150 ps on the final databases (``clock_slew``, both modes alike), 0.1.4 / 0.1.3:

- Speed grade: 3 / 3 of 9,210 at slow (worst 0.243 / 0.241 ns), 3 / 3 at typ (0.194 / 0.192 ns), 2 / 2 at fast
  (0.161 / 0.159 ns). The pins are ``clkbuf_5_20_0_clk_core_regs_split_0/A`` (from
  ``clkbuf_3_5_0_clk_core_regs``, 0.312 pF, 406 um), ``clkbuf_leaf_29_clk_core/A`` (from ``clkbuf_3_5__f_clk_core``,
  507 um) and ``clkbuf_leaf_108_clk_core_regs/A`` (from ``clkbuf_5_20_0_clk_core_regs``, 521 um), each a net from
  the result channel into the coefficient channel. The worst register, latch or SRAM clock pin reads 0.102 ns at
  slow. Release 1.6: 8 pins at slow, worst 0.289 ns.
- Base level, read with ``set_max_transition 0.150 -clock_path`` added to a copy of its constraints, which set none:
  58 / 44 of 8,977 at slow (worst 0.307 / 0.305 ns, at ``clkbuf_leaf_102_clk_core_regs/A``), 8 / 7 at typ and 2 / 2
  at fast, register clock pins up to 0.133 ns at slow. Release 1.3's layout: 159 / 132 at slow, worst 0.534 ns.

Spares on the final database (``spare_reach``): 64 groups, none spread, every one of the 100,752 placed cells (fill
included) within 146.5 um of a group's centre, worst a fill cell.

Sign-off in the clone, each run from the project's root:

- ``signoff run --record`` on each level (at a91fa9b, 20 to 26 minutes each, side by side): ``SIGNOFF PASS
  beetlehead_lsp: 29 passed``, ``SIGNOFF PASS beetlehead_lsp_eco1: 30 passed`` and ``SIGNOFF PASS
  beetlehead_lsp_150: 30 passed`` (``record`` not applicable while writing). Their figures replace every row of
  ``runs/signoff.csv`` (3f429ce): power 20.71, 20.83 and 24.54 mW, clock network 8.77, 8.82 and 10.50 mW, hold
  +0.022, +0.028 and +0.036 ns. Engineering change 1's rows were written again after the mend below.
- ``make signoff-base`` (at 3f429ce, 23 minutes): ``SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``, ``record`` 19 of 19, DRC 862 rules; the project's scripts ``7 passed, 2 not measured, 0
  failed``.
- ``make signoff-150`` (at 3f429ce, 27 minutes): ``SIGNOFF PASS beetlehead_lsp_150: 31 passed; not applicable:
  rebuilt, levels, faults``, ``frozen`` 4 of 4, ``record`` 19 of 19, DRC 862 rules; the project's scripts ``8 passed,
  0 not measured, 1 failed (1 of them listed in signoff/pending)``, the failure ``clock_slew``, so the target exits 1.
  The copy proofs 4 of 4, the floorplan and scan check, review R5 (2.454 ns at slow, 2.920 ns at fast, 69 buffers),
  R6 (66.8 um on average, 89.9 um at most) and the power estimate (24.52 mW) passed.
- ``make signoff-eco1`` on the first layout of engineering change 1 (at 3f429ce, 24 minutes): ``SIGNOFF PASS
  beetlehead_lsp_eco1: 31 passed``, then ``scan_shift`` failed (chain 3 gave no pattern out, chains of 703 to 705
  flops), so the target exited 1. After the mend (83706a2), ``make ec1`` in 23 minutes and ``signoff run --record``
  (a7a850e, 31 minutes; power 20.83 mW, clock network 8.82 mW, hold +0.028 ns, 99 cells added, 0 moved, 297 nets
  rerouted): ``make signoff-eco1`` (at a7a850e, 25 minutes) ``SIGNOFF PASS beetlehead_lsp_eco1: 31 passed; not
  applicable: rebuilt, levels, faults``, ``frozen`` 7 of 7, ``record`` 19 of 19, DRC 862 rules, and the project's
  scripts ``7 passed, 2 not measured, 0 failed``, with all 8 chains shifting (seven of 704 flops, one of 703).
- The summary's new rule was seen to fail once on a stale row: with a pending list that names the base level's
  passing ``utilization`` (``CHECK_PENDING``), ``run_all.sh`` on the base layout ended ``7 passed, 2 not measured, 1
  failed`` with ``utilization passed, but ... still lists it`` and exit 1.

What is open and what went unchecked
------------------------------------

- **Clock-path slew of the speed grade.** 3 tree buffer inputs at slow, 3 at typ and 2 at fast are over 150 ps, on
  the nets from the result channel into the coefficient channel, after four attempts. The item stands in the pending
  list, ``make signoff-150`` fails on it, and the speed grade is not signed off.
- **Thin margins.** The base level's hold at fast is 0.3 ps with 0.1.4 (+0.022 ns with 0.1.3), on a scan input
  between two SRAM-wrapper registers, which the ECO's 0.03 ns hold margin did not reach. Engineering change 1's setup
  at slow is +0.024 ns with 0.1.4. The speed grade's skew is 0.594 ns against 0.6 ns.
- **Base level's clock slew.** Its constraints set no clock-path limit, so ``clock_slew`` reports it as not measured;
  read with a limit added it has 58 pins over at slow (above).
- **Not run on the release 1.7 GDS.** Layer density (``make density``, ``make ec1-density``, ``make s150-density``)
  and ``make test-backend``. ``signoff run --release`` passed at every level (at d7f4926: ``SIGNOFF PASS``, 30, 31
  and 31 passed, DRC 590 rules each), and ``make test-checks`` showed every project script failing on its bad input.
  CI (``.ci/run``, empty ``HOME``) passed on clean clones of a91fa9b (616 s) and 83706a2 (663 s), ``10 passed, 0
  failed``; the commits after 83706a2 change records and documents only.
- **Not proved.** The changed position unit has no EQY run against the previous one, since its function changed on
  purpose; the bench and sign-off's ``equiv`` (synthesized against final netlists) stand for it. No trial
  metal-only change was made with the spares, and ``scan_shift`` and ``spare_reach`` still take every spare as
  unused.
