Release 1.2
===========

Release 1.2 closes the block on the kit's own cell Liberty as well as on the copy that sign-off times with. The RTL
is that of c12a7e6, as in releases 1.0 and 1.1, the bench is unchanged, and so are the outline, the locked limits, the
pin sides and the eight scan chains. The release build came from a fresh clone beside the checkout, so that sign-off
compared the locked limits and the locked bench, with an empty build folder.

Two Liberty revisions
---------------------

Two revisions of the ``sg13g2_stdcell`` Liberty are installed: the kit's own copy (revision 0.1.4) and the installed
flow platform's copy (revision 0.1.3). Sign-off times the cells with 0.1.3. Release 1.1 made the flow read 0.1.3 too,
so that the flow's timing equalled sign-off's, but the block was then closed on 0.1.3 alone. Timed with 0.1.4, release
1.1's final database read:

.. list-table::
   :header-rows: 1

   * - release 1.1's final database
     - setup, func slow
     - TNS, func slow
     - hold, func fast
   * - revision 0.1.3 (sign-off's)
     - +0.095 ns
     - 0
     - +0.063 ns
   * - revision 0.1.4 (the kit's)
     - -0.101 ns
     - -0.222 ns, 3 endpoints
     - +0.030 ns

The flow now follows the installed kit again, and keeps the sign-off reading beside it:

- ``flow/restrict_cells.py`` writes the restricted Liberty of every corner from the kit's copy to ``build/kit`` and
  from the platform's copy, through the same filter, to ``build/kit/platform``. It stops if the two copies differ in
  their cells or in the cells that the filter removes.
- Synthesis, every stage through the ECO and the hand-off views read the kit's revision.
- The ``timing`` stage times each mode at each corner with each revision, a session each, into
  ``build/flow/timing/kit`` and ``build/flow/timing/platform``.
- ``make checks``: ``correlation`` holds the platform's reading to sign-off's within 20 ps, as before; a new check,
  ``kit_timing`` (``flow/checks/kit_timing.py``), holds the kit's reading to positive setup, zero TNS and positive hold
  in both modes at every corner, and fails on the bad input of ``make test-checks``; ``clock_tree`` and
  ``clock_slew`` measure with both revisions.

The paths by group
------------------

Release 1.1's worst setup paths at the slow corner, read with revision 0.1.4 by group, as its record read them with
0.1.3 (each endpoint's worst path; in brackets, where the worst of the loop and the calibrator starts):

.. list-table::
   :header-rows: 1

   * - paths into
     - revision 0.1.4
     - revision 0.1.3
   * - the words
     - -0.101 ns (a word)
     - +0.095 ns (a word)
   * - the sums
     - +0.119 ns (a word)
     - +0.320 ns (a word)
   * - the calibrator
     - +0.046 ns (a ``coef_data`` register)
     - +0.226 ns (the same)
   * - the divider chain
     - +0.098 ns
     - +0.402 ns
   * - the SRAM enables, half a cycle
     - +0.751 ns
     - +0.828 ns
   * - every other register
     - +0.193 ns
     - +0.337 ns

The loop's worst path, read in full with 0.1.4, runs from ``u_demodulator.g_word[4].word_b[1]`` through the 12-way
read of the words (a ``nand2``, a ``nand4`` and an ``or3``) and then through 34 more cells of the 38-bit add, 6 of
them buffers, to ``g_word[1].word_b[36]``: 6.45 ns of logic. The RTL writes the add as a Kogge-Stone tree, six levels
of prefix cells and one exclusive-or. The mapped netlist had turned it into a carry chain. The known causes were
weighed so:

- **OCV on the word gates' branches.** Launch and capture sit behind different word gates, whose clock branches part
  near the root, and the 5% derates on about 1.4 ns of unshared clock path cost about 0.14 ns. That is real, but it
  is a third of what the chain costs, and a common branch would have moved the skew of the whole tree.
- **The depth of the read and the add.** The synthesized netlist alone, with ideal clocks and no wires, timed with
  0.1.4 at the slow corner, read 5.60 ns into the words: 1.37 ns of slack before any placement. ABC's mapping script
  maps for the least delay of the netlist that it is given and then recovers area on every path up to that delay.
  Mapped in one piece, the netlist's longest path (4.8 ns in ABC's model, which has no wires) set the target for all
  of them, and every shorter datapath was rebuilt for area up to it. This was the cause.
- **The placement of ``read_select``, the read tree and the words.** Not the binding part: the read is three cells.
- **The hold figure of the repair stages.** The kit's worst hold at release 1.1 was +0.030 ns at a word's scan input.
  The stages repair hold with 0.08 ns of margin at the tree and 0.03 ns in the ECO; no change was needed (see below).

The fix
-------

Synthesis (``flow/synth.tcl``, setting ``abc_groups``) maps three datapaths alone before the rest: the accumulator
loop (the input cone of the words' and the sums' D pins), the calibrator, and the divider chain (the cones of
``chain_remainder`` and ``chain_quotient``). Each group's own longest path sets ABC's target, so the trees stay. ABC's
mapper may relax each group's least delay to recover area, by its delay relaxation ratio (``-R``): 50 for the loop and
the calibrator, 100 for the divider, whose cone is the largest. Mapped at its least delay, the divider group alone
added 23,700 um\ :sup:`2` and put the start at 53.58%, over the utilization check's one point. Worst slack in the
mapped netlist, with 0.1.4 at the slow corner and ideal clocks:

.. list-table::
   :header-rows: 1

   * - into
     - mapped in one piece
     - groups mapped alone
   * - the words
     - +1.37 ns
     - +3.43 ns
   * - the calibrator
     - +1.63 ns
     - +2.09 ns
   * - the divider chain
     - +1.76 ns
     - +2.79 ns

Cells and macros grew from 1,053,018 to 1,068,473 um\ :sup:`2`, so the starting utilization is 52.79% against 52.03%,
in the same outline, within the check's one point of 52%.

Attempts
--------

Each attempt is a whole build from an empty folder, with the flow optimizing against 0.1.4. Figures are the
``timing`` stage's, worst over both modes, except attempt 1, which stopped before it.

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 13 13 18

   * - attempt
     - setup, 0.1.4
     - hold, 0.1.4
     - setup, 0.1.3
     - hold, 0.1.3
     - start / cells
   * - 1: the kit's Liberty in every stage, nothing else
     - -0.070 ns, TNS -0.219 ns after the ECO's first round
     - +0.045 ns
     - not timed
     - not timed
     - 52.03% / 40,626
   * - 2: and the loop mapped alone
     - +0.043 ns, TNS 0
     - +0.044 ns
     - +0.277 ns
     - +0.079 ns
     - 52.20% / 40,542
   * - 3: and the calibrator mapped alone
     - +0.117 ns, TNS 0
     - +0.052 ns
     - +0.175 ns
     - +0.083 ns
     - 52.41% / 40,655
   * - 4 (release): and the divider mapped alone, each group relaxed to recover area
     - +0.118 ns, TNS 0
     - +0.038 ns
     - +0.157 ns
     - +0.065 ns
     - 52.79% / 41,006

- Attempt 1 read -0.053 ns (TNS -0.154 ns) after routing, with the loop and the calibrator at the edge. The ECO's
  first round repaired from there and read -0.070 ns once extracted again; its second round stopped in setup repair
  on RSZ-0074 (a net whose global route reached one of its four pins). Repair alone does not close the loop.
- Attempt 2's first build stopped at global routing on GRT-0080: after the result pins moved beside their registers,
  ``res_data[62]`` lay on ``res_ready``'s track. ``flow/place.tcl`` now moves any other east pin that a result pin
  comes within two tracks of to the first free track above the result rows, and ``res_ready`` sits 3.78 um above the
  topmost result pin. This also ends release 1.1's note that ``res_ready`` lay one track from ``res_data[88]``. The
  attempt then met the targets with the calibrator binding (+0.043 ns).
- Attempt 3 met them with a path from ``enc_z[16]`` into ``delay_write_data`` binding (+0.117 ns), and the
  calibrator and the divider at +0.256 and +0.243 ns.
- Attempt 4 is the release. Its datapaths all have over 0.36 ns with 0.1.4, and the worst path is a half-cycle path
  from the core reset synchronizer to the falling-edge write enable of ``u_delay0`` (+0.118 ns with 0.1.4, +0.157 ns
  with 0.1.3 and at sign-off). Its hold at the fast corner is 14 ps below attempt 3's, on a word's scan input.

The release's paths by group at the slow corner:

.. list-table::
   :header-rows: 1

   * - paths into
     - revision 0.1.4
     - revision 0.1.3
   * - the words
     - +0.533 ns
     - +0.725 ns
   * - the sums
     - +0.664 ns
     - +0.863 ns
   * - the calibrator
     - +0.364 ns
     - +0.549 ns
   * - the divider chain
     - +0.556 ns
     - +0.778 ns
   * - the SRAM enables, half a cycle
     - +0.118 ns
     - +0.157 ns
   * - every other register
     - +0.370 ns
     - +0.503 ns

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - worst setup with 0.1.4, func slow (flow's ``timing`` stage)
     - -0.101 ns, TNS -0.222 ns
     - +0.118 ns, TNS 0
   * - worst hold with 0.1.4, fast
     - +0.030 ns
     - +0.038 ns
   * - worst register setup with 0.1.3, func slow (flow and sign-off alike)
     - +0.095 ns
     - +0.157 ns
   * - worst hold with 0.1.3, fast (flow and sign-off alike)
     - +0.063 ns
     - +0.065 ns
   * - ``clk_core`` insertion and skew at slow, 0.1.3
     - 2.124 / 0.469 ns
     - 2.195 / 0.531 ns
   * - ``clk_core`` insertion and skew at slow, 0.1.4
     - not measured
     - 2.219 / 0.540 ns
   * - sign-off ``clock_skew_ns``, clock slew
     - 0.537 ns, 107.5 ps
     - 0.573 ns, 55.9 ps
   * - cells after the ECO, cell area
     - 39,584, 786,172 um\ :sup:`2`
     - 41,006, 801,379 um\ :sup:`2`
   * - utilization at the start and the end
     - 52.03%, 63.44%
     - 52.79%, 64.19%
   * - static IR drop, power
     - 0.144% VDD, 0.090% VSS, 41.7 mW
     - 0.173% VDD, 0.090% VSS, 42.0 mW

The tree is the same as at 1.1, with ``read_select`` one stage early and the word and sum gates one buffer late. The
skew rose to 0.540 ns with 0.1.4 at slow, within the 0.6 ns limit: ``read_select``'s registers are the earliest sinks
at 1.678 ns and the falling-edge registers at ``u_coef1``'s inputs the latest at 2.219 ns. With the loop's margin now
coming from synthesis, the skewed clock is no longer needed; taking it out was not tried.

Release build
-------------

A fresh clone beside the checkout, with an empty build folder outside it, ran ``make signoff`` at dbeb7ea, and was
brought to 8da25f1 (the run records and a rewrap, no flow input) before its sign-off step. The flow took 30 minutes to
the timing stage (kit 7 s, synthesis 29 s, floorplan 6 s, scan 4 s, grid 6 s, placement 115 s, legalization 36 s,
stitching 17 s, clock tree 168 s, global route 286 s, detailed route 646 s, ECO 273 s, finish 65 s, views 75 s, timing
45 s). Its final DEF and its timing of every endpoint with both revisions are the same as those of the attempt 4
build, on which ``signoff run --record`` wrote ``runs/signoff.csv``.

- ``make signoff``: ``SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
  with ``lock`` passing against the locked limits and the locked bench (3 of 3), ``record`` 19 of 19, DRC 862 rules
  in 1,426 s, and every project script passing (8 of 8: ``kit_timing`` and the timing correlation among them, 240
  endpoints, largest difference 0.0 ps).
- ``signoff run --release``: ``SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, release true, DRC 590 rules in 757 s. Its DRC noted that the kit's extra rules were not run on a release
  of over 10,000 cells. Both runs noted that layer density was not checked.
- ``signoff run --record`` in the clone: ``SIGNOFF PASS beetlehead_lsp: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``, and it wrote a ``runs/signoff.csv`` equal to the committed one.
- ``make test-checks`` (every project script on its bad input, the new ``kit_timing`` case among them) passed, and
  CI's ``.ci/run`` on a clean clone with an empty home gave ``5 passed, 0 failed`` in 305 s on dbeb7ea.

The ECO's first round buffered 15 macro pins for their slew and capacitance margins, cloned one clock buffer, and
skipped setup repair from +0.118 ns; its second round found nothing to repair. The final database holds 41,006 cells
(801,379 um\ :sup:`2`), 64.19% of the core.

Not checked, and noticed
------------------------

- The Liberty views are written with 0.1.4 only; no 0.1.3 views are delivered.
- The repair stages keep the slow and fast corners in one session. Their final stage log read +0.118 ns setup and
  +0.038 ns hold, as the ``timing`` stage does on the release; on attempt 3 the stage log read 34 ps less setup than
  the ``timing`` stage. Only the ``timing`` stage is judged.
- The ECO's setup repair can stop on RSZ-0074, as in attempt 1. The release's ECO skipped setup repair from a
  positive start, so it did not meet it.
- The pclk flops now lie in two chain runs (86 at the tail of chain 2, 6 in chain 3) where they were in one chain,
  since the chains are stitched by placement. Scan shift through all eight chains passes (``make checks``).
- The extra DRC rules run only in ``make signoff``, and density in neither sign-off run (integration guide, Design
  rule checks; Metal fill and density). ``make density`` read the release GDS as before: every layer but GatPoly under
  the kit's minimum without fill.
