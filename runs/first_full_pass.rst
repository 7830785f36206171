First full pass
===============

This run took the placed design through scan stitching, the clock trees, global and detailed routing, fill, GDS and
the hand-off views, and then ran the whole ``signoff run`` on the result, to find every open item. It used an
earlier state of the back-end scripts that commit e9c1b09 adds, on the placement of commit 1cd0e49.

Layout
------

The flow reported, at the slow corner with extracted parasitics after detailed routing:

::

    metrics: route violations 0, antenna nets 0
    metrics: clock clk_core, 5524 sinks, insertion 2.213 ns (limit 2.7), skew 0.440 ns (limit 0.6), met
    metrics: clock pclk, 93 sinks, insertion 0.632 ns (limit 2.7), skew 0.048 ns (limit 0.6), met
    metrics: stage, route, slow_setup_wns_ns, -0.303, slow_setup_tns_ns, -8.818, slow_hold_wns_ns, 0.126,
             fast_setup_wns_ns, 1.920, fast_hold_wns_ns, 0.006, cells, 39483

Routing used 1.94 m of wire (Metal2 0.54 m, Metal3 0.81 m, Metal4 0.28 m, Metal5 0.31 m) and nothing above Metal5.

Sign-off
--------

``signoff run`` passed 20 checks: lock, design, size, bench, placement, crossings, equiv, antenna, coverage, grid,
parasitics, corners, constrained, exceptions, sdc, macros, routing, lvs, drc (22 minutes, no marker) and goals. It
failed these, with the tool's own lines:

::

    ERROR gatesim      error synth/build: the synth netlist lacks the RTL's ports adc_spot, adc_sample_a, ...
    ERROR power        error run: the final netlist lacks the RTL's ports adc_spot, adc_sample_a, ...
    FAIL  structure    fail latch: 10 latches not listed under [[allow]] what = "latch": scan_lockup_0_head, ...
    FAIL  slack        fail setup/func/slow_1p08V_125C: -7.5454 ns (at least 0), scan_en to
                       u_result0.memory_write_data[2]$_DFF_P_/SCE; 5666 of 17327 endpoints miss
                       fail hold/shift/slow_1p08V_125C: -0.66527 ns (at least 0),
                       u_apb_bridge.held_address[8]$_DFFE_PP_/Q to access_address[8]$_DFFE_PP_/D
                       fail output_hold/shift/slow_1p08V_125C: -0.75621 ns, apb_prdata[25]$_DFFE_PN0P_/Q to apb_prdata[25]
    FAIL  clocks       fail port_skew/shift/slow_1p08V_125C/scan_clock: 1.2565 ns (at most 1.2),
                       apb_prdata[16]$_DFFE_PN0P_/CLK at 0.5478, mean 1.804
    FAIL  electrical   fail fanout/func/slow_1p08V_125C: 14 pins over; worst clkbuf_0_pclk/X 16 (at most 8)
                       fail slew/func/slow_1p08V_125C: u_sine.u_macro/A_ADDR[3] 0.6211 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: u_coef1.u_macro/A_DOUT[13] 70.96 fF (at most 64)
    FAIL  rtl          fail registers: 417 of 5625 registers' next states differ from the RTL: u_calibrator.addend[18], ...
    ERROR record       (no runs/signoff.csv yet)

Diagnosis and next steps
------------------------

- Synthesis split every port bus into single-bit ports (``splitnets -ports``), so neither netlist has the RTL's
  ports, and gate simulation, power and IR drop could not run. Synthesis now keeps the buses.
- The functional SDC left ``scan_en`` free, so sign-off timed it into every scan flop's enable. The flow itself held
  it low. ``func.sdc`` now holds it low by case analysis.
- The scan lockup latches need their ``[[allow]]`` entry, which the configuration now has.
- In shift mode both clock ports carry one clock, so the APB crossing and the APB outputs become same-clock paths.
  The ``pclk`` tree was 1.2 ns shorter than ``clk_core``'s, which broke hold on those paths and the port skew limit.
  The next build delays the ``pclk`` tree to ``clk_core``'s mean. The crossing paths also need hold repair in shift.
- Two root buffers of the clock tree drive 16 sinks against the limit of 8, the sine table's address and one
  coefficient output miss the macros' own slew and capacitance limits. These are left for the repair after routing.
- The ``rtl`` check found 417 registers whose next state differs from the RTL, and 42 RTL registers without a partner
  in the netlist (``u_position.axis_*``). The equivalence of the final and synthesized netlists passed. Gate
  simulation of the synthesized netlist decides whether synthesis or the matching is at fault, and it could not run
  in this pass.

Setup at the slow corner, without the ``scan_en`` paths, was -0.30 ns in the flow's own extraction. Sign-off's setup
figure in this run is the ``scan_en`` miss only.

What followed
-------------

A build with those fixes (commit 7d4712e, with the scan port lookup of the commit after it) ran through the clock
tree: ``clk_core`` insertion 2.491 ns and skew 0.502 ns, ``pclk`` 2.434 ns and 0.057 ns, slow setup -0.300 ns and fast
hold +0.013 ns with estimated wires. Its global route stage then stayed in antenna repair, after
``[INFO GRT-0015] Inserted 24 diodes.``, for over 40 minutes, where the same stage of routed run 3 took six, and it
was stopped. So no whole sign-off run has judged these fixes yet. The antenna repair's iteration count is the first
thing to look at there.
