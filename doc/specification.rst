=============================
Trondheim-FSYNC specification
=============================

1 Design
========

Trondheim-FSYNC finds the codeword boundaries in a continuous stream of
soft bits from a satellite downlink demodulator. The link sends LDPC
codewords back to back with no attached sync marker, so the boundaries are
found from the parity checks of the code alone. The block stands between the
demodulator, on the west edge, and the decoder, on the east edge. It passes
the stream through to the decoder and, once locked, flags the first bit of
every codeword.

Acquisition has three steps. The block takes a snapshot of two codewords of
4-bit LLRs. It scores every candidate offset by a soft syndrome, K offsets at
a time, over one to four snapshots, and keeps the best. It then decodes one
aligned codeword at the best offset by layered normalized min-sum and locks
when the syndrome clears and the codeword edges agree with the stream. A
decoder failure or a software command restarts acquisition.

The block is one flat level on sky130hd. The main clock clk runs at 100 MHz
and the AHB-Lite register slave runs on the asynchronous fabric clock hclk at
50 MHz. The parameter CANDIDATES (K) is the number of offsets scored in one
pass. It may lie between 4 and 24, and the sweep time scales as 1/K. It is
set to come nearest 80,000 placed cells, and the block is built with K = 12.
The first placement at K = 16 held 84,951 cells without taps and macros, and
the placement at K = 12 holds 78,449, beside 26,447 taps and the 15 macros.

The block contains the units below, one module or more each. The cell counts
are those of the synthesized netlist at K = 12 (RTL of commit 1ba111b), at the
slow corner and without the macros, as `make synth` prints them by instance;
the top level counts its own cells, the two clock gates and the reset
synchronizers.

================== =================== ================================================== =======
Unit               Module              Function                                           Cells
================== =================== ================================================== =======
Capture            fsync_capture       Input registers, position counter, snapshot            932
                                       writes, confirmation load, pass-through to the
                                       decoder with realignment and start flag
Sweep scheduler    fsync_sweep         Pass, group and term counters, offset table, run     4,473
                                       and head-fill addresses, wrap masks
Window             fsync_window        Four banks, read registers, run alignment, head     17,613
                                       buffer, posterior read and write paths
Check-node array   fsync_check_array   32 x K lanes, wrap select, group adder tree,        13,232
                                       pass accumulators
Score accumulator  fsync_score         Score read-modify-write, best offset, probe          4,316
Confirmation       fsync_confirm       Layered normalized min-sum, message banks,         21,784
                                       syndrome, edge check
Control            fsync_control       Acquisition state machine, lock, restart              449
Register slave     fsync_regs          AHB-Lite slave, registers, interrupt, crossings        843
Top level          fsync               Reset synchronizers, port buffers, glue                378
================== =================== ================================================== =======

The units sum to 64,020 cells, 17,340 of them registers. The first synthesis,
at K = 16, came to 70,193 cells and 18,443 registers, before K = 12 was
chosen; its unit counts were not kept. The window holds more than its share
because the head buffer alone is 16 x (30 + 2K) x 4 flops (3,968 at K = 16
and 3,456 at K = 12), each with a write and shift multiplexer. Synthesis uses no cell that the kit
update bans (section 13.5).

Every kit cell that the RTL names stands behind a wrapper: fsync_sram (the
SRAM macro), fsync_clock_gate (sky130_fd_sc_hd__sdlclkp), fsync_sync
(two-flop synchronizer) and fsync_reset_sync. The top module is fsync.

The main figures of the block are listed below.

=========================================== =================================
Figure                                      Value
=========================================== =================================
Main clock (clk)                            100 MHz
Fabric clock (hclk)                         50 MHz, asynchronous to clk
Input rate                                  Up to 4 LLRs of 6 bits per clk cycle
Offsets scored per pass (CANDIDATES, K)     12
Check-node lanes                            32 x K, 384
Pass length                                 1,024 clk cycles
Passes in a full sweep                      ceil(8,176 / K), 682
Full sweep of one snapshot                  7.0 ms
Snapshots per acquisition                   1 to 4
Confirmation iterations                     1 to 8 per try
Confirmation tries                          1 to 15
SRAM macros                                 15 of 512 x 32 bits
Die                                         3,100.86 x 2,216.80 um
=========================================== =================================

These figures hold for both versions of the block. Version 1 is the
released design, and version 2 adds a count of the lock losses that the
decoder causes (section 16).

2 Code
======

2.1 Parity-check matrix
-----------------------

The code is quasi-cyclic. Its parity-check matrix is a 2 x 16 array of
511 x 511 circulants of weight two, which gives codewords of n = 8,176 bits
and 1,022 checks of 32 bits each. Codeword bit 511b + j belongs to block
column b (b = 0..15, j = 0..510). Check i (i = 0..510) of block row r
(r = 0, 1) is the XOR of the bits 511b + ((p[r][b][e] + i) mod 511) over the
16 block columns and the two offsets e = 0, 1. The matrix has rank 1,020,
so a codeword carries 7,156 information bits (rate 0.875).

An LLR v > 0 stands for bit 0 and v < 0 for bit 1. An LLR of 0 counts as
sign 0.

2.2 Offset table
----------------

The offset table p[r][b][e] is fixed, as listed below.

======= ========== ========== ========== ==========
Column  p[0][b][0] p[0][b][1] p[1][b][0] p[1][b][1]
======= ========== ========== ========== ==========
0       60         349        163        457
1       331        415        440        75
2       458        297        307        112
3       215        29         401        202
4       225        258        122        468
5       41         220        56         506
6       50         87         230        168
7       456        228        350        218
8       160        395        107        267
9       192        486        381        228
10      366        45         295        339
11      236        314        216        452
12      444        182        59         350
13      318        79         219        323
14      453        294        62         452
15      357        290        245        482
======= ========== ========== ========== ==========

Every bit lies in exactly four checks, two in each block row. The table has
two properties that the design relies on, and the reference model asserts
both:

* No two checks share more than one bit, so the code has no 4-cycles.
* For every (r, b), (p[r][b][1] - p[r][b][0]) mod 511 lies between 32 and
  479 (between 33 and 450 in this table). No two checks of one group of 32
  consecutive checks therefore share a bit, and confirmation needs no
  forwarding inside a group.

3 Input stream and snapshot
===========================

3.1 Stream positions
--------------------

Each valid beat on dmd_llr carries four 6-bit two's-complement LLRs, the
earliest in bits 5:0. The position counter counts valid beats modulo 2,044
from reset, and beat 0 is the first beat sampled at the third rising clk
edge after rst_n rises or later (section 9.3). Lane i of
beat n has stream position 4n + i modulo 8,176. A candidate offset t
(0 <= t < 8,176) means that a codeword starts at stream position t.

3.2 Snapshot
------------

The snapshot LLR keeps 4 bits: q4 = clamp(v >>> 1, -7, +7), with an
arithmetic shift that rounds toward minus infinity. Its sign is bit 3 and its
magnitude is 0 to 7.

A snapshot holds two codewords, 16,352 LLRs at snapshot positions
x = 0..16,351. It is taken from the first beat with counter 0 after the
capture starts, for 4,088 consecutive valid beats. Snapshot word w
(0..2,043) holds LLRs 8w to 8w + 7, LLR 8w + i in bits 4i + 3 to 4i, and is
written on port 0 of window bank w mod 4 at address w div 4. Because every
snapshot starts at counter 0, snapshot position x is stream position x
modulo 8,176, and the scores of all snapshots refer to one codeword phase.

During confirmation the window holds one codeword of 8-bit posteriors.
Posterior j (0..8,175) is byte j mod 4 of word w = j div 4, which is stored
in bank w mod 4 at address w div 4.

4 Sweep
=======

4.1 Pass schedule
-----------------

Pass m scores the K offsets t0 to t0 + K - 1, with t0 = K m, for m from
PASS_FIRST to PASS_LAST. PASS_LAST must be below NPASS = ceil(8,176 / K),
which is 682 at K = 12. The pass fields are 10 bits wide and name passes 0
to 1,023, so every pass of a full sweep can be named only for K of 8 and
above (NPASS is 1,022 at K = 8 and 1,168 at K = 7). A pass visits 32 groups
G = 0..31, where block row r = G div 16 and group g = G mod 16 holds checks
32g to 32g + 31 of that row. Group 15 holds only 31 checks, and its lane c =
31 is disabled. Within a group the pass visits 32 terms j = 0..31, with
block column b = j div 2 and offset e = j mod 2, one term a cycle. A pass
therefore takes exactly 1,024 cycles, and the passes of one sweep follow
back to back.

For term (r, g, b, e) the schedule forms

* s = (p[r][b][e] + 32g) mod 511, the first check's position in the
  circulant,
* w = 511 - s, the number of check lanes before the term wraps,
* a = t0 + 511b + s, the start of the run.

The run is the 31 + K snapshot LLRs (43 at K = 12) at positions a to
a + 30 + K. The array has 32 x K lanes. Lane
(c, k) of the array, for check lane c = 0..31 and candidate k = 0..K-1, takes
run element c + k when c < w. Otherwise the term has wrapped around its
circulant, and the lane takes snapshot position t0 + 511b + c - w + k, at the
head of block column b, from the head buffer (section 4.3). Wrapping depends
on the table alone. It occurs in 63 of the 1,024 (group, term) pairs of every
pass, the same ones in every pass.

Each lane keeps the parity of the signs it has seen and their smallest
magnitude. Term 0 sets both and terms 1 to 31 update them. At the end of the
group the lane gives +min for even parity and -min for odd parity. The group
sum of candidate k is the sum over its enabled lanes, and the pass sum is the
sum of its 32 group sums. A pass sum lies between -7,154 and +7,154
(1,022 checks of magnitude 7 at most) and is held as a 14-bit signed value.

4.2 Run reads
-------------

The run of term (r, g, b, e) occupies the snapshot words W0 = floor(a / 8)
to W0 + n - 1, where n = ceil(((a mod 8) + 31 + K) / 8). Word W0 + i is read
from bank (W0 + i) mod 4 at address ((W0 + i) div 4) mod 512, on port 0 for
i = 0..3 and on port 1 for i = 4..7. The window thus offers eight word reads
a cycle, and port 1 of the banks (W0 + i) mod 4 for i = n..7 is free in that
cycle. The words needed for each start alignment a mod 8 are listed below.

===== ============================ =====================================
K     Words n for a mod 8 = 0 to 7 Free port-1 reads a cycle
===== ============================ =====================================
12    6, 6, 6, 6, 6, 6, 7, 7       2 for six alignments, 1 for two
16    6, 6, 7, 7, 7, 7, 7, 7       2 for two alignments, 1 for six
18    7 for every alignment        1
24    7, 7, 8, 8, 8, 8, 8, 8       1 for two alignments, none for six
===== ============================ =====================================

4.3 Head buffer
---------------

The head buffer holds, for each block column b, H = 30 + 2K slots (54 at
K = 12). Slot i holds snapshot position hb + i, with hb = t0 + 511b for the
current pass. The current pass uses slots 0 to 29 + K and the next pass
slots K to 29 + 2K, so both are covered. The buffer works in three ways:

Preload
    Before the first pass of every sweep all H slots of all 16 columns are
    loaded, in exactly 2 cycles per column (32 cycles). Column b reads
    the words that cover its H slots in cycles 2b and 2b + 1, up to eight
    in the first cycle on both ports and the rest on port 0 in the second.
    A column needs at most 3 words from one bank for K up to 24.

Shift
    At the end of every pass each column shifts down by K (slot i takes slot
    i + K) and hb advances by K. Slots 30 + K to 29 + 2K are then empty.

Fill
    During a pass the fill engine loads the empty slots. The words
    floor((hb + 30 + K) / 8) to floor((hb + 29 + 2K) / 8) of every column,
    in column order and ascending within a column, form the pending list. In
    each cycle the first pending word whose bank has a free port 1 is read
    on that port, and its LLRs that fall in the empty slots are written when
    the data return. At most one fill read is issued a cycle.

Every fill of a pass must have returned by the end of that pass, since only
the next pass uses it. Fills are issued in the cycle of the term slot that
leaves their port free, and none during the preload. A late fill stops the
term stream at the pass boundary, with every port 1 free for fills, until
the pending list is empty and the last fill has been written. That pass then
takes more than 1,024 cycles, and PASS_CYCLES shows it.

The reference model runs the fill engine over every pass of a full sweep, each
with its full pending list, which covers every pass range start. It finds no
late fill for any K from 4 to 24. Its figures for a few values of K, the
chosen K = 12 among them, are listed below. The slack is the number of pass
cycles left after the last fill read is issued, and the window's read latency
of 3 cycles must fit in it.

===== ============= ================ ================ ===============
K     Fill reads    Cycles with a    Free port-1      Least slack
      per pass,     free port 1,     reads per pass,  (cycles)
      most          fewest           fewest
===== ============= ================ ================ ===============
4     22            1,024            2,773            1,000
8     30            1,024            2,283            989
12    38            1,024            1,749            978
16    46            1,024            1,259            967
18    50            1,024            1,024            953
20    54            725              725              935
24    62            235              235              371
===== ============= ================ ================ ===============

4.4 Sweep time
--------------

A sweep starts in cycle S, its first cycle in SWEEP, which begins 2 clk
cycles after the edge that samples the last beat of the snapshot at the
west pins. It presents its preload reads in cycles S + 8 to S + 39, and term
c of pass m in cycle S + 40 + 1,024 (m - PASS_FIRST) + c when no fill is
late. A sweep of P passes thus presents its last term in cycle
S + 39 + 1,024 P, and it ends when the score update of its last pass is done
(section 5.2). A full sweep at K = 12 has 682 passes and takes about 698,440
cycles (7.0 ms). PASS_CYCLES reports the longest pass (Trondheim-FSYNC
interface, section 5.2), and the testbench reports it as the figure
pass_cycles, whose goal is 1,024.

5 Scores
========

5.1 Score words
---------------

Each offset has one signed 16-bit score. Score word a (0..510) holds the 16
scores of offsets 16a to 16a + 15. Offset t is in slot q = t mod 16 of word
t div 16, in score bank q div 2 (all 8 banks at address a), in bits 15:0 for
even q and 31:16 for odd q. The read-modify-write uses port 0 only, with the
byte mask set to the slots of the pass. The software probe also reads on
port 0, between sequences, and port 1 of the score banks is unused.

5.2 Accumulation
----------------

The pass sums leave the array one sum a cycle, with an index and a valid,
for a buffer of K + 15 sums of 14 bits beside the score banks, indexed by
the slot of each offset in the pass's score words. For a pass whose last
term is presented in cycle T, the sum of candidate k arrives in cycle
T + 16 + k. Twelve parallel sums would need about 180 more tracks through
one column gap between macros, whose busiest gaps already carry 300 nets or
more (section 11.3).

A pass then reads and writes every score word that its valid offsets touch,
once each, in the order read, register, add, write. These are the words
floor(t0 / 16) to floor((t0 + K - 1) / 16), up to three for K above 17, and
the byte mask keeps the sums of the other passes. At K = 12, t0 mod 16 is 0,
12, 8 and 4 in turn, so passes m with m mod 4 = 1 or 2 straddle two words and
the others touch one. A word takes 2 cycles in the first snapshot, which
writes without reading, 5 in a later snapshot, and 21 in the last snapshot,
which also scans the word for the best offset. The update of a pass ends 36 to
about 110 cycles after its last term, well before the sums of the next pass
arrive, so no address is read while its write is pending.

Every snapshot after the first writes sat16(score + pass sum), which
saturates at -32,768 and +32,767. Offsets of 8,176 and above, which the last
pass reaches when K does not divide 8,176, are neither written nor compared.
At K = 12 the last pass (m = 681, t0 = 8,172) holds the offsets 8,176 to
8,183 of this kind.

5.3 Number of snapshots
-----------------------

SNAPSHOTS lies between 1 and 4, so that a score never clips. The score of one
offset gains at most 7,154 a snapshot, and 4 x 7,154 = 28,616 stays below
32,767, while five snapshots of a clean full-scale stream would reach 35,770.
Saturation is only a guard. Clipping must be avoided because on a clean
stream the offsets t - 1 and t + 1 score within about 6% of the true offset
t. A shift by one leaves only the 16 edge bits of the block columns wrong,
so only the 64 checks on them can fail. Once both sums clip, the tie rule of
section 5.4 picks t - 1.

5.4 Best offset
---------------

As the last snapshot's sweep starts, best_offset and best_score are
restarted at the values that the Trondheim-FSYNC interface, section 6.2,
gives for BEST. During that sweep each new score of a valid offset, taken in
increasing offset order, replaces the best when it is strictly greater. A
tie therefore goes to the lower offset.

5.5 Score probe
---------------

Software can read the score of any offset in every state. The probe reads on
port 0 of the score banks while the read-modify-write sequence is idle, so it
never meets a score read or write. The score unit returns the score 4 clk
cycles after the request when the sequence is idle, else 4 cycles after the
sequence ends, which is at most 64 cycles after it starts. One probe is
served at a time, and a new request before the result replaces the pending
one. During a sweep the value is the score before or after the current pass
(order free).

6 Confirmation
==============

6.1 Load
--------

The load starts at the first beat whose lane 0 is stream position t, the
best offset, after LOAD is entered. The capture unit sets the realignment
a = t mod 4 (section 8.1) and writes the 2,044 realigned beats as posterior
words, P[j] being the sign-extended 6-bit LLR at stream position t + j. It
keeps at the same time the received signs of the head bits 511b and the tail
bits 511b + 510 of the 16 block columns, for the edge check.

6.2 Check messages
------------------

Each check (r, i) has one message of 47 bits:

* signs, 32 bits, bit j holding the sign of Q of term j,
* idx, 5 bits, the term of the smallest magnitude,
* min1 and min2, 5 bits each, the smallest and second smallest magnitudes.

Two checks share one 96-bit word over the three message banks, at address
256r + (i div 2). Check i mod 2 = 0 lies in bits 47:0 and check i mod 2 = 1
in bits 95:48. Within a check, signs are bits 31:0, idx 36:32, min1 41:37,
min2 46:42, and bit 47 is spare. Bank k holds bits 32k + 31 to 32k of the
word.

The message value of check M for term j is R(M, j) = sgn x mag, with
mag = (3 x (j = M.idx ? M.min2 : M.min1)) >> 2, a normalization by 0.75.
The sign is negative when the XOR of all 32 M.signs, XORed with M.signs[j],
is 1. In the first iteration of every try R_old is 0 for every term. Stale
or power-up message contents are therefore never read, and a retry is not
biased by the messages of an earlier codeword.

6.3 Iteration
-------------

One iteration visits the 32 groups in the order of the sweep, with the same
terms, check lanes c and positions. Check lane c of term (b, e) is check
i = 32g + c and reads posterior 511b + ((s + c) mod 511). Each group has two
phases:

Read phase
    For terms j = 0..31, Q = sat8(P - R_old), sign_q = (Q < 0) and
    mag_q = min(abs(Q), 31). signs[j] takes sign_q. Starting from min1 = min2 =
    31 and idx = 0, mag_q < min1 gives (min2, min1, idx) = (min1, mag_q, j),
    and otherwise mag_q < min2 gives min2 = mag_q. The syndrome bit of the
    check is the XOR of (P < 0) over its 32 terms.

Write phase
    For terms j = 0..31, P is read again, Q = sat8(P - R_old) and P is
    written back as sat8(Q + R(M_new, j)). The new message M_new is written
    to the message banks.

An iteration after whose read phases every enabled check has a clear
syndrome bit ends the try with success. The groups run strictly one after
the other, so group G + 1 reads the posteriors that group G has written. It
reads them at least 125 cycles after the write, and no two checks of one
group share a bit (section 2.2), so no posterior is forwarded.

6.4 Final syndrome pass
-----------------------

The syndrome of an iteration is formed from the posteriors as they enter it,
so the result of the last iteration would never be judged. When
CONFIRM_ITERATIONS iterations have run without a clear syndrome, one
read-only pass of the read phases follows and forms the final syndrome. The
try succeeds if it is clear and fails otherwise. ITERATIONS in STATUS gives
the number of full iterations of the last try.

6.5 Edge check
--------------

An offset one LLR away from the true one can also decode. The stream read one
LLR late is the codeword with every block column shifted cyclically by one,
which is itself a codeword, except for the 16 tail bits, which come from the
head of the next column. Those are at most 16 errors, and min-sum corrects
them. The early case is the same with the 16 head bits. The edge check
compares the decoded signs of the edge bits with the received signs kept at
the load:

* dh is the number of columns b whose decoded sign of P[511b] differs from
  the received head sign, and dt the same for P[511b + 510] and the tail
  signs.
* dh >= 4 with dt < 4 means one LLR early, and the offset becomes t + 1
  modulo 8,176.
* dt >= 4 with dh < 4 means one LLR late, and the offset becomes t - 1
  modulo 8,176.
* dh >= 4 with dt >= 4 is a failed try.
* Otherwise the block locks at t.

After a correction a new confirmation follows, with a load at the next
codeword and fresh tries. One correction is allowed per acquisition, and a
second counts as a failed try. STATUS.EDGE counts the corrections.

The number of differing edge bits at a one-LLR late error equals the number
of columns whose first bit differs from the first bit of the next column,
and at an early error the same holds for the last bits. A stream in which
fewer than four of these 16 pairs differ cannot be told from its shifted
copy by this check. For random data that happens in 697 of 65,536 codewords
(about 1.1%). When all 16 pairs agree, the stream read one LLR off is itself
a codeword, and no check based on the code can tell the two offsets apart.

6.6 Cycle counts
----------------

A group of an iteration takes GROUP_CYCLES = 272 cycles: 32 term slots of 4
cycles in the read phase, 32 more in the write phase and 16 cycles of
overhead. The old messages of the group's 16 message words are read on both
ports of the message banks in its first 8 cycles, except in the first
iteration of a try, and the 16 new words are written on port 0 in cycles 144
to 159. Term reads use port 1 of the window alone. A term needs at most 10
words, at most 4 of them in one bank, and reads one word per bank and cycle
over the 4 cycles of its slot. The posterior writes use port 0 with the byte
mask, 13 cycles after the term's reads, so they never meet a port-1 read of
the same address in one cycle.

An iteration takes 32 x 272 = 8,704 cycles. A group of the final syndrome
pass takes FINAL_GROUP_CYCLES = 128 cycles, and the syndrome of the pass is
known 16 cycles after its last group, 4,112 cycles in all. The edge check
takes EDGE_CYCLES = 31 cycles: 8 cycles for the last writes to land, 16
cycles of reads (the head of a column on port 0, its tail on port 1) and
the verdict.

A try starts in cycle C, its first cycle in CONFIRM, which begins 3 clk
cycles after the edge that samples the last beat of the load at the west
pins. A try with n full iterations ends in cycle C + N, edge check included,
as listed below, and control leaves CONFIRM at the end of that cycle.

=============================================== ==================================
Outcome                                         N
=============================================== ==================================
Success after iteration n                       1 + 8,704 n + 31
Success in the final syndrome pass              1 + 8,704 n + 4,112 + 31
Failure in the final syndrome pass              1 + 8,704 n + 4,112
=============================================== ==================================

The longest try, eight iterations followed by a clear final pass, takes
73,776 cycles (738 us).

7 Acquisition and control
=========================

7.1 States
----------

The control unit has the states below, as read in STATUS.STATE.

===== ========= =================================================================
Code  State     Activity
===== ========= =================================================================
0     IDLE      No acquisition. The decoder stream passes with dec_start low.
1     CAPTURE   Waits for counter 0, then writes one snapshot.
2     SWEEP     Preload, passes PASS_FIRST to PASS_LAST, score updates.
3     LOAD      Waits for the best offset, then loads one codeword.
4     CONFIRM   Iterations, final syndrome pass and edge check.
5     LOCKED    dec_start marks codeword starts.
===== ========= =================================================================

7.2 Normal operation
--------------------

A START command takes the configuration and begins at snapshot 0. For each
of the SNAPSHOTS snapshots the block passes through CAPTURE and SWEEP. It
then enters LOAD at best_offset and CONFIRM. A successful try leads to
LOCKED and raises the LOCK event. A failed try increments the tries used. If
fewer than CONFIRM_TRIES tries have been used, LOAD follows again at the same
offset and takes the next codeword. Otherwise the ACQ_FAIL event is raised
and acquisition restarts at snapshot 0 with new scores. A successful try
whose edge check finds the offset one LLR off leads back to LOAD at the
corrected offset, with the tries used set to 0 (section 6.5).

The check array runs behind a clock gate that is open only in SWEEP, and the
confirmation unit behind one that is open only in LOAD and CONFIRM.

7.3 Commands and decoder failure
--------------------------------

A START command is accepted in every state. It drops lock, with an UNLOCK
event if the block was locked, takes the new configuration and starts
acquisition at snapshot 0. A STOP command returns the block to IDLE from
every state, with an UNLOCK event if it was locked.

dec_fail is a one-cycle strobe, registered at the east pins. In LOCKED it
drops lock, raises UNLOCK and restarts acquisition at snapshot 0. In every
other state it is ignored. A dec_fail and a START that reach the control
unit in the same cycle give one restart, with the new configuration, and one
UNLOCK event if the block was locked. A dec_fail and a STOP in the same
cycle give IDLE, with one UNLOCK event if the block was locked.

7.4 Acquisition time
--------------------

At one beat per cycle, a snapshot takes up to 2,043 cycles of waiting for
counter 0 and 4,088 cycles of writing, and a load up to 2,043 cycles of
waiting for the offset and 2,044 cycles of writing. The sweep takes the time
of section 4.4 and a try that of section 6.6. At K = 12 a full sweep of one
snapshot followed by a try that succeeds after three iterations thus takes at
most about 6,131 + 698,440 + 4,087 + 26,144 = 734,802 cycles, or 7.3 ms. Gaps
in dmd_valid lengthen the capture and the load by the missing beats.

8 Decoder port
==============

8.1 Pass-through
----------------

The capture unit registers dmd_valid and dmd_llr at the west pins. A
realignment register loads the previous beat on every valid beat and never
on an invalid cycle, so gaps in the input never mix stale lanes into a beat.
With alignment a (0..3), the output beat for input beat n + 1 carries the
previous beat's lanes a to 3 in lanes 0 to 3 - a and the current beat's
lanes 0 to a - 1 in lanes 4 - a to 3. The alignment is a = t mod 4 from the
start of LOAD, and it stays during LOCKED. It is 0 after reset and keeps its
value in the other states. When it changes, up to three LLRs are skipped or
repeated. LLRs before the first dec_start have no codeword meaning.

The pass-through has four register stages, listed below.

====== ================================= ==================================================
Edge   Register                          Content
====== ================================= ==================================================
E      Input register (west pins)        dmd_valid and dmd_llr as sampled
E + 1  Aligned register                  Realigned beat
E + 2  Middle register                   dec_start qualified by LOCKED
E + 3  Output register (east pins)       dec_valid, dec_llr and dec_start, each through one
                                         output buffer
====== ================================= ==================================================

The output beat for an input beat sampled at edge E is on the pins from edge
E + 3 on. The latency is fixed in cycles, and gaps pass through unchanged.
dec_valid is high for exactly one cycle per output beat. dec_start is high on
the output beat whose lane 0 is stream position t, the locked offset, and
only in LOCKED. The realignment register is cleared by rst_n, so the first
output beat after reset carries zeros in the lanes that it takes from the
previous beat. The confirmation load and the decoder
stream take their lanes from the same aligned register.

8.2 Port timing
---------------

The decoder's clock arrives at its flops with no insertion delay of this
block, so the decoder budgets count from the clk pin. An output has
10 - 6.5 - 0.3 = 3.2 ns at the slow corner for the clock insertion, the
flop's clock-to-output delay, the output buffer and the wire. At ss a scan
flop takes about 0.69 ns from clock to output and the buf_4 about 0.30 ns
into the pin's load. With the 5% derate on every late path the insertion at
the east flops may reach 3.2 / 1.05 - 0.69 - 0.30 = 2.06 ns, so it must stay
under 2.0 ns at ss, which leaves about 0.05 ns for the wire to the pin. A
balanced tree from a clock pin 2.1 mm away reaches 2.8 ns or more, so the
east flops take a short, early branch of the tree, built for them and
clocked apart for pin timing, and the clock pin stands about 1.4 mm from
them (section 11.6).

dec_fail arrives 6.5 ns after the clock at the pin and is registered at the
east pins. It has more than 3 ns of setup slack and needs hold delay at the
fast corner, because the early branch clocks its flop soon after the pin.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods in each mode
are listed below.

====== ========= ======== ======== ========================================================
Clock  Port      func     shift    Domain
====== ========= ======== ======== ========================================================
clk    clk       10 ns    40 ns    Capture, sweep, window, array, scores, confirmation,
                                   control
hclk   hclk      20 ns    40 ns    Register slave, interrupt, status pins
====== ========= ======== ======== ========================================================

9.2 Crossings
-------------

The configuration (PASS_RANGE and ACQ_CONFIG at a START write, PROBE_OFFSET
at a PROBE write) and the command reach clk by a four-phase request and
acknowledge handshake. The data stay stable in hclk registers until the
acknowledge. The clk side captures them into staging registers and acts on
them only if its synchronized copy of hresetn is still inactive 4 clk cycles
after the capture. Otherwise it discards the capture, so the engine never
runs on a mixed configuration.

Status (the fields of STATUS, BEST, LOCK_OFFSET, PASS_CYCLES and PROBE_DATA)
returns by a second four-phase handshake, repeated continuously. The hclk
side commits a capture only if its synchronized copy of rst_n is still
inactive 2 hclk cycles later.

The events LOCK, UNLOCK and ACQ_FAIL each cross as a four-phase level
handshake, never as a toggle. A reset of one side can therefore delay or drop
a pending event but never invent one. Each domain's crossing logic takes a
synchronized copy of the other domain's reset.

In version 2 the UNLOCK link also carries the cause of its event, and one
register of the slave, unlock_arrival, takes its arrival (section 16.4). In
the same way the flop that ends the hold of a command is reset with control,
so that a reset of the crossing logic drops a command whole or leaves it
whole (section 16.5).

9.3 Resets
----------

Each domain has an active-low reset, rst_n for clk and hresetn for hclk. Each
is asserted asynchronously and released through fsync_reset_sync. A reset of
one domain alone has the effects below.

rst_n alone
    Acquisition stops in IDLE, lock is cleared and the decoder outputs
    (dec_valid, dec_start, dec_llr) go low. Beats on dmd_* are ignored, and
    the position counter restarts at beat 0 after the release. The registers
    and IRQ_STATUS keep their values, and no event is raised, not even
    UNLOCK when the block was locked. Within 3 hclk cycles of rst_n falling,
    STATUS reads STATE 0, LOCKED 0 and VALID 0 and sts_lock is low. They
    stay so until the status handshake completes after the release and VALID
    reads 1. A CTRL write gets an ERROR response over the same time, so that
    no command reaches a main domain that is in reset or has not yet
    reported its state.

    In version 2 an UNLOCK event that arrived just before rst_n fell can
    still set IRQ_STATUS.UNLOCK one hclk cycle after the fall (section
    16.5).

hresetn alone
    The registers return to their reset values, IRQ_STATUS clears, sts_lock
    and sts_irq go low and pending events are dropped. The engine goes on
    with the configuration it holds until the next START. During the reset
    ahb_hreadyout is high and ahb_hresp low.

hresetn release
    AHB-Lite releases HRESETn synchronously to HCLK, so the address phase in
    the first hclk cycle after the release is taken. The slave's
    address-phase capture and ready logic are reset by hresetn itself, with
    recovery and removal timed, and not through the synchronizer. In
    version 2 so are busy_seen and core_settling (section 16.5).
    A transfer taken at the first rising hclk edge after the release waits
    one cycle, with ahb_hreadyout low, until the synchronized reset has
    released. The responses that follow are given in the Trondheim-FSYNC
    interface, section 7.

No port accepts a transfer while the logic behind it is in reset.

The block has five reset synchronizers, each of two flops that assert
asynchronously, listed below.

=================== ====== ================== ==========================================
Instance            Clock  Input              Resets
=================== ====== ================== ==========================================
u_reset_core        clk    rst_n              Every clk-domain unit
u_reset_bus         hclk   hresetn            Registers, IRQ_STATUS, sts_irq
u_reset_core_cross  clk    rst_n AND hresetn  clk side of every crossing
u_reset_bus_cross   hclk   rst_n AND hresetn  hclk side of every crossing, status copy,
                                              sts_lock
u_reset_core_bus    hclk   rst_n              Nothing, read as a level for the CTRL
                                              refusal
=================== ====== ================== ==========================================

A reset of either domain thus clears both ends of every handshake at once,
so no pending request survives it. After the release each synchronizer holds
its flops in reset for two more edges of its own clock. The input registers
and the position counter are released on the second rising clk edge after
rst_n rises, and the first beat counted is the one sampled at the third
edge or later.

In version 2 u_reset_bus also resets LOSSES and unlock_arrival, the
register that takes the arrival of the UNLOCK link, and the link's two
cause flops have no reset (section 16.5). Both ends of the link stay on
u_reset_core_cross and u_reset_bus_cross, so the rules above hold for it.

Each reset must stay asserted for at least 4 hclk periods (80 ns, or 8 clk
periods) with both clocks running. Because every flop is cleared
asynchronously, any pulse longer than the flops' minimum reset pulse width
clears the logic behind it. The minimum length is set instead by what must
be seen while the reset is held. The hclk copy of rst_n must make STATUS and
sts_lock read idle within 3 hclk cycles of the fall, and 4 hclk periods hold
the reset through at least 3 full hclk cycles and 7 full clk cycles wherever
its edges fall against either clock.

9.4 Modes and test
------------------

The block has two modes. In func, scan_en and scan_mode are held at 0. In
shift, both are 1 and every clock runs at 25 MHz. scan_mode makes every
fsync_reset_sync pass its pin straight through, and scan_en opens every
clock gate through its test enable.

Every flop is a scan flop, in eight chains. The chains are domain-pure,
seven on clk and one on hclk, so no lockup latch is needed. The flops are
swapped for scan flops after the floorplan and stitched by location after
the first global placement. scan_out is gated by scan_mode, so it is
constant in func. In the RTL scan_out is tied low and scan_in is unread.

10 Memories
===========

All 15 memories are sky130_sram_2kbyte_1rw1r_32x512_8, with port 0
read-write with a 4-bit byte mask and port 1 read-only. Read data are valid
after the falling edge of the macro clock, so every read is registered at the
next rising edge. A macro output may drive 27.6 fF at most, so only one
buffer beside the pin and its wire stand between the output and the read
register. The groups are listed below.

========= ============================== ============================== ==========================================
Group     Instances                      Content                        Ports
========= ============================== ============================== ==========================================
Window    u_window/u_bank0..3 (W0..W3)   Snapshot words (section 3.2),  Capture writes port 0. The sweep reads
                                         or posteriors in confirmation  both ports. Confirmation reads both ports
                                                                        and writes port 0.
Scores    u_score/u_bank0..7 (S0..S7)    Score words (section 5.1)      Port 0 read-modify-write and probe
Messages  u_confirm/u_bank0..2 (M0..M2)  Check messages (section 6.2)   Both ports read, port 0 writes
========= ============================== ============================== ==========================================

Each instance is an fsync_sram whose macro instance is u_macro. The wrapper
keeps the macro's active-low selects and write enable, so the requesting
register drives the macro pin with no gate between, and nothing but the
read register stands on the read data.

A request presented in cycle T is registered at the end of T, the macro is
clocked at the end of T + 1, and the read data are valid in cycle T + 3.
Every bank and port takes one request a cycle. A write presented in cycle T
is seen by every read presented in cycle T + 1 or later. A port-1 read of
the address that port 0 writes in the same cycle returns undefined data,
because the macro reads and writes at the same falling edge, so no client
issues one:

* The sweep never writes, and the capture writes only in CAPTURE and LOAD,
  when no other client reads.
* Confirmation writes a posterior 13 cycles after the term's reads
  (section 6.6).
* A probe is issued on port 0 only while the score sequence is idle
  (section 5.5).

11 Floorplan
============

11.1 Data flow
--------------

The floorplan follows the data. Capture takes the stream at the west pins
and writes all four window banks through port 0. The sweep reads every
window bank on both ports each cycle, the run's first words on port 0 and
words 4 to n - 1 and the head fill on port 1 (section 4.2), and port 1 also
serves the confirmation's term reads. The window logic aligns the words and
feeds the check-node array. The array's pass sums reach the score unit, one sum a
cycle, and the score unit reads and writes the eight score banks through
port 0. Confirmation reads and writes the window banks and its own three
message banks, and the decoder output flops stand at the east pins.
Control, sweep and the register slave exchange a few hundred signals with
every unit, and the register slave talks to the 90 AHB-Lite and status pins
on the south edge. The nets between units, counted on the netlist before
layout (the register slave's from its pin list), are listed below. The clock
trunks rise from the south pins through gap D2 and spread from the central
channel.

============================== ======= ==========================================
Units                          Nets    Where they cross
============================== ======= ==========================================
Window to check-node array     382     Central channel
Window and confirmation        about   Central channel, free slot, gap D1
                               300
Window to its four banks       484     Central channel (port 0), gaps C0 and D0
                                       to the north and south channels (port 1)
Confirmation to its banks      359     Central channel, free slot, south channel
Sweep to window                119     Free slot, central channel
Control, sweep, status link    about   North channel, gaps B0 and B1
and score unit                 190
Register slave to the pins     90      Gap D0, then gap C0 or the free slot, between
                                       the south pins and the north channel
Array to score unit            20      Gaps C0 and B0 (the pass sums and their index)
Capture to the decoder pins    about   Central channel, west to east
                               30
Score unit to its eight banks  632     Score channel
============================== ======= ==========================================

11.2 Macro arrangement
----------------------

The macros measure 683.1 x 416.54 um, with port 0 on the south edge and
port 1 on the north edge in R0, and the port-0 and port-1 address and
enable pins on the west and east edges. They stand in four columns and four
rows, placed so that every port 0 faces the channel of the logic that uses
it. The rows are listed below from south to north.

===== ======================== =========== ==================================================
Row   Macros, west to east     Orientation Facing channel
===== ======================== =========== ==================================================
D     W2, W3, M0, M2           MX          Port 0 up into the central channel, port 1 down
                                           into the south channel
C     W0, W1, free slot, M1    R0          Port 0 down into the central channel, port 1 up
                                           into the north channel
B     S4, S5, S6, S7           MX          Port 0 up into the score channel
A     S0, S1, S2, S3           R0          Port 0 down into the score channel
===== ======================== =========== ==================================================

The free slot stands in row C, column 2. There it joins the central channel
to the north channel over 822.02 um of rows, where the cells of control, sweep
and the status link gather between the score unit and the central units,
and the window and confirmation spill into it from below. With the slot in
row D, column 2, the global route after its repair overflowed by 203 to
8,332 tracks over seven draws of the placer, and with the slot in row C by
112 to 538 over five, lower on each of the five draws tried on both
(Trondheim-FSYNC run record r09). The slot stays in column 2, beside the
window, so that the buses between the window and confirmation stay short.
The macros are placed at the origins below (lower left corner, um).

===== ========= ========= ========= ========= =========
Row   y         Column 0  Column 1  Column 2  Column 3
===== ========= ========= ========= ========= =========
D     67.26     30.36     816.04    1,601.72  2,387.40
C     784.86    30.36     816.04    free      2,387.40
B     1,267.86  30.36     816.04    1,601.72  2,387.40
A     1,778.46  30.36     816.04    1,601.72  2,387.40
===== ========= ========= ========= ========= =========

11.3 Column gaps
----------------

The column pitch is 785.68 um, a whole number (854) of met4 pitches, which
leaves gaps of 102.58 um between the macros of a row. A gap carries about
220 met2 and 110 met4 tracks upright, less the met4 straps of the grid. The
halo is 33.12 um on the east and west sides of every macro, so each gap
keeps 36.34 um of rows (79 sites) in its middle, where the repairs put the
buffers of the nets that cross it. The nets that the global route takes
through the middle of each gap are listed below (Trondheim-FSYNC run record
r09, run 55). The count takes every net whose upright global route crosses
the gap's mid-height within the gap's width, the global-routing cells on the
macro edges included, so it can exceed the tracks of the gap alone. Gaps C1
and C2 open into the free slot.

===== ======= ======= ======= =====================================================
Row   Gap 0   Gap 1   Gap 2   Main traffic
===== ======= ======= ======= =====================================================
A     1       2       1       None (port 1 of row A is unused)
B     106     158     20      Pass sums, score reads and writes for control and
                              the status link, and best-offset results
C     302     slot    slot    Port 1 of W0 and W1, the array's path to the score
                              gap, and the register slave's bus
D     232     341     148     Port 1 of W2, W3, M0 and M2, the bus pins, and the
                              clock trunk from the south pins
===== ======= ======= ======= =====================================================

The routed layout shows how full each gap's own width is. The table below
counts the nets whose routed met2 or met4 wire crosses the gap's
mid-height between the two macros' edges, on the routed layout of run 70
(scripts/gap_nets.py on its DEF). At the track pitches of the kit's
platform the gap holds 222 met2 and 111 met4 tracks upright, 333 in all,
before the grid's met4 straps. The detailed router spaced met4 wires 0.615 um apart in the
gaps, closer than the 0.92 um track pitch, so met4 can carry more nets than
it has tracks, as in gap D1.

===== =================== =================== ===================
Row   Gap 0 (met2, met4)  Gap 1 (met2, met4)  Gap 2 (met2, met4)
===== =================== =================== ===================
A     1 (0, 1)            2 (0, 2)            1 (1, 0)
B     96 (58, 38)         134 (75, 59)        15 (8, 7)
C     282 (175, 108)      slot                slot
D     213 (124, 90)       308 (185, 123)      130 (71, 59)
===== =================== =================== ===================

Gap D1 is the fullest, at 308 nets against 333 tracks; the global route's
count above (341) takes in the global-routing cells on the macro edges as
well.

At the gaps of 60.26 um used before, with no rows, the same nets left the
router no place for a repeater outside the north channel, and a net from
the north channel to the score channel was routed 3,020 um long over a
460 um span round the crowded mouth of gap 2 (Trondheim-FSYNC run record
r07). The wider gaps also bring the outline to 1.4:1.

11.4 Channels
-------------

Each channel is sized from the cells placed in it and from the wiring that
must pass it, and is judged on the global routes after their repair. The
die-area goal of the specification, 6.9 mm2 at about 1.4:1, leaves 537 um
of channels over the four macro rows. The central channel holds the units
that face it on both sides, and at 60% its 542,000 um2 of run 55 would need
317 um. It was given 301 um, so that about 385,000 um2 of cells, the spill
of the central units among them, stand in the north channel, the free slot
and the gap rows. The cells of each unit by place, at the detailed
placement of run 55 (thousands of um2, cells and taps), are listed below.

================= ====== ======= ===== ====== ====== ====== =======
Unit              South  Central Slot  North  Score  Gaps   Total
================= ====== ======= ===== ====== ====== ====== =======
Capture           0      7       1     6      0      0      14
Window            9      169     62    2      0      7      248
Check-node array  4      122     0     15     1      29     172
Score accumulator 0      0       0     0      63     6      70
Confirmation      14     175     103   20     0      11     323
Sweep scheduler   0      0       37    12     0      2      51
Control           0      0       2     3      1      1      6
Register slave    0      0       2     13     1      4      19
Buffers, taps     9      70      24    13     18     11     143
Total             36     542     230   84     84     71     1,047
================= ====== ======= ===== ====== ====== ====== =======

The heights are listed below. Each macro's top edge lies 0.8 um above a
multiple of 6.9 um, one global-routing cell of 15 met2 tracks, so that the
global-routing cells along a pin edge lose little of their capacity to the
macro; this rounds every channel up.

=========== ========== ========== ======== ===================================================
Channel     Requested  Height     Density  Sized by
=========== ========== ========== ======== ===================================================
South       50 um      56.38 um   21 %     Port-1 wiring of W2, W3, M0 and M2, and the bus
                                           and scan pins below W2 and W3
Central     300 um     301.06 um  57 %     Cells of capture, window, array and confirmation
North       66 um      66.46 um   53 %     Port-1 wiring of W0, W1 and M1, and the cells of
                                           the register slave and control at the slot
Score       90 um      94.06 um   31 %     Score cells, and the score words, sums and
                                           best-offset wires that span the die
Top         10 um      10.92 um   n/a      Halo of row A alone, no row: port 1 of row A
                                           is unused
=========== ========== ========== ======== ===================================================

The wires that run along each channel were counted on the routed layout
of run 70 (scripts/gap_nets.py on its DEF): the nets whose met1 or met3
wire crosses the middle of a macro column within the channel, here the
fullest column of each, against the channel's met1 and met3 tracks at the
platform's pitches (0.34 and 0.68 um) over the height between the macro
edges (the south and top channels include the die margin). Met1 also
carries the cells' rails and pins, so its tracks are not all free.

=========== ========== ============== =================== =====================
Channel     Height     Fullest column Nets (met1, met3)   Tracks (met1, met3)
=========== ========== ============== =================== =====================
South       67.26 um   1              79 (43, 36)         197, 98
Central     301.06 um  1              787 (436, 354)      885, 442
North       66.46 um   1              180 (103, 77)       195, 97
Score       94.06 um   1              262 (149, 113)      276, 138
Top         21.80 um   all            0                   n/a
=========== ========== ============== =================== =====================

The central channel gave up 83 um of its former 384 um. Density is the
floorplan check's figure: cells and taps over the row area of the box at
the first global placement. Run 55's global route after its repair
overflowed by 112 tracks, under the flow's limit of 150, which the detailed
router then cleared (Trondheim-FSYNC run record r09).

Seating units by placement regions was tried and failed at the global
route: the register slave beside the south bus pins (829 to 29,649 tracks
of overflow over six trials), the score unit fenced into the score channel
as well (3,075), the port-1 read registers at their pins with control and
sweep in a box of the central channel (17,770 and 35,542), and the
check-node array in the west of the central channel (562,553 and 586,004). Every hard region left the units outside
it less room than the placer's own arrangement, and soft blockages over the
gap rows pushed their cells into the channels (3,043). None is used. The
register slave therefore stands in the north channel at the slot, where
its status and command links meet control and the score unit, and its 44
bus nets cross rows C and D to the south pins (Trondheim-FSYNC run record
r09).

11.5 Die size
-------------

Utilization is the placed standard-cell area, taps included, over the core
area outside the macros and their halos. The halo is 33.12 um east and west
and 10 um north and south. The die is derived as follows:

* Width. The core is 3 x 785.68 + 683.1 = 3,040.14 um wide (6,609 sites),
  with the outer macros flush with its west and east edges so that no short
  row forms beside them. A margin of 30.36 um (66 sites) on each side carries
  the wires of the macros' side pins, which gives 3,100.86 um. The side pins
  are on met3: 10 on a macro's west side (addr0[2] to addr0[8], csb0, web0,
  clk0) and 6 on its east side (addr1[2] to addr1[6], csb1). The four macros
  of column 0 face the west margin with their west sides and those of column
  3 the east margin with their east sides (orientations N and FS), so at
  most 40 and 24 nets run north or south in a margin to a channel. The
  margin holds 66 met2 and 33 met4 tracks, more than twice the most nets.
  How the figure of 30.36 um was first chosen is not recorded.
* Height. The four rows of macros and the five channels of section 11.4
  give a core of 807 rows (2,195.04 um). Margins of 10.88 um (4 rows) give
  2,216.80 um.
* Utilization. The placement of run 55 holds 1,047,354 um2 of cells and taps
  over 1,882,141 um2 of free core, 55.6%, within the target of 56% +/- 2.
  The figure is taken after the placement's repair and port buffers. On
  the same floorplan (run 56), the netlist of synthesis and the taps alone
  hold 831,422 um2 (44.2%), and 939,960 um2 (49.9%) once the flops are
  swapped for scan flops; the repair and port buffers of the placement add
  the rest.

The die is 3,100.86 x 2,216.80 um (6.874 mm2), 1.40:1, within the goal of
6.9 mm2. The statement of work's first estimate of about 6 mm2 took the
macros at about 3.8 mm2; the 15 macros measure 4.27 mm2, and their halos
0.52 mm2. Every channel keeps its density at the first global placement
under 60%. The free slot (62.4%) and four of the gap rows (60.0 to 71.3%)
are over that figure, and the floorplan check, which holds every box to
it, fails there (section 14.3). The gap rows hold 71,000 um2 of cells, of
which about 11,000 are buffers and taps, so the repairs find little room
in them.

11.6 Pins
---------

The demodulator pins are on the west edge and the decoder pins on the east
edge, both centred on the central channel. The clock pin clk and rst_n are
on the south edge below the gap between M0 and M2, so that the main trunk
rises through that gap to the central channel. The gap (D2) spans x =
2,284.82 to 2,387.40 um; clk stands at x = 2,340.71 um and rst_n at
2,331.51 um, 4.6 um either side of its centre, and the trunk rises
483.80 um from the die edge to the top of row D, where the central channel
begins (pin and macro places of run 56). hclk, hresetn and
the AHB-Lite, status and scan pins are on the south edge below W2 and W3.
The pin order and layers are given in the Trondheim-FSYNC integration notes,
section 2.

12 Power grid
=============

The grid has met1 rails (0.48 um), met4 straps 1.6 um wide at a pitch of
27.14 um in the channels and the column gaps, and met5 straps 3.2 um wide at
a pitch of 27.2 um across the die, which meet the macros' met4 rings. The
straps in the gaps join the grids above and below a macro row by wire, not
through the macro rings. Signals route on met1 to met4, and met5 carries
power alone. The supply pins stand only at the strap ends on the die edges,
met5 on the west and east edges and met4 on the south and north edges, so
that the analysis sees the drop along the whole strap.

Static IR drop must stay within 2% of 1.8 V (36 mV) on each rail, with 6 mW
taken for each macro. The met5 straps are sized as follows. The block's
estimate at the typical corner with an activity of 0.1 is 226 mW, 90 mW of
it in the macros, so about 126 mA flow in each rail. The core holds about 81
met5 straps of each net, so a strap carries about 1.5 mA, drawn along its
length and fed at both ends. Its resistance end to end is
0.0285 x 3,100.9 / 3.2 = 27.6 ohm, and its middle drops 1.5 mA x 27.6 / 8,
about 5 mV. That leaves about 31 mV for the met4 straps, the rails and the
vias. The flow's estimate on a placement at K = 16 is 0.77% on VPWR and 0.68%
on VGND. These figures rest on the typical-only SRAM view and an assumed
activity, and are estimates.

13 Timing
=========

13.1 Corners
------------

Setup is met at ss, 1.60 V, 100 C, and hold at both the slow and the fast
corner. The setup uncertainty is 0.3 ns and the hold uncertainty 50 ps, with
5% on-chip variation on extracted parasitics.

13.2 Port budgets
-----------------

The port budgets leave the block the shares of the period listed below, at
ss with the setup uncertainty of 0.3 ns. The decoder budget is derived in
section 8.2.

==================================== ===================================== ===========
Path                                 Share                                 Time
==================================== ===================================== ===========
dmd_* to the input registers         10 - 4.0 - 0.3, from the mean clock   5.7 ns
                                     arrival
Input registers to dec_*             10 - 6.5 - 0.3, from the clk pin      3.2 ns
dec_fail to its register             10 - 6.5 - 0.3, from the clk pin      3.2 ns
ahb_* inputs to hclk registers       20 - 9.0 - 0.3                        10.7 ns
hclk registers to ahb_*, sts_*       20 - 9.0 - 0.3                        10.7 ns
==================================== ===================================== ===========

No ahb_* input reaches ahb_hreadyout or ahb_hresp through logic, because a
path from the 9 ns input to the 9 ns output would leave only 1.7 ns of the
20 ns period. Both outputs therefore come straight from registers, and every
write takes exactly one wait state. The value checks of the write data run
in that wait state, and the verdict is registered at its end with the data.
Reads take no wait state, and ahb_hrdata is one AND-OR level behind a read
select registered in the address phase. The cycles of each transfer are
given in the Trondheim-FSYNC interface, section 4.1.

13.3 Macro reads
----------------

Macro read data come 0.4 to 0.5 ns after the falling edge. With a 10% derate
for the typical-only macro view, about 4 ns remain to the read registers.
The sweep path is scheduler, address register, macro, read register, run
alignment with head select, run register and lane update, with one register
per step, so the half-cycle macro read has only to reach the read registers.
The macros' 0.04 ns slew limit on address and mask pins is met by no cell, so
those pins are held to the SDC's slew limit instead.

13.4 Timing exceptions
----------------------

The constraints of mode func hold the exceptions below, each with its
reason.

========================================= ==========================================================
Exception                                 Reason
========================================= ==========================================================
Maximum delay 10 ns between clk and hclk, Commands, status and events cross as four-phase handshakes
both ways, without clock latency          through two-flop synchronizers, with the data held until
                                          the acknowledge. One clk period keeps each word well
                                          inside the two stages.
No hold check between clk and hclk        The clocks are asynchronous, and the synchronizers resolve
                                          any arrival.
Maximum delay 10 ns from rst_n            rst_n asserts at any time and is released through the
                                          reset synchronizers, which its net must reach within one
                                          clk period.
No hold check from rst_n                  The synchronizers resolve any arrival.
Maximum delay 20 ns from hresetn to clk   The clk side takes its own synchronized copy of hresetn,
                                          which gets one hclk period including the fabric's 9 ns.
No setup check from scan_in in func       scan_en is held low, so no scan input is captured. Hold
                                          stays timed, so that layout repairs the scan paths.
========================================= ==========================================================

In version 2 the cause of an UNLOCK event crosses under the first
exception. It is held from the launch of its request until the next
launch, beyond the acknowledge (section 16.4).

13.5 Cell restrictions
----------------------

The cells that the kit update bans are excluded from the first synthesis and
from every repair step onward, so the kit-update ECO never has to replace
them. The list is:

* the delay gates, sky130_fd_sc_hd__dlygate* and sky130_fd_sc_hd__dlymetal*,
* the x1 clock cells, clkbuf_1, clkinv_1 and clkinvlp_2,
* the a2bb2o and o2bb2a gates at every drive.

clkinvlp_2 is banned with the x1 cells because it is weaker than clkinv_1,
with an output resistance of 5.4 and 7.2 kohm against 3.8 and 5.8 kohm.
Hold repair therefore uses ordinary buffers. Every run record counts the
banned instances after synthesis and after placement, and the count must be
0.

14 Verification
===============

14.1 Reference model
--------------------

A Python reference model is bit-exact with the RTL for the snapshot, the
pass sums, the scores and best offset, the head fills, the confirmation with
its messages and edge check, and the decoder stream. Its self-check asserts
the properties of the offset table (section 2.2), that its encoder's words
satisfy every check, that a lane-by-lane pass agrees with its fast form, that
no head fill is late over every pass of a full sweep at the chosen K, and
that a noise-free full-scale stream over four snapshots never saturates a
score and gives the true offset with 28,616. It also writes the test vectors
to tests/cases: codewords with noise at a chosen offset, and the expected
results and decoder stream of each case, all for the chosen K.

CI runs the model's self-check and regenerates the vectors, which must equal
those in tests/cases (make model), so a change of the model or the generator
that is not carried into the vectors fails.

14.2 Testbench
--------------

The self-checking testbench is written from this specification by an author
other than the RTL's. It drives the ports alone and compares every result
with the case's expected values. The runs are listed below, each selected by
the plusarg test.

============ ==========================================================================
Run          Coverage
============ ==========================================================================
workload     Sustained workload at t = 5,000, two snapshots of 16 passes with random
             gaps in dmd_valid, lock and decoder stream. It prints the figure
             pass_cycles, the longest pass in steady state, and gives the activity
             for power.
first_pass   Pass range 0 to 1 with t = 3 and t = 0
last_pass    The last pass alone, which at K = 12 holds offsets above 8,175, best
             offset below 8,176, ACQ_FAIL, and the block starting over by itself
gaps         Random gaps at alignments 1, 2 and 3, decoder stream compared with the
             model
retry        A failed try on a noisy variant followed by a lock on the retry
iterations   A codeword that clears only in the final syndrome pass after 8
             iterations, and one weak wrong sign with one iteration
full_scale   Noise-free full-scale stream over four snapshots, best offset t with
             score 28,616
scores       Every score of passes 0 to 3 over two snapshots, read by PROBE. At
             K = 12 passes 1 and 2 straddle two score words.
edge         Best offset one LLR early and one LLR late, corrected by the edge check,
             lock at t with EDGE 1
decfail      dec_fail in IDLE, while acquiring and while locked, with START in the
             same cycle, STOP while locked and while sweeping, and the ACQ_FAIL
             interrupt
resets       Each reset alone and both together in mid-traffic, at the minimum
             length, a reset in each cycle of a START and of a PROBE handshake, and
             an access in the first cycle after each reset
ahb          Reset values, every register, commands, every ERROR case, writes during
             CMD_BUSY, probes, back-to-back transfers, exactly one wait state in
             every write and none in a read, and transfers during each reset
============ ==========================================================================

In version 2 the runs decfail, resets and ahb also check LOSSES. The
resets run checks IRQ_STATUS.UNLOCK and COUNT together after each reset in
the handshake of an UNLOCK event, and offset 0x034 leaves the ERROR cases
of the ahb run (section 16.6). After its lock the full_scale run reads
STATUS in every hclk cycle through 20 sweep starts and checks that every
copy agrees with the change of state that it shows, PASS_FIRST in the first
copy of each sweep among them.

14.3 Own scripts
----------------

Short scripts of the project cover what the sign-off command does not:

* a four-state simulation from an unknown start and from a reset in
  mid-sweep, with both resets at their minimum length in either release
  order, in which no control output and no register read is unknown after
  reset,
* a scan shift simulation of the placed netlist through every chain,
* a floorplan check of the placed design against the floorplan and scan
  targets: macro rows and orientation, utilization, keep-outs, taps, pin
  sides, routing layers, chains, and the cell density of each channel after
  global placement.
* for the kit-update ECO, a check that the ECO netlist holds no instance of
  a banned cell, and one that every macro keeps the place, orientation and
  FIXED status of the frozen layout. Each is seen to fail on a bad input
  (make check-eco-faults): a netlist with two banned cells
  (tests/cases/netlists) and the frozen layout with one macro mirrored.

In version 2 these checks run on level fsync_feco as well, as listed in
section 16.9.

15 Kit-update ECO
=================

15.1 The update
---------------

After sign-off the kit is updated in two ways. The cells of section 13.5
are banned, and the wire capacitance per unit length rises by 10 % on met1
to met3 and by 6 % on met4. The update is applied as an ECO on the frozen
database of the fsync level, and the result is the level fsync_eco, with
the same limits.

The banned cells need no change in the layout. Synthesis and every repair
step exclude them from the start (section 13.5), so the frozen database
holds none, and the ECO's repair excludes them too. A check of the ECO
netlist holds the count at zero.

The capacitance is applied from the installed kit by script. The kit's
extraction rules at each corner (min, nom and max) are copied into build/
with the coupling and fringe capacitance of every table of met1 to met3
scaled by 1.10 and of met4 by 1.06; resistance and the other layers stay as
installed. The ECO stages take their placement RC from the same tables, and
the ECO's sign-off configuration names these rules as each corner's.

15.2 Limits of the ECO
----------------------

The ECO must leave no banned instance, keep the outline, the pins, their
order and the macros as frozen, and add, resize or swap at most 8 % of the
standard-cell instances. The base is the frozen database's 94,861
standard cells, counted without fill and tap cells, which is the stricter
base, so at most 7,588 cells may change. The ECO's own checks hold the
banned cells and the macros; the sign-off command's frozen check holds the
logic, pins, pin order and outline, and its goal the share of changed
cells.

15.3 Flow
---------

The ECO runs in three stages on the frozen routed database, each a make
target of its own (make eco):

* measure: the frozen database is extracted with the updated rules and
  timed in both corners, and its setup, hold, slew and load misses are
  counted before any change,
* repair: the filler cells are removed; three edits that the timing
  repair leaves alone are made, placed, routed and extracted on their own
  (section 15.4); the routed design is then repaired as in the frozen
  flow's own repair stage (scan enable free, slew aimed at 0.42 ns and the
  SRAM read pins at 20 fF), with the updated rules and with 1 % of the
  period priced at 20 % of area; the repair adds and resizes cells, routes
  them and extracts again in each round; the fillers are then placed
  again,
* report: the ECO database is extracted and timed afresh under the SDC's
  own limits.

The frozen design's RTL, constraints and flow are not changed, so make
still rebuilds the frozen database. The kit update needs no RTL or test
change, so the kit-update ECO applies no patch.

15.4 Result
-----------

On the frozen database of run 70, the update's capacitance took the flow's
setup slack at the slow corner from +0.201 to -0.030 ns, with three
endpoints and one slew pin over. A first ECO (run 71) that only repaired
the routed design left four items at sign-off, whose extraction reads the
main clock tree's long nets up to 22 % heavier than the flow's: recovery
by 0.068 ns on the core reset's net to the decoder port registers, setup
by 0.039 ns on two SRAM read paths, the decoder clock branch's slew
(0.534 ns against 0.5 ns), and one register clock pin at 150.3 ps against
150 ps at the typical corner (Trondheim-FSYNC run record r11).

The ECO therefore makes three edits before the repair (run record r12):

* a clkbuf_16 half-way along the decoder clock branch's 1.3 mm trunk,
  which halves the wire each buffer drives and makes the branch about
  0.24 ns later, which also gives the recovery checks at the decoder
  registers that much more time;
* every clock leaf that drives an SRAM clock pin takes at least drive 8 of
  its family (14 leaves of buf_2 to buf_6, inv_1 and inv_2; the frozen
  flow's rule for these leaves covers the clkbuf family alone);
* a dec_* port buffer that was fed from its register through buffers that
  the register's other loads need is fed from the register's output
  directly (dec_llr[11], past two hold buffers and a slew buffer).

On the frozen database (run 74 of the release run, the same as run 70),
the ECO added 1,818 cells and resized 1,193, 3.17 % of the base against
the 8 % allowed, moved 958, and left the logic, pins, pin order, outline
and macros as frozen and no banned cell. Its own extraction read +0.226 ns
of setup and no miss, and sign-off read +0.088 ns of setup, +0.112 ns of
recovery, +0.085 ns of hold, no slew or load miss and 137.4 ps of register
clock slew at the typical corner. The level fsync_eco thus passes all
that sign-off judges but mutants, which stay open as at the fsync level
(Trondheim-FSYNC run record r12).

16 Version 2
============

16.1 Levels
-----------

Link monitoring at the chip needs a count of the lock losses that the
decoder causes. Version 2 of the block adds it as the register LOSSES.
Version 1 is the released design. The levels that build each version are
listed below.

=========== ======== ==========================================================
Level       Version  Built as
=========== ======== ==========================================================
fsync       1        The frozen database, from the RTL to GDS
fsync_eco   1        Kit-update ECO on the frozen database (section 15)
fsync_feco  2        Functional ECO on the kit-updated routed database of
                     fsync_eco, with no new floorplan (section 16.9)
=========== ======== ==========================================================

The RTL and testbench of version 2 are those of version 1 with the patches
in eco/ applied to a copy, so the sources of version 1 stay as released.
ID.VERSION reads 0x02 in version 2. The reference model models no
register, so the model and its vectors are the same for both versions.

Besides LOSSES and ID.VERSION, version 2 makes changes that can be seen at
the ports. The arrival of an UNLOCK event passes through one more register,
so IRQ_STATUS.UNLOCK, and sts_irq after it, are set one hclk cycle later
than in version 1 (section 16.2). For the same reason an UNLOCK event that
arrived just before rst_n fell can set the flag after the fall (section
16.5). The write verdict of the slave reads CMD_BUSY and
the CTRL refusal of rst_n one hclk cycle earlier, at the edge that ends the
address phase (section 16.5). STATUS.PASS shows PASS_FIRST from the first
copy that shows a sweep, where version 1 can show the previous sweep's pass
in copies taken in the first two clk cycles of a sweep. The port budgets, the pins and their order stay as
in version 1. The LOSSES write reads write-data bits 13 to 15
(ahb_hwdata[15:13]), which no register of version 1 reads and which drive
no net in the version 1 layout (section 16.7).

16.2 Loss count
---------------

LOSSES.COUNT (bits 15:0 at offset 0x034) counts lock losses modulo
65,536, and bits 31:16 read 0. A lock loss is dec_fail reaching control in
LOCKED in a cycle in which neither START nor STOP reaches control. PROBE
has no effect on the cause, and a CTRL write of 0 sends no command, so a
loss that meets either is counted. dec_fail in any other state is ignored,
as in version 1, and is not counted. Every way of leaving LOCKED is listed
below with its effect on the count.

============================================== ======================== ==============================
Cause of leaving LOCKED                        UNLOCK event             COUNT
============================================== ======================== ==============================
dec_fail                                       One                      Incremented
dec_fail with PROBE in one cycle               One                      Incremented
START                                          One                      Unchanged
STOP                                           One                      Unchanged
dec_fail with START or STOP in one cycle       One                      Unchanged
dec_fail during hresetn or its release         One, or dropped by the   Incremented with the flag, or
                                               reset                    unchanged
rst_n                                          None                     Unchanged
============================================== ======================== ==============================

COUNT counts the losses whose UNLOCK event reaches the hclk domain, and a
loss whose event a reset drops is not counted (section 16.5). hresetn
alone leaves the engine in its state (section 9.3), and it clears the
count.

dec_fail sampled at the east pins at clk edge E reaches control in the
cycle that follows, and control leaves LOCKED at edge E + 1. The UNLOCK
link's request rises 2 clk cycles later. Its synchronizer passes it to the
hclk side at the second rising hclk edge after the request rises,
unlock_arrival takes it at the third, and IRQ_STATUS.UNLOCK is set and, for
a loss, COUNT incremented at the fourth. When the first synchronizer stage
misses the request, each step comes one edge later. At the nominal clocks
the flag and the count therefore change 4 to 6 hclk cycles after control
leaves LOCKED, against 3 to 5 in version 1, in which the flag took the
arrival directly. COUNT changes at no other time, except for the deferred
add of section 16.3. The whole four-phase handshake takes about 7 to 10
hclk cycles, from control leaving LOCKED until the link is idle again.

Losses are far apart, because each needs a lock first. The shortest
interval comes with the fastest configuration (SNAPSHOTS 1, PASS_FIRST
equal to PASS_LAST and CONFIRM_ITERATIONS 1), a beat in every cycle, no
wait for counter 0 or for the offset, and a decoder that fails as soon as
the block locks. One acquisition then takes 4,088 cycles of capture
(section 7.4), about 1,100 for a sweep of one pass (section 4.4), 2,044
for the load and 8,736 for a try that succeeds after one iteration
(section 6.6). Two losses are thus
at least about 15,968 clk cycles (160 us) apart, and 65,536 losses take at
least about 10.5 s. Two reads of COUNT less than 10 s apart therefore see
every loss between them in their difference (Trondheim-FSYNC interface,
section 5.2). The same bound holds between any two UNLOCK events, which
are thus always further apart than one handshake, so every UNLOCK event
crosses alone, with its own cause.

16.3 Preset and wrap
--------------------

A write to LOSSES loads bits 15:0 into COUNT at the edge that ends its
second data-phase cycle. The preset is meant for test, so that a short run
reaches the wrap, and from 0xFFFF a loss takes COUNT to 0x0000. The write
has no value check. Unlike the configuration registers, LOSSES is not sent
with a command, so its write is accepted while CMD_BUSY.

A loss whose count update falls on the edge at which the write takes
effect would be lost if the write simply won. The write wins at that edge,
and a one-bit register (losses_deferred) keeps the loss, which is added at
the next edge. The next LOSSES write takes effect at least 2 hclk cycles
later and the next loss a whole acquisition later, so the deferred add
meets neither. A loss counted one edge before the write takes effect is
overwritten by it and lost to the preset, which is what a preset in test
is for. The outcomes at the ports are given in the Trondheim-FSYNC
interface, section 7.

16.4 Cause crossing
-------------------

The cause of an UNLOCK event travels with the event on the UNLOCK link.
Control registers event_unlock_loss beside event_unlock, in the same stage,
and sets it for a lock loss. In the link the cause passes through two clk
flops with no reset. cause_pending is loaded with event_unlock_loss by the
event pulse, and cause_held takes cause_pending when the request is
launched and holds it until the next launch, through either reset. The
hclk side reads cause_held only through unlock_arrival, at the fourth
rising hclk edge after the request rises or later, more than 60 ns after
the cause was launched. The cause thus crosses as data qualified by the
request, under the 10 ns maximum delay between the clocks of section 13.4.
The LOCK and ACQ_FAIL links carry no cause.

A launch of the UNLOCK link is pending AND idle, where idle is a flop that
holds request and the synchronized acknowledge both low, taken one clk edge
earlier. A reset clears pending and idle, so it never raises the launch and
never loads cause_held. A launch behind a finished handshake therefore
comes one clk cycle later than on the other links.

The cause flops have no reset so that no reset can change the cause of an
arrival that the hclk side has already taken. Every arrival follows a
launch that reloads cause_held, so no reset value is needed. In the
four-state check the cause is unknown until the first launch, but it never
reaches COUNT, whose increment is unlock_arrival AND the cause, with
unlock_arrival 0 after reset.

A second link for the loss alone is not used. Its synchronizer could
resolve one hclk cycle before or after that of the UNLOCK link, and a
reset that asserted between the two arrivals would leave IRQ_STATUS.UNLOCK
and COUNT in disagreement. With one link and one arrival register they
agree by construction.

16.5 Resets
-----------

COUNT, the deferred loss and unlock_arrival are reset by hresetn through
u_reset_bus, like the other registers of the slave, and are kept through
rst_n alone. The two ends of the UNLOCK link are reset as in version 1,
the clk end by u_reset_core_cross and the hclk end by u_reset_bus_cross,
each by either reset, so every rule of sections 9.2 and 9.3 still holds.

rst_n clears the hclk end of the link at any point of an hclk cycle. In
version 1 the arrival set IRQ_STATUS.UNLOCK directly, which is harmless for
one flag bit. The 16 flops of COUNT, fed in the same way, could resolve an
arrival that the reset cuts short differently, some taking the increment
and some not. unlock_arrival therefore takes the arrival once, and
IRQ_STATUS.UNLOCK and COUNT both follow that one flop at the next edge, so
the flag and all 16 count bits follow one decision. With the cause held
through the reset, COUNT moves exactly when the flag is set by a loss, and
a count cannot be torn. As a consequence the flag, and for a loss COUNT,
can still change one hclk cycle after rst_n falls. An event that
unlock_arrival took at the last edge before the fall sets them at the
first edge after it, and one whose arrival the fall cuts within the setup
time of unlock_arrival sets them at the second edge or not at all.

A command meets the same hazard in version 1. Its arrival drives 31
registers of control, which rst_n alone resets, straight from the clk end
of the command link, which hresetn also clears at any point of a clk cycle.
An hresetn that falls as a command arrives can reach some of those
registers and not others, and leave control in CAPTURE with no capture
armed. In version 2 that flop, arrived, is reset by u_reset_core, as
control is, so it is the one register that takes the end of the hold. An
hresetn at any point of the cycle then leaves the command acted on whole,
with the configuration captured four cycles before, or dropped whole. The
command reaches control at the same edge as in version 1.

The write verdict (ahb_hreadyout, ahb_hresp and the write enable, all reset
by hresetn) read CMD_BUSY and the CTRL refusal in version 1 through logic
from flops that rst_n clears asynchronously, so a fall of rst_n just before
the edge that ends D1 could split it into a one-cycle ERROR, or an OKAY
whose register is not written. In version 2 two flops reset by hresetn
itself take them at every hclk edge. busy_seen takes CMD_BUSY, or the
command sent in that cycle, and core_settling takes the hclk copy of rst_n.
The verdict thus reads both as they were at the edge that ends the address
phase, from registers of its own reset.

On the hclk end of every event link an arrival is request_synced AND NOT
seen, where seen follows the acknowledge flop but resets to 1. A reset
clears request_synced and sets seen, so it can cut an arrival short but
never raise one that was already acknowledged, whichever flop it reaches
first.

hresetn clears both ends of the link, unlock_arrival, IRQ_STATUS and COUNT
together, so a loss in flight is never counted later. event_unlock is a
one-cycle pulse, and the clk end of every link loses it while
u_reset_core_cross holds that end in reset, which lasts from the fall of
hresetn until 2 or 3 clk edges after its rise. Control goes on meanwhile,
so a loss in that time drops lock and restarts acquisition with no count.
An event that the clk end takes after its release waits in the link until
the hclk end leaves reset and is then counted with its flag. After an
hresetn the flag and COUNT thus read both 0 or both 1. The outcomes at the
ports are given in the Trondheim-FSYNC interface, section 7.

16.6 Verification
-----------------

The version 2 testbench is the version 1 testbench with the patches of
eco/ applied. It expects ID.VERSION to read 0x02 and LOSSES at 0x034 in
place of the ERROR response of an unmapped offset. It must cover the
counted and uncounted ways of leaving LOCKED of section 16.2, the preset,
the wrap, and the cases marked version 2 in the Trondheim-FSYNC interface,
section 7, the three places of a loss against a LOSSES write among them.
The bench must apply rst_n and hresetn in the handshake of a loss, and
rst_n in that of a STOP-caused UNLOCK event, and check that
IRQ_STATUS.UNLOCK and COUNT agree after each. The four-state reset check reads LOSSES with the other
registers.

The collisions of dec_fail with START, STOP or PROBE depend on the clk
cycle in which each reaches control. The delay of dec_fail is fixed
(section 16.2), but a command crosses a synchronizer, whose outcome moves
its arrival by one clk cycle (Trondheim-FSYNC interface, section 6.1), so
the ports alone do not fix the cycle of the collision. The testbench places
it by observing the block. At clock phases of its choice it finds the
delays from the hclk edges at which sts_irq rises after a dec_fail and
after a command, and it aims dec_fail with them. This is a known limit of
testing at the ports alone. The aim holds for the clock phases and
synchronizer outcomes of the simulation, and an arrival one hclk edge
later, which section 16.2 allows, is not seen in a simulation without
delays.

16.7 New registers and scan
---------------------------

The registers that version 2 adds are listed below, as the synthesized
version 2 netlist holds them. They are 31 flops, 4 on clk and 27 on hclk.

======================================== ====== ====== ================================================
Register                                 Clock  Flops  Content
======================================== ====== ====== ================================================
u_control.event_unlock_loss              clk    1      Cause of the UNLOCK event, beside event_unlock
u_regs.u_unlock_link.cause_pending       clk    1      Cause, loaded with the event pulse
u_regs.u_unlock_link.cause_held          clk    1      Cause, held from the launch of the request
u_regs.u_unlock_link.g_idle.idle         clk    1      Request and acknowledge both low, for the launch
u_regs.unlock_arrival                    hclk   1      UNLOCK arrival, for IRQ_STATUS.UNLOCK and COUNT
u_regs.losses_count[15:0]                hclk   16     COUNT
u_regs.losses_deferred                   hclk   1      Loss deferred by a LOSSES write
u_regs.data_write_losses                 hclk   1      LOSSES write select
u_regs.read_select[13]                   hclk   1      LOSSES read select
u_regs.write_data[15:13]                 hclk   3      Write-data capture, bits 15 to 13
u_regs.busy_seen                         hclk   1      CMD_BUSY for the write verdict
u_regs.u_*_link.seen                     hclk   3      Acknowledge copy that resets to 1, one per link
======================================== ====== ====== ================================================

The write-data capture bits 15 to 13 are in the RTL of both versions, but
the synthesis of version 1 removed them, because no register read them.
Their inputs ahb_hwdata[15:13] have pins but no net in the version 1
layout. The ECO therefore routes three new nets from the south pins below
W2 and W3 to the register slave in the north channel, through gap D0 and
then gap C0 or the free slot, as the other bus nets run (section 11.1).
The three capture flops are new endpoints of the ahb_* input budget, and
the repair adds the hold delay that their minimum input delay of 0 ns
needs.

Every new flop is a scan flop. Chain 7, the only hclk chain, takes the 27
hclk flops and grows from 332 to 359 flops. The 4 clk flops go to the
shortest clk chains. Chains 2 and 5 hold 2,429 flops and the others 2,430,
so chains 2 and 5 take one each, and the other two go to the clk chains
where they add least wire. The clk chains then hold 2,430 or 2,431 flops,
within one flop of each other. Each new flop is inserted between the two
neighbours of its chain where it adds least wire, and never at a chain's
tail, whose flop drives scan_out.

The new logic comes to the 31 flops and about 130 gates for the
incrementer, the preset multiplexer, the deferred add, the address decode,
the read multiplexer, the cause enables, the launch of the UNLOCK link,
the write verdict and the STATUS.PASS multiplexer. With the port buffers of the
three new nets, the buffers and resizes of the repair and the scan
splices, the change should come to a few hundred cells.

16.8 Limits of the functional ECO
---------------------------------

The functional ECO keeps the floorplan, outline, pins, pin order and
macros of level fsync_eco. Its goals are shares of the 96,860 standard-cell
instances of the kit-updated database of run 75, counted from its DEF
without fill and tap cells, as in section 15.2. Sign-off reads the counts
from its own frozen figures. The goals are listed below.

============== ============================================ ============= ======
Goal           Figures                                      Limit         Cells
============== ============================================ ============= ======
Changed cells  cells_added + cells_removed + cells_resized  at most 1 %   968
Moved cells    cells_moved                                  at most 0.5 % 484
============== ============================================ ============= ======

The limit on changed cells is about three times the expected change of
section 16.7, and a larger change would mean that the ECO had rebuilt
logic beyond the new registers. Unchanged cells are locked while the edit
is legalized, so few cells should move.

16.9 Flow and checks
--------------------

Level fsync_feco is built on the routed database of level fsync_eco in the
steps below.

Synthesis
    The version 2 RTL is synthesized with the project's synthesis script,
    which excludes the banned cells (section 13.5). This netlist is
    files.synth of the sign-off configuration fsync_feco, so the
    equivalence check of sign-off compares the ECO netlist with it.

Plan
    The functions of the synthesized version 2 netlist and of the netlist
    of the kit-updated database are compared endpoint by endpoint, each in
    terms of register outputs and ports, which gives the endpoints that
    changed. Only their cones are copied into the database, and an existing
    net of equal function serves as a cut point wherever there is one.
    A changed output is rewired at the head of the repeater chain that
    carries it to its pin, so that its new logic stays beside its inputs.
    The scan outputs are left as the database has them, since the scan
    insertion of the layout drives them and the RTL ties them low. Cells
    left with no load are removed. The new flops are scan flops, stitched
    as in section 16.7.

Layout
    Each new cell is placed at the median of its nets' bounding boxes and
    legalized with the unchanged cells locked; where that takes a new cell
    far from its place, the cells around it are freed for a second
    legalization. The edit is routed incrementally and repaired with the
    kit update's extraction rules and without the banned cells.

Last round
    The routed design is read with sign-off's own parasitics of each
    corner, repaired once more for setup and for the hold ends that miss,
    and routed again where it changed.

Report
    The ECO database is extracted and timed afresh.

The sign-off configuration fsync_feco has the limits of the fsync level
and the kit update's extraction rules at each corner. Its [frozen] table
keeps the ports, pins, pin order and outline of the kit-updated database.
It does not keep the logic, which the ECO changes, and the equivalence
check with the version 2 netlist proves the logic instead. Its goals are
those of section 16.8. It declares the path from
u_regs.u_unlock_link.cause_held to COUNT and the deferred loss as a
crossing qualified by the UNLOCK request (section 16.4).

The own checks of section 14.3 run on fsync_feco as listed below:

* equivalence of the ECO netlist with the version 2 RTL,
* a check that the ECO netlist holds no banned cell, and one that every
  macro keeps the place, orientation and FIXED status of the kit-updated
  layout,
* a scan shift simulation of the ECO netlist through all 8 chains, at the
  lengths of section 16.7,
* the floorplan and scan check of its DEF,
* the four-state reset check of the version 2 RTL, with LOSSES among the
  registers read.
