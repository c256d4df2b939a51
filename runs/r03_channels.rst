==========================================================
 r03  Channel heights for routing at CANDIDATES = 12
==========================================================

1 Runs
======

The K = 12 netlist was carried from the floorplan through the clock tree to
the global route (flow stages 1 to 9) with one setting changed at a time, at
8 threads, placer draw 26 unless stated. Each run's folder held its own copy
of flow/. The overflow is the sum over the congested gcells of
9_global_route_congestion.rpt, as the stage counts it.

2 Cause
=======

With the central channel sized for 56% utilization (405 um) and the other
channels at their first heights, the global route overflowed by 4,600
tracks. Two places took most of it. The south channel's corner at gap 1
carried port 1 of W2 and W3 and the bus pins into the free slot (about 2,700
tracks, horizontal). The mouths of gaps 1 and 2 in the north channel, where
the placer gathers control, status-link and sweep cells that talk to both the
central and the score channel, took about 1,900. The report lines of the
hottest gcells read::

    comment: capacity:0 usage:22 congestion:22
    bbox = (1449.0000, 55.2000) - (1455.9000, 62.1000) on Layer -
    comment: capacity:28 usage:32 congestion:4
    bbox = (1531.8000, 1290.3000) - (1538.7000, 1297.2000) on Layer -

Once the south channel was widened and the score probe moved to port 0
(runs/r04_score_port1.rst), the score channel took the load (940 tracks at
x = 1,450 to 1,750 um): its read-modify-write, sum and best-offset buses
span the die.

3 Results
=========

The table gives the requested heights (south, central, north, score, top,
in um; each is rounded up to the 6.9 um grid) and the overflow.

=====================================  ==============================  ==============
 Heights                               Change                          Overflow
=====================================  ==============================  ==============
 40, 405, 47, 90, 20                   first heights                   4,600
 40, 405, 47, 90, 20                   routability-driven placement    4,600 (the
                                       requested explicitly            placer's default)
 62, 383, 47, 90, 20                   south channel                   927
 62, 383, 47, 90, 20                   score probe on port 0           1,370
 62, 383, 47, 118, 20                  score channel                   123
 62, 383, 54, 118, 20                  north channel 59.56 um          85
 62, 383, 61, 118, 20                  north channel 66.46 um          73; draws 1
                                                                       and 2: 194, 1
 62, 383, 61, 118, 20                  soft blockages of 30% at the    8; draw 1:
                                       north gap mouths                5,542
 62, 383, 68, 118, 20                  north channel 73.36 um          2; draw 1: 469
 62, 369, 75, 118, 20                  north 80.26 um from central     9
 62, 383, 68, 118, 20                  placement density 0.55          251
 62, 383, 68, 118, 20                  100 rounds of rip-up            2 (unchanged)
=====================================  ==============================  ==============

4 Decision
==========

The heights 62, 383, 68, 118 and 20 um were kept. The blockages were dropped:
they did not help on another draw, and the DEF that carries a soft and
partial blockage is refused by the DEF reader. The north channel keeps a few
tracks of overflow on every arrangement tried (one or two a gcell), so the
global-route stage now stops only above 50 tracks (overflow_limit in
flow/settings.tcl), and the score gap must have none. The detailed router is
the judge of the rest.

On the committed flow, with the clock delay buffers barred and the scan
enable tree repaired at placement, the global route overflowed by 5 tracks
(0 in the score gap), and the detailed route ended with 0 violations
(runs/r06_routed_timing.rst).

5 Unchecked
===========

Each row is one placer draw unless stated, so the ranking between close rows
is not firm. The outline ratio went from 1.29:1 to 1.27:1 with the taller
channels.
