==========================================================
 r04  Score probe moved from port 1 to port 0
==========================================================

1 Run
=====

The first routed layout (K = 16, before this change) was judged with
``signoff run signoff/fsync.toml --only electrical``. The capacitance and
slew limits failed at the score banks' port-1 outputs, which fed the probe's
read registers (read_data1 of the score unit): 130 to 150 fF against the
SRAM output's 27.6 fF, and read-register input slews up to 3.7 ns, among
1,225 pins over at the slow corner. The log of that run was not kept; the
figures are the ones recorded when it was read.

2 Cause
=======

Row A is turned R0, so its port-1 pins face the 20 um top channel, which has
no room for read registers inside the macro halo, and row B's face the north
channel, where the window and confirmation banks' port 1 and the control
cells already meet. Every probe read register stood in the score channel, on
the far side of its macro, behind 400 um or more of wire.

3 Fix
=====

The probe reads on port 0 while the read-modify-write sequence is idle
(rtl/fsync_score.sv). The sequence is idle except for at most 64 cycles in a
1,024-cycle pass, so a probe waits at most that long, and the latency from
issue stays 4 cycles. Port 1 of the eight score banks is unused (select1_n
held high, address1 held at 0, dout1 open), which the specification's
floorplan already provided for (port-1 ties of row A). The 256 read_data1
registers and their enables are gone.

4 Result
========

All 12 bench runs passed on the committed bench with the change (FIGURE
pass_cycles 1024). On the routed K = 12 layout the sign-off electrical check
lists no score macro output among its capacitance misses
(runs/r06_routed_timing.rst). The north channel still overflowed at the
global route without other changes (runs/r03_channels.rst), so the change
did not settle the routing alone.
