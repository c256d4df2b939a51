==========================================================
 r15: make signoff of release 1.0.1 on a clean checkout (runs 85, 86)
==========================================================

1 Run
=====

``make signoff SIGNOFF_LEVELS=fsync_eco`` ran once on a fresh clone of
commit 1350cdb, with build/ a new, empty folder and the locked limits
copied beside it (``rsync -rl --exclude pending`` from the lock, which
changed no file). SIGNOFF_LEVELS chose release 1.0's two levels, fsync and
fsync_eco; fsync_feco, the version 2 level still in work, was left out.
The machine has 15 cores and 47.2 GiB (MemTotal) with no swap. During the
target's first 27 minutes, while it built fsync's layout and views, trial
layout sessions of the functional ECO's edit (each under 4 GiB at 4
threads, at most three at a time) and Python checks of under 2 GiB ran
beside it, and had ended before the first sign-off part started; from
then on nothing else ran on the machine but short reads of files and
logs. scripts/run_session.py ran the whole target as a
session of its own and sampled it every 10 s; each sign-off part ran in a
session of its own, sampled every 5 s, as make signoff starts them.

The target rebuilt fsync from the RTL to GDS and its hand-off views (26
minutes), ran the own checks and the three parts of fsync's sign-off, then
built the kit-update ECO, its checks and views, and ran the three parts of
fsync_eco's sign-off. It took 12,393 s (207 minutes) and exited 2 with
``make signoff: failed: check-routed``, the routed floorplan check's channel
density, which signoff/pending lists. Excerpts are in runs/r15_signoff.txt.

2 Parts
=======

=====  ==========  ==========  ==========  =============  =========================================
 Run    Level       Part (-j)   Time (s)    Peak (PSS)     Verdict
=====  ==========  ==========  ==========  =============  =========================================
 85     fsync       rtl (2)     1,979       40.4 GiB       PASS (7 of 7 items)
 85     fsync       mutants     1,317       27.5 GiB       OPEN: 25 of 30 over all modules, 18 of 20
                    (2)                                    control mutants, as listed
 85     fsync       rest (4)    1,603       20.4 GiB       27 passed; n/a: frozen, rebuilt, levels,
                                                           faults, record
 86     fsync_eco   rtl (2)     2,049       40.4 GiB       PASS (7 of 7 items)
 86     fsync_eco   mutants     1,263       27.6 GiB       OPEN: 25 of 30, 18 of 20, as listed
                    (2)
 86     fsync_eco   rest (4)    1,761       23.0 GiB       28 passed; n/a: rebuilt, levels, faults,
                                                           record
=====  ==========  ==========  ==========  =============  =========================================

The peak is the largest sum of the proportional set sizes of one part's
processes. In each rtl part it is the sign-off command's own process
alone. The target's own session, which holds make and the layout, ECO,
simulation and equivalence runs but not the sign-off parts, peaked at
3.1 GiB (a layout session). The lowest available memory of the machine
was 5.7 GiB, read by the sampler of fsync's rtl part, so at most 41.5 GiB
of the 47.2 GiB were in use at any time.

The sign-off parts took 9,972 s together (fsync 4,899 s, fsync_eco
5,073 s); builds and own checks took the other 2,421 s.

3 Against the README
====================

Each level's three parts together give the verdict of its whole run in
the README: for fsync, rtl and 27 other checks pass (28), mutants is open
as listed, and frozen, rebuilt, levels, faults and record are not
applicable; for fsync_eco, rtl and 28 others pass (29), mutants is open,
and rebuilt, levels, faults and record are not applicable. The record
check is not applicable because ``--record`` writes the figures instead of
comparing them; the runs/signoff.csv that it wrote in the clone equals the
committed file of release 1.0 (``git status`` shows no change), so every
recorded figure repeats: setup +0.190 and +0.088 ns, hold +0.090 and
+0.085 ns, power 282.51 and 285.75 mW, among them. The mutant survivors
are the same five over all modules and two control mutants as in
signoff/pending.

Of the own checks, the scan shift simulation, the equivalence check, the
four-state reset check and the ECO's banned-cell and macro checks passed,
each ECO check failed on its bad input, and the routed floorplan check
failed on channel density alone, as listed.

4 What stays open
=================

The whole sign-off run of either level still does not fit the machine
(signoff/pending, row signoff-memory); ``make signoff`` stands in for it
with the three parts, which run every check of the whole run. Mutants
stay open at both levels as listed.
