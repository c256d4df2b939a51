// ============================================================================
// fsync_confirm_lane.sv
// One check of the layered min-sum update
// ============================================================================

module fsync_confirm_lane (
    input  logic        clk,

    // posterior of the current term
    input  logic [7:0]  posterior,

    // old message
    input  logic        old_load,
    input  logic [46:0] old_message,
    input  logic        old_step,
    input  logic [4:0]  old_term,
    input  logic        old_zero,

    // syndrome
    input  logic        parity_step,
    input  logic        parity_first,
    output logic        check_parity,

    // new message
    input  logic        update_step,
    input  logic        update_first,
    input  logic [4:0]  update_term,
    input  logic [4:0]  new_term,
    output logic [46:0] new_message,

    // new posterior before saturation
    output logic [8:0]  sum
);

    // ------------------------------------------------------------------------
    // Old message
    // ------------------------------------------------------------------------

    // old_signs rotates once per term, so bit 0 is the sign of the current
    // term in both phases. The scaled magnitudes 3 x min >> 2 are taken at
    // the load, so the term stage only selects and negates.
    logic [31:0] old_signs;
    logic        old_parity;
    logic [4:0]  old_index;
    logic [4:0]  old_scaled1;
    logic [4:0]  old_scaled2;

    function automatic logic [4:0] scaled(input logic [4:0] minimum);
        logic [6:0] triple;
        triple = {2'b00, minimum} + {1'b0, minimum, 1'b0};
        scaled = triple[6:2];
    endfunction

    always_ff @(posedge clk) begin
        if (old_load) begin
            old_signs <= old_message[31:0];
            old_parity <= ^old_message[31:0];
            old_index <= old_message[36:32];
            old_scaled1 <= scaled(old_message[41:37]);
            old_scaled2 <= scaled(old_message[46:42]);
        end else if (old_step) begin
            old_signs <= {old_signs[0], old_signs[31:1]};
        end
    end

    // ------------------------------------------------------------------------
    // -R_old of the current term
    // ------------------------------------------------------------------------

    logic [4:0] old_magnitude;
    logic [5:0] old_addend;

    always_comb begin
        if (old_zero) begin
            old_magnitude = 5'd0;
        end else if (old_term == old_index) begin
            old_magnitude = old_scaled2;
        end else begin
            old_magnitude = old_scaled1;
        end
    end

    // The pipeline registers from here on load every cycle. Each holds the
    // current term in the one cycle after its stage, which is when the next
    // stage uses it.
    always_ff @(posedge clk) begin
        if (old_parity ^ old_signs[0]) begin
            old_addend <= {1'b0, old_magnitude};
        end else begin
            old_addend <= 6'd0 - {1'b0, old_magnitude};
        end
    end

    // ------------------------------------------------------------------------
    // Q = P - R_old
    // ------------------------------------------------------------------------

    logic [8:0] difference;

    always_ff @(posedge clk) begin
        difference <= {posterior[7], posterior} + {{3{old_addend[5]}}, old_addend};
    end

    // ------------------------------------------------------------------------
    // Sign, magnitude and saturated Q
    // ------------------------------------------------------------------------

    logic [7:0] difference_inverse;
    logic [4:0] difference_magnitude;
    logic       difference_overflow;
    logic [7:0] difference_limit;
    logic [7:0] difference_saturated;

    assign difference_inverse = ~difference[7:0];

    always_comb begin
        if (!difference[8]) begin
            if (difference[7:5] != 3'd0) begin
                difference_magnitude = 5'd31;
            end else begin
                difference_magnitude = difference[4:0];
            end
        end else begin
            if (difference_inverse[7:5] != 3'd0 || difference_inverse[4:1] == 4'hf) begin
                difference_magnitude = 5'd31;
            end else begin
                difference_magnitude = difference_inverse[4:0] + 5'd1;
            end
        end
    end

    // With 6-bit loads |Q| stays within 32 + 3 x 23, so this limit only
    // acts on posteriors that no load produces.
    assign difference_overflow = difference[8] ^ difference[7];
    assign difference_limit = {difference[8], {7{!difference[8]}}};
    assign difference_saturated = (difference[7:0] & {8{!difference_overflow}}) | (difference_limit & {8{difference_overflow}});

    logic       q_negative;
    logic [4:0] q_magnitude;
    logic [7:0] q_value;

    always_ff @(posedge clk) begin
        q_negative <= difference[8];
        q_magnitude <= difference_magnitude;
        q_value <= difference_saturated;
    end

    // ------------------------------------------------------------------------
    // Syndrome parity of the read phase
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (parity_step) begin
            check_parity <= parity_first ? posterior[7] : check_parity ^ posterior[7];
        end
    end

    // ------------------------------------------------------------------------
    // Minimum update of the read phase
    // ------------------------------------------------------------------------

    logic [31:0] new_signs;
    logic        new_parity;
    logic [4:0]  new_index;
    logic [4:0]  new_min1;
    logic [4:0]  new_min2;
    logic [4:0]  current_index;
    logic [4:0]  current_min1;
    logic [4:0]  current_min2;

    assign current_index = update_first ? 5'd0 : new_index;
    assign current_min1 = update_first ? 5'd31 : new_min1;
    assign current_min2 = update_first ? 5'd31 : new_min2;

    always_ff @(posedge clk) begin
        if (update_step) begin
            new_signs <= {q_negative, new_signs[31:1]};
            new_parity <= update_first ? q_negative : new_parity ^ q_negative;
            if (q_magnitude < current_min1) begin
                new_index <= update_term;
                new_min1 <= q_magnitude;
                new_min2 <= current_min1;
            end else if (q_magnitude < current_min2) begin
                new_index <= current_index;
                new_min1 <= current_min1;
                new_min2 <= q_magnitude;
            end else begin
                new_index <= current_index;
                new_min1 <= current_min1;
                new_min2 <= current_min2;
            end
        end
    end

    assign new_message = {new_min2, new_min1, new_index, new_signs};

    // ------------------------------------------------------------------------
    // R_new and the new posterior
    // ------------------------------------------------------------------------

    // The sign of Q recomputed in the write phase equals new_signs[j], since
    // no other check of the group touches the posterior in between.
    logic [4:0] new_chosen;
    logic [6:0] new_triple;
    logic [4:0] new_magnitude;

    assign new_chosen = (new_term == new_index) ? new_min2 : new_min1;
    assign new_triple = {2'b00, new_chosen} + {1'b0, new_chosen, 1'b0};

    always_ff @(posedge clk) begin
        new_magnitude <= new_triple[6:2];
    end

    always_ff @(posedge clk) begin
        if (new_parity ^ q_negative) begin
            sum <= {q_value[7], q_value} - {4'd0, new_magnitude};
        end else begin
            sum <= {q_value[7], q_value} + {4'd0, new_magnitude};
        end
    end

endmodule
