===============================
Trondheim-FSYNC design review
===============================

1 Findings
==========

The plan was reviewed before any design work by reviewers who had only the
statement of work and the plan, and each finding below was shown with a
failing case. A second reading of the plan found the cases DR-13 to DR-17,
and the first routed layouts the cases DR-18 to DR-20. A reviewer who had
only the statement of work and the specification read the floorplan of
section 11 and found DR-21 to DR-38 (FR-1 to FR-18 of that reading).
Every finding led to the fix given, which the Trondheim-FSYNC specification
includes, and the table names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A clean full-scale stream over five snapshots clips the scores of the
       true offset t and of t - 1 at 32,767, and the tie goes to t - 1. At
       eight snapshots confirmation can never clear.
     - High
     - SNAPSHOTS limited to 1 to 4, so a score never clips. Saturation
       stays as a guard.
     - Bench run full_scale (best offset t, score 28,616). The model
       asserts that no score clips.
   * - DR-2
     - At K = 24 a pass straddles two score words, and at K = 23 three. One
       read-modify-write per pass loses sums and overwrites those of the
       previous pass.
     - High
     - A pass reads and writes every score word that its offsets touch,
       writing only its own slots by the byte mask.
     - Bench run scores (passes 0 to 3, two snapshots, every score probed
       against the model) at the chosen K = 12, where passes 1 and 2
       straddle two score words.
   * - DR-3
     - When K does not divide 8,176, the last pass scores offsets of 8,176
       and above. Such an offset can win, is never reached by the position
       counter, and acquisition hangs in LOAD.
     - High
     - Offsets of 8,176 and above are neither written nor compared. The pass
       range accepts only passes below ceil(8,176 / K).
     - Bench run last_pass (best offset below 8,176). At K = 12 the last
       pass holds eight offsets of 8,176 and above.
   * - DR-4
     - The message banks are never cleared. From an all-ones power-up state
       every bit is pushed one way and the syndrome clears at any offset. A
       retry is biased by the previous codeword's messages.
     - High
     - The stored message is taken as zero in the first iteration of every
       try.
     - Bench run retry, whose second try starts with the first try's
       messages in the banks.
   * - DR-5
     - The syndrome is formed as an iteration starts, so a codeword that
       clears in the last iteration is judged a failure, and with one
       iteration the raw channel decisions are judged.
     - Medium
     - A read-only pass after the last iteration forms the final syndrome.
     - Bench run iterations (cases iter8 and iter1).
   * - DR-6
     - Locked at t mod 4 = 1, a delay line of fixed cycles fills lane 3 with
       the data of an invalid cycle at every gap in dmd_valid.
     - Medium
     - Latency counted in beats. The realignment register loads only on
       dmd_valid.
     - Bench run gaps (random gaps at alignments 1, 2 and 3, decoder stream
       compared with the model).
   * - DR-7
     - After an odd number of events, a reset of one domain alone resets one
       end of a toggle crossing, and the other end sees a phantom event.
       With rst_n alone held while locked, STATUS and sts_lock keep reading
       locked.
     - High
     - Events and commands cross as four-phase level handshakes. Each
       domain's crossing logic takes a synchronized copy of the other
       domain's reset. A main reset makes STATUS and sts_lock read idle
       within 3 hclk cycles.
     - Bench run resets (each reset alone and both together, at the minimum
       length), and the four-state reset check from an unknown start.
   * - DR-8
     - The central channel held 84% of the cells, 83% local density at
       K = 16 and 106% at K = 24, while other channels stood nearly empty.
     - High
     - Confirmation moved to the free slot of row D. Each channel is sized
       for at most 60% local density at the first global placement, which
       widened the central channel to 383 um at K = 12.
     - Floorplan check of cell density per channel after global placement,
       and global-route overflow.
   * - DR-9
     - The decoder output budget used typical delays, and the flop drove the
       pin directly. At ss the insertion at the east flops may be 2.0 ns,
       but a balanced tree from the planned clock pin gives 2.8 ns or more.
     - High
     - An output buffer at each dec_* pin. A short early clock branch to the
       east flops, under 2.0 ns at ss. The clock pin moved to about 1.4 mm
       from them.
     - Sign-off slack of dec_* in func at ss, the electrical check, and the
       insertion report before the clock tree.
   * - DR-10
     - At K = 16, sixteen parallel pass sums need about 240 tracks through
       the gap west of S5, which offers about 120 usable ones.
     - High
     - The sums cross one sum a cycle, with an index and a valid, into a
       buffer of K + 15 sums beside the score banks.
     - Global-route overflow at that gap.
   * - DR-11
     - A macro output may drive 27.6 fF, but the wire from W2's port 1 to
       its read registers loads it with 94 to 177 fF.
     - Medium
     - One buffer beside each used macro output, within the half-cycle read
       budget.
     - Electrical check (maximum capacitance) on the routed design.
   * - DR-12
     - Above K = 18 some runs use all eight word reads of a cycle, so head
       fills have fewer free reads and can be late.
     - Medium
     - The model checks for late fills at the chosen K over every pass of a
       full sweep. A late fill stalls the array for one cycle and shows in
       pass_cycles.
     - Model head-fill check at every K from 4 to 24, and the figure
       pass_cycles of the workload run against 1,024.
   * - DR-13
     - Confirmation accepts an offset one LLR away from the true one. The
       stream read one LLR off is a codeword with up to 16 extra errors,
       which min-sum corrects, so the block locks one LLR early or late and
       the decoder never fails.
     - High
     - Edge check. The received signs of the first and last bit of every
       block column are kept at the load and compared with the decoded
       signs after success. Four of 16 differing at one end corrects the
       offset by one, and confirmation runs again.
     - Bench run edge (cases edge_early and edge_late, lock at t, EDGE 1).
   * - DR-14
     - An AHB write in the first hclk cycle after hresetn rises is lost,
       because the reset synchronizer still holds the slave.
     - Medium
     - The address-phase capture and ready logic are reset by hresetn
       itself. A transfer taken at the first edge after the release is held
       one cycle until the synchronized reset releases.
     - Bench run resets (address phase in the first cycle after hresetn).
   * - DR-15
     - A fabric reset during the configuration transfer can leave the engine
       on a mixed configuration.
     - High
     - Staging registers on the clk side, acted on only if the synchronized
       hresetn copy is still inactive 4 clk cycles later. The status
       transfer is protected the same way against a main reset.
     - Bench run resets (each reset in each cycle of a START and of a
       PROBE handshake).
   * - DR-16
     - A START written during or just after a main reset is acknowledged and
       then dropped.
     - Medium
     - A CTRL write gets an ERROR response while the hclk copy of the main
       reset is active.
     - Bench run resets (CTRL writes from the fall of rst_n until
       STATUS.VALID).
   * - DR-17
     - Nothing limits the cells that the kit-update ECO must replace. Hold
       repair on thousands of scan paths adds delay gates, and the clock
       tree and synthesis use x1 clock cells and a2bb2o and o2bb2a gates.
     - High
     - The cells that the kit update bans are excluded from the first
       synthesis and from every repair step onward.
     - Count of banned cells in the synthesis and placement reports of
       every run record (must be 0).
   * - DR-18
     - The score banks' port-1 outputs, used only by the software probe,
       drive 130 to 150 fF against 27.6 fF after routing: row A's face the
       top channel, which has no room for read registers, and row B's the
       crowded north channel.
     - Medium
     - The probe reads on port 0 while the score sequence is idle. Port 1 of
       the score banks is unused.
     - Bench runs scores and resets (every score of a pass read by PROBE),
       and the electrical check on the routed design.
   * - DR-19
     - At K = 12 the global route after the clock tree overflows by 4,600
       tracks at the corner of the south channel and at the mouths of the
       column gaps in the north and score channels.
     - High
     - South, north and score channels raised to 62, 68 and 118 um. A few
       tracks stay over at the north gap mouths, which the detailed router
       clears.
     - Global-route overflow (at most 50 tracks, none in the score gap) and
       the router's rule check (no violation) in every routed run.
   * - DR-20
     - In the shift mode every port is timed against the mean clock
       arrival, so the decoder outputs, launched from the early branch,
       miss output hold by up to 2.6 ns at ss. Delay that meets it breaks
       the functional budget, which counts from the clock pin.
     - Medium
     - The shift budget of dec_* counts from the clock pin, as the
       functional one does.
     - Sign-off slack, output hold in the shift mode (passes at every
       corner on run 17).
   * - DR-21
     - The specification gave the 60% density limit, said the free slot and
       four gap rows exceed it, and said the floorplan check holds them to it,
       so the check fails on the specification's own figures.
     - High
     - The text now says the floorplan check fails there and lists it as open.
     - Floorplan check, channel density (open, signoff/pending).
   * - DR-22
     - The channel densities could not be reproduced from the stated areas, and
       the cell table and the densities come from different stages.
     - Medium
     - Density is defined as the floorplan check's figure (cells and taps over
       row area at the first global placement); the cell table names its stage
       and run.
     - Floorplan check output of run 55.
   * - DR-23
     - No overflow was given for the floorplan as built.
     - Medium
     - Section 11.4 gives run 55's overflow after the repair (112 tracks, limit
       150).
     - 9_global_route.rpt of run 55.
   * - DR-24
     - The gap width is not derived from the nets that cross it, gap D1 carries
       341 nets against about 307 usable tracks, and section 5.2 still argued
       from 60 um gaps.
     - Medium
     - Section 11.3 says how the nets were counted (the cells on the macro
       edges included); section 5.2 argues from the present gaps. The width
       itself comes from the outline.
     - Open in part: section 11.3 now counts the routed nets inside each
       gap's own width against its tracks (gap D1: 308 nets, 333 tracks at
       the platform's pitches, run 70, scripts/gap_nets.py); the width still
       comes from the outline, not from this count.
   * - DR-25
     - The channel heights are not derived from cells and nets; at 60% the
       central channel's cells would need 317 um, not 301.
     - Medium
     - Section 11.4 derives the 537 um of channels from the die goal and states
       that the central channel is sized short on purpose, its spill going to
       the north channel, the slot and the gap rows.
     - Open in part: section 11.4 now counts the routed nets along each
       channel against its met1 and met3 tracks (run 70,
       scripts/gap_nets.py; the score channel's fullest column carries 262
       nets on 276 and 138 tracks); the heights still come from the die goal,
       not from these counts.
   * - DR-26
     - Section 11.1 said the sweep reads port 0 and port 1 serves the head fill
       and term reads, while section 4.2 reads run words 4 to n - 1 on port 1.
     - Medium
     - Section 11.1 corrected.
     - Reading of sections 4.2 and 11.1.
   * - DR-27
     - The nets table left out the pass sums, the pass-through to the decoder
       pins and the clock trunks.
     - Medium
     - Rows added for the pass sums and the pass-through; the trunks are
       described in the text.
     - Section 11.1.
   * - DR-28
     - The die area is not reconciled with the statement of work's estimate of
       about 6 mm2.
     - Medium
     - Section 11.5 gives the macros' 4.27 mm2 and their halos' 0.52 mm2
       against the estimate's 3.8 mm2.
     - Section 11.5.
   * - DR-29
     - Utilization is taken after the placement's repair, not at the start.
     - Medium
     - Section 11.5 says so, and now gives the figures of synthesis and taps
       alone (44.2%) and after the scan swap (49.9%) beside the placed 55.6%;
       the die goal counts the placed cells and taps.
     - Section 11.5, from the stage databases of run 56.
   * - DR-30
     - The register slave's bus was given as 44 nets, too few for a 32-bit AHB-
       Lite slave.
     - Medium
     - Corrected to the 90 bus and status pins.
     - Section 11.1 and the pin order.
   * - DR-31
     - The gap rows meant for repair buffers hold 71,000 um2 of cells, only
       about 11,000 of them buffers and taps, so the repairs find little room.
     - Medium
     - Stated in section 11.5. Soft blockages over the gap rows were tried and
       made the global route worse (run 34).
     - Open.
   * - DR-32
     - The top channel has no row but was given a density.
     - Low
     - Its density is given as n/a.
     - Section 11.4.
   * - DR-33
     - The slot width was given as 827 um; it is 822.02 um between the halos.
     - Low
     - Corrected.
     - Section 11.2.
   * - DR-34
     - The unit cell counts of section 1 sum to 70,717, not the 70,193 stated.
     - Low
     - The table now gives the unit counts of the K = 12 netlist of the
       RTL as built (64,020 cells, 17,340 registers), which sum to the stated
       total; the first synthesis's unit counts were not kept.
     - Section 1, from the netlist's cells by instance.
   * - DR-35
     - About 81 met5 straps of each net, not 85; the met4 strap pitch does not
       divide the column pitch, so each gap has its own strap layout.
     - Low
     - Count corrected. The strap layout per gap is left as it is.
     - Sign-off ir check.
   * - DR-36
     - The side pins of the macros and the 30.36 um margin are not derived.
     - Low
     - Section 11.5 now counts the side pins that face each margin (at most
       40 nets west, 24 east) against the margin's 99 vertical tracks; how
       the figure itself was first chosen is not recorded.
     - Section 11.5, from the SRAM's LEF and the macro places of run 70.
   * - DR-37
     - The clock pin's distances are not given.
     - Low
     - Section 11.6 now gives the places of clk and rst_n against gap D2 and
       the trunk's rise to the central channel.
     - Section 11.6, from the placed layout of run 56.
   * - DR-38
     - The reason for the 0.8 um offset above the 6.9 um grid is not given in
       section 11.
     - Low
     - Section 11.4 now gives the reason that the flow settings give: the
       global-routing cells along a pin edge lose little capacity to the macro.
     - Section 11.4.

2 Version 2
===========

The change that adds LOSSES (Trondheim-FSYNC specification, section 16) was
shaped by a change review of the request, whose findings are CR-1 to CR-4
below. A reviewer who had only the statement of work and the version 2
documents then tried to break the change and found FR2-1 to FR2-10. The
RTL and the documents were changed for each, and the table names the test
that covers it. Bench cases are those of the version 2 bench (eco/), named
by run.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - A count that software clears by a write loses a loss that arrives
       between its read and its write, most often when losses are frequent.
     - Medium
     - COUNT counts modulo 65,536 and is never cleared in operation. A write
       presets it for test, and a loss that meets the write is added one
       cycle later.
     - Run decfail: the wrap from a preset of 0xFFFF, and LOSSES writes
       whose first and second data-phase cycles, and the cycle after, meet a
       loss's arrival.
   * - CR-2
     - Settings shared by every level name the version 1 design file and
       its unread write-data bits, so a version 2 level that includes them
       compares with the version 1 RTL and bench.
     - Medium
     - fsync_version1.toml holds them for fsync and fsync_eco, whose merged
       settings were compared key by key and are unchanged. fsync_feco.toml
       names its own design file and unread inputs.
     - The sign-off runs of all three levels.
   * - CR-3
     - The own checks read only the frozen level's netlist, chain file, DEF
       and RTL, so new flops of the ECO, or unequal chains, pass unseen.
     - Medium
     - Each own check also runs on level fsync_feco, and new flops go to the
       shortest chains of their clock.
     - make targets feco-bench and feco-xcheck. The layout checks of
       fsync_feco are not yet written.
   * - CR-4
     - A second crossing for the loss can resolve one hclk cycle apart from
       the UNLOCK event, and a reset between them sets IRQ_STATUS.UNLOCK
       without counting, or counts without it.
     - Low
     - The cause travels with the UNLOCK event as a held bit, read through
       one arrival register (section 16.4).
     - The qualified crossing entry of fsync_feco.toml, and run resets:
       rst_n and hresetn inside the handshake of a loss, LOSSES and
       IRQ_STATUS read after each.
   * - FR2-1
     - rst_n falling inside the handshake of a loss clears the cause, or
       reaches the enables of the 16 count flops while they sample, so that
       the flag is set and the count is not, or the count is torn.
     - High
     - The cause flops have no reset and hold until the next launch. One
       register, unlock_arrival, takes the arrival for the flag and the
       count, so both follow one decision.
     - Run resets: rst_n before the request rises, at the synchronizer and
       after the arrival, with COUNT equal to the preset plus the flag after
       each. A torn count needs cell delays and is not shown by the bench
       (tb/README.rst, section 6.4).
   * - FR2-2
     - dec_fail meeting PROBE was counted by one rule and not by another.
     - Medium
     - Only START or STOP in the same cycle takes the cause. PROBE and a
       CTRL write of 0 have none.
     - Run decfail: PROBE and dec_fail reaching control in one cycle,
       counted, with PROBE served.
   * - FR2-3
     - A loss during hresetn or in its release window was not covered.
     - Medium
     - Section 16.2 and the interface give the outcome: the flag and COUNT
       both 0 or both 1.
     - Run resets: dec_fail while hresetn is low and in the first and third
       clk cycles after it rises.
   * - FR2-4
     - An hclk end of the UNLOCK link reset by hresetn alone would let an
       event land after rst_n fell, against section 9.3.
     - Medium
     - The link's ends are reset as in version 1. The flag is set one hclk
       cycle later than in version 1, which section 16.1 states.
     - Run decfail: rst_n in the handshake of a STOP-caused UNLOCK, flag at
       the expected edge or not at all, COUNT unchanged. The version 1
       reset checks still pass.
   * - FR2-5
     - Version 1 text that version 2 changes was not marked.
     - Medium
     - Sections 9.2, 9.3, 13.4, 14.2 and 14.3 say what differs in version 2.
     - Reading of the specification.
   * - FR2-6
     - The collisions could not be placed from the ports, and the rules
       were stated twice in different words.
     - Medium
     - The port outcomes stand once, in the interface. The bench measures
       the delays of dec_fail and of a command at the ports and aims each
       collision from them.
     - Run decfail: dec_fail with START and with STOP in one cycle, each
       checked against the UNLOCK edge aimed at.
   * - FR2-7
     - The functional ECO had no defined flow, proof or measure of its
       goals.
     - High
     - Section 16.9 gives the flow, the sign-off configuration with its
       [frozen] table and goals on sign-off's own figures, and the own
       checks.
     - The sign-off run of fsync_feco, not yet run.
   * - FR2-8
     - The new flops had no scan plan.
     - Medium
     - Every new flop is a scan flop, in the shortest chains of its clock
       (section 16.7).
     - The scan shift simulation and the scan check of fsync_feco, not yet
       run.
   * - FR2-9
     - Write-data bits 15:13 drive no net in the version 1 layout, so the
       ECO needs three capture flops and three new nets.
     - Low
     - Counted in the inventory of section 16.7.
     - Run ahb: LOSSES written and read back with bits 13 to 15 set.
   * - FR2-10
     - The difference of two reads has no bound on the time between them.
     - Low
     - Section 16.2 gives the shortest time between losses (about 160 us)
       and so reads at most 10 s apart, and a new base after hresetn.
     - Not tested. The bound follows from the acquisition times of
       sections 4.4, 6.6 and 7.4.
