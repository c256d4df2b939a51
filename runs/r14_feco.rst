==========================================================
 r14: first functional ECO of version 2 (runs 81 to 84)
==========================================================

1 Runs
======

Each run ran ``make feco`` on the kit-updated database of run 75 (release
1.0), with the plan of scripts/feco_plan.py and the stages
eco/feco_edit.tcl and eco/feco_route.tcl of the commit named in the run
table. Slack and misses are the flow's, with the kit update's extraction
rules, at the slow corner; no sign-off run of level fsync_feco was made.

=====  ============================================  ==========  ==========  ===========
 Run    Change                                        Setup WNS   Slew        Router
                                                      (ns)        misses      violations
=====  ============================================  ==========  ==========  ===========
 81     first edit, routed by the router's follow     n/a         n/a         548, then 2
        of the edit, then one further detailed
        route
 82     the nets of each knot left lose their         -26.935     813         0
        wires and are routed again
 83     the count's increment formed from the count   -19.998     912         0
        alone; the repair at its own area price
 84     scan_mode left free in the plan               -18.595     857         0
=====  ============================================  ==========  ==========  ===========

2 Cause and fix
===============

**Knots left by the router (run 81).** The edit's nets meet the register
slave's crowded rows, and the new write-data nets cross a column gap. The
router's follow of the edit stopped with 548 violations, a further call
with 2 shorts at (1599, 485) um between four nets of repair buffers. Their
wires were destroyed and the nets routed again, which cleared them (run
82). eco/feco_route.tcl now does this for up to three rounds.

**Setup and slew (runs 82 and 83).** The worst path of run 82 ran from the
held cause through the count's 16-bit ripple incrementer, 35.5 ns against
the crossing's 10 ns, with x1 gates driving up to 0.13 pF at slews of 1 to
6 ns::

    u_regs.u_unlock_link.cause_held$_DFFE_PP_/Q  (sedfxtp_1)    0.906
    feco_cell_112/Y (nor2b_1)      0.044 pF  1.346 ns slew      3.271
    feco_cell_106/X (and2b_1)      0.132 pF  1.837 ns slew      8.127
    feco_cell_210/Y (o21ai_0)      0.115 pF  6.075 ns slew     32.113
    u_regs.losses_count[13]$_DFF_PN0_/D                        35.527

The RTL patch now forms the increment from the count alone, and the
arrival only enables it, so the cause's path is a few gates long, and the
repair runs at the layout tool's own area price instead of the kit-update
ECO's 20. The worst path of run 83 is 27.8 ns long, to
u_regs.losses_count[5], and 912 pins stay over the slew limit, nearly all
on the new cells and their neighbours' nets. The new cells lie far apart:
the rows near the register slave have gaps under 14 sites, so the
legalization moved new cells up to 468 um from their targets, and the
repair did not buffer their long nets. This is not yet fixed.

**Unknowns in two scan chains (run 83).** The scan shift simulation of the
edited netlist shifted unknowns out of chains 5 and 7, the chains of
u_control.event_unlock_loss and of the new hclk flops, while the structural
scan check passed. The plan compared the netlists with scan_en and
scan_mode held low, where a reset synchronizer's second stage equals its
output behind the scan bypass, so it took the stage itself as the new
flops' reset (event_unlock_loss reset from u_reset_core.second_stage). In
shift the stage is a scan flop, and the new flops took random resets. The
plan now holds scan_en alone, and scan_mode is a free input (run 84), which
cleared chain 5. Chain 7 still shifts 1,147 of 2,348 compared bits wrong,
now with no unknown bit, so the chain's order in the netlist differs from
the ECO's chain file or one link is wrong. Three of the new hclk flops
(data_write_losses, write_data[13] and write_data[14]) were each inserted
right after write_data[0]. This is not yet found.

Run 84 needed three rounds of rerouting the nets of the knots left (7, 4,
18 and then 0 violations). The edit and the routed netlist are proved equal
to the version 2 RTL (feco-equiv, 17 s), the plan's check found all 36,813
endpoints equal, no banned cell is used and the 15 macros keep their places
and orientations. The flow's report of run 84 reads::

    ECO database, kit-update parasitics
    scene     setup WNS  setup TNS   hold WNS   hold TNS
    slow        -18.595   -197.019      0.323      0.000
    fast          2.161      0.000      0.109      0.000
    setup misses                   44
    slew misses                   857
    load misses                    94

3 Not done
==========

The slew and setup misses of the new cells, and the order of scan chain 7,
are open (signoff/pending lists feco-scan-sim). No sign-off run of
level fsync_feco was made, so its figures, goals and hand-off views are not
known, and the last repair round on sign-off's own parasitics is not
written.

4 Correction
============

Two statements of this record about run 84 were wrong, as a later reading
of its logs showed:

* The scan shift simulation of run 84 failed on all eight chains, not on
  chain 7 alone: chains 0 to 6 shifted 126 to 156 of their 272 or 273
  compared bits wrong, chain 7 1,147 of 2,348.
* The floorplan and scan check of the routed ECO (make feco-check-routed)
  failed on the scan chains too, not on channel density alone: for each of
  the eight chains, "the tail does not reach scan_out[N] through an AND
  with scan_mode".

The cause of both is the plan of run 84. Once scan_mode was a free input,
the plan compared the scan outputs with version 2's netlist, in which the
RTL ties them low, found the eight outputs changed and rewired their port
buffers to a constant, so that no chain reached its scan output. The
equivalence check did not see it, since it takes the scan outputs off both
sides. The plan now leaves the scan outputs as the database has them, and
its check fails on run 84's plan (runs/r16_feco.rst).
