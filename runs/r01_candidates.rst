==========================================================
 r01  First synthesis and the choice of CANDIDATES
==========================================================

1. Run
======

The complete RTL was synthesized at the slow corner and placed through the
project flow (make place) at CANDIDATES = 16, then again at 14, 13 and 12 from
the same commit (7c9b9cd) with only the parameter's default changed. Placed
cells are counted in the placed DEF without taps, fill and macros.

2. Results
==========

The counts below are from these runs.

======  ==================  ===========  ==============  =====================
 K       synthesized cells   registers    placed cells    synthesis estimate
======  ==================  ===========  ==============  =====================
 16      70,193              18,443       84,951          clk missed
 14      67,397              n/a          81,851          clk missed
 13      66,074              n/a          82,030          clk missed
 12      63,835              17,059       78,449          clk missed by 0.68 ns
======  ==================  ===========  ==============  =====================

Every run also placed 26,447 tap cells and the 15 macros. The plan's unit
estimates (53,000 synthesized cells at K = 16) were low: the confirmation unit
(22,651 cells), the window with its head buffer (19,542) and the check array
(17,461) together exceed the plan's total.

At K = 16 the synthesized cells by unit were as follows (the units add up to
70,717; the per-unit report counts a few cells twice at module boundaries, and
the whole-block figure above is the synthesis total).

======================  ========
 Unit                    Cells
======================  ========
 u_confirm               22,651
 u_window                19,542
 u_check_array           17,461
 u_score                  4,596
 u_sweep                  3,792
 u_capture                  922
 u_regs                     753
 u_control                  422
 top and port buffers       578
======================  ========

3. Decision
===========

The specification sets CANDIDATES to come nearest 80,000 placed cells. K = 12
gives 78,449 placed cells, the nearest of the four, and the clock tree and
hold repair still to come add cells on top, which favours the lower count.
K = 13 and 14 give about 82,000 because a pass whose offsets straddle score
words needs the wider read-modify-write sequencing. At K = 12 a full sweep is
682 passes (7.0 ms at 100 MHz) against 511 at K = 16, the last pass holds eight
offsets at or above 8,176, and passes straddle score words, so the bench runs
of DR-2 and DR-3 exercise those cases at the shipped size.

The reference model's self-check and the full bench passed at K = 12 with
regenerated cases before the change was made (14 of 14 model checks, 12 of 12
bench runs, FIGURE pass_cycles 1024).

4. Not checked
==============

Registers were not counted at K = 13 and 14. Timing was not compared between
the four sizes.
