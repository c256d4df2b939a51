# Trondheim-FSYNC, level fsync: limits from the specification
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

# Scan shift: every timed port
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
