# Trondheim-FSYNC, level fsync_feco (functional ECO on the kit-updated database): the same limits as fsync
kind = "block"
kit = "sky130hd"
cells = 160000                 # ceiling: twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Demodulator, west edge
[[timing.port]]
name = "dmd_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"

# Decoder, east edge: the decoder's clock is the pin's, so insertion counts
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Fabric side, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 9.0]
load_ff = 10

# Scan shift: the decoder port keeps its pin timing, as its clock is the pin's
[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan shift: every other timed port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of all other ports, clocks and resets included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Sweep throughput: one pass of CANDIDATES offsets every 1,024 cycles
[[goal]]
figure = "bench_pass_cycles"
max = 1024

# Outline from 56% starting utilization: 1.04 mm2 of placed cells and taps
# (K = 12) over 1.86 mm2 of free core, with the macros, halos and margins of
# the floorplan (4.97 mm2), gives about 6.83 mm2; 1% above that at most
[[goal]]
figure = "die_area_um2"
max = 6900000
