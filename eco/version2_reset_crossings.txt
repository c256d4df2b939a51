# =============================================================================
# version2_reset_crossings.txt
# Written reasons for the safe reset-domain crossings
# =============================================================================
#
# scripts/check_resets.py lists every register that takes data through logic
# from a register that a reset it lacks asserts asynchronously. Each line below
# accepts the crossings that match its destination, source and through
# patterns, and gives the reason in one sentence. A pattern may hold * and a
# comma-separated list of alternatives. The through pattern is matched against
# the registers without a reset on the path, joined by ">", and "-" stands for
# a direct path. A crossing with no line, and a line that matches no crossing,
# fail the check.

# destination           source                                                                through                             reason

# -----------------------------------------------------------------------------
# Command crossing, clk side
# -----------------------------------------------------------------------------

u_control.*             *                                                                     u_regs.u_command_link.arrived_data  The staging register loads only while holding and acknowledge are low, and control reads it only under arrived, four clk cycles after the load with no crossing reset in between, so a load that a reset tears is never acted on, and one that a reset raises in the arrival cycle lands after control has taken the data.

# -----------------------------------------------------------------------------
# CTRL refusal, hclk side
# -----------------------------------------------------------------------------

u_regs.core_settling    rst_n,u_reset_core_bus.second_stage,u_regs.u_status_link.mirror_valid  -                                   When rst_n falls, every input of core_settling can only move it towards 1, and it is the only register that takes them, so the write verdict, which reads core_settling alone, sees the refusal at one edge or the next as one decision.

u_regs.busy_seen        u_regs.u_command_link.request,u_regs.u_command_link.u_acknowledge_sync.q  -                            CMD_BUSY is request OR the synchronized acknowledge, which a reset can only clear, and one register takes it for the write verdict, so the verdict reads it as one decision.

# -----------------------------------------------------------------------------
# Command crossing, arrival
# -----------------------------------------------------------------------------

u_regs.u_command_link.arrived  u_regs.u_command_link.holding,u_regs.u_command_link.hold_count  -                   arrived is reset with control by rst_n alone and is the one register that takes the end of the hold, so an hresetn that clears the hold at any point of a cycle leaves the command acted on whole, with data captured four cycles before, or dropped whole.

# -----------------------------------------------------------------------------
# Event crossings, hclk side
# -----------------------------------------------------------------------------

u_regs.irq_status,u_regs.unlock_arrival  u_regs.u_*_link.u_request_sync.q,u_regs.u_*_link.seen  -                       An arrival is request_synced AND NOT seen, and a reset clears request_synced and sets seen, so it can cut an arrival but never raise one, and one register takes each link's arrival.

u_regs.losses_count,u_regs.losses_deferred  *                                                  u_regs.u_unlock_link.cause_held*    cause_held loads only at a launch, pending AND idle, both of which a reset only clears, and no launch comes while an event is in flight, so it is stable whenever unlock_arrival takes an arrival and the count reads it.
