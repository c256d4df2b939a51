// ============================================================================
// fsync_confirm_sequence.sv
// Iteration, group and term sequencing of confirmation
// ============================================================================

module fsync_confirm_sequence (
    input  logic       clk,
    input  logic       rst_n,

    // control
    input  logic       start,
    input  logic [3:0] limit,
    output logic       done,
    output logic       success,
    output logic       early,
    output logic       late,
    output logic [3:0] iterations,

    // term issue
    output logic       flush,
    output logic       issue,
    output logic [4:0] issue_term,
    output logic       issue_write,
    output logic [4:0] issue_group,
    output logic       issue_zero,

    // message banks
    output logic       message_load,
    output logic [2:0] message_pair,
    output logic       message_store,
    output logic [3:0] message_word,

    // syndrome of each group
    input  logic       fold_step,
    input  logic       unsatisfied,

    // edge check
    output logic       edge_start,
    input  logic       edge_done,
    input  logic       edge_early,
    input  logic       edge_late,
    input  logic       edge_fail
);

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // A term issued in group cycle x is read in x + 7 .. x + 10 and, in the
    // write phase, written in x + 20 .. x + 23. The last write of a group
    // therefore lands in cycle 275, and the next group reads from its cycle 7.
    localparam int GROUP_CYCLES       = 272;
    localparam int TERM_CYCLES        = 256;
    localparam int FINAL_GROUP_CYCLES = 128;
    localparam int LOAD_CYCLES        = 8;
    localparam int STORE_FIRST        = 144;
    localparam int STORE_CYCLES       = 16;

    // The syndrome of the last final-pass group is folded 13 cycles after
    // the group ends. The edge check waits for the last writes of an
    // iteration, which are presented up to 4 cycles after it ends.
    localparam int DRAIN_CYCLES       = 16;
    localparam int EDGE_WAIT          = 8;

    typedef enum logic [2:0] {
        IDLE,
        ITERATE,
        FINAL,
        DRAIN,
        EDGE
    } state_t;

    state_t     state;
    logic [8:0] cycle;
    logic [4:0] group;
    logic [3:0] iteration;
    logic       unsatisfied_seen;

    logic group_end;
    logic final_group_end;
    logic drain_end;

    assign group_end = cycle == 9'(GROUP_CYCLES - 1);
    assign final_group_end = cycle == 9'(FINAL_GROUP_CYCLES - 1);
    assign drain_end = cycle == 9'(DRAIN_CYCLES - 1);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            cycle <= 9'd0;
            group <= 5'd0;
            iteration <= 4'd0;
            unsatisfied_seen <= 1'b0;
            done <= 1'b0;
            success <= 1'b0;
            early <= 1'b0;
            late <= 1'b0;
            iterations <= 4'd0;
        end else begin
            done <= 1'b0;
            if (fold_step && unsatisfied) begin
                unsatisfied_seen <= 1'b1;
            end
            if (start) begin
                state <= ITERATE;
                cycle <= 9'd0;
                group <= 5'd0;
                iteration <= 4'd1;
                unsatisfied_seen <= 1'b0;
                success <= 1'b0;
                early <= 1'b0;
                late <= 1'b0;
                iterations <= 4'd0;
            end else begin
                case (state)
                    ITERATE: begin
                        cycle <= cycle + 9'd1;
                        if (group_end) begin
                            cycle <= 9'd0;
                            group <= group + 5'd1;
                            if (group == 5'd31) begin
                                unsatisfied_seen <= 1'b0;
                                iterations <= iteration;
                                if (!unsatisfied_seen) begin
                                    state <= EDGE;
                                end else if (iteration >= limit) begin
                                    state <= FINAL;
                                end else begin
                                    iteration <= iteration + 4'd1;
                                end
                            end
                        end
                    end
                    FINAL: begin
                        cycle <= cycle + 9'd1;
                        if (final_group_end) begin
                            cycle <= 9'd0;
                            group <= group + 5'd1;
                            if (group == 5'd31) begin
                                state <= DRAIN;
                            end
                        end
                    end
                    DRAIN: begin
                        cycle <= cycle + 9'd1;
                        if (drain_end) begin
                            cycle <= 9'd0;
                            if (!unsatisfied_seen) begin
                                state <= EDGE;
                            end else begin
                                state <= IDLE;
                                done <= 1'b1;
                            end
                        end
                    end
                    EDGE: begin
                        if (cycle != 9'(EDGE_WAIT)) begin
                            cycle <= cycle + 9'd1;
                        end
                        if (edge_done) begin
                            state <= IDLE;
                            cycle <= 9'd0;
                            done <= 1'b1;
                            success <= !edge_fail;
                            early <= edge_early;
                            late <= edge_late;
                        end
                    end
                    default: begin
                        cycle <= 9'd0;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decoded strobes
    // ------------------------------------------------------------------------

    assign flush = start;

    assign issue = ((state == ITERATE && cycle < 9'(TERM_CYCLES)) || state == FINAL) && cycle[1:0] == 2'd0;
    assign issue_term = cycle[6:2];
    assign issue_write = state == ITERATE && cycle[7];
    assign issue_group = group;
    assign issue_zero = iteration == 4'd1;

    assign message_load = state == ITERATE && iteration != 4'd1 && cycle < 9'(LOAD_CYCLES);
    assign message_pair = cycle[2:0];
    assign message_store = state == ITERATE && cycle >= 9'(STORE_FIRST) && cycle < 9'(STORE_FIRST + STORE_CYCLES);
    assign message_word = cycle[3:0];

    assign edge_start = state == EDGE && cycle == 9'(EDGE_WAIT - 1);

endmodule
