Release 1.1
===========

Release 1.1 makes the flow's timing agree with sign-off's, reconciles the three readings of the clock skew, gives
the accumulator loop margin by skewing its clock on purpose, and states the block's metal fill. The RTL is that of
c12a7e6, as in release 1.0, and the bench is unchanged. The release build came from a fresh clone beside the
checkout, so that sign-off compared the locked limits, with an empty build folder.

Flow timing against sign-off
----------------------------

Release 1.0's flow read -0.083 ns of setup after the ECO on ``u_demodulator.read_select[10]`` to
``u_demodulator.g_word[4].word_b[36]``, and sign-off +0.100 ns on the same final database. Each candidate cause was
tried alone in OpenSTA on release 1.0's final database, one change at a time, with the path reported in full:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - timing of the path
     - slack
     - reading
   * - the flow's session: cell Liberty from the kit, slow and fast loaded, the flow's SPEF
     - -0.083 ns
     - release 1.0's figure
   * - the same with the slow corner alone
     - -0.083 ns
     - several corners in one session change nothing here
   * - the kit's Liberty, slow alone, sign-off's SPEF
     - -0.083 ns
     - the two extractions agree on this path to 0.1 ps
   * - the kit's Liberty, slow alone, sign-off's SPEF, OCV analysis, recovery and gating checks set as sign-off sets them
     - -0.083 ns
     - no change
   * - sign-off's order of reading, the kit's Liberty, sign-off's SPEF
     - -0.083 ns
     - the order of reading changes nothing
   * - sign-off's order of reading, the platform's Liberty, sign-off's SPEF
     - +0.100 ns
     - sign-off's figure
   * - the platform's Liberty, the kit's SRAM Liberty, the flow's SPEF
     - +0.100 ns
     - (the endpoint runs below, all 12,550 setup and 12,462 hold endpoints)

Sign-off times the cells with the Liberty of the installed flow's platform for the kit (revision 0.1.3 of
``sg13g2_stdcell``), and the flow timed them with the kit's own copy (revision 0.1.4). The two revisions share their
cell set but not their delay and capacitance tables: 1,810 table rows differ at the slow corner, and pin
capacitances differ too. On this path the two revisions give the clock buffers, the register and most gates
different delays, and the worst edge through the read's AND-OR tree changes with them; together that is the whole
0.183 ns. The other candidates were ruled out by the rows above or by reading both reports line by line:

- clock reconvergence pessimism: both timers remove it alike. On this path the launch and the capture share only the
  port, so the credit is zero in both. On the reset recovery paths sign-off credits 0.105 ns, and the flow's worst
  recovery slack equals sign-off's (+0.475 ns) once both read the same Liberty.
- parasitics: the flow's final timing reads the SPEF that it extracts from the final database, after the ECO's last
  route. Its SPEF and sign-off's give the same slack on this path, and on every figure and endpoint compared below.
- resistance at the corners: neither scales resistance; both scale capacitance by 1.12 and 0.88 through the unit line.
- derates: both read the derates of ``constraints/func.sdc``.
- reference pins of the port delays: not on this path. The worst output setup reads +2.424 ns in both on release
  1.0's database, once both read the same Liberty.

The fix is in the flow, at the cause: the cell filter now writes the restricted Liberty from the platform's copy,
which every stage, the views and the project's clock checks read. The kit's LEF stays. Synthesis gave the same
netlist with either revision. Release 1.0's database, timed by the flow with the platform's Liberty, then reads
exactly what sign-off reads, at every mode and corner and on each of the 240 endpoints compared (largest
difference 0.0 ps). Timed with the kit's Liberty again, one corner to a session, it reads -0.083 ns setup and
+0.042 ns fast hold, release 1.0's flow figures.

The flow's final timing is now the ``timing`` stage (``flow/report_endpoints.tcl``): each mode at each corner in a
session of its own, with that corner's Liberty and parasitics only, writing every endpoint's worst setup and hold
slack to ``build/flow/timing/MODE_CORNER.tsv``. The repair stages still load the slow and fast corners together,
since repair needs both, and their stage logs read the register paths alike. On the first build of this release
they read the fast hold of ``scan_in[1]`` into its head lockup latch 21 ps better (+0.039 ns) than the fast corner
alone (+0.018 ns): that input delay counts from a register's clock arrival, which a session with both corners
mixes. The Liberty views are written one corner to a session.

``make checks`` compares the ``timing`` stage with sign-off's timing of the same database
(``flow/checks/correlation.py``). It fails on any worst figure or any of the 20 worst setup and 20 worst hold
endpoints of a mode and corner that lie more than 20 ps apart, or on an endpoint that one side lacks, and it fails
so on the bad input of ``make test-checks``. On the release build it compared 240 endpoints and the 24 worst figures,
and the largest difference was 0.0 ps. The whole table is the run record *Release 1.1 timing correlation*; its worst
figures:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - register setup, flow / sign-off
     - hold, flow / sign-off
   * - func, slow
     - +0.095 / +0.095 ns
     - +0.220 / +0.220 ns
   * - func, typ
     - +1.593 / +1.593 ns
     - +0.131 / +0.131 ns
   * - func, fast
     - +2.271 / +2.271 ns
     - +0.063 / +0.063 ns
   * - shift, slow
     - +16.827 / +16.827 ns
     - +0.220 / +0.220 ns
   * - shift, typ
     - +18.054 / +18.054 ns
     - +0.130 / +0.130 ns
   * - shift, fast
     - +18.728 / +18.728 ns
     - +0.063 / +0.063 ns

Before, on release 1.0: the flow read -0.083 ns setup at slow and +0.042 ns hold at fast, sign-off +0.100 ns and
+0.062 ns. The flow did not time the typical corner or the shift mode at each corner in its final report.

Clock skew figures
------------------

Three figures were in use, each counting something else. The specification's clocking section now says which one
the limit of 0.6 ns "from the port" is held against: ``clk_core`` in the functional mode, its rising port edge
through the port's driving cell to every register, latch and SRAM clock pin that it reaches, with extracted
parasitics and nominal delays (the OCV derates belong to the slack checks), at every corner.

.. list-table::
   :header-rows: 1

   * - reading at the slow corner
     - release 1.0
     - release 1.1
     - what it counts
   * - ``make checks`` (``flow/checks/clock_tree.tcl``)
     - 2.275 / 0.476 ns
     - 2.124 / 0.469 ns
     - the requirement's figure: 5,538 sinks, 7 of them SRAM clock pins, nominal delays
   * - flow stage log
     - 2.389 / 0.500 ns
     - 2.124 / 0.469 ns
     - the same sinks; at release 1.0 with the constraints' late derate of 1.05 on every delay (2.389 = 1.05 x
       2.275), now nominal like the check
   * - sign-off ``clock_skew_ns``
     - 0.642 ns
     - 0.537 ns
     - the largest spread of any clock in any mode and corner, over register and latch pins only. It is the
       ``shift`` mode's scan clock, which both ports carry, so it spans the ``clk_core`` and ``pclk`` trees: from a
       ``pclk`` lockup latch (1.609 ns, now ``scan_lockup_2_562`` at 1.587 ns) to a ``clk_core`` register (2.250
       ns, now 2.124 ns). Sign-off holds no limit on it.
   * - sign-off sinks of ``clk_core``, ``func``
     - 2.250 / 0.474 ns
     - 2.124 / 0.469 ns
     - the requirement's reading without the SRAM pins, which lie inside the registers' spread

At release 1.0 the check and sign-off differed by the cell Liberty revision as well (25 ps on the latest sink). By
the requirement's figure the tree is within both limits at every corner: 2.124 / 0.469 ns at slow, 1.354 / 0.320 ns
at typical and 0.935 / 0.241 ns at fast, so no change to the tree was needed for the limit.

Margin on the accumulator loop
------------------------------

Release 1.0's worst paths were the demodulator's one-cycle loop, from ``read_select`` through the 16-way read and
the 38-bit add into the words. ``read_select``'s registers hang on the plain tree, and the words and the sums on
the trees behind their clock gates, which reached them about 0.3 ns earlier. After the tree is built, the flow now
skews both ends by one stage (``flow/cts.tcl``): each leaf of ``read_select``'s registers is copied one buffer
higher in the tree, 0.13 ns earlier, and each of the 24 word clock gates and the sums' gate gets an
``sg13g2_buf_4`` in front of it, 0.12 ns later. ``read_select``'s registers are then the earliest ``clk_core`` sinks,
23 ps before the next, and the words the latest, and the skew stays 0.469 ns.

Two attempts were built:

.. list-table::
   :header-rows: 1

   * - attempt
     - after routing
     - after the ECO
     - what bound
   * - 1: read_select one stage early, the word gates one buffer late, ECO setup repair to 0.3 ns
     - +0.132 ns
     - +0.042 ns, TNS 0
     - the words into the sums, whose gate was not delayed (+0.042 ns), and the words into the words (+0.053 ns).
       The ECO's setup repair, run from +0.132 ns, lost 0.09 ns on the loop once extracted again.
   * - 2 (release): the sums' gate one buffer late as well; the ECO repairs setup only from a negative start
     - +0.095 ns
     - +0.095 ns, TNS 0
     - the words into the words

The loop's paths by group, timed by the flow with the platform's Liberty (which reads as sign-off does) on each
release's final database:

.. list-table::
   :header-rows: 1

   * - paths
     - release 1.0
     - release 1.1
   * - ``read_select`` to the words
     - +0.100 ns
     - +0.153 ns
   * - ``read_select`` to the sums
     - +0.258 ns
     - +0.383 ns
   * - the words to the words
     - +0.168 ns
     - +0.095 ns
   * - the words to the sums
     - +0.392 ns
     - +0.320 ns

The target is met: setup is positive with zero TNS in the flow's timing and in sign-off's, in both modes at every
corner, and hold is positive (+0.063 ns at fast). The ``flow_setup_wns`` row is removed from ``signoff/pending``.
The loop's worst margin in sign-off's reading is +0.095 ns against +0.100 ns before: the skew moved the binding
group from ``read_select`` to the words themselves. Those paths launch and capture behind different word gates,
whose branches part near the root, so the 5% OCV, early and late, on about 1.4 ns of unshared clock path costs
them about 0.14 ns. Hanging all word gates on one branch would win that back; it was not tried.

Sign-off's worst register-to-register setup is +0.095 ns (``u_demodulator.g_word[4].word_b[1]`` to
``u_demodulator.g_word[1].word_b[36]``, func, slow). The head lockup latches' setup items read 0 ns, as at release
1.0, since ``scan_in`` borrows into them.

Metal fill
----------

The block carries no metal fill and no Activ or GatPoly fill, and sign-off's DRC notes that layer density was not
checked. The integration guide now says so in *Metal fill and density*, with what the chip must do. For figures,
``make density`` ran the kit's ``run_drc.py --density_only`` on the release GDS (7 minutes): every layer but GatPoly
is under the kit's minimum global density without fill (Activ 33.19%, Metal1 28.57%, Metal2 14.91%, Metal3 18.15%,
Metal4 14.45%, Metal5 7.71%, TopMetal1 10.47%, TopMetal2 12.95%; GatPoly 20.33%), and the fill window rules of Activ
and Metal2 to Metal5 fail. This is a reading of the block alone, not a check.

Release build
-------------

A fresh clone of commit 57c178f, beside the checkout so that sign-off compared the locked limits, with an empty build
folder outside the checkout, ran ``make signoff``. The flow took 38 minutes to the views (kit 3 s, synthesis 22 s,
floorplan 5 s, scan 4 s, grid 5 s, placement 91 s, legalization 33 s, stitching 17 s, clock tree 179 s, global route
315 s, detailed route 817 s, ECO 709 s, finish 54 s, views 73 s, timing 18 s). Its databases, timing and picture are
the same as those of the first build of the same content in the checkout, whose ``signoff run --record`` gave
``runs/signoff.csv``. The clone was then brought to 55d8266, which adds that record, empties ``signoff/pending`` and
changes no flow input, so make found every stage up to date, and sign-off ran again:

- ``make signoff``: ``SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
  with ``lock`` passing against the locked limits, ``record`` 19 of 19, DRC in 1,244 s, and every project script
  passing (7 of 7, the timing correlation among them: 240 endpoints, largest difference 0.0 ps).
- ``signoff run --release``: ``SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, release true. Its DRC noted that the kit's extra rules were not run on a release of over 10,000 cells.
  Both runs noted that layer density was not checked.
- ``signoff run --record`` in the clone afterwards: ``SIGNOFF PASS beetlehead_lsp: 29 passed; not applicable:
  frozen, rebuilt, levels, faults, record``, and it wrote a ``runs/signoff.csv`` equal to the committed one.
- ``make test-checks`` (every project script on its bad input, the new correlation case among them) and CI's
  ``.ci/run`` on a clean clone with an empty home (``5 passed, 0 failed`` in 7 minutes) passed on 55d8266.

The ECO's first round buffered 27 macro pins for their slew and capacitance margins, added one leaf buffer and one
clone on the clock tree, and skipped setup repair from +0.095 ns; its second round found nothing to repair. The final
database holds 39,584 cells (786,172 um\ :sup:`2`), 63.44% of the core.

Not checked, and noticed
------------------------

- Timed with the kit's own Liberty revision 0.1.4, the release database reads -0.101 ns of setup at the slow corner
  and +0.030 ns of hold at the fast corner (``CELL_LIBERTY`` for ``flow/report_endpoints.tcl``). The block is signed
  off on revision 0.1.3, which sign-off reads; the integration guide lists it.
- The repair stages keep both corners in one session, and there a port path that counts from a register's clock
  arrival can read about 20 ps off at the fast corner. Only the ``timing`` stage is compared with sign-off.
- The clock slew at the clock pins rose from 54.8 ps to 107.5 ps at the typical corner, under the limit of 150 ps.
  The worst pin, ``delay_read_data[28]``, is one of six loads of ``clkbuf_6_59__f_clk_core_regs`` (184 fF), 44 ps
  of wire from it. The tree builder made that choice on this build; it was not changed.
- The words' paths into each other lose about 0.14 ns to OCV on clock branches that part near the root. A common
  branch for the word gates was not tried.
- Metal fill was not added, and the density of a filled chip was not checked.
