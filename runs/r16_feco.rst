==========================================================
 r16: functional ECO, scan outputs, placement and repair (runs 87 to 94)
==========================================================

1 Runs
======

Each run ran ``make feco`` on the kit-updated database of release 1.0 (the
build of commit fe49eb5), with the plan, edit and route stages of the
commit named in the run table. Slack and misses are at the slow corner,
by the flow's extraction with the kit update's rules unless a line says
sign-off's parasitics. No whole sign-off run of level fsync_feco was made.

=====  ================================================  ==========  =======  ========================
 Run    Change                                            Setup WNS   Slew     End
                                                          (ns)        misses
=====  ================================================  ==========  =======  ========================
 87     scan outputs kept by the plan, median targets,    -18.394     622      stopped in detailed
        larger boxes, a design repair round                (edit)              routing, 40,000 left
 88     read data rewired at the head of its repeater     -10.747     589      stopped after the
        chain; design repair on the new cells' nets        (edit)              repair (overflow)
 89     the same, the other cells held by set_dont_touch  -10.747     589      stopped in detailed
                                                           (edit)              routing, 26,869 left
 90     no design repair round; last round on sign-off's  +0.303      639      complete; the round
        parasitics, hold margin 0.1 ns                     (routed)            added 1,392 hold cells
 91     last round repairs hold only where it misses      -0.039      517      complete
                                                           (final)
 92     at most 0.3 % of the base's cells freed for the   -17.248     878      stopped in the last
        legalization                                       (routed)            round
 93     run 91 again, from the edit on                    -0.039      517      complete; equal to run
                                                           (final)             91
=====  ================================================  ==========  =======  ========================

2 Cause and fix
===============

**Scan outputs (all runs).** Run 84 rewired the eight scan outputs to a
constant (runs/r14_feco.rst, section 4). The plan now leaves them as the
database has them, and its check compares their cones with the
database's. On run 84's plan the check fails::

    feco_check: 0 of 8 scan insertion outputs keep the database's cone
    feco_check: 8 scan insertion outputs lost the database's cone: ['scan_out[0]', ...
    feco_check: FAIL

On the new plan it passes with all eight kept, and the plan changes 20
endpoints (16 read-data ports, four register inputs) instead of 28.

**Placement (runs 87 to 89).** The centroid of a cell's pins drew the read
multiplexer halfway to the output ports and, through the reset tree, drew
the count's registers into the register slave's crowded rows. Targets are
now the median of the nets' bounding-box edges, and nets of more than 32
pins count only for a cell left without another. Trial edits on the same
database showed the cause of the spread: with every other cell locked the
legalizer put each new cell into the nearest gap wide enough, and a
second pass that frees the cells in a box round each far cell held the
count's registers within 230 um instead of 550 um once the box grew from
12 by 8.2 um to 30 by 16.4 um. A trial that spread the new cells with the
global placer, every other cell fixed, moved them 489 um on average from
their targets and was not used.

**Read data (run 88).** The read data is formed in the central channel and
runs 1.2 mm down to the port buffers at the south edge through repeater
chains. Rewired at the port buffers, each new read bit crossed the core
twice. The plan now rewires a changed output at the head of its chain,
behind which the chain keeps the polarity, so that the new logic sits
beside the count. After the edit the worst setup path improved from
-18.394 to -10.747 ns and the setup misses fell from 106 to 4.

**Design repair (runs 87 to 89).** A design repair round between the edit
and the timing repair was meant to buffer the new long nets, which the
timing repair leaves over the slew limit. On the whole design (run 87) it
inserted 771 buffers in 566 nets, its own wire estimate taking nets for
long that the extraction does not, and the global route then asked for
425 % of the tracks in the column gap west of the register slave, at
(703.8, 1173.0) um. Held to the new cells' nets (run 89; the cells' own
marks of run 88 were not read by the repair), it still inserted 585
buffers in 510 nets with 454 % in the same gap, and the detailed router
was stopped at 26,869 violations. A trial of the held repair on the edit
before routing touched only the new cells (232 buffers), so the routed
nets of the edit are that long. The round was taken out.

**Last round on sign-off's parasitics (runs 90, 91).** The routed stage is
read with the SPEF files that sign-off's parasitics check writes for it
(174 s), one a corner, and repaired once more. The same routed stage of
run 90 read::

    flow's extraction    setup WNS +0.303  hold +0.364 / +0.117   slew 639  load 22
    sign-off's SPEF      setup WNS -0.039  hold +0.276 / +0.082   slew 471  load 18

so the flow's extraction is 0.34 ns light on the worst path, a recovery
path from the core reset synchronizer down its repeater chain to the
decoder registers on the early clock branch (u_reset_core.second_stage
to u_capture.dec_llr[6]/RESET_B, 5.6 ns of repeaters). The round's setup
repair resized two cells and could not repair that path. With the ECO's
hold margin of 0.1 ns its hold repair inserted 1,392 hold cells at ends
that met hold at every corner (run 90), so it now repairs only ends that
miss (run 91, none). After run 91's round the flow reads -0.039 ns on one
endpoint and 517 slew misses.

**Moved cells (runs 90 to 92).** With boxes of 30 by 16.4 um the second
pass of run 90 freed 643 cells of the base and moved 571 of them, 0.59 %
of the 96,860 standard cells, over the specification's goal of 0.5 % for
the edit alone. Run 92 capped the freed cells at 0.3 % (290): the edit then
moved 215 cells (0.22 %), but the count's logic spread again, and the
routed stage kept 22 setup misses at -17.248 ns. The cap was taken out
again, so the goal on moved cells is missed by the edit of run 90 and of
its repeats; the whole count of sign-off's frozen check is not known,
since no sign-off run of the level was made.

3 Run 93
========

Run 93 repeated run 91 from the edit on, with the code of commit a5ac266,
and gave the same figures; make feco took 13 minutes. Excerpts are in
runs/r16_reports.txt.

==============================  ==========================================
 Item                            Run 93
==============================  ==========================================
 Cells added, removed            146 (26 scan registers), 26: 0.178 %
 Cells moved by the edit         571 of 96,860 (0.590 %), goal 0.5 %
 Routed stage, flow              setup +0.303 ns, hold +0.364 / +0.117 ns
 Routed stage, sign-off's SPEF   setup -0.039 ns (27 ends), hold +0.276 /
                                 +0.082 ns
 Final, flow                     setup -0.039 ns (1 end), hold +0.328 /
                                 +0.106 ns, 517 slew and 22 load misses
 Router and antenna violations   0 and 0
==============================  ==========================================

The own checks of the level on run 93 ran as make ci runs them. The plan's
check passed (every one of 36,805 endpoints equal over 163,840 patterns,
the 8 scan outputs kept), the equivalence of the final netlist with the
version 2 RTL was proved (21 s), no banned cell is used, the 15 macros keep
their places, and the scan shift simulation passed through all 8 chains
(chain 7, on hclk, now 355 flops). The routed floorplan and scan check
passed every item but the channel density that signoff/pending lists.

4 Sign-off on run 93 (run 94)
============================

Every sign-off check of level fsync_feco but rtl and mutants ran once on
run 93's layout (``signoff run signoff/fsync_feco.toml --only`` with the
rest part's list, -j 4, without --record; 1,642 s, 23.5 GiB at most) and
ended::

    SIGNOFF FAIL fsync_feco (not signed off): 25 passed; failed: slack,
    electrical, goals, record; not applicable: rebuilt, levels, faults;
    not run: mutants, rtl

    fail slew/func/ss_100C_1v60: 471 pins over; worst feco_patch_191/A2 2.932 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 16 pins over; worst u_regs.losses_count[12]$_DFFE_PN0P_/Q 226.9 fF
    fail recovery/func/ss_100C_1v60: -0.032882 ns, u_reset_core.second_stage$_DFF_PN0_/Q to
         u_capture.dec_llr[6]$_DFFE_PN0P_/RESET_B; 26 of 1120 endpoints miss
    fail feco_moved_cells_pct: 0.66384 (at most 0.5)
    error run: runs/signoff.csv has no row for fsync_feco: run once with --record, and commit it

Setup on every other path, hold (+0.075 ns), the frozen ports, pins and
outline, equivalence with the version 2 netlist, crossings, DRC, LVS,
antennas, IR drop, gate-level simulation and the bench passed; changed
cells are 0.33 % against 1 %, and power is 286.06 mW. The record check
fails because no whole run with --record has been made for the level.

5 Not done
==========

The slew and load misses of the new cells' long nets, the recovery path
and the goal on moved cells are open, as sign-off read them in run 94.
The rtl and mutants parts of fsync_feco, a run with --record, its hand-off
views and release 1.1 are not done.

