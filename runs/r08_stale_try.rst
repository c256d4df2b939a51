==========================================================
 r08  Stale confirmation try after an early exit
==========================================================

1 Finding
=========

A testbench run written for the confirmation clock gate found a fault in
the RTL of the freeze. A START or a STOP while the block is in CONFIRM
closes the confirmation clock gate with a try half done. The unit then
stands still until the gate opens again in the next LOAD, where the stale
try runs on. Its requests are ignored while capture owns the window, but
the window passed to confirmation in the first CONFIRM cycle, the cycle of
confirm_start, and a write of the stale try that was in flight then reached
all four window banks with every byte enabled. It overwrote 16 posteriors
of the codeword just loaded, and the first try of the new acquisition
failed.

The run loads case iter8 (locks after eight iterations, no failed try),
lets it reach CONFIRM, waits N clk cycles, sends START again with the same
configuration (or STOP, then START) and follows the new acquisition to
lock. With the bench built as sign-off builds it (Verilator), 3 of the 22
delays tried between 100 and 65,000 cycles failed on the RTL of the
freeze, with and without the STOP::

    MISMATCH ... STATUS.TRIES 1 at lock, expected 0   (N = 20,000, 35,000, 50,000)

The Trondheim-FSYNC specification, sections 6.2 and 7.3, gives every try
its own codeword and has START restart the acquisition, so the fault is in
the design.

2 Fix
=====

Control now hands the window to confirmation from the second CONFIRM cycle
(fsync_control, window_owner). In the first cycle confirm_start flushes the
stale try, and capture, which owns the window then, makes no request in
CONFIRM. The new try's first request comes after that cycle, so its timing
is unchanged.

======================================= ============ ==============
Check                                   Before       After
======================================= ============ ==============
Restart run, N = 20,000, 35,000, 50,000 3 fail       3 pass
Bench, the 12 runs of design.json       12 pass      12 pass
======================================= ============ ==============

The other 19 delays were not run again on the fixed RTL. This is the only
RTL change after the freeze.
