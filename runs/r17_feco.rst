==========================================================
 r17: version 2 mends laid out, CI gates (runs 95 to 104)
==========================================================

1 Runs
======

Version 2 got three mends: STATUS.PASS with STATE at the start of a sweep,
and the reset crossings of the command link, the write verdict and the
event links (specification, sections 16.4 and 16.5). Each run below ran
``make feco`` on the kit-updated database of release 1.0, rebuilt on this
machine from commit 09b2f50 (``make eco``), with the RTL patch and the
plan, edit and route stages of the commit in the run table. Slack and
misses are at the slow corner by the flow's extraction with the kit
update's rules, after the last round on sign-off's parasitics, unless a
line says otherwise. The slew and load counts are against the SDC's
limits (report.rpt).

=====  ================================================  ==========  =========  ========================
 Run    Change                                            Setup WNS   Slew /     End
                                                          (ns)        load
=====  ================================================  ==========  =========  ========================
 95     mends with a command_arrival register behind      -9.945      1,477 /    complete; 352 cells
        the link (5b02e86)                                            61         added, 292 removed
 96     the link's arrived flop reset with control;       -21.595     748 / 26   complete; 198 added
        seen and idle flops (b909511)                                            (31 registers), 38
                                                                                 removed
 97     drive buffers on new cells' nets over 100 um,     -0.473      606 / 34   complete; 10 drive
        new registers placed from their module                                   buffers
        (21717ff)
 98     drive span 60 um, new registers' outputs          -15.689     n/a        stopped after the edit:
        buffered, cut points by their nearest load        (edit)                 1,747 router violations
 99     sign-off's routed checks on run 97                see below              621 s
 100    port buffers for ahb_hwdata[15:13], at most       -2.230      659 / 35   complete; not kept
        three new registers on a clock leaf (trial)
 101    run 100 with the new registers' outputs           -9.429      n/a        stopped after the edit:
        buffered                                          (edit)                 2,105 router violations
=====  ================================================  ==========  =========  ========================

2 Cause and fix
===============

**The command arrival (run 95).** The first mend took the command link's
arrival into a new register of control's reset, command_arrival. Every
control register that a command reaches then had a new next-state
function in the plan's comparison, so the plan rebuilt 166 register
cones: 352 cells added and 292 removed, and the routed stage kept hclk
setup at -9.9 ns. The link's own arrival flop is now reset by rst_n
alone, as control is, so it is the one register that takes the end of the
hold, and the control registers' cones are unchanged. The command
reaches control at the same edge as in version 1. Run 96's plan added 198
cells, 31 of them registers, and removed 38.

**Register names.** The idle term of the UNLOCK link's launch made
synthesis map u_unlock_link.request without an enable
($_DFF_PN0_ where the database has $_DFFE_PN0P_), and the plan stopped on
a database register missing from the new netlist. A register whose name
differs only in that suffix is now compared with the database's.

**Strung-out cones (run 96).** The worst path of run 96 ran from
ahb_hsize, whose only nets in the database lie at the south pins, through
new cells placed along the way to the register slave in the north::

    feco_cell_53/Y (nor4bb_1)    0.155 pF  slew 10.034  delay 8.334
    feco_cell_51/Y (o2111ai_1)   0.118 pF  slew  4.099  delay 6.955
    feco_cell_39/Y (a31oi_1)     0.135 pF  slew  4.760  delay 5.334
    u_regs.data_write_losses/D   slack -19.230 (routed stage)

The routed repair set these ends apart as too far behind all others. The
edit now gives each new logic cell whose net spans more than 100 um at
its placement target a buf_8 beside it that drives the net (10 in run
97), and the routed stage came to -4.6 ns, the final to -0.473 ns.

**Run 97 at sign-off (run 99).** Sign-off's routed checks
(``make feco-signoff-routed``) met setup at every corner but failed::

    OPEN  slack        41 of 42 items passed
            fail recovery/func/ss_100C_1v60: -0.023514 ns, u_reset_core.second_stage/Q to
                 u_capture.dec_llr[6]/RESET_B; 26 of 1125 endpoints miss
    FAIL  electrical   8 of 19 items passed
            slew/func/ss_100C_1v60: 548 pins over; worst u_regs.losses_count[2]/D 4.475 ns
            capacitance/func/ss_100C_1v60: 30 pins over; worst u_regs.read_select[13]/Q 734.9 fF
            port_buffers: 3 ports meet logic with no buffer or pad between: ahb_hwdata[13],
                 ahb_hwdata[14], ahb_hwdata[15]
    FAIL  clocks       14 of 16 items passed
            slew/func/tt_025C_1v80: 180.67 ps (at most 150), u_regs.losses_count[2]/CLK; 45 of
                 17371 pins over

The write-data inputs 15 to 13 had no net in the database, and the edit
joined their pins straight to the new capture flops. The edit now gives
an input port that only new cells read a port buffer at its pin. The new
hclk registers had been hung on their nearest clock leaves, several on
one; a leaf now takes at most three of them (run 100).

**Trials not kept (runs 98 and 101).** Buffering the new registers'
outputs as well, whose nets carry the count to the read multiplexer 1.2
mm away, crowded the routing of the edit: run 98 (with a 60 um span and
cut points chosen by their nearest load too) kept 1,747 router
violations after the edit, and run 101 (run 100's code with the register
outputs buffered) 2,105. Both were stopped.

**Run 100 at sign-off.** Sign-off's routed checks on run 100 passed the
port buffers but read::

    fail setup/func/ss_100C_1v60: -1.7054 ns, u_regs.losses_count[1]/Q to
         u_regs.losses_count[15]/D; 2 of 47813 endpoints miss
    fail recovery/func/ss_100C_1v60: -0.058248 ns; 26 of 1125 endpoints miss
    fail slew/func/tt_025C_1v80 (clocks): 227.72 ps, u_regs.write_data[15]/CLK; 31 pins over
    fail slew/func/ss_100C_1v60: 606 pins over; worst feco_patch_215/A2 7.156 ns

Limited to three new registers a leaf, the registers took leaves up to 60
um away, and the longer clock wires raised the clock slew. The routing
check of that run was stopped before its end. Run 97 is the database of
level fsync_feco, and the edit's code is that of run 97 (commit 21717ff);
the two changes of run 100 were not committed.

3 Own checks
============

On run 97 (in a checkout of 21717ff, whose build of fsync and fsync_eco
came from ``make eco`` at 09b2f50 with the same code for those levels),
with make's own targets:

====================  =======  =========================================================================================
Check                 Result   Figure
====================  =======  =========================================================================================
feco-bench            pass     12 runs, 8 s
feco-xcheck           pass     4 runs
feco-check-resets     pass     151 crossings, each with its reason, 14 s
feco-plan-check       pass     every endpoint of the patched netlist matches
feco-equiv            pass     equivalent to the version 2 RTL, 22 s
feco-check-routed     open     density alone (row feco-check-routed-density), utilization 64.3 %, 8 chains, 17,371 flops
feco-check            pass     no banned cell, 15 macros in place
feco-scan-sim         pass     all 8 chains shift exactly their length
====================  =======  =========================================================================================

The first try of feco-check-routed in that checkout stopped with "could
not run: missing DEF 1_floorplan.def", which had not been copied there; it
passed its other items once the file was in place. The same checks passed
on run 100.

4 Sign-off
==========

Sign-off ran on run 97 in the three parts of ``make signoff``, one after
the other and each in a session of its own, in the checkout of 21717ff
with the signoff/pending of this record (excerpts in
runs/r17_signoff.txt). Nothing else ran beside them.

Part rest (run 102, every check but rtl and mutants, -j 4, --record): 2,113
s, at most 22.4 GiB. 24 checks passed, among them equivalence, frozen,
crossings, DRC, LVS, IR drop, gate-level simulation, bench (16 of 16),
power (286.0 mW) and routing. Open, each as listed: slack (the recovery
path, -0.024 ns, 26 ends; every setup and hold item passes, hold +0.072
ns), clocks (hclk leaf slew at tt, 180.67 ps), electrical (548, 285 and
144 slew pins over at ss, tt and ff in each mode, 30 and 6 load pins at ss
and tt, and the port buffers of ahb_hwdata[15:13]) and goals (0.809 % of
cells moved, against 0.5 %; changed cells 0.307 %, against 1 %). The
record check wrote the level's 16 figures to runs/signoff.csv.

Part mutants (run 103, -j 2): 1,425 s, at most 28.2 GiB. 25 of 30
mutants over all modules were caught (83.3 %, bar 85 %) and 18 of 20
control mutants (90 %, bar 70 %), so the check failed at the run: no row
for fsync_feco's mutants stood in signoff/pending then. The five
survivors over all modules are the kinds that the row fsync:mutants
explains (the check-array lane's hold path, the score unit's sum write
outside IDLE twice, the UNLOCK acknowledge synchronizer's first stage
never reset, the confirmation clock gate held open); the row
fsync_feco:mutants now lists them. The control survivors 98 and 108 lie
within that bar and were not analysed.

Part rtl (run 104, -j 2): 2,623 s, at most 40.4 GiB, with 6.0 GiB left
free. The rtl check passed (7 of 7).

Together the three parts ran every check of the level: 25 passed (rtl
among them), open as listed: slack, clocks, electrical, goals and, with
the row added after run 103, mutants; not applicable: rebuilt, levels,
faults, record. The level is not signed off.

The flow read -0.473 ns of setup after the last round, where sign-off
met setup at every corner, so on run 97 the flow's extraction is the
pessimistic one on those paths; on release 1.0 it read the long clock
nets lighter than sign-off. The recovery path, -0.024 ns at sign-off, is
the one slack item left open.

5 CI gates
==========

The gate of the floorplan and scan check was shown on a moved pin and a
cut DEF (runs/r17_ci_gates.txt). The routed sign-off step of fsync_feco
failed on the misses of runs 95 and 97 that signoff/pending did not list
yet (run 99 before its rows), and that of fsync_eco failed on a row for a
miss that its database does not have (runs/r17_ci_gates.txt); without that row
all 9 of its checks pass (578 s beside a layout run). The whole of .ci/run
was not run.

6 Not done
==========

A whole sign-off run of the level (it does not fit the machine, row
signoff-memory), the hand-off views of fsync_feco, the release 1.1
documents, and a clean ``make signoff`` of the three levels. The slew,
load, clock slew and recovery misses and the goal on moved cells stay
open; the trials of runs 98, 100 and 101 are the ones made in this
record. No dry run of .ci/run was made on the commit of this record.
