// ============================================================================
// fsync_control.sv
// Acquisition state machine, lock and restart
// ============================================================================

module fsync_control (
    input  logic        clk,
    input  logic        rst_n,

    // Commands from the register slave
    input  logic        command_start,
    input  logic        command_stop,
    input  logic        command_probe,
    input  logic [9:0]  config_pass_first,
    input  logic [9:0]  config_pass_last,
    input  logic [2:0]  config_snapshots,
    input  logic [3:0]  config_iterations,
    input  logic [3:0]  config_tries,
    input  logic [12:0] config_probe_offset,

    // Capture
    input  logic        decoder_fail,
    input  logic        snapshot_done,
    input  logic        load_done,
    output logic        snapshot_start,
    output logic        load_start,
    output logic [12:0] load_offset,
    output logic        capture_cancel,
    output logic        locked,

    // Sweep and scores
    output logic        sweep_start,
    output logic        sweep_enable,
    output logic [9:0]  pass_first,
    output logic [9:0]  pass_last,
    output logic        first_snapshot,
    output logic        last_snapshot,
    output logic        pass_cycles_clear,
    input  logic        sweep_done,
    input  logic [12:0] best_offset,
    output logic        probe_request,
    output logic [12:0] probe_offset,
    input  logic        probe_done,
    input  logic [15:0] probe_score,
    output logic [1:0]  window_owner,
    output logic        array_enable,

    // Confirmation
    output logic        confirm_enable,
    output logic        confirm_start,
    output logic [3:0]  confirm_limit,
    input  logic        confirm_done,
    input  logic        confirm_success,
    input  logic        confirm_edge_early,
    input  logic        confirm_edge_late,
    input  logic [3:0]  confirm_iterations,

    // Events and status to the register slave
    output logic        event_lock,
    output logic        event_unlock,
    output logic        event_fail,
    output logic [2:0]  status_state,
    output logic [1:0]  status_snapshot,
    output logic [3:0]  status_tries,
    output logic [3:0]  status_iterations,
    output logic [1:0]  status_edge,
    output logic [12:0] status_lock_offset,
    output logic [15:0] status_probe_score,
    output logic        status_probe_done
);

    typedef enum logic [2:0] {
        IDLE    = 3'd0,
        CAPTURE = 3'd1,
        SWEEP   = 3'd2,
        LOAD    = 3'd3,
        CONFIRM = 3'd4,
        LOCKED  = 3'd5
    } state_t;

    localparam logic [1:0] OWNER_CAPTURE = 2'd0;
    localparam logic [1:0] OWNER_SWEEP   = 2'd1;
    localparam logic [1:0] OWNER_CONFIRM = 2'd2;

    localparam logic [12:0] LAST_OFFSET = 13'd8175;

    state_t      state;
    state_t      state_next;
    logic [2:0]  snapshots;
    logic [3:0]  tries;
    logic [1:0]  snapshot;
    logic [3:0]  tries_used;
    logic        edge_used;
    logic [12:0] offset;
    logic [12:0] offset_later;
    logic [12:0] offset_earlier;
    logic        confirm_armed;

    // ------------------------------------------------------------------------
    // Decisions
    // ------------------------------------------------------------------------

    logic restart;
    logic stop;
    logic sweep_finished;
    logic more_snapshots;
    logic try_over;
    logic try_locks;
    logic try_corrects;
    logic try_fails;
    logic tries_left;

    // START and a decoder failure in one cycle make one restart
    assign restart = command_start | (decoder_fail & (state == LOCKED) & ~command_stop);
    assign stop = command_stop;

    assign sweep_finished = (state == SWEEP) & sweep_done;

    // A stale run can finish in the cycle of confirm_start, so only an armed run counts
    assign try_over = (state == CONFIRM) & confirm_armed & confirm_done;
    assign try_locks = try_over & confirm_success & ~confirm_edge_early & ~confirm_edge_late;
    assign try_corrects = try_over & confirm_success & (confirm_edge_early | confirm_edge_late) & ~edge_used;
    assign try_fails = try_over & ~try_locks & ~try_corrects;

    always_comb begin
        state_next = state;
        if (restart) begin
            state_next = CAPTURE;
        end else if (stop) begin
            state_next = IDLE;
        end else begin
            case (state)
                CAPTURE: begin
                    if (snapshot_done) begin
                        state_next = SWEEP;
                    end
                end
                SWEEP: begin
                    if (sweep_done) begin
                        state_next = more_snapshots ? CAPTURE : LOAD;
                    end
                end
                LOAD: begin
                    if (load_done) begin
                        state_next = CONFIRM;
                    end
                end
                CONFIRM: begin
                    if (try_locks) begin
                        state_next = LOCKED;
                    end else if (try_corrects) begin
                        state_next = LOAD;
                    end else if (try_fails) begin
                        state_next = tries_left ? LOAD : CAPTURE;
                    end
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // State and acquisition counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            snapshot <= 2'd0;
            tries_used <= 4'd0;
            edge_used <= 1'b0;
            offset <= 13'd0;
        end else begin
            state <= state_next;
            if (restart) begin
                snapshot <= 2'd0;
                tries_used <= 4'd0;
                edge_used <= 1'b0;
            end else if (sweep_finished) begin
                if (more_snapshots) begin
                    snapshot <= snapshot + 2'd1;
                end else begin
                    offset <= best_offset;
                    tries_used <= 4'd0;
                end
            end else if (try_corrects) begin
                edge_used <= 1'b1;
                tries_used <= 4'd0;
                if (confirm_edge_early) begin
                    offset <= offset_later;
                end else begin
                    offset <= offset_earlier;
                end
            end else if (try_fails) begin
                tries_used <= tries_used + 4'd1;
                if (!tries_left) begin
                    snapshot <= 2'd0;
                    edge_used <= 1'b0;
                end
            end
        end
    end

    // Counter comparisons, a cycle behind their counters, which change
    // thousands of cycles before the end of a sweep or try reads them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            more_snapshots <= 1'b0;
            tries_left <= 1'b0;
        end else begin
            more_snapshots <= {1'b0, snapshot} != (snapshots - 3'd1);
            tries_left <= (tries_used + 4'd1) < tries;
        end
    end

    // Neighbours of the offset, a cycle behind it; a try takes thousands of
    // cycles, so they have settled long before an edge correction reads them
    always_ff @(posedge clk) begin
        offset_later <= (offset == LAST_OFFSET) ? 13'd0 : offset + 13'd1;
        offset_earlier <= (offset == 13'd0) ? LAST_OFFSET : offset - 13'd1;
    end

    // Configuration taken at START
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_first <= 10'd0;
            pass_last <= 10'd0;
            snapshots <= 3'd1;
            confirm_limit <= 4'd1;
            tries <= 4'd1;
        end else if (command_start) begin
            pass_first <= config_pass_first;
            pass_last <= config_pass_last;
            snapshots <= config_snapshots;
            confirm_limit <= config_iterations;
            tries <= config_tries;
        end
    end

    // ------------------------------------------------------------------------
    // Unit controls, registered from the next state
    // ------------------------------------------------------------------------

    logic entering;

    assign entering = (state_next != state) | restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_start <= 1'b0;
            load_start <= 1'b0;
            capture_cancel <= 1'b0;
            sweep_start <= 1'b0;
            confirm_start <= 1'b0;
            confirm_armed <= 1'b0;
            pass_cycles_clear <= 1'b0;
            sweep_enable <= 1'b0;
            array_enable <= 1'b0;
            confirm_enable <= 1'b0;
            locked <= 1'b0;
            window_owner <= OWNER_CAPTURE;
        end else begin
            snapshot_start <= entering & (state_next == CAPTURE);
            load_start <= entering & (state_next == LOAD);
            capture_cancel <= stop;
            sweep_start <= entering & (state_next == SWEEP);
            confirm_start <= entering & (state_next == CONFIRM);
            confirm_armed <= (state == CONFIRM) & (state_next == CONFIRM);
            pass_cycles_clear <= command_start;
            sweep_enable <= state_next == SWEEP;
            array_enable <= state_next == SWEEP;
            confirm_enable <= (state_next == LOAD) | (state_next == CONFIRM);
            locked <= state_next == LOCKED;
            // A try left early stops behind the clock gate and runs on in the
            // next LOAD, so confirmation owns the window only from the second
            // CONFIRM cycle, when its start has flushed that stale try
            case (state_next)
                SWEEP: window_owner <= OWNER_SWEEP;
                CONFIRM: window_owner <= (state == CONFIRM) ? OWNER_CONFIRM : OWNER_CAPTURE;
                default: window_owner <= OWNER_CAPTURE;
            endcase
        end
    end

    assign load_offset = offset;

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_lock <= 1'b0;
            event_unlock <= 1'b0;
            event_fail <= 1'b0;
        end else begin
            event_lock <= try_locks & ~restart & ~stop;
            event_unlock <= (state == LOCKED) & (restart | stop);
            event_fail <= try_fails & ~tries_left & ~restart & ~stop;
        end
    end

    // ------------------------------------------------------------------------
    // Probe
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_request <= 1'b0;
            probe_offset <= 13'd0;
            status_probe_score <= 16'd0;
            status_probe_done <= 1'b0;
        end else begin
            probe_request <= command_probe;
            if (command_probe) begin
                probe_offset <= config_probe_offset;
                status_probe_done <= 1'b0;
            end else if (probe_done) begin
                status_probe_score <= probe_score;
                status_probe_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    logic [12:0] lock_offset;
    logic [3:0]  iterations_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_offset <= 13'd0;
            iterations_seen <= 4'd0;
        end else begin
            if (try_locks) begin
                lock_offset <= offset;
            end
            if (restart) begin
                iterations_seen <= 4'd0;
            end else if (try_over) begin
                iterations_seen <= confirm_iterations;
            end
        end
    end

    assign first_snapshot = snapshot == 2'd0;
    assign last_snapshot = ~more_snapshots;
    assign status_state = state;
    assign status_snapshot = snapshot;
    assign status_tries = tries_used;
    assign status_iterations = iterations_seen;
    assign status_edge = {1'b0, edge_used};
    assign status_lock_offset = lock_offset;

endmodule
