==========================================================
 r07  Repair on the routed design, clock sinks, limits
==========================================================

1 Runs
======

Runs 12 to 20 of the run table started from the placed design of run 10
(placement unchanged, K = 12 netlist of commit b4cbd73) and changed the
stages from the clock tree on, at 8 threads. Slack is at the slow corner in
the functional mode; "flow" is the flow's own extraction, "sign-off" the
sign-off command's parasitics, slack, electrical and clocks checks
(``signoff run signoff/fsync.toml --only parasitics,slack,electrical,clocks``
on the run's final DEF). Limit misses are pins over the SDC's 0.5 ns slew
limit at ss as sign-off counts them.

2 Diagnosis
===========

2.1 Setup: the flow's extraction read light
-------------------------------------------

Run 10 missed setup by 1.87 ns at sign-off and by 1.53 ns in the flow. The
flow's session, given sign-off's SPEF files of the same layout, timed
-1.864 ns, so the timer agreed and the extraction differed: the worst path's
long net (remap186682/Y, 3,020 um on met3 and met4) read 0.49 pF in the
flow and 0.54 pF at sign-off. Neither the cut resistances (added from the
kit's typical SPICE parameters: mcon 9.3, via 4.5, via2 and via3 3.41, via4
0.38 ohm; -1.548 ns with them, -1.53 without) nor the extractor's coupling,
context and merge options closed the gap. The repair on the routed design
therefore aims at a setup margin of 0.3 ns in the flow's extraction
(flow/settings.tcl, eco_setup_margin).

2.2 Clock slew: registers moved after the tree
----------------------------------------------

The 29 register clock pins over 150 ps at tt sat on three leaf nets
(clknet_leaf_148_clk, clknet_leaf_163_clk, clknet_leaf_19_hclk). Each had
nine or ten registers within 40 um of its buffer and one or two registers
470 um to the north. The DEFs of the stages show the move::

    7_detail_place: u_regs.u_status_link.hold[96]  sedfxtp_1 ( 1342280 1343680 )
    8_cts:          u_regs.u_status_link.hold[96]  sedfxtp_4 ( 1354240 1800640 )

Timing repair after the tree moves cells along late paths, registers
included, and leaves them on their leaf. Fix: after the repair, each
register clock pin farther than 150 um from its leaf buffer joins the
nearest leaf of the same clock (flow/8_cts.tcl). On this netlist 7
registers moved, 4 of them by 470 to 480 um; the largest distance after the
move is 148 um.

2.3 Slew and capacitance: long detours
--------------------------------------

Estimated from the placement, the design at the clock tree had no slew or
capacitance miss, with the scan enable free; estimated from the global
routes, 821. The same connection can be much longer once routed: at the
clock tree, u_score._2323_ ran 460 um from (1569, 1348), at the mouth of
column gap 2 in the north channel, to (1574, 1802) in the score channel;
routed, it was 3,020 um long. The north channel's cells reach the score
channel through the three 60 um column gaps, and the global route's most
crowded cells lie at the mouth of gap 2 (up to 267% of capacity after a
repair, near (1242, 1270) um). The drivers of the nets that miss are spread
over the die (of 508 nets in run 12, 67 drive from within that mouth).

A second group is the scan enable of cells that moved after the scan enable
tree was repaired at placement: u_gate_array.u_cell, a clock gate, stands
at (578, 730) after the tree, while the buffer that drives its SCE pin
serves six registers at (1300, 1307).

3 Results
=========

=====  ===========================================  ==============  ==============  ===============
 Run    Change (trial unless committed)              Flow setup      Sign-off setup  Limit misses ss
=====  ===========================================  ==============  ==============  ===============
 12     repair in rounds on run 10's routed design   +0.306          +0.098          875
        (the routed repair), scan enable free
 13     timing repair after the tree moves no cell   stopped: global route overflowed by 768 tracks
 14     registers held in place during that repair   -1.40           not run         not run
        (17,009 buffers), then 12's repair            (rounds undone)
 15     12 with the clock sinks moved and a          stopped: incremental global route failed
        repair_design (20% slew margin) first        (13,702 tracks)
 16     repair_design on the global routes,          stopped: 821 misses fell to 19, but the
        10% margins, three ways                      global route overflowed by 910 to 1,297 tracks
 17     clock sinks joined (2.2) and 12's repair     +0.308          +0.086          957
        with the case analysis kept
 18     17 with a scan enable repair after the tree  no change: the case analysis was taken off
                                                     after the estimate, which skips constant nets
 19     18 in the right order (26 buffers)           +0.314          +0.128          1,235
 20     repair_design on run 17's result, then an    stopped: 687 router violations left after
        incremental route                            10 rounds ("the count falls too slowly")
=====  ===========================================  ==============  ==============  ===============

Run 17 is the committed flow: clock sinks joined at the clock tree, no
repair on the global routes, detailed route, then the repair on the routed
design (flow/11_eco.tcl). Its repair kept 25 rounds and undid 15, added
1,722 cells, and ended with the setup margin met (flow +0.308 ns) and no
router or antenna violation. At sign-off, setup passed at every corner and
mode (+0.086 ns at ss), all register clock pins were under 150 ps at tt, and
the limit misses fell from 2,289 (run 10) to 957 at ss, 297 at tt and 158
at ff, with 5 capacitance misses at ss.

Run 19 cured the scan enable misses (worst SCE pin no longer listed) but
ended with more misses elsewhere (1,235 at ss; 155 at tt and 76 at ff
against 297 and 158), so it was not taken: the counts move by some hundreds
between routes of the same netlist.

4 Decision and what is left
===========================

The flow gained the stage 11_eco (repair on the routed database, scripted,
with its own report 11_eco.rpt) and the clock sink step in 8_cts. Setup and
clock slew are met at sign-off; the setup and clock slew rows left
signoff/pending. The slew and capacitance misses stay listed: every repair
that cured them added cells or wire where the column gap mouths have no
room (runs 15, 16, 20), and the repair in rounds undid the rounds that did.
Curing them needs more routing room between the north and score channels
(wider column gaps or a taller north channel), which moves the floorplan.

5 Whole sign-off run
====================

A first whole run on run 17 (``-j 8 --record``) was ended by the machine's
out-of-memory killer after 25 checks had reported, before rtl, drc and
goals. The second (``signoff run signoff/fsync.toml -j 4 --record``, 2,536 s
to its last check) ran every check; excerpts are in runs/r07_signoff.txt and
its figures in runs/signoff.csv. Its verdict::

    SIGNOFF OPEN fsync (not signed off): 26 passed; open: mutants, slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack was open on the shift-mode output hold of dec_* alone (the limit of
r05); setup passed at every mode and corner (+0.086 ns at ss), as did the
clocks check. Electrical was open on the figures of section 3. Structure
and crossings, which failed on run 10 for two configuration gaps, passed;
rtl passed in 1,412 s, with 249 of 52,968 compare points resting on 20,000
random cycles rather than a proof.

6 Unchecked
===========

Runs 13, 14, 15, 16, 18 and 20 were stopped or not timed at sign-off; run
19 was timed at sign-off by the layout and timing checks alone (its clock slew passed).
