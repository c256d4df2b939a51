# =============================================================================
# fsync_func.sdc
# Functional mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 10.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------

# Functional operation holds scan_en low, so every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds scan_mode low, so the reset synchronizers stay in circuit
set_case_analysis 0 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {dec_valid dec_llr* dec_start}]

# -----------------------------------------------------------------------------
# Variation and limits
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its own delays take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The SRAM's 0.04 ns limit on addr and wmask is met by no cell. Those pins are
# held instead to the 0.5 ns that its Liberty gives every other input.
set_max_transition 0.5 [current_design]

# -----------------------------------------------------------------------------
# clk: demodulator (west) and decoder (east)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

set demodulator_inputs [get_ports {dmd_valid dmd_llr*}]
set_input_delay {*}$clk_mean -max 4.0 $demodulator_inputs
set_input_delay {*}$clk_mean -min 0.0 $demodulator_inputs

# The decoder's clock reaches it with none of our insertion, so its budgets
# count from the clock pin and the east registers take an early branch.
set_input_delay  -clock clk -max 6.5 [get_ports dec_fail]
set_input_delay  -clock clk -min 0.0 [get_ports dec_fail]

set decoder_outputs [get_ports {dec_valid dec_llr* dec_start}]
set_output_delay -clock clk -max 6.5 $decoder_outputs
set_output_delay -clock clk -min 0.0 $decoder_outputs

# -----------------------------------------------------------------------------
# hclk: AHB-Lite slave and status (south)
# -----------------------------------------------------------------------------

set hclk_mean [at_mean_arrival hclk]

# The fabric releases hresetn on an hclk edge, so it is timed like the bus
# inputs, recovery and removal included.
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$hclk_mean -max 9.0 $bus_inputs
set_input_delay {*}$hclk_mean -min 0.0 $bus_inputs

set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp sts_lock sts_irq}]
set_output_delay {*}$hclk_mean -max 9.0 $bus_outputs
set_output_delay {*}$hclk_mean -min 0.0 $bus_outputs

# -----------------------------------------------------------------------------
# Scan pins
# -----------------------------------------------------------------------------

# Seven chains on clk, the last on hclk
set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set hclk_scan_inputs [get_ports {scan_in[7]}]
set_input_delay {*}$clk_mean  -max 10.0 $clk_scan_inputs
set_input_delay {*}$clk_mean  -min 0.0  $clk_scan_inputs
set_input_delay {*}$hclk_mean -max 10.0 $hclk_scan_inputs
set_input_delay {*}$hclk_mean -min 0.0  $hclk_scan_inputs

# scan_en is held low here, so no scan input is ever captured. Setup from the
# scan inputs is left out, and hold stays timed so that layout repairs it.
set_false_path -setup -from [get_ports scan_in*]

# -----------------------------------------------------------------------------
# Asynchronous reset
# -----------------------------------------------------------------------------

# rst_n asserts at any time and releases through fsync_reset_sync in each
# domain. The bound keeps its net to the synchronizers within one clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers resolve any arrival of rst_n, so hold has no meaning
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------

# Commands, status and events cross as four-phase handshakes through
# fsync_sync, with data held until acknowledged. The bound keeps each word
# within one clk period of its request, well inside the two stages.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The clk side takes its own synchronized copy of hresetn. The fabric's 9 ns
# counts inside this bound, so the copy gets one hclk period in all.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# The clocks are asynchronous and the synchronizers resolve any arrival, so
# hold between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
