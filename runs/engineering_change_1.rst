Engineering change 1
====================

Engineering change 1 adds the register ``SPOT_MASK`` (0x0020), which drops the results of the spots whose bits are
set before they take space in the result buffer, and ``INFO.REVISION`` = 1. It is made as an ECO on release 1.3's
final database, and it is release 1.4. Release 1.3's RTL, scripts and layout stay as they are: ``make`` rebuilds
release 1.3's database from them, and the change comes from ``eco/``:

- ``eco/ec1_rtl.patch`` and ``eco/ec1_bench.patch``, which ``make ec1-copy`` applies to a copy under ``build/ec1``,
- ``eco/ec1_logic.sv``, the change's logic between release 1.3's nets, which ``eco/ec1_logic.ys`` synthesizes alone
  onto the restricted cells,
- ``eco/ec1.tcl``, which adds that logic and the 12 mask flops to release 1.3's final database and writes the
  changed layout.

``make ec1`` builds the change alone from the base database. The release build came from a fresh clone beside the
checkout, with an empty build folder: ``make signoff`` there rebuilt release 1.3, applied the change, and signed off
both levels. The clone was made from 99a319a, where release 1.3's layout was rebuilt in 48 minutes, and brought to
b3e1442, which changes no input of that layout, before the change was built in 13 minutes (the ECO stage 10, on 8
threads). It was then brought to d618958, the commit that records the sign-off figures.

What the ECO does
-----------------

The script removes the fill cells, locks every other cell and adds 78 logic cells and 12 flops
(``sg13g2_sdfrbp_2``, named ``spot_mask[N]$_DFFE_PN0P_`` as synthesis names them in the patched RTL). Each new cell
starts at the mean of the pins that it joins. Nine ``buf_4`` keep the nets that the new loads took over the fanout of
8 within it, among them ``access_valid``, ``access_write`` and the mask's two 12-load select nets. Detailed placement
then puts the new cells into free sites around the locked start cells. The flops are clocked from five leaves of the
ungated register tree that had a spare load (``clknet_leaf_115``, ``_27``, ``_28``, ``_29`` and ``_55`` of
``clk_core_regs``) and stitched into all eight chains between two rising-edge ``clk_core`` flops. Chains 6 and 7
pass far from the register block, so their links add 894 and 1,134 um of wire; sign-off's slew, capacitance and
``shift`` timing pass on them. The changed nets are routed incrementally, antennas repaired with diodes, and the rows
filled again.

Frozen figures
--------------

From sign-off's ``frozen`` check on the release build, against release 1.3's final database:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - ``cells_added``
     - 99
     - at most 151
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     -
   * - ``nets_rerouted``
     - 270
     -

The 99 cells are the 78 logic cells, the 12 flops and the 9 fanout buffers. The 19 antenna diodes that the router's
repair placed are new cells too, which ``frozen`` leaves out of its count. ``frozen`` passed every item that the
configuration keeps: ports, pins, pin order, outline, placement and the clock tree, where the 12 mask flops are the
listed exception.

The layers changed, from ``make ec1-layers`` (``eco/ec1_layers.py``, which compares the two final DEF files):

.. code-block:: text

   ec1_layers: 39853 nets in build/flow/final.def, 39952 in build/ec1/flow/final.def
   ec1_layers: Metal1: 200 nets changed, 475 segments or vias added, 107 removed
   ec1_layers: Metal2: 268 nets changed, 2544 segments or vias added, 1193 removed
   ec1_layers: Metal3: 262 nets changed, 1604 segments or vias added, 557 removed
   ec1_layers: Metal4: 110 nets changed, 369 segments or vias added, 145 removed
   ec1_layers: Metal5: 31 nets changed, 50 segments or vias added, 62 removed
   ec1_layers: 118 new cells: 1 sg13g2_and2_2, 3 sg13g2_and3_2, 19 sg13g2_antennanp, 9 sg13g2_buf_4, 15 sg13g2_inv_1,
               22 sg13g2_mux2_2, 27 sg13g2_nand2_1, 1 sg13g2_nand3_1, 2 sg13g2_nand3b_1, 1 sg13g2_nand4_1, 2 sg13g2_nor2_1,
               2 sg13g2_nor3_2, 2 sg13g2_or4_2, 12 sg13g2_sdfrbp_2
   ec1_layers: new cells lie in x 466.6 to 1420.8 um, y 128.5 to 895.9 um

Signal routing changed on Metal1 to Metal5, on the 270 nets that sign-off counts as rerouted, among them neighbours
that the router moved. TopMetal1, TopMetal2 and the power grid are unchanged. The change needs new cells, so it is
not a metal-only change: the front-end layers (Activ, GatPoly, the wells and Metal1 inside the cells) change where the
118 new cells replace fill cells.

The mask flops sit between the register block and the result buffer, at x 725 to 804 um and y 408 to 484 um, beside
their load multiplexers. The mask select lies on the way to ``result_spot``, at x 894 to 1104 um, and the decode,
answer logic and fanout buffers by the register block and the access registers, at x 525 to 760 um. The picture (``runs/engineering_change_1.png``, drawn by ``make ec1-layers`` with ``eco/ec1_picture.py`` from
the release build's GDS) marks each new cell with a red square of 14 um over the cell rows and the TopMetal2
straps.

.. image:: engineering_change_1.png

Timing and clock before and after
---------------------------------

Timing is the ``timing`` stage's, worst over every corner, on release 1.3's final layout and on the change's (both
from the release build). Insertion and skew are ``clk_core``'s from ``make checks`` (``clock_tree``) and ``make
ec1-checks``, at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - engineering change 1
   * - setup, kit 0.1.4 (func, slow)
     - +0.356 ns
     - +0.355 ns
   * - setup, platform 0.1.3 (func, slow)
     - +0.493 ns
     - +0.496 ns
   * - hold, kit 0.1.4 (fast)
     - +0.038 ns
     - +0.038 ns
   * - hold, platform 0.1.3 (fast)
     - +0.062 ns
     - +0.062 ns
   * - shift setup / hold, platform (slow / fast)
     - +17.220 / +0.062 ns
     - +17.328 / +0.062 ns
   * - ``clk_core`` insertion / skew, kit, slow
     - 2.196 / 0.524 ns
     - 2.191 / 0.521 ns
   * - ``clk_core`` insertion / skew, platform, slow
     - 2.180 / 0.522 ns
     - 2.175 / 0.519 ns
   * - insertion / skew, platform, typ and fast
     - 1.383 / 0.348, 0.943 / 0.249 ns
     - 1.379 / 0.345, 0.941 / 0.246 ns
   * - sign-off clock slew, ``clock_skew_ns``
     - 108.0 ps, 0.496 ns
     - 107.6 ps, 0.494 ns
   * - workload power / clock network (typ)
     - 20.33 / 8.13 mW
     - 20.45 / 8.18 mW
   * - utilization at the end
     - 63.02%
     - 63.12%

The paths that the change joins, from the ECO's own reports at slow (setup) and fast (hold):

.. code-block:: text

   metrics: before, slow, worst setup slack through result_valid 4.271 ns, to u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D
   metrics: before, fast, worst hold slack through result_valid 0.211 ns, to level[2]$_DFF_PN0_/SCD
   metrics: after, slow, worst max slack through ec1_kept_0 2.286 ns, to u_result_buffer.read_pointer[8]$_DFFE_PN0P_/D
   metrics: after, fast, worst min slack through ec1_kept_0 0.291 ns, to u_result_buffer.lost$_DFFE_PN0P_/D
   metrics: after, slow, worst max slack through ec1_spot_mask_next_0 4.069 ns, to spot_mask[0]$_DFFE_PN0P_/D
   metrics: after, fast, worst min slack through ec1_spot_mask_next_0 0.356 ns, to spot_mask[0]$_DFFE_PN0P_/D

The mask select and its route back cost the result write 1.99 ns of its 4.27 ns margin, and the write still ends a
whole cycle ahead of the falling-edge wrapper registers. The worst setup path is release 1.3's (``res_ready`` into the
result buffer's read pointer, +0.356 ns before and +0.355 ns after with 0.1.4), and so is the worst hold path (a
divider stage's scan input, +0.038 ns).

Attempts
--------

The first build of the change failed sign-off. Its lines:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 7 pins over; worst ec1_logic_21/Y 12 (at most 8), ec1_logic_35/X 12 (at most 8)
   FAIL  frozen       5 of 6 items passed
           fail clock_tree: 12 changes: spot_mask[0]$_DFFE_PN0P_ (added), spot_mask[10]$_DFFE_PN0P_ (added), ...
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors, first: INFO.REVISION is 0, expected 1
   FAIL  equiv        5 of 6 items passed
           fail registers: 14 of 5626 registers' next states differ from the synthesised netlist: access_error, access_read_data[0], ...
   FAIL  rtl          5 of 6 items passed

Placement, routing, antennas, LVS, slack, clocks, crossings, coverage and mutants passed on it.

- **Answer logic.** The change's logic took the Q of the register block's idle flop (``u_registers.state[0]``) as the
  idle state. That state resets to 1, and the kit's scan flop resets to 0, so synthesis stores it inverted. Every
  hit on 0x0020 and 0x001C then fired only while the core was busy, and the 14 answer registers differed. The logic
  now takes the inverted state (``idle_n``), and the script stops if that flop is not the reset-to-0 scan cell.
- **Fanout.** The new loads took seven nets over 8 loads. The script now gives each such net a ``buf_4``.
- **Clock tree.** The 12 mask flops are new clock sinks. ``signoff/beetlehead_lsp_eco1.toml`` lists them under
  ``except`` with the reason.

The second build passed every check (below). No target of the change was missed, so ``signoff/pending`` stays
empty.

Sign-off
--------

On the release build, each level ran in a session of its own:

.. code-block:: text

   make signoff:
     SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
     8 passed, 0 failed                        (the project's scripts on release 1.3's layout)
     SIGNOFF PASS beetlehead_lsp_eco1: 31 passed; not applicable: rebuilt, levels, faults
     8 passed, 0 failed                        (the project's scripts on the change's layout)
   signoff run --release:
     SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF PASS beetlehead_lsp_eco1: 31 passed; not applicable: rebuilt, levels, faults
   signoff run --record:
     SIGNOFF PASS beetlehead_lsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS beetlehead_lsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The project's scripts on the change's layout: ``scan_shift`` (8 chains shift 5626 flops, lengths 703 to 704),
``xprop_rtl`` on the patched RTL, ``clock_tree``, ``utilization`` (start 51.57%, end 63.12%), ``tm2_spacing``,
``clock_slew``, ``kit_timing`` and ``correlation`` (the flow's 0.1.3 timing equals sign-off's; excerpt in
``runs/engineering_change_1_correlation.rst``). ``make signoff`` ran the kit's main deck and extra rules (862 rules)
at each level, and ``--release`` the main deck (590 rules). At the change's level ``frozen`` passed 7 of 7 (``clock_tree: frozen.except allows 12 changes``),
``equiv`` proved every register of the final netlist against the patched RTL's synthesis, and ``rtl`` against the
patched RTL, but for two compare points (``sine_address[6]`` and ``[7]``) that rest on 20,000 random cycles, as at
release 1.3. ``gatesim`` passed the twelve runs on both netlists, and the patched bench's mutants caught 29 of 30 and
20 of 20 (the survivor is release 1.3's, ``u_coef0``'s ``read_pending`` stuck at 1). Coverage was 100% of lines and
99.7% of branches.

What went unchecked
-------------------

- The patched bench checks the old value before a mask transfer and the new one after it, and not that the results
  inside one switch once, in write order (design review E9). No run masks spots with both resets together.
- The reference vectors were written before the change and take 0x0020 as an undefined address. The patched bench
  makes their write, which now lands, and clears ``SPOT_MASK`` again before any sample.
- Shift-mode timing of the new chain links is judged by sign-off's ``shift`` mode and the scan shift simulation. The
  capture cycle has no mode of its own, as for release 1.3.
- The new cells are placed where fill stood, so no power-grid change was needed, and the grid and IR checks passed.
  The layer density was read again (integration guide, Metal fill and density). The block still carries no fill.
