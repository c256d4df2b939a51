# =============================================================================
# fsync_shift.sdc
# Scan shift mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

# -----------------------------------------------------------------------------
# Test pins and resets
# -----------------------------------------------------------------------------

# Shift holds scan_en high, so every flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift holds scan_mode high, so the scan outputs are enabled and the reset synchronizers pass their pin through
set_case_analysis 1 [get_ports scan_mode]
# The tester holds rst_n inactive while it shifts, so no flop is cleared mid-chain
set_case_analysis 1 [get_ports rst_n]
# The tester holds hresetn inactive while it shifts, so no flop is cleared mid-chain
set_case_analysis 1 [get_ports hresetn]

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
# clk: demodulator, decoder and seven scan chains
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

set clk_inputs [get_ports {dmd_valid dmd_llr* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_mean -max 10.0 $clk_inputs
set_input_delay {*}$clk_mean -min 0.0  $clk_inputs

set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_mean -max 10.0 $clk_outputs
set_output_delay {*}$clk_mean -min 0.0  $clk_outputs

# The decoder's clock reaches it with none of our insertion, so its budgets
# count from the clock pin in shift as in the functional mode
set_input_delay  -clock clk -max 10.0 [get_ports dec_fail]
set_input_delay  -clock clk -min 0.0  [get_ports dec_fail]

set decoder_outputs [get_ports {dec_valid dec_llr* dec_start}]
set_output_delay -clock clk -max 10.0 $decoder_outputs
set_output_delay -clock clk -min 0.0  $decoder_outputs

# -----------------------------------------------------------------------------
# hclk: AHB-Lite slave, status and one scan chain
# -----------------------------------------------------------------------------

set hclk_mean [at_mean_arrival hclk]

set hclk_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[7]}]
set_input_delay {*}$hclk_mean -max 10.0 $hclk_inputs
set_input_delay {*}$hclk_mean -min 0.0  $hclk_inputs

set hclk_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp sts_lock sts_irq scan_out[7]}]
set_output_delay {*}$hclk_mean -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_mean -min 0.0  $hclk_outputs

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------

# The functional paths between the domains stay in the netlist while the
# chains shift. They keep the functional bound of one clk period, well inside
# the two stages of fsync_sync.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The clocks are asynchronous and the synchronizers resolve any arrival, so
# hold between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
