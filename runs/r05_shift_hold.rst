==========================================================
 r05  Decoder outputs in the shift mode
==========================================================

1 Run
=====

The sign-off slack check on the first routed K = 12 layout
(``signoff run signoff/fsync.toml --only slack,electrical,clocks,parasitics``)
failed output hold in the shift mode on 26 of the 70 timed outputs::

    fail output_hold/shift/ss_100C_1v60: -2.623 ns (at least 0),
      u_capture.dec_llr[9]$_DFFE_PN0P_/Q to dec_llr[9]; 26 of 70 endpoints miss
    fail output_hold/shift/ff_n40C_1v95: -0.99889 ns (at least 0), ...

2 Cause
=======

The decoder registers are clocked from the early branch, 1.0 ns after the
clock pin at the slow corner, so that dec_* meet their functional budget,
which counts from the pin (output by 6.5 ns before the next edge). The shift
limits time every port against the mean arrival of the tree, 3.8 ns at the
slow corner, with a minimum output delay of 0. The outputs therefore change
2.6 ns before the shift mode allows.

3 Trial
=======

A second hold repair under the shift constraints was added to the clock-tree
stage. It put the delay on the decoder outputs, and the functional setup of
the same outputs at the global route went from -0.38 ns (worst clk path) to
-4.24 ns::

    dec_llr[14] (output)    3.20    7.44   -4.24 (VIOLATED)

Both bounds cannot hold together: at the slow corner the functional budget
wants the outputs settled 3.2 ns after the clock pin's edge, and the shift
hold wants them held until 3.8 ns after it. The repair was taken out.

4 Outcome
=========

The shift mode's port budget for dec_* is listed in signoff/pending as a
limit that does not follow the specification: the decoder samples dec_* on
the pin's clock in every mode, so its shift budget should count from the pin
as the functional one does. No layout change can meet the limit as written
while the tree is deeper than the functional budget leaves.

The limits now time dec_* in the shift mode against the clock pin, with 10 ns
in and out, and fsync_shift.sdc counts their budgets from the pin. On the
layout of run 17 the sign-off slack check then passed output hold in the
shift mode at every corner (worst 0.60 ns at ff, on scan_out[3]), and the
pending row was removed.
