=========================================================================
 r12  Kit-update ECO: the four misses of run 71 closed (runs 72 to 75)
=========================================================================

1 Cause
=======

Run 71 (runs/r11_eco.rst) left four items of fsync_eco failing at
sign-off. A session of the layout tool with sign-off's own parasitics of
run 71 read in (build/signoff/fsync_eco/parasitics) gave sign-off's
figures within a picosecond, so the gap between the flow's +0.015 ns and
sign-off's -0.068 ns is extraction alone. The timing reports with both
sets of parasitics gave the causes:

* **Recovery, -0.068 ns.** The core reset's path from
  u_reset_core.second_stage to the decoder port registers starts on the
  main clock tree (5.96 ns of insertion at ss in sign-off's reading) and
  ends on the decoder branch (1.32 ns). Sign-off's extraction reads the
  main tree's long nets 11 to 22 % heavier than the flow's (coupling up to
  50 % heavier: clknet_4_0_0_clk 0.238 against 0.195 pF), so the launch
  comes 0.22 ns later there, and the capture only 0.03 ns. The data path
  itself read 0.11 ns faster in sign-off.
* **Setup, -0.039 ns.** The half-cycle SRAM read path to
  u_window.read_data1[94] has the same cause: launch 0.20 ns later,
  capture 0.09 ns later.
* **Slew on the decoder clock branch, 0.534 ns.** The branch is a
  clkbuf_16 at the clock pin and one among the decoder registers, with
  1,376 um of met3 and met4 between them (0.30 pF in the flow's reading,
  0.335 pF in sign-off's). The flow read the root's output at 0.48 ns.
* **Register clock slew at tt, 150.3 ps.** u_window.head_magnitude[17]
  shares a clock leaf with the clock pin of SRAM u_window.u_bank1. The
  tree builder gave that leaf a buf_2, and the frozen flow's rule that
  strengthens such leaves looks only at the clkbuf family, so it stayed;
  the SRAM pin read 0.35 ns of slew at ss. 14 leaves that drive an SRAM
  clock pin had a drive below 8 (buf_2 to buf_6, inv_1 and inv_2).

The repair of run 71 had stopped at +0.015 ns with free room of 54 % of
the cells' area: the layout tool judged each further step to cost more
area than it gained at its default price of 1.2 % of area for 1 % of the
period.

The flow's extraction was tried with a wider coupling reach and a deeper
context (the extractor's -cc_model 10 and 20, -context_depth 5) and with
each of the extractor versions that the layout tool offers; none changed
the clock nets' capacitance by more than 3 %, so the gap stays and the
fixes below aim at the causes.

2 Fixes
=======

All in eco/repair.tcl and eco/common.tcl, before the repair rounds, routed
on their own (place, route in detail, extract), with the frozen flow's
scripts unchanged:

* A clkbuf_16 repeater half-way along the decoder clock trunk, held fixed
  like the branch's other two cells.
* Each clock leaf that drives an SRAM clock pin takes at least drive 8 of
  its own family (buf_8, inv_8).
* An output port of dec_* whose buffer is fed through a chain of buffers
  from its register is fed from the register's output net directly; the
  chain keeps its other loads.
* The repair rounds price 1 % of the period at 20 % of area.

3 Runs
======

Run 72 (trial, the repeater, the leaves and the price, without the port
feed) showed that the repeater makes the branch 0.24 ns later (1.45 ns
against 1.21 ns from the clock pin at ss, in the flow's reading). That closes recovery but
costs the dec_* outputs as much: dec_llr[11], whose port buffer was fed
through two hold buffers and a slew buffer (0.62 ns) that the register's
other loads inside the block need, fell to -0.103 ns at the flow, and the
repair stayed there for 50 rounds, with nothing it could change on that
path. Its database was discarded.

Run 73 added the port feed: dec_llr[11]'s port buffer alone was moved (the
register 27 um away). After the edits the flow read -0.027 ns (the three
endpoints that the update itself broke), and after the repair +0.226 ns,
with no setup, hold, slew or load miss. On that database,
``signoff run signoff/fsync_eco.toml --only slack,electrical,clocks,frozen,goals``
passed slack, electrical, clocks and frozen, with setup +0.088 ns and hold
+0.085 ns at sign-off, the worst register clock slew at tt 137.4 ps, and
1,818 cells added and 1,193 resized (3.17 % of 94,861); its only failures
were the four pending rows of run 71, which no longer had anything under
them, and two goals whose figures come from checks that the partial run
left out. The four rows were removed.

Runs 74 and 75 are the release run: ``make signoff`` on a clean checkout
of commit fe49eb5 (section 4).

4 Release run
=============

``make signoff`` on a clean checkout of fe49eb5, with the locked limits
beside it, took 115 minutes with nothing else running (runs/r12_signoff.txt).
A first attempt at it ran beside a CI dry run, and the out-of-memory killer
stopped its fsync sign-off run, whose rtl check alone held 18.6 GB; that
attempt was stopped, and the run above started again from an empty build
folder.

The rebuilt frozen database (run 74) is the same as run 70's, DEF byte for
byte, and the ECO on it (run 75) the same as run 73's and as that of the
CI dry run on fe49eb5, so the flow repeats exactly at four threads. The
ECO's stages wrote, in order (build/eco/measure.rpt, repair.rpt,
report.rpt):

.. code-block:: text

   Frozen database, kit-update parasitics, fillers removed
   scene     setup WNS  setup TNS   hold WNS   hold TNS
   slow         -0.027     -0.058      0.396      0.000
   fast          2.137      0.000      0.108      0.000

   After the clock edits
   slow         -0.027     -0.058      0.395      0.000
   fast          2.074      0.000      0.108      0.000

   ECO database, kit-update parasitics
   slow          0.226      0.000      0.392      0.000
   fast          2.161      0.000      0.115      0.000
   setup misses 0, hold misses 0, slew misses 0, load misses 0

The whole sign-off runs ended::

    SIGNOFF OPEN fsync (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

    SIGNOFF OPEN fsync_eco (not signed off): 29 passed; open: mutants;
    not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - fsync, run 74
     - fsync_eco, run 71 (before)
     - fsync_eco, run 75 (after)
   * - Setup slack, worst (ns)
     - +0.190
     - -0.068 (recovery), -0.039 (setup)
     - +0.088 (setup), +0.112 (recovery)
   * - Hold slack, worst (ns)
     - +0.090
     - +0.085
     - +0.085
   * - Slew pins over 0.5 ns at ss
     - 0
     - 2
     - 0
   * - Register clock slew at tt (ps)
     - 140.7
     - 150.3
     - 137.4
   * - Cells added / resized / moved
     - n/a
     - 1,723 / 880 / 788 (2.74 %)
     - 1,818 / 1,193 / 958 (3.17 %)
   * - Frozen logic, pins, pin order, outline
     - n/a
     - 0 changes each
     - 0 changes each
   * - Power (mW), IR drop
     - 282.5, 0.39 %
     - 285.8, 0.40 %
     - 285.7, 0.40 %

The ECO's own checks passed (no banned instance among 243,057; 15 macros
in place), and each failed on its bad input. Mutants stay open at both
levels, as listed. The layout picture of run 75, runs/r12_eco.png (met1
and met2 shown), was drawn from build/eco/final.def by flow/picture.tcl
with PICTURE_UM_PER_PIXEL=3.1.
