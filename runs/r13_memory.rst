==========================================================
 r13: memory of the sign-off runs (runs 76 to 80)
==========================================================

1 Cause
=======

A ``make signoff`` of release 1.0 on a clean checkout, on a machine of
48 GiB with no swap and nothing else running, ended the whole sign-off run
of level fsync by the out-of-memory killer after its exceptions check.
Its tools outlived it and ran beside the next level's run. The release run
of runs 74 and 75 had passed on the same machine kind, so the fit depended
on which checks happened to run side by side.

Every run below read the layout of run 74 (the release build of commit
fe49eb5) with the sign-off configuration of level fsync, and was sampled
by scripts/run_session.py: the proportional set size (PSS) of every
process of the run's session, every 5 s, labelled by the sign-off check
whose folder it works in. Beside them only simulations and layout
sessions of under 4 GiB ran on the machine.

2 Runs
======

The runs and their peaks are listed below.

=====  =======================  ====  ==========  =============  ======================================
 Run    Checks                   -j    Time        Peak (PSS)     At the peak
=====  =======================  ====  ==========  =============  ======================================
 76     whole run                4     killed at   46.5 GiB       rtl's Yosys 25.5 GiB (read_slang),
                                       1,193 s                    the command itself 16.0, lvs 3.5,
                                                                  drc 1.6; the killer took rtl's Yosys
 77     whole run                2     killed at   45.4 GiB       the command itself 42.3 GiB, drc 3.2;
                                       2,087 s                    the killer took the command
 78     rtl alone                2     1,965 s     40.4 GiB       the command itself 40.4 GiB; PASS
 79     every check but rtl      4     1,601 s     19.9 GiB       the command 7.5 GiB, routing 6.9, lvs
        and mutants                                               3.5, drc 2.0; 28 passed
 80     mutants alone            2     1,365 s     27.6 GiB       two mutant proofs of 13.6 and 13.5
                                                                  GiB, the command 0.5 GiB; open as
                                                                  listed
=====  =======================  ====  ==========  =============  ======================================

Run 77 shows the cause. Its peaks, in time order, were 40.7 GiB at 592 s
(the command 15.6 GiB and two mutant proofs of 12.8 and 12.2 GiB), 43.5 GiB
at 1,417 s (rtl's read_slang Yosys 25.8 GiB beside the command's 15.9) and
45.4 GiB at 2,087 s, when the command's own process had loaded the rtl
check's readings of the flat RTL and reached 42.3 GiB. Run 78 gives the
rtl check alone: its two Yosys readings of the RTL ran side by side to 14
and 10 GiB, and the command's own process then held them as netlists, 40.4
GiB at its peak, with nothing else running. In a whole run the other
checks leave another 7 to 16 GiB in that process, so the whole run needs
more than the machine's 47 GiB at any job count. The job count only sets
what runs beside it.

MALLOC_ARENA_MAX = 2 was tried on two short runs (placement with macros,
and equiv) against the default, to see whether the command's threads left
memory in separate arenas. Neither run grew the command past 0.4 GiB, so
the trial showed nothing, and the setting is not used.

3 Fix
=====

The whole run stays open with a 'tool:' row in signoff/pending
(signoff-memory). ``make signoff`` runs each level's checks in three parts,
one after the other, each in a session of its own: the rtl check alone at
-j 2, the mutants alone at -j 2, and every other check at -j 4, which
writes the figures (--record). Together the three parts run every check
of the whole run, each with a PARTIAL verdict. SIGNOFF_WHOLE=1 gives the
whole runs on a machine with more memory.

scripts/run_session.py runs each part as the leader of a new session. The
sign-off command puts each tool that it starts into a process group of its
own inside that session, so the script ends every process of the session
that is still there when the command ends, however it ended. Run 77 showed
it: the killer took the command, and the script ended the drc tool that
was left (one process).

4 Not done
==========

``make signoff`` in three parts has not yet been run from a clean
checkout, so the time of the whole target and its peak are not known; the
parts were each run once on level fsync, and level fsync_eco, which has the
same checks on a layout of the same size, was not run in parts.
