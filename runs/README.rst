==========================================================
 Runs
==========================================================

1 Run table
===========

Each row is one run of the flow, with the commit of its RTL and flow. A run
marked "trial" ran that commit with one flow change in a copy of flow/; its
record says which change, and the change was not committed.
Slack is at the slow corner (ss, 100 C, 1.60 V) in the functional mode, from
the flow's own report of the stage reached: ideal clocks at placement,
propagated clocks from the clock tree on, extracted parasitics after the
detailed route. Hold is at the slow and fast corners. Banned cells are the
kit update's families (delay gates, x1 clock buffers and inverters, a2bb2o,
o2bb2a, and the clock delay buffers) in the run's netlist.

The table lists the runs that decided something, failed ones included.

.. list-table::
   :header-rows: 1

   * - #
     - Commit
     - Stage reached
     - WNS / TNS (ns)
     - Hold ss / ff (ns)
     - Overflow (tracks)
     - Router DRC
     - Util.
     - Cells placed (no taps)
     - Banned
   * - 1
     - 7c9b9cd
     - placement, K = 16
     - missed (r01)
     - n/a
     - n/a
     - n/a
     - n/a
     - 84,951
     - n/a
   * - 2
     - 7c9b9cd
     - placement, K = 12
     - missed (r01)
     - n/a
     - n/a
     - n/a
     - n/a
     - 78,449
     - n/a
   * - 3
     - 0ed19d0
     - placement, K = 12
     - -0.24 / -1.12
     - n/a
     - n/a
     - n/a
     - 55.6 %
     - 79,245
     - 0
   * - 4
     - 2a1b1b9
     - GDS, K = 16
     - -2.47 / -606
     - 0.32 / 0.08
     - 0
     - 0
     - 56.7 %
     - 85,745
     - 56
   * - 5
     - b4cbd73
     - global route (r03, 14 runs)
     - not timed
     - n/a
     - 4,600 to 1
     - n/a
     - n/a
     - n/a
     - n/a
   * - 6
     - trial
     - detailed route, first K = 12, before the scan and decoder fixes
     - -0.85 / -27.3
     - 0.33 / 0.04
     - 18
     - 0
     - n/a
     - n/a
     - n/a
   * - 7
     - trial
     - repair on the global routes
     - -0.45 / -1.1
     - 0.42 / 0.09
     - 18
     - 0
     - n/a
     - n/a
     - n/a
   * - 8
     - trial
     - repair on the routed design
     - stopped
     - n/a
     - n/a
     - did not converge
     - n/a
     - n/a
     - n/a
   * - 9
     - trial
     - repair on the global routes, with the scan fix
     - not reached
     - n/a
     - 5
     - 24, and 20 antennas
     - n/a
     - n/a
     - 0
   * - 10
     - c5901f7
     - GDS, K = 12
     - -1.53 / -3.85
     - 0.36 / 0.05
     - 5
     - 0
     - 56.7 %
     - 79,340
     - 0
   * - 11
     - trial
     - repair on the routed design
     - stopped
     - n/a
     - n/a
     - 1,364
     - n/a
     - n/a
     - n/a
   * - 12
     - trial
     - repair on run 10's routed design, scan enable free
     - +0.31 / 0
     - 0.36 / 0.10
     - 5
     - 0
     - n/a
     - n/a
     - n/a
   * - 13
     - trial
     - global route, repair after the tree moving no cell
     - not timed
     - n/a
     - 768
     - n/a
     - n/a
     - n/a
     - n/a
   * - 14
     - trial
     - repair on the routed design, registers held during the tree's repair
     - -1.40 / -36.6
     - 0.38 / 0.10
     - 0
     - 0
     - n/a
     - n/a
     - n/a
   * - 15
     - trial
     - repair on the routed design after repair_design
     - stopped
     - n/a
     - 13,702
     - n/a
     - n/a
     - n/a
     - n/a
   * - 16
     - trial
     - repair_design on the global routes (three ways)
     - not timed
     - n/a
     - 910 to 1,297
     - n/a
     - n/a
     - n/a
     - n/a
   * - 17
     - 28a3dd9
     - GDS, clock sinks joined, repair on the routed design
     - +0.32 / 0
     - 0.37 / 0.11
     - 6
     - 0
     - 57.3 %
     - 79,340
     - 0
   * - 18
     - trial
     - 17 with a scan enable repair after the tree (no effect)
     - +0.33 / 0
     - 0.37 / 0.09
     - 3
     - 0
     - n/a
     - n/a
     - n/a
   * - 19
     - trial
     - 18 with the estimate after the case analysis
     - +0.31 / 0
     - 0.37 / 0.10
     - 5
     - 0
     - n/a
     - n/a
     - n/a
   * - 20
     - trial
     - repair_design on run 17's routed design
     - stopped
     - n/a
     - n/a
     - 687
     - n/a
     - n/a
     - n/a

   * - 21 to 54
     - trial
     - global route (floorplan trials, runs/r09_floorplan.rst)
     - see record
     - see record
     - 23 to 586,004
     - n/a
     - 55.6 % (outline of run 55)
     - n/a
     - n/a
   * - 55
     - b89f28c
     - routed, repaired, GDS
     - +0.038 (flow), +0.046 (sign-off)
     - 0.41 / 0.11
     - 112 (global route), 0 (detailed)
     - 0
     - 55.6 % (62.1 % routed)
     - 91,693 placed cells after routing
     - 0
   * - 56
     - 8dd974f
     - routed, repaired, GDS
     - +0.202 (flow)
     - 0.39 / 0.11
     - 144 (global route), 0 (detailed)
     - 0
     - 55.6 %
     - n/a
     - 0
   * - 57, 58
     - trial
     - repair on run 55's routed design with margins (r09)
     - -0.034, +0.035 (flow)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - 59 to 65
     - trial
     - repair stage on run 56's routed design, for slew and load limits (r10)
     - -2.52 to +0.203 (flow); +0.136 to +0.190 (sign-off)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - 66 to 69
     - trial
     - global route, placement density and end overflow (r10)
     - not timed
     - n/a
     - 184 to 4,164 (after the repair)
     - n/a
     - n/a
     - n/a
     - n/a
   * - 70
     - db395ae
     - routed, repaired with the limits of r10, GDS
     - +0.201 (flow), +0.190 (sign-off)
     - 0.40 / 0.11
     - 144 (global route), 0 (detailed)
     - 0
     - 55.6 %
     - n/a
     - 0
   * - 71
     - cf70dd2
     - kit-update ECO on run 70, GDS (r11)
     - +0.015 (flow), -0.068 (sign-off)
     - 0.39 / 0.115
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 72
     - trial
     - kit-update ECO on run 70 with the decoder clock repeater, SRAM clock
       leaves at drive 8 and the area price, without the port feed (r12)
     - -0.103 (flow)
     - 0.39 / 0.115
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 73
     - fe49eb5
     - kit-update ECO on run 70 with all of r12's edits, GDS (r12)
     - +0.226 (flow), +0.088 (sign-off, --only)
     - 0.39 / 0.115
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 74
     - fe49eb5
     - make signoff on a clean checkout: the frozen database rebuilt, DEF
       equal byte for byte to run 70's, GDS (r12)
     - +0.201 (flow), +0.190 (sign-off)
     - 0.40 / 0.11
     - 144 (global route), 0 (detailed)
     - 0
     - 55.6 %
     - n/a
     - 0
   * - 75
     - fe49eb5
     - the same make signoff: kit-update ECO on run 74, GDS (r12)
     - +0.226 (flow), +0.088 (sign-off)
     - 0.39 / 0.115
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 76
     - fe49eb5
     - whole sign-off run of run 74 at -j 4, memory sampled: stopped by the out-of-memory killer at 1,193 s (r13)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 77
     - fe49eb5
     - whole sign-off run of run 74 at -j 2: stopped by the out-of-memory killer at 2,087 s, the command itself at 42.3 GiB (r13)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 78
     - fe49eb5
     - sign-off rtl check alone on run 74 at -j 2: PASS, 1,965 s, peak 40.4 GiB (r13)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 79
     - fe49eb5
     - sign-off, every check but rtl and mutants, on run 74 at -j 4: 28 passed, 1,601 s, peak 19.9 GiB (r13)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 80
     - fe49eb5
     - sign-off mutants alone on run 74 at -j 2: open as listed (25 of 30), 1,365 s, peak 27.6 GiB (r13)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 81
     - 9dcfe4a
     - functional ECO of version 2 on run 75: the router left 548, then 2 violations (r14)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 82
     - 9dcfe4a
     - the same, the knots rerouted: 0 violations; 813 slew misses (r14)
     - -26.935 (flow)
     - 0.363 / 0.109
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 83
     - 9dcfe4a
     - increment from the count alone, repair at its own area price: 912 slew misses, scan chains 5 and 7 unknown (r14)
     - -19.998 (flow)
     - 0.331 / 0.110
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 84
     - a82e1a7
     - scan_mode free in the plan: the plan rewired all eight scan outputs to a constant, so every chain failed the scan simulation (r14, section 4); 857 slew misses
     - -18.595 (flow)
     - 0.323 / 0.109
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 85
     - 1350cdb
     - make signoff of release 1.0.1 on a clean checkout, level fsync in three parts: rtl PASS, mutants open as listed, 27 more passed (r15)
     - +0.190 (sign-off)
     - 0.319 / 0.090 (sign-off)
     - n/a
     - 0
     - 63.6 %
     - n/a
     - 0
   * - 86
     - 1350cdb
     - the same target, level fsync_eco in three parts: rtl PASS, mutants open as listed, 28 more passed; 207 minutes in all, 40.4 GiB at most (r15)
     - +0.088 (sign-off)
     - 0.321 / 0.085 (sign-off)
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 87
     - 601fab3
     - functional ECO: scan outputs kept, median targets, design repair round on the whole design; stopped in detailed routing at 40,000 violations (r16)
     - -18.394 (flow, edit)
     - 0.281 / 0.071
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
   * - 88
     - 20f76b6
     - read data rewired at the head of its repeater chain, design repair on the new cells' nets; stopped at 454 % overflow in a column gap (r16)
     - -10.747 (flow, edit)
     - 0.283 / 0.069
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
   * - 89
     - 20f76b6 (trial)
     - the same, other cells held by set_dont_touch; stopped in detailed routing at 26,869 violations (r16)
     - -10.747 (flow, edit)
     - 0.283 / 0.069
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
   * - 90
     - a5ac266 (trial)
     - no design repair; routed +0.303 by the flow, -0.039 on sign-off's SPEF; last round with 0.1 ns hold margin added 1,392 hold cells; 0.59 % of cells moved (r16)
     - -0.378 / -0.905 (flow, final)
     - 0.394 / 0.156
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 91
     - a5ac266
     - last round repairs hold only where it misses: 1 setup miss, 517 slew misses (r16)
     - -0.039 / -0.039 (flow, final)
     - 0.328 / 0.106
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 92
     - a5ac266 (trial)
     - at most 0.3 % of cells freed in the legalization: 0.22 % moved, count logic spread again; stopped in the last round (r16)
     - -17.248 / -135.462 (flow, routed)
     - 0.356 / 0.116
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 93
     - a5ac266
     - run 91 again from the edit on, equal to it; scan shift simulation passes through all 8 chains, equivalence proved (r16)
     - -0.039 / -0.039 (flow, final)
     - 0.328 / 0.106
     - n/a
     - 0
     - 64.3 %
     - n/a
     - 0
   * - 94
     - a5ac266
     - sign-off of fsync_feco on run 93, every check but rtl and mutants: 25 passed; slack (recovery -0.033 ns), electrical (471 slew pins), goals (0.66 % moved) and record failed (r16)
     - -0.033 (sign-off)
     - n/a / 0.075 (sign-off)
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 95
     - 5b02e86
     - make feco with the first mends (command_arrival register); 352 cells added, 292 removed (r17)
     - -9.945 / -78.054 (flow, final)
     - 0.343 / 0.107
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 96
     - b909511
     - make feco with the arrival flop reset with control; 198 added, 38 removed (r17)
     - -21.595 / -85.577 (flow, final)
     - 0.353 / 0.109
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 97
     - 21717ff
     - make feco with drive buffers on the new cells' long nets; own checks pass but the listed density (r17)
     - -0.473 / -1.124 (flow, final)
     - 0.392 / 0.115
     - n/a
     - 0
     - 64.3 %
     - 97,029
     - 0
   * - 98
     - trial
     - run 97 with a 60 um span, register outputs buffered, cut points by nearest load; stopped after the edit (r17)
     - -15.689 (edit)
     - n/a
     - n/a
     - 1,747
     - n/a
     - n/a
     - n/a
   * - 99
     - 21717ff
     - sign-off's routed checks on run 97: setup met; recovery, slew, load, port buffers and clock slew fail (r17)
     - -0.024 recovery (sign-off)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - 100
     - trial
     - run 97 with port buffers and at most three new registers on a clock leaf; sign-off setup -1.705, clock slew 227.7 ps (r17)
     - -2.230 / -3.508 (flow, final)
     - 0.392 / 0.109
     - n/a
     - 0
     - 64.3 %
     - n/a
     - 0
   * - 101
     - trial
     - run 100 with the new registers' outputs buffered; stopped after the edit (r17)
     - -9.429 (edit)
     - n/a
     - n/a
     - 2,105
     - n/a
     - n/a
     - n/a
   * - 102
     - 21717ff
     - sign-off of fsync_feco on run 97, every check but rtl and mutants, --record: 24 passed; open slack, clocks, electrical, goals (r17)
     - -0.024 recovery; setup met (sign-off)
     - n/a / 0.072 (sign-off)
     - n/a
     - 0
     - n/a
     - n/a
     - 0
   * - 103
     - 21717ff
     - mutants of fsync_feco on run 97: 25 of 30, 18 of 20 control; failed, row added after (r17)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 104
     - 21717ff
     - rtl check of fsync_feco on run 97: pass (r17)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Utilization follows the specification's definition (cells and taps over the
core outside the macros and their halos; fill left out after routing). Run 4
placed 85,745 cells of a K = 16 netlist; its 56 banned cells are
clkdlybuf4s hold buffers, which were barred afterwards.

2 Records
=========

The records below give the report lines, the cause and the decision.

=========================  ===================================================
 Record                     Subject
=========================  ===================================================
 r01_candidates.rst         First synthesis and the choice of CANDIDATES (runs 1, 2)
 r02_placed.png             Picture of run 3
 r03_channels.rst           Channel heights for routing at K = 12 (run 5)
 r04_score_port1.rst        Score probe moved to port 0 (runs 4 and 6)
 r05_shift_hold.rst         Decoder outputs in the shift mode
 r06_routed.rst             Routed timing, repairs and the sign-off run (runs 6 to 11)
 r06_routed.png             Picture of run 10
 r07_eco.rst                Repair on the routed design, clock sinks, limits (runs 12 to 20)
 r07_routed.png             Picture of run 17
 r07_signoff.txt            Excerpt of the whole sign-off run on run 17
 r08_stale_try.rst          Stale confirmation try after an early exit (RTL fix)
 r09_floorplan.rst          Floorplan from the data flow (runs 21 to 58)
 r09_routed.png             Picture of run 56
 r09_signoff.txt            Excerpt of make signoff on a clean checkout of 0bfa9e6 (run 56)
 r10_limits.rst             Slew and load limits in the repair stage, channel density (runs 59 to 69)
 r10_routed.png             Picture of run 70
 r10_signoff.txt            Excerpt of make signoff on a clean checkout of db395ae (run 70)
 r11_eco.rst                Kit-update ECO on the frozen database (run 71)
 r11_signoff.txt            Excerpt of the whole sign-off run of the ECO level on run 71
 r12_eco.rst                Kit-update ECO: the misses of run 71 closed, release run (runs 72 to 75)
 r12_eco.png                Picture of run 75
 r12_signoff.txt            Excerpt of make signoff on a clean checkout of fe49eb5 (runs 74 and 75)
 r13_memory.rst             Memory of the sign-off runs, and make signoff in three parts (runs 76 to 80)
 r14_feco.rst               First functional ECO of version 2 (runs 81 to 84)
 r15_release101.rst         make signoff of release 1.0.1 on a clean checkout (runs 85, 86)
 r15_signoff.txt            Excerpt of that make signoff on a clean checkout of 1350cdb (runs 85 and 86)
 r15_clocks.txt             Clock summary of the layouts of runs 85 and 86 (make clock-summary at commit 601fab3)
 r16_feco.rst               Functional ECO: scan outputs, placement, read data, repair rounds (runs 87 to 94)
 r16_reports.txt            Excerpts of make feco and the own checks of fsync_feco on run 93
 r17_feco.rst               Version 2 mends laid out, drive buffers, sign-off of fsync_feco (runs 95 to 104)
 r17_feco.png               Picture of run 97
 r17_signoff.txt            Excerpts of the sign-off parts of fsync_feco on run 97 (runs 102 to 104)
 r17_ci_gates.txt           CI gate of the floorplan check on a moved pin and a cut DEF
 signoff.csv                Figures of the sign-off runs with --record, written by the sign-off command
=========================  ===================================================
