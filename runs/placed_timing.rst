Placed timing closure
=====================

The first 12-spot placement missed setup at the slow corner by 1.55 ns. This run found the cause in synthesis, added
timing repair to placement, and cut the tie cells.

Cause
-----

In the first netlist the worst path ran from the accumulator's select register through about 30 ``nand3`` cells in a
row into the word, arriving at 8.48 ns::

    Startpoint: u_demodulator.read_select[2]$_DFF_P_
    Endpoint: u_demodulator.g_word[10].word_b[36]$_DFF_P_

That is the hand-written Kogge-Stone adder rebuilt as a ripple chain. Yosys's default ABC script runs ``dc2``, which
does this to every wide adder: the divider stages (7.52 ns), the calibrator's Horner add (7.57 ns) and the result
buffer showed the same chains. The 457 failing endpoints were 111 in the divider, 24 in the calibrator, 22 in the
result buffer and the rest in the accumulator.

Fix
---

- ABC maps with the default script less ``dc2`` (``strash; &get -n; &dch -f; &nf -D 5000; &put; buffer; upsize;
  dnsize``). Alone, this took placed WNS to -0.433 ns with 101 failing endpoints, all in the accumulator. ``dc2 -l``
  gave -0.642 ns, and a tighter ``-D`` changed nothing, since ABC stops at 4.67 ns either way.
- ``repair_timing -setup`` runs after ``repair_design`` at global placement, with a margin of 0.1 ns that detailed
  placement takes back. The remaining misses came from the select lines, which ``repair_design`` buffered as chains of
  ``buf_1`` to meet the fanout limit of 8.
- Each tie cell now drives up to eight reset pins of flip-flops without a reset, grouped along bands of four rows and
  at most 60 um apart, after the last global placement. Grouping before it pulled unrelated flops together.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, slow (ns)
     - -1.551
     - +0.050
   * - setup TNS, slow (ns)
     - -255.3
     - 0
   * - hold WNS, slow (ns, ideal clocks)
     - 0.275
     - 0.275
   * - cells
     - 40,175
     - 35,111
   * - tie cells
     - 6,089
     - 1,081
   * - buffers
     - 2,717
     - 2,577
   * - utilization
     - 61.2%
     - 59.4%

Synthesis grew by 48 cells and 1.4% of cell area, and the core by 5 um by 4 um to 1682.88 um by 1202.04 um. The worst
path is again the accumulator loop, at +0.05 ns with estimated wires and ideal clocks, so the clock tree and routing
may take that back. The select lines' buffering is the next place to look. Not checked in this run: hold with a built
clock tree, and routing congestion.
