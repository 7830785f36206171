Review findings R5 and R6
=========================

``make review`` measures the two findings of the design review that only a layout can show. These figures come from
the routed run 3 of the run table (commit e9c1b09), whose placement is that of commit 1cd0e49.

::

    review: R6 channel u_delay0: 596.5 um by 100.5 um, 583 cells, 20662 um2 of cells, density 34.5%
    review: R6 channel u_result0: 596.5 um by 142.0 um, 1208 cells, 43596 um2 of cells, density 51.5%
    review: R6 channel u_coef0: 784.5 um by 100.5 um, 807 cells, 32224 um2 of cells, density 40.9%
    review: R6 result output registers: 97, distance to the east pins 167.4 um on average, 452.3 um at most
    review: R5 hold at 756 macro inputs, slow corner: worst slack 2.814 ns
    review: R5 hold at 756 macro inputs, fast corner: worst slack 3.348 ns
    review: R5 buffers between the falling-edge registers and the macro inputs: 56

R5 holds. The falling-edge launch leaves at least 2.8 ns of hold margin at every macro input at both corners, and
the 56 buffers in front of the macros are repair buffers for slew and capacitance, not hold buffers.

R6 holds for the channels: the 140 um result channel is 51.5% full and the 100 um channels 34.5% and 40.9%. The
output registers, however, are not at their pins. They sit 167 um from the east pins on average and 452 um at the
most, because nothing in the flow pulls them there. Their output timing was not read separately in this run, and the
finding's intent is not met, so it stays open: the next step is a placement region for the output stage at the east
end of the result channel.
