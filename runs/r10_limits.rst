============================================================
 r10  Slew and load limits, channel density (runs 59 to 69)
============================================================

1 Cause
=======

Run 56 (the layout of commit 8dd974f) ended the whole sign-off run with 68
pins over the 0.5 ns slew limit at ss and 2 SRAM read pins over their
27.56 fF load limit (1 at tt). The flow's own extraction of that layout,
read with the scan enable free, showed 56 of the slew pins, the worst at
0.62 ns against sign-off's 0.63 ns, so the flow saw most of them. The nets
behind them were read in the layout tool from run 56's final database:

* the scan enable's buffer tree (scan_enable_l0_188 and the load_slew
  buffers below it, up to 1,430 um of wire). The functional SDC holds
  scan_en at 0, so these nets are constant in the repair's session and the
  repair leaves them alone; sign-off reads slew on them in both modes;
* long nets behind x16 inverters and buffers that setup repair had put in
  (rebuffer cells, 942 to 1,348 um of wire, mostly one to five loads);
* the repair on the routed design ran its default three rounds and stopped
  with its own count at 11 pins at or over a limit (11_eco.log, RCX-0970).

The read pins were a separate case: the net of
u_confirm.u_bank0.u_macro/dout0[5] runs 99.7 um to a buffer that the
repair had already put in. The flow's extraction read it at 23.78 fF,
sign-off's at 29.69 fF: the ground parts agreed (11.1 against 10.3 fF), and
sign-off found 17.6 fF of coupling against the flow's 10.9, more of it to
the macro's own din0 pins and to neighbours that the flow's extraction did
not list. Neither reach nor context depth changed the flow's reading.

2 Trials
========

Each trial ran the repair stage (11_eco) and the finish stage (12_finish) on
run 56's routed database (10_detail_route of commit 0bfa9e6), in a copy of
flow/ and of the hook file with the change named, at four threads. The
"flow" columns are from 11_eco.rpt and 11_eco.log; the sign-off columns from
``signoff run signoff/fsync.toml --only slack,electrical`` on the trial's
final layout (slew and load pins over the limit at ss, and the worst setup
and hold slack over all corners and modes).

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 18 18

   * - Run
     - Change to run 56's repair
     - Flow: setup ss, misses after
     - Sign-off: slew / load pins at ss
     - Sign-off: setup / hold (ns)
   * - 59
     - Scan enable and scan mode free; extra rounds for limits
     - -2.52 ns in the repair's view (the reset bypass and clock paths of
       scan mode), rounds 1 and 3 undone; stopped
     - not run
     - not run
   * - 60
     - Scan enable free; extra rounds for limits
     - +0.199, 0 (17 rounds)
     - 15 / 3 (1 at tt), worst 0.531 ns and 29.65 fF
     - +0.136 / +0.087
   * - 61
     - Extra rounds for limits alone
     - +0.202, 56 (scan enable nets left)
     - not run
     - not run
   * - 62
     - Run 60 with slew and load margins of 12 % for repair_design
     - +0.201, 0
     - 16 / 3 (1 at tt)
     - +0.175 / +0.083
   * - 63
     - Run 60, the session's slew limit 0.45 ns, load margin 12 %
     - +0.192, 1 against 0.45 ns (3 rounds)
     - 2 / 1 (1 at tt), worst 0.515 ns
     - +0.179 / +0.092
   * - 64
     - Run 60, slew limit 0.43 ns, SRAM output pins 21 fF
     - +0.201, 8 against these limits
     - 0 / 0
     - +0.161 / +0.088
   * - 65
     - Run 60, slew limit 0.42 ns, SRAM output pins 20 fF
     - +0.203, 6 against these limits
     - 0 / 0
     - +0.190 / +0.090

Run 59 shows why scan mode stays held: with it free, the reset bypass and
the clock paths that scan mode selects are timed as functional paths. Run
61 shows why the scan enable must be free: the extra rounds alone left the
scan enable tree as it was. Run 62 shows that margins given to repair_design
do not act, since the repair calls it only for pins over the limits
themselves. The session's own limits (runs 63 to 65) do act, and the read
pins needed a limit of their own, since the flow read their nets up to 25 %
light.

3 Decision
==========

The repair stage now leaves the scan enable free during the repair, aims at
a slew limit of 0.42 ns and a load of 20 fF on the SRAM output pins in its
own session (flow/settings.tcl: eco_slew_limit, eco_read_pin_load), and
runs the repair's extra rounds for limits (tools/). The SDC keeps its 0.5 ns
limit, and the finish stage and sign-off judge against it. The rows for slew
and load leave signoff/pending once the whole sign-off run on the rebuilt
layout shows no miss; its figures are in the README.

A weakness stays: the margins rest on two layouts (runs 56 and 60) and on
the nets that were nearest a limit there. Another layout may put a net
further from the flow's reading, so each rebuilt layout is checked by
sign-off's electrical check, and not by the flow's count.

4 Channel density at the first global placement
===============================================

The floorplan check holds every channel and gap box to 60% at the first
global placement (the specification, section 11.5), and run 56 missed it in
the free slot (62.4%) and four gap boxes (60.0 to 71.3%). Its placement log
shows why: the placement's target density is 0.60, and the placer raised it
to 0.6632 and then 0.7233 (GPL-0079) as its routability passes swelled the
cells in crowded bins, and the gap rows, where the crossing nets pass, took
the most.

Four trials ran stages 5 to 9 on run 56's scan-swapped database
(4_scan_swap of commit 0bfa9e6) with one change to the global placement,
each in a copy of flow/, and were judged by the floorplan check on their
global placement and by the global route after its repair (overflow limit
150 tracks):

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - Run
     - Change to the global placement
     - Densest boxes
     - Global route after the repair
   * - 66
     - placement ends at 5% overflow, not 10%
     - row B gap 713 71.1%, row D gap 713 68.7%, slot 62.3%
     - 244 tracks, 36 slew misses; stopped
   * - 67
     - placement ends at 3% overflow
     - 71.4%, 68.9%, slot 62.3%
     - 184 tracks, 52 slew and 2 load misses; stopped
   * - 68
     - density held at 0.60 while cells swell
     - four boxes at 60.1 to 60.7%, slot 57.4%
     - 4,164 tracks, 80 slew misses; stopped
   * - 69
     - density held at 0.62 while cells swell
     - four boxes at 60.9 to 62.1%
     - 1,579 tracks, 81 slew and 2 load misses; stopped

How far the placement spreads does not change the gaps (runs 66, 67).
Holding the density brings the boxes to within 0.7 points of the limit, but
the swelling cells then crowd the channel mouths and the global route
overflows by 10 to 30 times run 56's 144 tracks (runs 68, 69). None of the
four is kept; the channel density stays open in signoff/pending, with these
trials beside the three of record r09.
