=====================================================
 r11  Kit-update ECO on the frozen database (run 71)
=====================================================

1 Cause
=======

The kit update bans the cells of the specification's section 13.5 and
raises the wire capacitance by 10 % on met1 to met3 and 6 % on met4. The
frozen database is run 70 (commit db395ae), signed off at the fsync level
but for the mutants. Synthesis and every repair already exclude the banned
cells, so the update's load is the capacitance.

2 Measure
=========

make eco (commit 1056c98, stages renamed in cf70dd2) wrote the update's
rules into build/eco/rules and timed the frozen database under them,
before any change (build/eco/measure.rpt, the flow's own extraction):

.. code-block:: text

   Frozen database, kit-update parasitics
   scene     setup WNS  setup TNS   hold WNS   hold TNS
   slow         -0.030     -0.065      0.396      0.000
   fast          2.137      0.000      0.108      0.000
   setup misses                    3
   hold misses                     0
   slew misses                     1
   load misses                     0

The frozen design's setup slack at the flow fell from +0.201 to -0.030 ns,
so the update costs the worst paths about 0.23 ns.

3 Repair
========

The repair stage ran the frozen flow's own repair on the routed design with
the update's rules, in 32 rounds over 16 minutes at four threads. Its own
extraction then read setup at +0.015 ns (it aims at 0.3 ns and stopped
short) and no miss of setup, hold, slew or load (build/eco/report.rpt). The
ECO's checks passed: no banned instance in the netlist, and the 15 macros in
their frozen places (make check-eco), and each check failed on its bad input
(make check-eco-faults).

4 Sign-off
==========

``signoff run signoff/fsync_eco.toml -j 4 --record`` on the ECO database
ended::

    SIGNOFF FAIL fsync_eco (not signed off): 26 passed; failed: slack,
    clocks, electrical; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (run 70, fsync)
     - ECO (run 71, fsync_eco)
   * - Setup slack, worst (ns)
     - +0.190
     - -0.068 (recovery), -0.039 (setup)
   * - Hold slack, worst (ns)
     - +0.090
     - +0.085
   * - Slew pins over the limit at ss
     - 0
     - 2 (decoder clock branch)
   * - Register clock slew at tt (ps)
     - 140.7
     - 150.3 (limit 150)
   * - Cells added / resized / moved
     - n/a
     - 1,723 / 880 / 788 (2.74 % added or resized, limit 8 %)
   * - Frozen logic, pins, pin order, outline
     - n/a
     - 0 changes each
   * - Power (mW), IR drop
     - 282.5, 0.39 %
     - 285.8, 0.40 %

The misses, each listed in signoff/pending:

* recovery at ss, -0.068 ns on 26 endpoints: the core reset's long net from
  u_reset_core to the decoder port registers on the east edge;
* setup at ss, -0.039 ns on 2 endpoints of a half-cycle SRAM read path;
* slew at ss on the decoder clock branch (0.534 ns at decoder_clock_leaf/A),
  whose two clkbuf_16 are held fixed and whose net the repair leaves alone;
* register clock slew at tt, 150.3 ps on one pin against 150 ps.

The flow's extraction read the ECO database clean, and sign-off's read it
up to 0.08 ns worse on the reset net, the gap that the repair stage's setup
margin is meant to cover but did not reach. The fixes not yet made are a
repeater on the decoder clock branch, a stronger driver for the one clock
leaf, and further rounds on the reset and read paths.

These fixes were made afterwards, with the repair's area price raised in
place of further rounds (runs 72 to 75, runs/r12_eco.rst).
