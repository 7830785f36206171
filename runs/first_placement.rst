First synthesis and placement
=============================

The first full-size synthesis counted cells to choose ``NUM_SPOTS``, and the first placement checked the floorplan
and the timing estimates of the specification.

Cell count
----------

The flow's synthesis (restricted slow Liberty, timing-driven ABC) gave these counts. Placed cells include the port
buffers, the tie cells and the repair buffers of placement.

.. list-table::
   :header-rows: 1

   * - ``NUM_SPOTS``
     - synthesized cells
     - without buffers and ties
     - flip-flops
     - placed cells
   * - 16
     - 33,280
     - 32,245
     - 5,940
     - 35,437
   * - 12
     - 32,380
     - 31,376
     - 5,600
     - 40,175

Spot count moves the size less than planned, because the normalizer (about 9,600 cells), the calibrator and the
position unit don't depend on it. The demodulator shrinks by about 900 cells from 16 to 12 spots. Twelve spots come
nearest the planned 31,000 cells, so ``NUM_SPOTS`` is 12. The 12-spot placement ran a later version of the flow,
which adds about 6,400 tie cells, one on the reset pin of each flip-flop without a reset, so the two placed counts
don't compare. Sharing a tie cell among up to eight nearby pins is the next change.

Floorplan
---------

The floorplan stage sized the core from the synthesized area: 549,460 um\ :sup:`2` of cells and 497,888 um\ :sup:`2`
of macros at 52% give a core of 1677.60 um by 1198.26 um (aspect 1.400, starting utilization 52.1%). All seven macros
are legal in the east column, the delay-line pair north-east, the result pair in the middle and the coefficient
pair south-east, each upper macro in R0 and lower one in MX. The channels came out at 100.46 um and 142.04 um after
snapping to the rows.

Timing
------

After detailed placement at 12 spots the worst setup slack is -1.55 ns (TNS -255 ns), with hold at +0.275 ns and no
slew, capacitance or fanout violation. The worst paths all end in the accumulator words::

    Startpoint: u_demodulator.read_select[2]$_DFF_P_
    Endpoint: u_demodulator.g_word[10].word_b[36]$_DFF_P_

The accumulator read, the 38-bit add and the word's write were estimated near 5.3 ns. Synthesis with Yosys's default
ABC script rebuilds the hand-written parallel-prefix adder into a near-ripple chain, which single-unit runs put at
5.85 ns before wires, against 3.6 ns with a script that skips that step. The flow also ran no timing repair at
placement. Both are the next changes. The reset net was buffered as a chain of ``buf_1`` cells, which the recovery
checks still meet by 1.5 ns.

Not run in this pass: the clock tree, routing and every check after placement.
