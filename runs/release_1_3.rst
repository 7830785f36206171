Release 1.3
===========

Release 1.3 cuts the block's workload power from 42.0 mW to 20.33 mW at the typical corner, and its clock network
from 18.9 mW to 8.13 mW. The clock tree has lighter leaves and shares its inverters, the accumulator loop loses
its skew, and 33 register banks that hold their value in most cycles sit behind clock gates. The outline, the locked
limits and the bench, the pin sides and the eight scan chains are those of release 1.2. The release build came from a
fresh clone beside the checkout, so that sign-off compared the locked limits and the locked bench, with an empty
build folder.

Power figures are sign-off's (``power_mw`` and its groups) on the workload run at 7.5 ns, typical corner, with
extracted parasitics. The tables by cell, unit and level come from ``flow/power_estimate.tcl`` (``make
power-estimate``) on the same final database with sign-off's SPEF and activity, which gives sign-off's groups within
0.01 mW.

Release 1.2's power
-------------------

.. list-table::
   :header-rows: 1

   * - group
     - total (mW)
     - internal
     - switching
     - leakage
   * - clock network
     - 18.89
     - 11.89
     - 7.00
     - 0.002
   * - registers and latches
     - 20.07
     - 19.37
     - 0.70
     - 0.005
   * - logic
     - 2.19
     - 0.90
     - 1.29
     - 0.005
   * - memories
     - 0.87
     - 0.87
     - 0
     - 0.001
   * - all
     - 42.02
     - 33.03
     - 8.98
     - 0.013

By cell, the clock network was 1,271 ``sg13g2_buf_16`` (17.75 mW), 406 ``sg13g2_inv_4`` (0.84 mW), 35
``sg13g2_buf_4`` of the ``pclk`` delay chain (0.18 mW) and 57 ``sg13g2_slgcp_1`` (0.12 mW). The registers were 5,614
``sg13g2_sdfrbp_2`` (20.02 mW) and 11 lockup latches (0.06 mW). The logic was 27,299 logic cells (0.70 mW) and 6,313
buffers and inverters (1.49 mW). The delay line's two macros drew 0.80 mW of the memories' 0.87 mW.

By unit, for registers that keep their unit's name after flattening: intake 2.18 mW, position 2.12, demodulator
1.78, result buffer 1.25, calibrator 0.93, each delay-line wrapper 0.85, the other wrappers 0.13 to 0.33, normalizer
0.25, registers 0.35, bridge 0.16, spot queue 0.09. Registers named after a top-level net (7.90 mW) and every clock
and logic cell carry no unit name, so the banks below are the better view.

The tree had 13 levels from the port. Most leaves sat at levels 9 to 11 (231, 255 and 579 ``buf_16``), and the
inverter copies at level 12. Of 5,639 clock sinks, 2,689 were behind a gate and 2,950 were clocked at every edge. Of
the 5,614 registers, 2,834 were clocked at every edge and drew 18.98 mW, and 2,176 of those changed their output in
fewer than 2% of cycles and drew 11.56 mW. The largest banks clocked at every edge:

.. list-table::
   :header-rows: 1

   * - bank (netlist name)
     - flops
     - mW
     - output changes, share of cycles
   * - ``delay_write_data`` (the encoder sample)
     - 96
     - 1.54
     - 50%
   * - the delay wrappers' ``memory_write_data`` (falling edge)
     - 96
     - 1.55
     - 50%
   * - ``coef_data``, ``delay_read_data``, ``result_memory_read_data`` (memory read registers)
     - 312
     - 1.72
     - under 1%
   * - ``phase``, ``low_limit``, ``zref``
     - 160
     - 0.93
     - 0
   * - ``u_position.older``, ``weighted``, ``position_x/y/z``
     - 260
     - 1.42
     - under 0.1%
   * - ``res_data``, ``second_data``, ``result_memory_write_data``
     - 288
     - 1.56
     - 0.2%

Each memory's enable was high exactly when its read or its write was: ``u_sine`` 11.0% of the time, the coefficient
macros 2.0%, the result macros 2.6% and the delay-line macros 0.9%. No enable was held on without an access. The
delay-line macros drew their 0.80 mW from data pins that toggled at every edge, since the encoder sample registers
loaded at every edge and the wrappers' falling-edge registers passed them on.

Cause and fix
-------------

The clock caused most of the power, in two ways. The tree used ``buf_16`` at every level down to its 8-sink leaves,
where its clock slew was 55.9 ps against 150 ps. And the registers' clock pins toggled at every edge in banks whose
load enables synthesis had mapped to feedback multiplexers.

The fixes, each judged on a clock-tree database with ``make power-estimate`` before a whole build:

- **Tree.** ``buf_8`` leaves with the ``buf_16`` root and branches (settings ``clock_root_buffer``,
  ``clock_tree_buffer``, ``clock_leaf_buffer``). On release 1.2's stitched database, with estimated wires, the clock
  network fell from 16.38 to 10.08 mW at the tree, with insertion and skew 2.55 and 0.67 ns (release 1.2's tree:
  2.55 and 0.65 ns, which routed to 2.22 and 0.54 ns). ``buf_4`` leaves gave 7.68 mW with ``buf_8`` branches and
  8.18 mW with ``buf_16`` branches, but insertion rose to 2.82 and 2.76 ns and skew to 0.80 and 0.84 ns, since the
  gated branches fell further behind. The tree builder's ``-balance_levels`` changed nothing.
- **Inverters.** Each wrapper's falling-edge registers are split by location into groups of at most 8 behind one
  copy of the inverter, 55 copies in place of 406 (``share_clock_inverters`` in ``flow/cts.tcl``).
- **Skew.** The accumulator loop's skew is gone. From release 1.2 the loop's margin comes from synthesis.
- **Gates.** 33 banks (1,569 flops) take their clock from a gate on their load condition (commit 7cc4221). The
  specification's Power section lists them, and the design review's cases P1 to P9 cover the changed clocking.

Attempts
--------

Each attempt is a build to the final timing. Attempt 1 started from release 1.2's stitched database, since it changed
only the tree, and attempts 2 to 4 from an empty folder. Power is sign-off's on each final database. Setup and hold
are the ``timing`` stage's, worst over both modes and every corner, with the kit's revision 0.1.4 and then the
platform's 0.1.3. Insertion and skew are ``clk_core``'s at the slow corner with 0.1.4, by the flow's own count.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 16 16 16

   * - attempt
     - power (mW)
     - clock (mW)
     - setup 0.1.4 / 0.1.3 (ns)
     - hold 0.1.4 / 0.1.3 (ns)
     - insertion / skew (ns)
   * - 1: the tree only, on release 1.2's netlist
     - 35.63
     - 12.64
     - +0.151 / +0.307
     - +0.040 / +0.063
     - 2.184 / 0.517
   * - 2: and 34 gates, the APB transfer registers among them
     - 20.06
     - 8.02
     - +0.155 / +0.382
     - -0.046 / -0.020
     - 2.374 / 0.628
   * - 3: 33 gates, and the ECO leaves the SRAM clock pins alone
     - 20.34
     - 8.11
     - +0.294 / +0.432
     - +0.035 / +0.066
     - 2.162 / 0.484
   * - 4 (release): and no synchronizer's first stage ahead of a lockup latch
     - 20.33
     - 8.13
     - +0.356 / +0.493
     - +0.038 / +0.062
     - 2.196 / 0.524

- Attempt 1 met both power targets with the tree alone (35.63 against 37.8 mW, 12.64 against 14.2 mW), and its clock
  slew rose from 55.9 to 79.1 ps.
- Attempt 2 missed twice. In ``shift`` mode, under the one scan clock, the paths from the bridge's ``pclk`` holding
  registers into the core's transfer registers, now behind their own gate, missed hold by up to 0.046 ns at the fast
  corner (0.020 ns with 0.1.3), since the tree reaches a gated branch late. And the ECO's first round put a leaf
  buffer in front of ``u_result0``'s clock pin, whose slew passed the 0.17 ns meant for registers, so the macro became
  the latest sink: skew 0.496 ns after routing and 0.628 ns after the ECO. Sign-off read the same layout at 20.06 mW.
- Attempt 3 keeps the transfer registers on the plain tree and leaves macro clock pins out of the ECO's leaf buffers
  (commit 233e80a). Its setup after routing was +0.028 ns with 0.1.4, and the ECO's first round, which buffers the
  macro pins, took it to +0.294 ns. Every flow figure met its target, and its sign-off run read 20.34 mW, but
  sign-off's crossing check failed: the placement of the new banks had put ``u_apb_bridge.u_request_sync.stage``,
  the request synchronizer's first stage, at the end of a ``clk_core`` run in scan chain 2, right in front of the
  lockup latch to the ``pclk`` run. A first stage may feed only its second stage and the next flop of its clock.
- Attempt 4 is the release. ``flow/stitch.tcl`` (commit 48edabc) moves a first stage one place back wherever a change
  of clock follows it, as it already did at a chain's end. The ECO's setup repair was skipped in both rounds of
  attempts 3 and 4, so it did not meet RSZ-0074 again.

Release 1.3's power
-------------------

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2 (mW)
     - release 1.3 (mW)
     - change
   * - clock network
     - 18.89
     - 8.13
     - -57%
   * - registers and latches
     - 20.07
     - 10.04
     - -50%
   * - logic
     - 2.19
     - 2.08
     - -5%
   * - memories
     - 0.87
     - 0.08
     - -91%
   * - all
     - 42.02
     - 20.33
     - -52%

Internal power is 15.36 mW and switching power 4.96 mW (33.03 and 8.98 mW at release 1.2), leakage 0.01 mW. By cell,
the clock network is 1,194 ``buf_16`` (4.63 mW, most of them on gated branches that run one cycle in many), 157
``buf_8`` leaves on the free-running tree (2.79 mW), 55 inverter copies (0.49 mW), 90 clock gates (0.19 mW) and the
``pclk`` delay chain. The 5,614 registers draw 9.98 mW. Of 5,638 clock sinks, 4,258 are behind a gate and 1,380 are
clocked at every edge (2,689 and 2,950 at release 1.2). The tree has 14 levels from the port, with the ``buf_8``
leaves at level 11. By unit, the position unit's registers fell from 2.12 to 0.25 mW, the result buffer's from 1.25 to
0.69 mW, each delay-line wrapper's from 0.85 to 0.33 mW, and the registers named after a top-level net from 7.90 to
1.79 mW. The intake (2.14 mW) and the demodulator (1.78 mW), whose registers load at every sample or were gated
before, are unchanged. The memories' enables are high for the same share of the time as before, and the delay-line
macros fell from 0.80 to 0.005 mW, since their data pins now change only with a write.

Timing and clock
----------------

Worst register slacks on the release build, each mode at each corner with each revision (``make timing``; the
0.1.3 column equals sign-off's, ``make checks``, ``correlation``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 0.1.4 / 0.1.3 (ns)
     - hold 0.1.4 / 0.1.3 (ns)
   * - func, slow
     - +0.356 / +0.493
     - +0.130 / +0.184
   * - func, typ
     - +1.558 / +1.653
     - +0.071 / +0.111
   * - func, fast
     - +2.219 / +2.297
     - +0.038 / +0.062
   * - shift, slow
     - +17.202 / +17.220
     - +0.130 / +0.184
   * - shift, typ
     - +18.307 / +18.321
     - +0.071 / +0.111
   * - shift, fast
     - +18.918 / +18.936
     - +0.038 / +0.062

TNS is zero in every row. Release 1.2 read +0.118 / +0.157 ns setup and +0.038 / +0.065 ns hold. The worst setup is
now ``res_ready`` into the result buffer's read pointer, and the accumulator loop without its skew reads +0.389 ns
with 0.1.4 (+0.533 ns with the skew at release 1.2). The new gate enables keep at least 0.84 ns (``u_gate_close``).

``clk_core`` insertion and skew from the port (``make checks``, ``clock_tree``), 0.1.4 / 0.1.3:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
   * - slow
     - 2.196 / 2.180
     - 0.524 / 0.522
   * - typ
     - 1.395 / 1.383
     - 0.351 / 0.348
   * - fast
     - 0.956 / 0.943
     - 0.253 / 0.249

Release 1.2 read 2.219 / 0.540 ns at slow with 0.1.4. Sign-off reads a clock slew of 108.0 ps (55.9 ps at release
1.2, limit 150 ps) and ``clock_skew_ns`` 0.496 ns. The earliest ``clk_core`` sinks are registers of the
position unit, the result port and the calibrator at about 1.67 ns, and the latest are the divider stages behind
their gates and ``u_result0``'s clock pin at 2.15 to 2.20 ns.

Sign-off
--------

The release build's own lines, on 72d299e:

- ``signoff run --record``: ``SIGNOFF PASS beetlehead_lsp: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record``, 17 figures written to ``runs/signoff.csv``.
- ``make signoff``: ``SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with
  ``lock`` 3 of 3, ``record`` 19 of 19 and DRC 862 rules, and the project scripts 8 of 8 (``correlation``: 240
  endpoints, largest difference 0.0 ps; ``utilization``: start 51.57%, end 63.02%).
- ``signoff run --release``: ``SIGNOFF PASS beetlehead_lsp: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, release true, DRC 590 rules.

What went unchecked
-------------------

- The power figures rest on the bench's ``workload`` run without cell delays, so glitch power is left out, as
  sign-off notes. The SRAM models are the kit's typical views.
- No run pulses the test-mode reset while the falling-edge memory registers hold a request (design review P2).
- The gated RTL was not proven equivalent to release 1.2's RTL on the whole design. A proof module by module, with
  each gate taken as a load enable, ran on an earlier form of the change and not on the committed one. Sign-off's
  ``equiv`` proves the netlist against the new RTL, and the bench, coverage and mutants ran on it.
- The layer density of the release 1.3 GDS was not read.
- Layer density is not checked at sign-off, as in release 1.2.
