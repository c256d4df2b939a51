=========================
Trondheim-FSYNC interface
=========================

1 Ports
=======

The block fsync takes the demodulator's LLR stream on the west edge and
passes it, realigned and with codeword starts flagged, to the decoder on the
east edge. Software reaches it through an AHB-Lite slave on the south edge,
beside two status pins. The ports are listed below. Ports that share a name
prefix share a timing budget, given in section 1.2.

This document covers version 1 of the block, the released design, and
version 2, which adds the register LOSSES. Everything not marked version 2
holds for both.

1.1 Port list
-------------

=================== ===== ====== ====== ===== ==================================================
Port                Dir   Width  Clock  Edge  Function
=================== ===== ====== ====== ===== ==================================================
clk                 in    1             south Main clock, 100 MHz
rst_n               in    1             south Main reset, active low
dmd_valid           in    1      clk    west  Beat on dmd_llr
dmd_llr             in    24     clk    west  Four 6-bit LLRs, earliest in bits 5:0
dec_valid           out   1      clk    east  Beat on dec_llr
dec_llr             out   24     clk    east  Four realigned LLRs, earliest in bits 5:0
dec_start           out   1      clk    east  Lane 0 of this beat starts a codeword
dec_fail            in    1      clk    east  Decoder failure strobe
hclk                in    1             south Fabric clock, 50 MHz
hresetn             in    1             south Fabric reset, active low
ahb_hsel            in    1      hclk   south Slave select
ahb_haddr           in    12     hclk   south Byte address
ahb_htrans          in    2      hclk   south Transfer type
ahb_hwrite          in    1      hclk   south Write
ahb_hsize           in    3      hclk   south Transfer size
ahb_hwdata          in    32     hclk   south Write data
ahb_hready          in    1      hclk   south Previous transfer complete
ahb_hrdata          out   32     hclk   south Read data
ahb_hreadyout       out   1      hclk   south Slave ready
ahb_hresp           out   1      hclk   south Error response
sts_lock            out   1      hclk   south STATUS.LOCKED, registered
sts_irq             out   1      hclk   south Interrupt, active high, registered
scan_en             in    1             south Scan shift enable
scan_mode           in    1             south Scan test mode
scan_in             in    8             south Scan chain inputs
scan_out            out   8             south Scan chain outputs
=================== ===== ====== ====== ===== ==================================================

1.2 Timing budgets
------------------

The budgets of each port group in mode func are listed below. Input delays
are the time after the clock edge at which the data arrive at the pin, and
output delays the time that the outside needs after the pin before the next
edge. All minimum delays are 0 ns. Inputs are driven by
sky130_fd_sc_hd__buf_4. In mode shift every timed port has 10 ns of input
and output delay against the 40 ns clock.

=========================== ============ ============= ===================== ============
Ports                       Input delay  Output delay  Measured against      Output load
=========================== ============ ============= ===================== ============
dmd_*                       4.0 ns                     Mean clock arrival
dec_*                       6.5 ns       6.5 ns        clk pin               20 fF
ahb_*                       9.0 ns       9.0 ns        hclk                  10 fF
sts_*                                    9.0 ns        hclk                  10 fF
Other ports                                                                  10 fF
=========================== ============ ============= ===================== ============

2 Demodulator input
===================

dmd_llr and dmd_valid are sampled at every rising edge of clk. A cycle with
dmd_valid high is a beat. dmd_llr holds four two's-complement LLRs of 6 bits
(-32 to +31), the earliest in bits 5:0, then 11:6, 17:12 and 23:18. A
positive LLR stands for bit 0. There is no back-pressure, and dmd_valid may be
low in any cycle and for any number of cycles. While rst_n is asserted and
for two clk edges after it rises, beats are ignored. Beat 0 is the first
beat sampled at the third rising edge of clk after rst_n rises or later, and
lane i of beat n is stream position 4n + i modulo 8,176. A source that must
know the position counter's phase holds dmd_valid low for at least 3 clk
cycles after rst_n rises.

3 Decoder port
==============

3.1 Output stream
-----------------

dec_valid, dec_llr and dec_start leave registers at the east pins. Every
input beat produces one output beat, and the output beat of an input beat
sampled at clock edge E is on the pins from edge E + 3 on, so gaps in
dmd_valid reach dec_valid three cycles later. dec_valid is high for exactly
one cycle per output beat, and dec_llr holds its value between beats. The
output beat of input beat n + 1 is made of input beats n and n + 1 at the
alignment a (0..3), as listed below.

================ ===============================================
Output lanes     Source
================ ===============================================
0 to 3 - a       Lanes a to 3 of input beat n
4 - a to 3       Lanes 0 to a - 1 of input beat n + 1
================ ===============================================

The realignment register is cleared by rst_n, so the output beat of the
first input beat after reset carries zeros in lanes 0 to 3 - a.

The alignment is 0 after reset. It becomes t mod 4 when the block enters
LOAD for offset t, stays while LOCKED, and keeps its value in every other
state. When it changes, up to three LLRs are skipped or repeated. LLRs before
the first dec_start have no codeword meaning.

dec_start is high on the output beat whose lane 0 is stream position t, the
locked offset, once every 2,044 output beats. That is the output beat of
input beat n + 1 with n = t div 4 (modulo 2,044). A beat is flagged when the
block is LOCKED in the cycle in which the beat is in the aligned register,
the cycle that begins at edge E + 1 for an input beat sampled at edge E.
With dec_fail sampled at edge F, the beat sampled at F - 1 is the last that
can be flagged. dec_start is low while dec_valid is low. rst_n clears
dec_valid, dec_start and dec_llr.

3.2 Decoder failure
-------------------

dec_fail is a one-cycle strobe, sampled at every rising edge of clk and
registered at the east pins. In LOCKED it drops lock, raises the UNLOCK event
and restarts acquisition. In every other state it is ignored, so a strobe
held high for several cycles acts only once.

4 AHB-Lite slave
================

4.1 Transfers
-------------

The slave follows AHB-Lite on hclk. A transfer is taken when ahb_hsel,
ahb_hready and ahb_htrans[1] are high (NONSEQ or SEQ). IDLE and BUSY
transfers get an OKAY response and have no effect. Only 32-bit transfers
(ahb_hsize = 2) are accepted. Registers are at word addresses in
ahb_haddr[11:0].

A read completes with no wait state, and a write with exactly one, for the
timing reason given in the Trondheim-FSYNC specification, section 13.2.
ahb_hreadyout and ahb_hresp leave registers. The cycles of each transfer are
listed below, where D1 to D3 are the hclk cycles after the edge at which the
transfer is taken, and each entry gives ahb_hreadyout / ahb_hresp.

====================================== ======= ======= ======= ===========================
Transfer                               D1      D2      D3      Effect
====================================== ======= ======= ======= ===========================
IDLE or BUSY, or slave not selected    1 / 0                   None
Read, OKAY                             1 / 0                   ahb_hrdata valid in D1
Read, ERROR                            0 / 1   1 / 1           None
Write, OKAY                            0 / 0   1 / 0           Register written at the
                                                               edge that ends D2
Write, ERROR                           0 / 0   0 / 1   1 / 1   None
====================================== ======= ======= ======= ===========================

The write data must be valid in D1. The master holds them through the wait
state, as AHB-Lite requires, and the slave registers ahb_hwdata[25:0] with
its verdict at the edge that ends D1. Every cause of a write ERROR is
decided at that edge, including the address-phase ones, so an erroring
write also takes the wait state first. A CTRL write sends its command at the
edge that ends D2. A read whose address phase is D2 of a write returns the
value written.

The transfers below get an ERROR response and change nothing:

* a transfer of another size,
* a transfer to an address that holds no register, including one with
  ahb_haddr[1:0] other than 0,
* a write to a read-only register,
* a write whose value is out of range (section 5),
* a CTRL write with more than one command bit set,
* the writes refused while a command is in progress or the main domain is in
  reset (section 7).

4.2 Status pins
---------------

sts_lock is a register on hclk equal to STATUS.LOCKED. sts_irq is the OR of
IRQ_STATUS AND IRQ_ENABLE, registered on hclk.

5 Registers
===========

5.1 Register map
----------------

The registers are listed below. All are 32 bits wide, and bits not named
read as 0 and are ignored on write.

======= ============= ======================= ====================================================
Offset  Name          Access                  Function
======= ============= ======================= ====================================================
0x000   ID            Read                    Identification and CANDIDATES
0x004   CTRL          Write, reads CMD_BUSY   Commands START, STOP and PROBE
0x008   PASS_RANGE    Read, write             First and last pass of each sweep
0x00C   ACQ_CONFIG    Read, write             Snapshots, iterations and tries
0x010   PROBE_OFFSET  Read, write             Offset read by PROBE
0x014   IRQ_STATUS    Read, write 1 to clear  Event flags
0x018   IRQ_ENABLE    Read, write             Event enables
0x020   STATUS        Read                    Acquisition state
0x024   BEST          Read                    Best offset and its score
0x028   LOCK_OFFSET   Read                    Locked offset
0x02C   PASS_CYCLES   Read                    Longest pass
0x030   PROBE_DATA    Read                    Probed score
0x034   LOSSES        Read, write             Lock losses caused by dec_fail (version 2 only)
======= ============= ======================= ====================================================

LOSSES exists in version 2 only. In version 1 offset 0x034 holds no
register, and an access there gets the ERROR response of an unmapped
offset (section 4.1).

5.2 Fields
----------

The fields of every register are listed below with their reset values. For
the fields copied from the main domain (section 6.2) the value given is the
one that the first copy after rst_n shows. NPASS is ceil(8,176 / K), 682 at
K = 12.

============= ======= ================== ======== =============================================
Register      Bits    Field              Reset    Meaning
============= ======= ================== ======== =============================================
ID            31:16   DESIGN             0x4653   Constant
ID            15:8    CANDIDATES         0x0C     Offsets per pass, K = 12
ID            7:0     VERSION            0x01     Constant, version 1
ID            7:0     VERSION            0x02     Constant, version 2
CTRL          0       START              0        Start acquisition with the configuration
CTRL          1       STOP               0        Return to IDLE
CTRL          2       PROBE              0        Read the score of PROBE_OFFSET
CTRL          8       CMD_BUSY           0        Read only. A command is in transfer.
PASS_RANGE    9:0     PASS_FIRST         0        First pass of each sweep
PASS_RANGE    25:16   PASS_LAST          681      Last pass of each sweep, NPASS - 1
ACQ_CONFIG    2:0     SNAPSHOTS          1        Snapshots, 1 to 4
ACQ_CONFIG    7:4     CONFIRM_ITERATIONS 8        Iterations per try, 1 to 8
ACQ_CONFIG    11:8    CONFIRM_TRIES      2        Tries per acquisition, 1 to 15
PROBE_OFFSET  12:0    OFFSET             0        Offset 0 to 8,175
IRQ_STATUS    0       LOCK               0        The block locked
IRQ_STATUS    1       UNLOCK             0        The block lost lock
IRQ_STATUS    2       ACQ_FAIL           0        All tries failed
IRQ_ENABLE    2:0     ENABLE             0        One enable per IRQ_STATUS bit
STATUS        2:0     STATE              0        State, see section 5.3
STATUS        3       LOCKED             0        The block is locked
STATUS        4       VALID              0        The status copy is current
STATUS        6:5     SNAPSHOT           0        Snapshot being taken or swept
STATUS        11:8    TRIES              0        Failed tries at the current offset
STATUS        15:12   ITERATIONS         0        Full iterations of the last try
STATUS        17:16   EDGE               0        Edge corrections, 0 or 1
STATUS        31:22   PASS               0        Pass being swept
BEST          12:0    BEST_OFFSET        0        Best offset, see section 6.2
BEST          31:16   BEST_SCORE         -32,768  Its score, signed
LOCK_OFFSET   12:0    OFFSET             0        Locked offset, valid while LOCKED
PASS_CYCLES   15:0    CYCLES             0        Longest pass since START, clk cycles
PROBE_DATA    15:0    SCORE              0        Score at PROBE_OFFSET, signed
PROBE_DATA    31      DONE               0        SCORE is current
LOSSES        15:0    COUNT              0        Lock losses by dec_fail, modulo 65,536.
                                                  Version 2 only.
============= ======= ================== ======== =============================================

CTRL reads 0 except for CMD_BUSY, and CMD_BUSY is ignored on write. A CTRL
write must set exactly one command bit. A write of 0 is a no-op with an OKAY
response unless CMD_BUSY or the main-reset refusal of section 7 applies,
which gives ERROR as for any CTRL write. A PASS_RANGE write with
PASS_FIRST > PASS_LAST or PASS_LAST >= NPASS, and an ACQ_CONFIG or
PROBE_OFFSET write with a field out of its range, get an ERROR response.

In version 2 a LOSSES write loads COUNT with bits 15:0 of any value. It
has no value check and is accepted while CMD_BUSY. The preset serves test.
In operation software does not write COUNT. It takes the difference of
two reads modulo 65,536, which counts every loss between them when the
reads are less than 10 s apart, because losses are at least about 160 us
apart (Trondheim-FSYNC specification, section 16.2). hresetn clears COUNT,
and rst_n alone keeps it. After an hresetn software takes a new read as
its base. It can recognize an hresetn from IRQ_ENABLE, which then reads
its reset value.

5.3 State codes
---------------

STATUS.STATE takes the codes below.

===== ========= ==========================================
Code  State     Activity
===== ========= ==========================================
0     IDLE      No acquisition
1     CAPTURE   Taking a snapshot
2     SWEEP     Scoring the pass range
3     LOAD      Loading a codeword at the best offset
4     CONFIRM   Decoding the loaded codeword
5     LOCKED    Flagging codeword starts
===== ========= ==========================================

6 Commands and status
=====================

6.1 Commands
------------

A write to CTRL sends a command to the main clock domain by a handshake.
CMD_BUSY reads 1 from the cycle after the write's data phase until the
handshake has completed, about 9 hclk cycles at the nominal clocks. The
command reaches control in the clk cycle that begins at the seventh or
eighth rising clk edge after the hclk edge that ends D2 of the CTRL write
(section 4.1), 60 to 80 ns after that edge at the nominal clocks, and acts
at the end of that cycle. Which of the two edges it is depends on the
synchronizer.

START carries the values of PASS_RANGE and ACQ_CONFIG at the CTRL write, and
PROBE carries PROBE_OFFSET. These registers can be changed freely while no
command is in transfer, and the engine keeps the configuration of the last
START.

START is accepted in every state. It drops lock, with an UNLOCK event if the
block was locked, and starts acquisition at snapshot 0. STOP returns the
block to IDLE from every state, with an UNLOCK event if it was locked.
STOP changes only STATE and LOCKED. Every other STATUS field, BEST,
LOCK_OFFSET and PASS_CYCLES keep their values, except that a try, pass or
best-offset comparison that ends within 3 clk cycles of the edge at which
STOP acts still updates its own fields.

PROBE clears PROBE_DATA.DONE at the write, reads the score of PROBE_OFFSET
from the score banks, and sets DONE when the score has arrived. It is
accepted in every state. The score banks keep their contents through either
reset. An offset that has not been scored since power-up reads an undefined
score.

6.2 Status
----------

The fields of STATUS, BEST, LOCK_OFFSET, PASS_CYCLES and PROBE_DATA are
copied from the main clock domain continuously, a new copy every 7 to 8
hclk cycles at the nominal clocks. STATUS.VALID reads 0 after either reset
until the first copy has arrived. While VALID reads 0, STATUS, BEST,
LOCK_OFFSET, PASS_CYCLES and PROBE_DATA read 0.

STATUS.PASS takes PASS_FIRST when a sweep starts, ahead of its preload,
steps by one as each pass but the last ends, and keeps the last pass until
the next sweep starts. STATUS.SNAPSHOT keeps its last value outside CAPTURE
and SWEEP. STATUS.TRIES is cleared by START, by dec_fail in LOCKED, by an
edge correction and when the last snapshot's sweep ends. After ACQ_FAIL it
keeps CONFIRM_TRIES until then. STATUS.ITERATIONS is updated at the end of
every try, cleared by START and by dec_fail in LOCKED, and kept over the
restart that follows ACQ_FAIL. STATUS.EDGE is cleared by START, by dec_fail
in LOCKED and by ACQ_FAIL. START clears PASS_CYCLES, so it reads 0 until the
first pass ends.

BEST holds the best offset of the last snapshot's sweep and its score.
During that sweep BEST shows the running best, restarted at offset
K PASS_FIRST and score -32,768 as the sweep starts. Before that it shows the
result of the previous acquisition's last sweep, or its value after reset,
and a copy taken in the first cycles of the sweep may show either.

PROBE_DATA.DONE reads 0 from the PROBE write until the second status copy
taken after CMD_BUSY has fallen, about 25 to 40 hclk cycles after the
write, so that a copy taken before the probe acted never shows DONE.

6.3 Events
----------

The events LOCK, UNLOCK and ACQ_FAIL set their bits in IRQ_STATUS, which
stay set until software writes 1 to them. Several events of one kind before
the clear set the bit once.

In version 2 the UNLOCK event of a loss also increments LOSSES.COUNT. A
loss is dec_fail reaching control in LOCKED in a cycle in which neither
START nor STOP reaches control, and an UNLOCK event caused by START or
STOP leaves COUNT unchanged. The loss arrives at the hclk edge at which its
event sets IRQ_STATUS.UNLOCK, and COUNT changes at that edge. With UNLOCK
enabled and sts_irq low before, that is the edge before the one at which
sts_irq rises. The one exception is a loss that meets a LOSSES write
(section 7). IRQ_STATUS.UNLOCK is set one hclk cycle later than in
version 1, and the Trondheim-FSYNC specification, section 16.2, gives the
timing of the event's crossing and the length of its handshake.

7 Where requests meet
=====================

The outcome of every case in which two requests meet on one register,
command path or resource is listed below. Where the order is free, both
outcomes are allowed.

============================================== ==============================================================
Case                                           Outcome
============================================== ==============================================================
START and dec_fail reach control in one cycle  One restart with the new configuration, and one UNLOCK event if
                                               the block was locked
STOP and dec_fail reach control in one cycle   IDLE, and one UNLOCK event if the block was locked
dec_fail in IDLE, CAPTURE, SWEEP, LOAD or      Ignored
CONFIRM
dec_fail in LOCKED                             Lock dropped, UNLOCK event, acquisition restarts at snapshot 0
An event and a write of 1 to its IRQ_STATUS    The bit stays set
bit in one cycle
CTRL write while CMD_BUSY                      ERROR response, command dropped
CTRL write taken at the edge that ends the     ERROR response, command dropped, because CMD_BUSY is set from
last data-phase cycle of another CTRL write    that edge on
PASS_RANGE, ACQ_CONFIG or PROBE_OFFSET write   ERROR response, register unchanged. The configuration sent is
while CMD_BUSY                                 the one at the CTRL write.
CTRL write from 3 hclk cycles after rst_n      ERROR response, command dropped
falls until STATUS.VALID reads 1 again
CTRL write whose first data-phase cycle rst_n  ERROR or OKAY (order free). The reset clears whatever the command
falls in                                       started.
CTRL write whose second data-phase cycle       OKAY, decided in the first. The reset drops the command.
rst_n falls in
Register reads while rst_n alone is asserted   OKAY. Within 3 hclk cycles of rst_n falling STATUS reads STATE 0,
                                               LOCKED 0 and VALID 0, and sts_lock is low.
Writes to registers other than CTRL while      OKAY, the register takes the value
rst_n alone is asserted
Any transfer while hresetn is asserted         Not taken. ahb_hreadyout is high and ahb_hresp low.
Address phase in the first hclk cycle after    Taken. Held one cycle until the synchronized hresetn has
hresetn rises                                  released, so an OKAY read has one wait state and an OKAY
                                               write its usual one, and both complete in their second
                                               data-phase cycle. An ERROR response follows the held cycle
                                               (0/0, 0/1, 1/1).
Read in the first hclk cycle after rst_n       OKAY. STATUS reads VALID 0 until the first status copy after the
rises                                          release.
PROBE during a sweep                           PROBE_DATA holds the old or the new score of the offset (order
                                               free)
============================================== ==============================================================

Apart from a command that a reset meets before it reaches control, no
command answered OKAY is dropped. rst_n drops a command from its data phase
on and clears the rest of the main domain with it. hresetn drops a command
from the edge that ends D2 on, and the engine then goes on as before the
write.

Version 2 adds the cases below. A loss and its arrival are as defined in
section 6.3, and D1 and D2 are the data-phase cycles of section 4.1.

======================================================= ==========================================================
Case (version 2)                                        Outcome
======================================================= ==========================================================
dec_fail and START or STOP reach control in one cycle   As in version 1, and COUNT unchanged
dec_fail and PROBE reach control in one cycle           If the block was locked, lock dropped, UNLOCK event and
                                                        COUNT incremented. PROBE is served.
Loss arrival at the edge that ends D1 of a LOSSES write COUNT takes the loss at that edge and the written value
                                                        at the next, so the preset overwrites the loss.
Loss arrival at the edge that ends D2 of a LOSSES write COUNT takes the written value at that edge and adds the
                                                        loss at the next. A read whose address phase is D2
                                                        returns the written value, and a read one cycle later
                                                        includes the loss.
Loss arrival after D2 of a LOSSES write                 The loss is added to the written value
Loss arrival with COUNT at 0xFFFF                       COUNT wraps to 0x0000
CTRL, PASS_RANGE, ACQ_CONFIG or PROBE_OFFSET write      ERROR response, as for a write while CMD_BUSY. CMD_BUSY
whose address phase is the last cycle of CMD_BUSY       counts as it reads at the edge that ends the address phase.
CTRL write whose address phase rst_n falls in           ERROR or OKAY (order free). The reset clears whatever the
                                                        command started.
CTRL write whose first data-phase cycle rst_n falls in  OKAY. The reset drops the command.
PASS_RANGE, ACQ_CONFIG or PROBE_OFFSET write whose      ERROR with the register unchanged, or OKAY with the register
address phase rst_n falls in while CMD_BUSY is set      written (order free)
LOSSES write while CMD_BUSY                             OKAY, COUNT takes the value
rst_n in the handshake of an UNLOCK event               The event sets IRQ_STATUS.UNLOCK no later than the second
                                                        rising hclk edge after rst_n falls, or is dropped (order
                                                        free). COUNT changes at the same edge for a loss, and
                                                        never for START or STOP. Both keep their values through
                                                        rst_n.
hresetn in the handshake of a loss                      The event arrives and is then cleared, or is dropped (order
                                                        free). IRQ_STATUS.UNLOCK and COUNT read 0 after the reset,
                                                        and the loss is never counted later.
Loss while hresetn is asserted or just released         Lock dropped, as in version 1. The UNLOCK event is lost
                                                        while hresetn is asserted. When dec_fail reaches control
                                                        in the 3 clk cycles after hresetn rises, the event is lost
                                                        or counted after the release (order free). After the
                                                        reset IRQ_STATUS.UNLOCK and COUNT read both 0 or both 1.
======================================================= ==========================================================

8 Resets
========

rst_n resets the main clock domain and hresetn the fabric domain. Both are
active low, asserted asynchronously and released synchronously inside the
block. Each must stay asserted for at least the length stated in the
Trondheim-FSYNC specification, section 9.3, which also gives the effect of
each reset alone. Its section 16.5 adds the effect of each reset on LOSSES
and on an UNLOCK event in flight in version 2.

9 Test ports
============

In mode func scan_en and scan_mode must be held at 0, and scan_out is then
held low. In mode shift both are 1, clk and hclk run at 25 MHz, and the
eight chains shift from scan_in[i] to scan_out[i]. Chains 0 to 6 are on clk
and chain 7 on hclk.
