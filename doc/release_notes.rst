=====================================
 Trondheim-FSYNC release notes
=====================================

Release 1.0.1
=============

Release 1.0.1 is release 1.0's design with a ``make signoff`` that fits a
machine of 48 GiB with no swap. A whole run of the sign-off command does
not fit at any job count, because the command's own process holds its rtl
check's readings of the flat RTL (40.4 GiB with the rtl check alone), so
``make signoff`` runs each level's checks in three parts: the rtl check
alone, the mutants alone, and every other check, each in a session of its
own that ends whatever the run leaves behind (Trondheim-FSYNC run record
r13). ``make signoff SIGNOFF_LEVELS=fsync_eco`` builds and signs off
release 1.0's two levels alone.

That target ran once on a clean checkout of commit 1350cdb (runs 85 and 86
of the run table, run record r15). It took 207 minutes, no sign-off part
took more than 40.4 GiB, and each level's three parts gave the verdicts
of release 1.0's whole runs, with every recorded figure unchanged:

    fsync:     rtl PASS; mutants OPEN (25 of 30, 18 of 20, as listed);
               27 more passed; not applicable: frozen, rebuilt, levels,
               faults, record

    fsync_eco: rtl PASS; mutants OPEN (as fsync); 28 more passed; not
               applicable: rebuilt, levels, faults, record

Neither level is signed off. Still open: the whole sign-off run, which
does not fit the machine (row signoff-memory of signoff/pending, a
'tool:' row), the mutants at both levels, and the routed floorplan
check's channel density, as in release 1.0.

Release 1.0
===========

Content
-------

Release 1.0 is the code of commit fe49eb5. It holds the RTL at
CANDIDATES = 12, the testbench, the constraints of modes func and shift,
the layout flow of the frozen level fsync, the kit-update ECO on it (level
fsync_eco), the sign-off configurations of both levels and the project's
own checks. The databases, hand-off views and logs are built by make and
not committed: ``make handoff`` and ``make eco-handoff`` write the GDS, LEF
abstract, Liberty at the slow and fast corners, netlist, SPEF at each
corner and SDC of each level, as the Trondheim-FSYNC integration notes,
section 8, list them.

Verdicts
--------

``make signoff`` on a clean checkout of fe49eb5 (runs 74 and 75 of the
run table) rebuilt both levels in 115 minutes and ended::

    SIGNOFF OPEN fsync (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

    SIGNOFF OPEN fsync_eco (not signed off): 29 passed; open: mutants;
    not applicable: rebuilt, levels, faults, record

Of the own checks in the same target, the scan shift simulation, the
four-state reset check, the equivalence check and the ECO's banned-cell
and macro checks passed, and each ECO check failed on its bad input; the
routed floorplan check failed on channel density alone, as listed in
signoff/pending, so the target exits 1 (make signoff: failed:
check-routed).

Neither level is signed off. The sign-off command's release bar
(``--release``), which admits no open item, was not run, since mutants are
open at both levels.

Figures of the release run
--------------------------

============================== ==================== ====================
Figure                         fsync (run 74)       fsync_eco (run 75)
============================== ==================== ====================
Setup slack, worst, sign-off   +0.190 ns            +0.088 ns
Hold slack, worst, sign-off    +0.090 ns            +0.085 ns
Register clock slew, tt        140.7 ps             137.4 ps
Slew and load misses           0                    0
Static IR drop, worst rail     0.39 %               0.40 %
Power, tt, workload test       282.5 mW             285.7 mW
Cells added or resized         n/a                  3.17 %
Die                            6.874 mm2, 1.40:1    as frozen
============================== ==================== ====================

Known misses
------------

* **Mutants, both levels.** 25 of 30 mutants over all modules are caught,
  against 26, and 18 of 20 control mutants, against 14. Three attempts at
  a stronger bench failed; each of the four distinct survivors, put by
  hand into a copy of the RTL, passed every bench run, and none can reach a
  port under the inputs that the specification allows.
* **Channel density at the first global placement** (own floorplan check,
  placed and routed): the free slot reads 62.4 % and four column-gap boxes
  60.0 to 71.3 %, against 60 %. The placer raises its own density target
  where cells swell for routing, and holding it down overflowed the global
  route in every trial.
* **Global-route overflow after its repair:** 144 tracks, which the
  detailed router clears (0 router violations).
* **Design review:** DR-24 and DR-25 are closed in part, and DR-31 is open.
* **Extraction gap.** The flow's extraction reads the main clock tree's
  long nets 11 to 22 % lighter than sign-off's, so the flow's slack is no
  forecast of sign-off's on paths from the main tree to the decoder branch
  or to an SRAM read at the half cycle; sign-off's figures are the ones
  that count.
* **Frozen SRAM clock leaves.** The frozen flow strengthens the clock
  leaves at SRAM clock pins only in the clkbuf family, so the frozen
  database keeps 14 such leaves of buf_2 to buf_6, inv_1 and inv_2; the ECO
  strengthens them, and the frozen level meets its clock slew limit with
  them (140.7 ps against 150 ps).

Known defects
-------------

The defects below were found after the release, in the RTL of version 1,
which both levels build. They are mended in version 2 (level fsync_feco)
and stay in release 1.0 and 1.0.1 as released.

1. **STATUS.PASS at the start of a sweep.** A status copy taken in the
   first two clk cycles of a sweep shows STATE = SWEEP with the pass of the
   previous sweep, where the Trondheim-FSYNC interface, section 6.2, gives
   PASS_FIRST.
2. **Decisions split by a reset of the other domain.** Registers of one
   reset domain take decisions through logic from flops that the other
   reset clears at any point of a cycle. The project's reset crossing
   check (make feco-check-resets, on version 2) fails on version 1's RTL
   for these:

   * hresetn falling as a command arrives can reach some of control's
     registers and not others, and leave the engine in CAPTURE or LOAD
     waiting for a unit that was never started;
   * rst_n falling just before the edge that ends D1 of a write can split
     the slave's verdict into a one-cycle ERROR response, or an OKAY whose
     register is not written;
   * a reset that clears an event link's acknowledge before its request
     can raise a false arrival and set an IRQ_STATUS bit that software had
     cleared.

   None of these can be seen in a simulation without delays.

Changes at the chip between the levels
--------------------------------------

The ECO keeps the outline, pins, pin order, macros and logic. Its decoder
clock branch has a third buffer, so the east flops are clocked about
0.24 ns later at the slow corner than in the frozen design; the decoder
ports still meet their budget (Trondheim-FSYNC integration notes,
section 9).
