==========================================================
 r09  Floorplan from the data flow (runs 21 to 55)
==========================================================

1 Cause
=======

The layout of run 17 ended with 957 pins over the slew limit at ss, from
nets between the north and score channels that detour round the crowded
mouths of the 60.26 um column gaps. Those gaps carried no rows, so a net
that crosses a macro row had no repeater site on the way, and the outline
(6.99 mm2, 1.27:1) missed the goal of 6.9 mm2 at 1.4:1.

The trials below changed the outline first, then the place of units, and
were judged at the global route after its repair: overflow in tracks, slew
and load misses on the global routes, and setup at ss. Runs 21 to 28 used
the netlist of the RTL freeze, runs 29 on that of commit 1ba111b (one line
of control changed, record r08). A trial ran the flow in a copy of flow/
with the change named, and was not committed unless the table says so.

2 Trials
========

The figures are from each run's global-route report (9_global_route.rpt)
and log. "Before" is the overflow left by the first global route, "after"
the overflow after the repair on the global routes and its incremental
route. Misses count slew and load pins on the global routes, scan enable
free, before and after that repair.

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 16 18

   * - Run
     - Change
     - Overflow before / after
     - Misses before / after
     - Outcome
   * - 21
     - Outline: pitch 785.68 um (gaps 102.58 um), halo 33.12 um (36.34 um of rows in each gap), channels 50, 300, 66, 90 and 10 um; no repair on the global routes
     - 23 / no repair
     - 529 / no repair
     - routed: 979 pins over limits after the routed repair
   * - 22
     - 21 with the repair on the global routes
     - 24 / 31
     - n/a / 124
     - routed: 409; sign-off slew at ss 387 pins, tt 34, ff 13, load 1
   * - 23
     - 22 with regions: port-1 read registers at their pins, register slave in the south channel, score unit in the score channel, control and sweep in a 400 um box at gap 1
     - n/a / 17,770
     - n/a
     - stopped
   * - 24
     - 23 without the control box
     - n/a / 12,887
     - n/a
     - stopped
   * - 25
     - control box in the top 40 rows of the central channel
     - n/a
     - n/a
     - placement failed (DPL-0036, box too full)
   * - 26
     - register slave region alone
     - n/a / 829
     - n/a
     - stopped at the south channel
   * - 27
     - register slave and score unit regions
     - n/a / 3,075
     - n/a
     - stopped
   * - 28
     - register slave in the foot of the free slot, bus pins below column 2
     - n/a / 631
     - n/a
     - stopped; window and array swapped
   * - 29
     - 22 on the new netlist
     - 295 / 430
     - 1,415 / 139
     - stopped at gap 1 of the north channel
   * - 30
     - south 70, score 80 um, read registers, register slave, score unit
     - n/a / 184,374
     - 2,966 / 4,874
     - stopped
   * - 31
     - south 70, score 80 um, register slave
     - n/a / 14,287
     - 3,557 / 132
     - stopped; window and array swapped
   * - 32
     - 31 with the array region and the score unit
     - n/a
     - n/a
     - placement in the repair failed (DPL-0036)
   * - 33
     - array region (west 1,100 um of the central channel) and register slave
     - 101,865 / 562,553
     - 5,035 / 11,263
     - stopped
   * - 34
     - 29 with soft blockages over the gap rows
     - 2,600 / 3,043
     - 1,043 / 33
     - stopped
   * - 35
     - 34 reaching 20 um into the channels
     - n/a / 5,105
     - 1,215 / 87
     - stopped
   * - 36
     - 31 with the gap blockages
     - n/a / 18,853
     - 3,106 / 123
     - stopped; window and array swapped
   * - 37
     - 36 with control and sweep in a 360 um box at gap 1
     - n/a / 35,542
     - 3,044 / 355
     - stopped
   * - 38
     - south 64, central 286 um, array region, register slave
     - 53,278 / 476,888
     - 4,225 / 7,683
     - stopped
   * - 39
     - 29 with the array region alone
     - 71,377 / 586,004
     - 5,606 / 18,376
     - stopped
   * - 40
     - 29 with routability-driven placement
     - 295 / 430
     - 1,415 / 139
     - same as 29
   * - 41
     - 29 with a placement density of 0.55
     - 764 / 1,600
     - 1,278 / 103
     - stopped
   * - 42 to 47
     - 29 with placer draws 1 to 6
     - after: 625, 793, 564, 8,332, 203 and 2,414
     - after: 70, 145, 46, 40, 124 and 32
     - stopped
   * - 48
     - free slot in row C, column 2, and M0 in row D, column 2 (draw 26)
     - 270 / 297
     - 1,002 / 56
     - stopped
   * - 49
     - 48 with draw 5
     - 119 / 112
     - 2,743 / 82
     - taken
   * - 50
     - 49 with the register slave region
     - 25,179 / 29,649
     - 3,026 / 558
     - stopped
   * - 51
     - 50 with south 64 and score 80 um
     - 2,553 / 2,526
     - 3,815 / 80
     - stopped
   * - 52 to 54
     - 49 with draws 1, 2 and 3
     - after: 538, 457 and 214
     - after: 67, 69 and 50
     - not taken
   * - 55
     - 49 as committed (make gds)
     - 119 / 112
     - 2,743 / 82
     - routed, section 3

Three readings decided the arrangement. A hard region keeps every other
unit's cells out of its box at the first global placement, so each region
tried left the units outside it a denser central channel, and the placer
then swapped the window and the check-node array or crowded the window
against confirmation (runs 23 to 39). The register slave beside the south
pins added its 20,000 um2 and its links to control, sweep and the score
unit to the 56 um south channel, which already carries the port-1 wiring of
row D and the bus pins (runs 26, 31, 50). Soft blockages over the gap rows
cut the misses on the global routes from 139 to 33, but pushed the gaps'
about 70,000 um2 of cells into the channels, and the first global route
overflowed nine times as much (run 34).

In runs 29 and 49 the overflow that stayed sat where the north channel
meets gap 1, between the cells of control and the register slave and the central
channel. With the free slot in row C the central and north channels share
827 um of rows, and the overflow after the repair fell on each of the five
draws tried on both floorplans: 203 to 112, 430 to 297, 564 to 214, 625 to
538 and 793 to 457 tracks (draws 5, 26, 3, 1 and 2). Draw 5 is taken.

3 Run 55
========

Run 55 is the floorplan of commit b89f28c, built by make gds. Its figures
at each stage are listed below, from the flow's reports and from the
sign-off command's routing, antenna, placement, macros, grid, parasitics,
slack, clocks, electrical and goals checks on its routed design
(``signoff run signoff/fsync.toml --only ...``).

====================================  =========================  =========================
Figure                                Run 17 (commit 28a3dd9)    Run 55 (commit b89f28c)
====================================  =========================  =========================
Die                                   6.99 mm2, 1.27:1           6.874 mm2, 1.40:1
Utilization at placement              51.6 %                     55.6 %
Utilization after routing             57.3 %                     62.1 %
Global-route overflow                 6 tracks (no repair)       112 tracks after the
                                                                 repair on the global
                                                                 routes
Slew and load misses, global routes   605 (no repair)            82 after the repair
Router violations, antennas           0, 0                       0, 0
Routed setup at ss, flow              +0.31 ns                   +0.038 ns
Routed setup at ss, sign-off          +0.086 ns                  +0.046 ns
Slew pins over 0.5 ns, sign-off       957 ss, 297 tt, 158 ff     39 ss, 0 tt, 0 ff
Load pins over their limit, sign-off  5 ss                       1 ss
Register clock pins over 150 ps, tt   0                          3
====================================  =========================  =========================

The flow's extraction and sign-off's now read setup at ss within 0.01 ns
of each other (+0.038 against +0.046 ns), where on run 17 the flow read
0.22 ns better. The repair on the routed design still aims 0.3 ns past the
flow's own figure, and ended at +0.038 ns, short of that aim.

The 39 slew pins that remain at ss lie on nets of 150 to 1,200 um, most
of them on the half-cycle paths from the SRAMs' read ports to their read
registers and on buffers between the north channel and the free slot
(u_window.read_data1[10] is fed over 1,042 um from an inverter at the slot,
while its bank's pins lie 600 um west). The repair's rounds that buffered
them further lost setup and were undone. The load miss is the read port of
W3 (dout0[9], 28.83 fF against 27.56 fF). The three clock pins are the
registers of one leaf, a clkbuf_2 that also drives the clock pin of S3
(209 ps).

4 Runs 56 to 58
===============

Run 56 (commit 8dd974f) gives every clock leaf that drives an SRAM
clock pin at least a clkbuf_8 after the tree is built (5 leaves). Its
global route after the repair overflowed by 144 tracks, the detailed router
again ended with no violation, and after the routed repair the flow read
+0.202 ns of setup at ss. At sign-off its clock, slack and parasitics checks
pass; electrical is left with 68 slew pins at ss and 2 load pins at ss (1 at
tt), all SRAM read ports. The draw of the placer and the floorplan are
those of run 55, so the densities are unchanged.

Runs 57 and 58 repeated the repair on run 55's routed design with a 20%
slew and load margin for its electrical repair, and run 58 also with rounds
for any gain. Run 57 ended with 43 slew and load pins at the flow and setup
-0.034 ns. Run 58 ended at +0.035 ns; at sign-off it cleared every load
pin but left 59 slew pins at ss, most of them the scan enable pins of
check-node array registers, against 39 on run 55. Neither was taken.

The rows of signoff/pending give the open items with these figures.
