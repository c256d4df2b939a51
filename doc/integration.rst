===========================
Trondheim-FSYNC integration
===========================

1 Block
=======

Trondheim-FSYNC is delivered as one hard block, fsync, on sky130hd, with an
outline of 3,100.86 x 2,216.80 um. It stands between the demodulator, which
drives its west edge, and the decoder, which takes its east edge across the
die. The fabric bus, the status pins, the clocks, the resets and the scan
ports are on the south edge. Signals inside the block use met1 to met4, and
its power grid uses met4 and met5.

The ports, their functions and their timing budgets are given in the
Trondheim-FSYNC interface, section 1. The block's algorithm, clocking and
floorplan are given in the Trondheim-FSYNC specification. The block is built
with CANDIDATES = 12, which its ID register reports.

The fabric bus sees one wait state in every write to the block and none in a
read, as given in the Trondheim-FSYNC interface, section 4.1. ahb_hreadyout
and ahb_hresp leave registers, so no bus input reaches them through logic
inside the block.

2 Pins
======

Every signal pin stands on the edge of the unit that drives or takes it, in
the order listed below. Pins on the south edge are on met2, and pins on the
west and east edges on met3, each on a routing track.

============================================ ====== ======================= ========
Pins, in order                               Edge   Centred on              Pitch
============================================ ====== ======================= ========
dmd_valid, dmd_llr[0] to dmd_llr[23],        West   Central channel         2.72 um
south to north
dec_fail, dec_valid, dec_start, dec_llr[0]   East   Central channel         2.72 um
to dec_llr[23], south to north
scan_in, scan_en, scan_mode, ahb_hsel,       South  Macro columns 0 and 1   9.2 um
ahb_htrans, ahb_hwrite, ahb_hsize,
ahb_hready, ahb_haddr, hresetn, hclk,
ahb_hwdata, ahb_hrdata, ahb_hreadyout,
ahb_hresp, sts_lock, sts_irq, scan_out,
west to east, buses from bit 0
rst_n, clk, west to east                     South  Gap east of column 2    9.2 um
============================================ ====== ======================= ========

3 Clocks
========

clk (100 MHz) and hclk (50 MHz) are asynchronous to each other, and every
crossing between them is synchronized inside the block. In mode shift both
run at 25 MHz. The chip's clock tree must deliver clk to the block's clk pin
and to the decoder with a skew that the decoder budget of section 5
includes.

The block's own trees start at its clk and hclk pins, and the chip's tree
sees each pin as one sink. To balance the block's registers against the
chip's own flops, the chip's tree takes the block's insertion delay below,
from the clock pin to the registers, as the latency of that sink. The
figures are the least and most insertion at the registers and SRAM clock
pins of the handed-off ECO database (level fsync_eco), from make
clock-summary (commit 601fab3) on the layout of run 86 (release 1.0.1,
commit 1350cdb), with the kit update's extraction rules at each corner;
the decoder registers' early branch is apart (section 5).

=======  ========================  ==========  ==========  ==========
Clock    Sinks                     ss (ns)     tt (ns)     ff (ns)
=======  ========================  ==========  ==========  ==========
clk      16,981 registers and 30   5.07-5.81   2.78-3.19   1.82-2.08
         SRAM clock pins
clk      27 decoder registers      1.58        0.90        0.60
hclk     332 registers             2.28-2.39   1.24-1.35   0.82-0.91
=======  ========================  ==========  ==========  ==========

The frozen database (level fsync) has 4.92 to 5.59 ns on clk, 1.30 ns on
the decoder branch and 2.21 to 2.30 ns on hclk at ss. The report,
build/clocks/summary.rpt, also gives the skew and the tree's buffers by
master.

4 Resets
========

rst_n and hresetn are active low and may be asserted at any time, without
regard to either clock. rst_n may be released at any time, because the block
releases it through its own synchronizer. hresetn must be released
synchronously to hclk, as AHB-Lite requires, and reach the pin within 9 ns of
the hclk edge, like the bus inputs. The slave's address-phase logic is reset
by hresetn directly, so that it can take a transfer in the first cycle after
the release and hold it one cycle, and its recovery and removal are timed
against that budget. Each reset must stay asserted for at least the minimum
length given in the Trondheim-FSYNC specification, section 9.3, with both
clocks running. The block does not need the two resets together, and either
may be asserted alone.

5 Decoder route budget
======================

The route between the block's east pins and the decoder has no room for a
flop stage, so every dec_* path is timed from the clk pin of the block. The
block uses 3.5 ns of the 10 ns period for an output, and the chip has the
6.5 ns of output delay for the route, the repeaters, the decoder's setup
time and the clock skew between the block's clk pin and the decoder's flops.
For dec_fail the chip has the 6.5 ns of input delay for the decoder's
clock-to-output delay, the route and the same skew. These figures hold at
the slow corner with 0.3 ns of setup uncertainty inside the block's share.
For hold, the minimum output and input delays are 0 ns, so the block's
outputs must not change before the decoder's hold time after the clock at
its flops, and the chip must check that from the fast-corner timing view.
Inside the block the east flops take an early branch of the clock tree, with
an insertion below 2.0 ns at the slow corner, as derived in the
Trondheim-FSYNC specification, section 8.2.

6 Test modes
============

In mode func scan_en and scan_mode must be held low. In mode shift both are
high, clk and hclk run at 25 MHz, and the eight chains shift from scan_in[i]
to scan_out[i], chains 0 to 6 on clk and chain 7 on hclk. scan_mode passes
the reset pins straight through the block's reset synchronizers, and scan_en
opens every clock gate. scan_out is held low while scan_mode is low.

7 Power
=======

The block's supply nets are VPWR and VGND. Its grid is fed at the ends of
its straps on the die edges, met5 on the west and east edges and met4 on the
south and north edges, and the chip grid must reach those pins. The block is
held to a static IR drop limit of 2% of 1.8 V on each rail, with 6 mW taken
for each macro, measured from those feeds. The drop of the chip grid up to
the feeds adds to it, so the chip's share of its own drop limit must be
taken on top of the block's.

8 Hand-off views
================

The block is handed over as two databases: the frozen design of the fsync
level, and the kit-update ECO on it (level fsync_eco). Each has the views
below, built from its routed database by make (make handoff for the frozen
design into build/phys/handoff, make eco-handoff for the ECO into
build/eco/handoff). The timing models and parasitics of each corner are
written in a session of their own, and those of the ECO come from the kit
update's extraction rules. The sign-off configurations are
signoff/fsync.toml and signoff/fsync_eco.toml, and the pin order is
flow/pin_order.cfg.

========== ======================================================================
View       Content
========== ======================================================================
GDS        Layout of the block (fsync.gds)
LEF        Abstract with pins, obstructions and supply pins (fsync.lef)
Liberty    Timing model at the slow and fast corners (fsync.slow.lib, fsync.fast.lib)
Netlist    Routed Verilog netlist (fsync.v)
SPEF       Parasitics of the routed layout at each corner (fsync.slow.spef, fsync.fast.spef)
SDC        Constraints of modes func and shift
========== ======================================================================

9 Kit-update ECO
================

The ECO database keeps the frozen design's outline, pins, pin order and
macro places, so its LEF abstract can replace the frozen one without a
change at the chip. It holds no cell that the kit update bans. Its cells
differ from the frozen design's only by added buffers, resized cells and
one port buffer's input moved ahead of a chain of buffers, placed and
routed inside the block, as given in the Trondheim-FSYNC specification,
section 15. The logic, the pins and their order are unchanged. The port
budgets and the clocks are those of sections 2 to 5.

One change bears on the chip: the decoder clock branch has a third
clkbuf_16 half-way along its trunk, so the east flops are clocked later
than in the frozen design: about 1.65 ns after the clk pin at the slow
corner in the flow's reading, still under the 2.0 ns of section 5. Their
outputs still meet the 3.5 ns share of section 5 at the slow corner, and
the chip's hold check at the decoder, from the fast-corner view, gains
the branch's added delay at that corner. Timing at the chip with the updated kit
should use the ECO's views.
