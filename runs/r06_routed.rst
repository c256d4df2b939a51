==========================================================
 r06  Routed timing, repairs and the whole sign-off run
==========================================================

1 Runs
======

Runs 6 to 11 of the run table took the K = 12 netlist of commit b4cbd73
(synthesis unchanged since) through the clock tree, the global and detailed
route and the finish stage, at 8 threads. Slack is from the flow's
extraction with the kit's calibre rules (11_finish_timing.rpt). Run 10 is
the committed flow of c5901f7, and the whole sign-off run was made on its
layout: ``signoff run signoff/fsync.toml -j 12 --record``.

2 Results
=========

The table gives the slow-corner setup slack of the functional mode, and the
router's result.

=====  ====================================  =================  =================
 Run    Flow                                  Setup WNS / TNS    Router
=====  ====================================  =================  =================
 6      first K = 12 route                    -0.85 / -27.3      0 violations
 7      6 with repair on the global routes    -0.45 / -1.1       0 violations
 8      7 with repair on the routed design    stopped after      oscillating
        (extracted parasitics)                14 minutes         between 25 and
                                                                 286 violations
 9      7 with the scan nets repaired at      not reached        24 violations,
        placement                                                20 antennas
 10     the scan-net repair and one decoder   -1.53 / -3.85      0 violations
        cluster, no repair on the routes
 11     10 with repair on the routed design   not reached        1,364 violations
 --     10 with a sink slew bound on the      -2.15 / -213       0 violations
        tree and a second scan-net repair
=====  ====================================  =================  =================

Run 6 missed recovery by 0.60 ns at the decoder registers, whose reset came
from the main tree's insertion while the registers spread over 650 um of the
east edge. Gathering them within 60 um of the decoder pins' centre made the
recovery meet (+0.55 ns in run 10). Run 7's repair on the global routes
inserted 3,204 buffers and resized 2,089 cells; with the scan nets repaired
at placement as well (run 9) the detailed router could not clear its last
violations. The repairs on the routed design (runs 8 and 11) changed
thousands of cells (run 8: 1,949 buffers, 2,495 resized and 1,424 hold
buffers), which the incremental detailed route could not legalize.

3 Sign-off run on run 10
========================

The whole run checked every mode and corner. Its lines for the checks that
failed read::

    FAIL  slack        38 of 42 items passed
      fail setup/func/ss_100C_1v60: -1.8651 ns (at least 0),
        u_control.more_snapshots$_DFF_PN0_/Q to u_score.best_offset[10]$_DFFE_PN0P_/D;
        13 of 47746 endpoints miss, by 4.976 ns in all
      fail output_hold/shift/ss_100C_1v60: -2.1088 ns (at least 0),
        u_capture.dec_llr[20]$_DFFE_PN0P_/Q to dec_llr[20]; 26 of 70 endpoints miss
    FAIL  electrical   7 of 19 items passed
      fail slew/func/ss_100C_1v60: 2289 pins over; worst u_gate_array.u_cell/SCE 3.08 ns
      fail capacitance/func/ss_100C_1v60: 11 pins over; worst load_slew171283/X 489.3 fF
      fail capacitance/func/tt_025C_1v80: 1 pins over; worst
        u_window.u_bank3.u_macro/dout0[14] 52.87 fF (at most 27.56)
    FAIL  clocks       14 of 16 items passed
      fail slew/func/tt_025C_1v80: 389.55 ps (at most 150),
        u_regs.u_status_link.hold[96]$_DFFE_PP_/CLK; 29 of 17340 pins over
    FAIL  structure    5 of 6 items passed
      fail unread_input: 10 unread inputs not listed under [[allow]]
    FAIL  crossings    6 of 7 items passed
      fail unlisted/func: 2 crossings with no [[crossing]] entry:
        rst_n (asynchronous) to u_reset_core_bus.second_stage (hclk)

The rtl check ended in an error: its RTL readers had not finished after 15
minutes. A run of it alone beside a CI run was killed for memory (11 to 14
GB for each of its two readers). Run alone on an idle machine with patience
8, it passed in 2,327 s, with 251 of 52,968 compare points resting on
20,000 random cycles rather than a proof. Mutants stood open as listed. Every other check
that ran passed, among them gatesim, equiv, lvs, drc (the kit's KLayout deck,
density not checked), routing, antenna, power (278 mW), ir, sdc, constrained
and goals (pass_cycles 1,024). The verdict line read::

    SIGNOFF FAIL fsync (not signed off): 22 passed; failed: rtl, structure,
    crossings, slack, clocks, electrical; open: mutants; not applicable:
    frozen, rebuilt, levels, faults, record

The structure and crossings misses were configuration gaps: the unread inputs
are write-data bits that no register field uses and htrans[0], and the
reset synchronizer of the register slave's copy of rst_n was missing from
the reset crossing's list. Both were added to signoff/fsync.toml after the
run, which was not repeated. The timing and electrical misses stand in
signoff/pending with their causes.

4 Figures
=========

The run wrote its figures to runs/signoff.csv (--record): setup slack
-1.87 ns, worst hold slack -2.11 ns (the shift-mode decoder outputs), power
278 mW, 64,090 synthesized cells, die 6.99 mm2.

5 Unchecked
===========

The whole run after the configuration fixes was not made, so structure and
crossings are not yet seen to pass. The repairs on the routed design were
stopped or failed, so no run reached GDS with setup met.
