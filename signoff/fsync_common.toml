# =============================================================================
# fsync_common.toml
# Sign-off settings shared by every level
# =============================================================================

# Every tool's time-out, multiplied: at the default the RTL reader of the
# rtl check had not finished the flat RTL after 15 minutes
patience = 8

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fsync_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fsync_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The simulation model reads after the falling edge, as the macro does, and
# prints nothing. The LEF is the kit's with an antenna gate area on every
# input pin, written by scripts/sram_views.py.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/phys/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after the first global placement, so only the layout has the chains"

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# The fabric releases hresetn on an hclk edge like its bus signals, so it
# takes the AHB-Lite input budget in the functional mode.
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 9.0]

[[timing.macro_pin]]
name   = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM's 0.04 ns input slew limit is met by no cell of the library; these pins are held to the 0.5 ns set_max_transition of the SDC, the limit that the SRAM's Liberty gives its other inputs"

[[timing.offset]]
name   = ["u_capture.dec_valid*", "u_capture.dec_llr*", "u_capture.dec_start*", "u_capture.decoder_fail*"]
reason = "the decoder port is timed against the clock pin, so its east registers take a short early branch of the clock tree and are clocked apart from the mean on purpose"

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.*_link.request", "u_regs.*_link.acknowledge"]
reason = "the command, status and event links are four-phase handshakes whose request and acknowledge levels each pass a two-flop fsync_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.command_code", "u_regs.pass_first", "u_regs.pass_last", "u_regs.snapshots", "u_regs.iterations", "u_regs.tries", "u_regs.probe_offset"]
to     = ["u_regs.u_command_link.arrived_data"]
reason = "the command and configuration are held in hclk registers until acknowledged, and the clk side loads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_status_link.hold"]
to     = ["u_regs.u_status_link.staging"]
reason = "the status word is held in clk registers until acknowledged, and the hclk side loads it only on its synchronized request"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset_core.*", "u_reset_core_bus.*", "u_reset_core_cross.*", "u_reset_bus_cross.*"]
reason = "rst_n asserts asynchronously and is released through fsync_reset_sync, on clk for the core, on hclk for the register slave's copy of the main reset, and in each domain for the crossing logic"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["hresetn"]
to     = ["u_reset_core_cross.*"]
reason = "the clk side of the crossing logic takes its copy of hresetn through its own fsync_reset_sync"
