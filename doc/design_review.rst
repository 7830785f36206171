Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show, each with its failing case. A second reading
of the plan and the requirements added the cases C1 to C3. Each row gives the failing case, its severity, what the
specification now says, and the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``res_ready`` registered at its pin. With ready held high the block learns of a transfer only one edge late, so
       the same result is still valid at the next edge and is taken twice, 32 results a window instead of 16.
     - serious
     - ``res_ready`` drives the output stage's load enable and the buffer read request directly. It is the one input
       that is not registered.
     - ``workload`` counts exactly ``NUM_SPOTS`` results per window with ready high. ``backpressure`` checks every
       result once and in order under random ready.
   * - R2
     - A two-deep multiply-add with two spots interleaved can't issue two spots exactly 4 cycles apart. Any working
       schedule gives gaps of 3 and 5 or 1 and 7, against the limit of 4.
     - serious
     - The spots start in pairs, and a holding register releases the results on a fixed 4-cycle cadence.
     - ``workload`` requires a spacing of exactly 4 cycles at the port.
   * - R3
     - An abandoned window leaks into the next one. With spot 12 missing, the quotients of spots 0 to 11 wait in the
       queue, the next window's 16 overflow it and 12 stale heights leave with the new position. The accumulator words
       also carry partial sums into the next window.
     - serious
     - Each word loads its product at its spot's first sample of a window. Every sample carries a window number, and
       the queue drops the entries of an abandoned window. Disabling the intake abandons in the same way.
     - ``order`` breaks the order at the first, a middle and the last spot and disables the intake mid-window. The
       next window's results equal the scoreboard's, and none of the abandoned window's appear.
   * - R4
     - Five single-coefficient writes span about 100 core cycles, so a calibration in that span mixes new and old
       coefficients unflagged.
     - serious
     - Coefficients 0 to 3 are staged, and the write of coefficient 4 commits the whole entry to both macros in one
       cycle.
     - ``tables`` rewrites an entry while its spot is calibrated. Every height matches the whole old or the whole new
       entry.
   * - R5
     - Macro inputs need about 1.1 ns of hold at the slow corner, against a flop's clock-to-output of 0.38 ns, and
       the cell set has no delay cells. About 2,600 hold buffers would be needed.
     - serious
     - Every macro input is launched from a falling-edge register behind ``lsp_clock_inverter``, ``A_BM`` is tied
       high, and those registers head their scan chains.
     - ``make review`` on the routed design of the release 1.3 build, with the kit's cell Liberty: hold slack at
       every macro input at least 2.579 ns at the slow corner and 3.209 ns at the fast one, with 84 buffers from slew,
       capacitance and pin-margin repair in front of the macros. With that much hold slack, none of them is needed for
       hold (2.827 ns, 3.361 ns and 75 at release 1.2; 2.700 ns, 3.296 ns and 78 at release 1.1; 2.724 ns, 3.290 ns
       and 77 at release 1.0).
   * - R6
     - A 100 um result channel with 20 um halos leaves 35,800 um\ :sup:`2` for 31,000 to 34,600 um\ :sup:`2` of
       cells, so the output register leaves its pins.
     - serious
     - The result channel is 140 um and the others 100 um, with halos of 5 um on the result pair's pin faces and
       10 um on the others. The output register is fixed at the channel's east end.
     - ``make review`` on the placed design of the release 1.3 build: channels 30.8%, 52.9% and 36.3% full. The
       output registers are fixed in three columns at the channel's east end, with each row's pins level with it, and
       sit 66.8 um from their pins on average and 89.9 um at most, inside the 100 um set for this finding (the same
       at releases 1.0 to 1.2, with channels 33.2%, 52.7% and 37.3% full at 1.0, 32.9%, 52.4% and 37.5% at 1.1, and
       34.4%, 52.4% and 38.2% at 1.2).
   * - R7
     - With 12 spots and a front end that scans 16, tag 12 breaks the order every round and no window ever closes.
     - minor
     - The front end sends spots 0 to ``NUM_SPOTS`` - 1 only, and a tag at or above ``NUM_SPOTS`` is an order break.
     - ``order`` sends a tag at or above ``NUM_SPOTS`` and expects ``SEQ_ERR`` and an abandoned window.
   * - R8
     - A core reset during a table write. A reset flop on a macro's address or enable that clears inside the macro's
       setup window can write a wrong entry.
     - minor
     - Macro input registers and enables take a synchronous reset only. The interface page lists the outcome of a
       commit that meets a reset.
     - ``reset_core`` asserts the core reset in each cycle of a coefficient write. No other entry changes, and the
       entry is whole old or whole new.
   * - C1
     - A core reset that asserts just before the falling edge clears the rising-edge request registers one by one, so
       the falling-edge registers can take a write enable of 1 with an address already partly cleared, and write
       another entry. Static timing doesn't check reset assertion against the clock, and zero-delay simulation
       clears all bits together.
     - serious
     - The core reset asserts and releases through two ``clk_core`` stages, so every core register clears just after
       one rising edge, half a period ahead of the falling-edge registers. That path is timed like any other. The two
       cycles are part of the minimum reset length.
     - ``reset_core`` as for R8. Flow runs time the path from the reset synchronizer to the falling-edge registers.
   * - C2
     - A gap in the samples breaks the 4-cycle spacing. With spot 0 of the last round 100 cycles early and spots 1 to
       15 at the full rate, a calibrator that starts when spot 0's quotient is ready gets spot 1's quotient about 16
       cycles later.
     - serious
     - The calibrator's schedule counts from the window's last sample, at a fixed delay that leaves every spot's
       quotient in the queue in time at any sample spacing.
     - ``adc_gaps`` sends spot 0 early in the last round and requires results at ``w + 32 + 4k``.
   * - C3
     - The write of coefficient 4 commits whatever the single staging register holds. Correcting only coefficient 4
       of entry 9 after loading entry 8 commits entry 8's coefficients 0 to 3 into entry 9. A core reset between the
       writes of coefficients 3 and 4 commits zeros.
     - serious
     - The staging register keeps its entry number and a written flag for each of coefficients 0 to 3. A coefficient
       4 write without all four flags for its entry changes nothing and ends with ``apb_pslverr``.
     - ``tables`` writes a lone coefficient 4 to another entry and after a staged entry, and ``reset_core`` resets
       between the writes of coefficients 3 and 4.

Work on the reference model added one more case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C4
     - Window numbers that advance at every window start come round quickly. Each order break can end a window after
       two samples, so a 3-bit number returns within about 16 cycles, while the quotients of the last closed window
       still wait in the queue. A dead mark on the returning number would then drop live results.
     - serious
     - The number advances only past a window that reached its last round, the only round that sends quotients.
     - ``order`` sends twelve windows of two samples each right after a window closes. The closed window and the
       next clean one must give every result at its edge and equal to the scoreboard's. A copy of the design that
       numbers windows at every start fails it.

The reviewers found these sound: the macro area of 0.498 mm\ :sup:`2`, the macro column height, the pins per edge
(37, 97, 98 and 103), the 14-bit APB map, the 38-bit accumulators and 39-bit sum, the spot queue's peak of 12
entries, the memory port sharing in steady state, the cell filter, the sine table access rule, the input port
budgets, the two-cycle macro read and the accumulator loop near 5.3 ns with a parallel-prefix adder.

Release 1.3's clocking changes (the clock gates, the shared inverters, the lighter tree and the loop without skew)
were written into the specification first and reviewed in the same way, by a reviewer who had only the requirements
and the changed specification. The case P9 came from the second build of the release.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - One gate clocks a bank that several writes fill (the 96 ``PHASE`` bits, the staged coefficients). With the load
       multiplexer gone, writing spot 4's phase would reload spots 0 to 3 from whatever their inputs carry.
     - none in the design
     - The RTL keeps each part's selection behind the gate, so only the addressed spot or coefficient loads. The
       specification now says so.
     - ``tables`` writes every spot's ``PHASE`` and reads each back, and stages coefficients in and out of order
       (C3). ``workload`` uses every spot's phase.
   * - P2
     - The falling-edge registers at the memory inputs have a synchronous reset only. A memory request that they hold
       when the test-mode reset is pulsed under a held ``clk_core`` reaches the macro at the next rising edge.
     - moderate
     - Not changed, since release 1.3 does not touch these registers and their reset. The specification's
       Verification section states the exception.
     - not covered: no run pulses the test-mode reset with a request held
   * - P3
     - ``u_gate_output``'s enable comes from the ``res_ready`` port, which the specification's list of port-driven
       enables left out, and the gated ``res_data`` registers had no stated output slack.
     - moderate
     - The specification names both port-driven enables with their budgets and gives the enable and output slacks.
     - ``make signoff`` (port budgets, setup) and ``make checks`` (``kit_timing``)
   * - P4
     - The Pipeline section still said that X, Y and Z load at every cycle and that ``enc_valid`` drives one flop and
       no enable.
     - minor
     - Pipeline now describes the gate. ``enc_valid`` drives one flop and one gate enable.
     - ``encoder``, and the ``enc_*`` port budget at sign-off
   * - P5
     - 55 inverter copies seemed too few for 406 registers in groups of 8 by wrapper.
     - none in the design
     - Several data bits are constant and synthesis removes their registers. The specification now gives each
       wrapper's count (75, 67, 4 x 59 and 27 registers, 10, 9, 4 x 8 and 4 copies).
     - the clock tree stage's report, 55 inverters of at most 8 flops each
   * - P6
     - ``u_sine``'s read register loads at every sample, so its gate seemed to save nothing.
     - none in the design
     - The workload sends a sample in about one cycle in ten, so the gate is open in one cycle in ten.
     - sign-off's power figure on the workload
   * - P7
     - A gate (drive 1) allowed to drive 8 flops directly would miss the clock slew limit, and the lateness of the
       gated branches was not given.
     - minor
     - Each gate drives one or two ``buf_16``, which the tree builder adds. The specification gives the clock
       figures of the release build.
     - sign-off's clock slew check on every register clock pin, and ``make checks`` (``clock_tree``)
   * - P8
     - If the ``shift`` constraints held ``scan_en`` at 1 and so disabled the functional paths, hold misses in the
       capture cycle between the domains would go unchecked.
     - none in the design
     - The flops' Liberty puts no condition on the data pins' checks, so those paths are timed in ``shift`` under the
       one scan clock. The specification now says so.
     - the ``timing`` stage and sign-off, ``shift`` mode, hold at every corner
   * - P9
     - The APB bridge's core-side transfer registers behind their own gate: under the one scan clock, the paths from
       the ``pclk`` holding registers missed hold by up to 0.046 ns at the fast corner, since the tree reaches a gated
       branch late.
     - serious
     - Those registers stay on the plain tree.
     - ``make checks`` (``kit_timing``) and sign-off, ``shift`` mode hold at the fast corner

The reviewer found these sound: scan shift through every gate and every inverter copy, the chain heads and lockup
latches, each reset alone, the stale values that a closed gate leaves, ``enc_valid`` during a core reset, the mode
changes, the macro paths behind the inverter copies, the enable slack figures, the loop without skew, the gate
table's counts, the power budget and the mutant survivor.

Engineering change 1 (the spot mask) was written into the specification and the interface first and reviewed in the
same way, by a reviewer who had only the requirements and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan ORed the change into the answer register's next value. At 0x0020 that value was an error, and an OR
       can't clear it, so a write would load the mask and still end with ``apb_pslverr``.
     - serious
     - The error's next value is cleared where the core answers 0x0020, and only the data is ORed. A write to
       ``INFO`` still ends with an error.
     - ``tables`` (read-back, no error at 0x0020 and its aliases), and sign-off's ``equiv`` and ``rtl`` on the ECO
       netlist
   * - E2
     - The plan named only the write, drop and data-gate terms for ``kept``, while the ECO moves every load of
       ``result_valid``. The write's priority over a buffer read also depends on it, so the two descriptions differed.
     - moderate
     - The specification lists every reader of ``result_valid`` (all in the result buffer) and puts ``kept`` in each,
       as the patched RTL does.
     - sign-off's ``equiv`` and ``rtl`` on the ECO netlist, ``backpressure`` and ``order``
   * - E3
     - A mask load built from held access levels alone would load the mask again after a core reset, from the held
       address and data of the last write.
     - moderate
     - The load enable is ``access_valid``, the one-cycle strobe that the core reset clears. The specification says so.
     - ``reset_core`` (``SPOT_MASK`` reads 0 after a reset that follows a mask write)
   * - E4
     - The plan gave hold misses a delay buffer, and the cell set has no delay cells.
     - moderate
     - The plan names ``sg13g2_buf_1``.
     - the cell set check after the ECO, and hold at fast in both modes at sign-off
   * - E5
     - New loads on the access nets and on the mask's select and load nets could break the fanout limit of 8, and no
       step repaired it.
     - moderate
     - The ECO gives each net over the limit a ``buf_4`` that takes the new loads and the old ones that the net must
       shed.
     - sign-off's ``electrical`` check on the ECO database
   * - E6
     - An APB transfer that starts just after the core leaves reset reaches a bridge that still sees the reset, and
       the interface didn't say what it gets.
     - moderate
     - The interface gives both outcomes: an error with no effect, or the transfer carried out.
     - ``reset_core`` (a ``SPOT_MASK`` read in the first ``pclk`` cycle after the reset accepts either)
   * - E7
     - The Verification section listed no case of the change.
     - moderate
     - The section lists the cases that the patched testbench adds to each run.
     - the runs named there
   * - E8
     - Writing the mask "while ``ENABLE`` is low" doesn't keep it off the results of a window that has just closed:
       those are written up to ``w + 72``.
     - minor
     - The interface gives the edge of the last result of a window instead.
     - ``order`` (each write follows the last result of the window before)
   * - E9
     - The rule let results written during a mask transfer take the old or the new value in any order.
     - minor
     - The mask changes at one edge, so those results switch once, in write order. The interface says so.
     - ``windows`` checks the old value before the transfer and the new one after it. That the results inside it
       switch once is not checked
   * - E10
     - "Dropped" in ``status.lost`` could be read to include masked results, and "behaves exactly as release 1.3"
       was untrue for ``INFO`` and 0x0020.
     - minor
     - Both sentences are narrowed.
     - ``backpressure`` and ``tables``

The reviewer found these sound: a mask write during a window, spots 0 and 11 and every spot masked, a full buffer with
drops and masked results, each reset alone, an access to 0x0020 while the core is in reset, the chain balance of 703
and 704 flops without lockup latches, the setup and hold margins on the new paths, and the power of 12 ungated flops.

The speed grade (``beetlehead_lsp_150``) was planned in the specification first and reviewed the same way, by a
reviewer who had only the requirements, the speed grade's targets and the specification with its Speed grade
section.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The original registers of the changed units keep their meaning, so their equivalence with release 1.4's units
       needs a proof. The bench only reaches some states, and the RTL assertions are absent from netlist runs.
     - serious
     - Each copy's equality with its original, and ``read_pointer_next`` = ``read_pointer`` + 1 from reset, is
       proved by induction unit by unit. No EQY run is made: each unit gains registers that have no partner in
       release 1.4. Sign-off's netlist-to-RTL equivalence covers the mapping changes.
     - ``make s150-proofs`` (4 of 4), ``make test-s150-proofs``, sign-off ``equiv``, the bench at 6.667 ns
   * - G2
     - The scan flops reset to 0. A ``read_pointer_next`` that resets to 0 would read entry 0 twice after a core
       reset, and one set by a clock edge would keep its old value through the test-mode reset.
     - serious
     - ``read_pointer_next`` resets asynchronously to 1 with the core reset. Synthesis stores that bit inverted.
       Each copy takes its original's clock, reset and enable.
     - the proof from reset, ``reset_core`` and ``reset_both``, and sign-off's bench on the netlist (``gatesim``)
   * - G3
     - The SRAM clock pins were moved to within 50 ps of the skew limit on the tree as built. Routing and
       extraction widen the skew, and at global route it read 0.618 ns.
     - moderate
     - The pins keep 0.2 ns inside the limit.
     - ``make s150-checks`` (``clock_tree``) at every corner with both revisions on the final database
   * - G4
     - The worst SRAM read path missed by 0.267 ns. A pin that moves only 0.2 ns leaves it short, and repair can't
       shorten a path from ``A_DOUT`` into a register.
     - moderate
     - The read paths are timed on the speed grade's own layout, with its own tree and capture placement.
     - sign-off setup, and the macro group in the run record *Speed grade*
   * - G5
     - ``coef_data`` leaves its capture register with 0.2 pF, and no fix names it. The specification said the
       calibrator and the divider were mapped for least delay, so the mapping change would gain nothing there.
     - moderate
     - With ABC's delay target given, a group was relaxed up to it, not mapped for its least delay, and the
       specification now says so. Timing repair buffers ``coef_data``.
     - the groups' delays in the synthesis log, sign-off setup
   * - G6
     - Moving the hold buffers behind the port buffer doesn't reduce the delay that the late encoder clock needs at
       fast, and repair may leave a hold miss where that delay costs setup at slow.
     - moderate
     - Hold repair runs at the clock tree, at global route and in the ECO rounds. Any miss fails sign-off.
     - sign-off hold at fast, the encoder group in the run record
   * - G7
     - Synthesis could merge copies with their originals, which share their inputs.
     - minor
     - Every ``opt`` runs with ``-keepdc``, which keeps registers with the same inputs apart. The netlist holds all
       57 added flops by name.
     - the synthesized netlist, ``make s150-proofs`` on the RTL
   * - G8
     - The cell and area figures didn't follow from release 1.4's.
     - minor
     - The figures are taken from the speed grade's build.
     - the floorplan check's starting utilization
   * - G9
     - A reset check at slow was listed among the setup failures while hold passed everywhere.
     - minor
     - It is a recovery check, on the setup side, and the table says so.
     - sign-off recovery and removal

The reviewer found these sound: the failing counts, the 57 added flops and the lanes' coverage of 76 and 64 bits, the
4.4 ns target, the power budgets, the copies' cycle behaviour with G2 met, the SRAM input and output hold with an
earlier SRAM clock, and the ``res_ready`` gate enable's margin.

The speed grade's clock-path slew limit and its spare cells (release 1.6) were planned in the specification's
Clocking, Speed grade and Spare cells sections and reviewed by a reviewer who had only the requirements and those
sections, with the flow scripts and the first build's stage logs. The reviewer worked through three cases: a
metal-only fix that adds a register bit with an enable at the far north-east of the logic, a spare flop's hold at the
fast corner once it is clocked, and the tree's skew and insertion with the smaller clusters.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The port wire stayed unbuffered. With the tree builder's own clock-net repair the pin still drove the root
       buffer at (826, 610) um and a delay buffer directly: 0.80 ns at the root's input on the placement estimate,
       0.45 ns extracted on release 1.5. That repair also takes the resizer's weakest buffers, which the clock cell
       set excludes.
     - serious
     - The flow strings ``sg13g2_buf_16`` from the pin towards the farthest port load, one every 400 um, and hangs
       each port load on the nearest stage (``clock_repair_nets``, ``clock_port_spacing``).
     - the clock tree log's port line, ``check_cells --clock`` after every stage, ``clock_slew`` at slow
   * - S2
     - The first backstop diverged: 74, 94, 63 and 99 nets over 0.11 ns in its four rounds, 211 copies, and a skew
       of 1.028 ns at the tree. Each copy loaded its parent net, which went over in the next round, and nets whose
       own driver's input was slow could not be mended where they were.
     - serious
     - The backstop mends a net only where its driver's input is under the target, gives a parent at most one new
       load a round, adds a copy only to a parent with fewer than 8 loads (else a repeater), leaves the port string
       alone, and runs before the SRAM clocks are advanced and ``pclk`` is balanced.
     - the clock tree log's guard lines and ``cts_built`` skew and insertion, ``clock_tree`` on the final database
   * - S3
     - 40 ps below the limit does not cover the long nets of the clock-gate and SRAM tree: the tree builder clustered
       the 90 gates and 7 SRAMs four to a leaf over up to 1,649 um, and on release 1.5 ``clknet_leaf_17_clk_core``
       read 0.105 ns estimated and 0.203 ns extracted.
     - serious
     - The tree builder clusters macro and gate clock pins at most 4 to a leaf within 150 um
       (``clock_macro_clusters``). The slew is read again at global route and on the final database.
     - ``clock_slew`` at every corner with both revisions on the final database, the run record's table of the
       clock pins before and after
   * - S4
     - The useful-skew buffers of ``u_calibrator.u_gate_multiply`` went in between the gate and its new driver, so
       that gate drove 16 fF again (0.138 ns). The gate drivers also moved the gated branches after the SRAM
       floor and the ``pclk`` balance had been set.
     - moderate
     - The useful-skew buffers go in first, then the gate drivers and the backstop, then the SRAM clocks and the
       ``pclk`` balance.
     - ``clock_slew`` at the gate's output, the tree's skew and ``pclk`` mean in the clock tree log
   * - S5
     - The plan did not say where a spare flop's ``CLK``, ``RESET_B``, ``SCE`` and ``SCD`` connect. At the
       north-east the nearest leaves are gated read branches of the delay line, 101 of the 142 ungated leaves
       already have 8 sinks, and the nearest reset net with a free load is 300 um away.
     - moderate
     - The integration guide gives the procedure (Metal-only changes): the nearest ungated leaf with a free load, or
       the group's ``buf_4`` from that leaf's parent; reset and scan enable from the nearest nets with a free load;
       the scan input from a chain neighbour, with the patterns generated again.
     - not run: no trial change was made on the release database
   * - S6
     - A spare flop clocked later than the flop that launches into it keeps about zero hold at fast after derates
       (0.808 against 0.935 ns arrivals on release 1.5, clock to Q 0.17 ns).
     - moderate
     - Clock the spare flop from the launching flops' leaf, or one no later at fast. Where hold is still short, pad
       with the group's own gates wired as buffers, and check setup at slow.
     - not run: no trial change was made on the release database
   * - S7
     - The project's checks take every ``spare_*`` cell as unused, so the first metal-only change would fail
       ``scan_shift`` and ``spare_reach``.
     - moderate
     - Left open: the change that first uses a spare must list the cells it used and let both checks read the list.
     - listed as a known limit in the integration guide
   * - S8
     - 71 groups of the starting mix (263.1 um\ :sup:`2`) are 2.3% of the standard-cell area, over the 1 to 2%
       target, and two groups stood 9 um apart at the east edge.
     - minor
     - A group holds one flop and one ``tielo`` less (183.3 um\ :sup:`2`). A second bit comes from the next group.
       Crossings within 40 um of another make one group.
     - the place_detail metrics line and ``spare_reach`` on the final database

The reviewer found these sound: the tie fanout (at most 8 loads a tie cell), holding a spare flop in reset through
``RESET_B``, connecting the supplies before the spares are set ``dont_touch``, the 1.2% wire length that the spares
add at placement, and sign-off's ``constrained``, ``exceptions`` and ``sdc`` checks on a placed database with the
spares. Sign-off's ``equiv``, ``structure``, ``gatesim`` and ``lvs`` with the spares are shown by the release build.
