// ============================================================================
// fsync_check_array.sv
// Check lanes, group sums and pass accumulators
// ============================================================================

module fsync_check_array #(
    parameter int CANDIDATES = 16
) (
    input  logic                         clk,
    input  logic                         rst_n,

    // Run register
    input  logic                         run_valid,
    input  logic                         run_first,
    input  logic                         run_last,
    input  logic                         run_lane_off,
    input  logic                         run_first_group,
    input  logic                         run_pass_end,
    input  logic [31:0]                  run_wrap,
    input  logic [CANDIDATES+30:0]       run_sign,
    input  logic [3*(CANDIDATES+31)-1:0] run_magnitude,
    input  logic [CANDIDATES+30:0]       head_sign,
    input  logic [3*(CANDIDATES+31)-1:0] head_magnitude,

    // Pass sums, one a cycle
    output logic                         sum_valid,
    output logic [4:0]                   sum_index,
    output logic [13:0]                  sum_value
);

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [31:0] lane_parity [CANDIDATES];
    logic [2:0]  lane_minimum [CANDIDATES][32];

    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
        for (genvar lane = 0; lane < 32; lane++) begin : g_lane
            localparam int ELEMENT = lane + candidate;

            logic       sign;
            logic [2:0] value;
            logic       parity;
            logic [2:0] minimum;

            assign sign = run_wrap[lane] ? head_sign[ELEMENT] : run_sign[ELEMENT];
            assign value = run_wrap[lane] ? head_magnitude[3*ELEMENT +: 3] : run_magnitude[3*ELEMENT +: 3];

            always_ff @(posedge clk) begin
                if (run_valid) begin
                    if (run_first) begin
                        parity <= sign;
                        minimum <= value;
                    end else begin
                        parity <= parity ^ sign;
                        if (value < minimum) begin
                            minimum <= value;
                        end
                    end
                end
            end

            assign lane_parity[candidate][lane] = parity;
            assign lane_minimum[candidate][lane] = minimum;
        end
    end

    // ------------------------------------------------------------------------
    // Group end
    // ------------------------------------------------------------------------

    logic group_done;
    logic group_lane_off;
    logic group_first;
    logic group_pass_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_done <= 1'b0;
        end else begin
            group_done <= run_valid && run_last;
        end
    end

    always_ff @(posedge clk) begin
        if (run_valid && run_last) begin
            group_lane_off <= run_lane_off;
            group_first <= run_first_group;
            group_pass_end <= run_pass_end;
        end
    end

    // ------------------------------------------------------------------------
    // First adder stage: sums of four lanes
    // ------------------------------------------------------------------------

    function automatic logic signed [3:0] lane_value(input logic parity, input logic [2:0] minimum);
        if (parity) begin
            lane_value = -$signed({1'b0, minimum});
        end else begin
            lane_value = $signed({1'b0, minimum});
        end
    endfunction

    // Quad sums shift out one a cycle into the accumulators.
    logic signed [5:0] quad [CANDIDATES][8];
    logic              accumulating;

    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_quad
        for (genvar position = 0; position < 8; position++) begin : g_position
            logic signed [5:0] quad_sum;
            logic              last_off;

            // Lane 31 of group 15 of each row has no check.
            assign last_off = (position == 7) && group_lane_off;

            always_comb begin
                quad_sum = 6'sd0;
                for (int lane = 4 * position; lane < 4 * position + 4; lane++) begin
                    if (!(lane == 31 && last_off)) begin
                        quad_sum = quad_sum + 6'(lane_value(lane_parity[candidate][lane],
                                                            lane_minimum[candidate][lane]));
                    end
                end
            end

            logic signed [5:0] stored;

            always_ff @(posedge clk) begin
                if (group_done) begin
                    stored <= quad_sum;
                end else if (accumulating && position < 7) begin
                    stored <= quad[candidate][(position + 1) % 8];
                end
            end

            assign quad[candidate][position] = stored;
        end
    end

    // ------------------------------------------------------------------------
    // Pass accumulators
    // ------------------------------------------------------------------------

    logic [2:0] accumulate_step;
    logic       accumulate_fresh;
    logic       accumulate_pass_end;
    logic       transfer_start;
    logic       accumulating_next;
    logic       accumulate_fresh_next;

    always_comb begin
        if (group_done) begin
            accumulating_next = 1'b1;
            accumulate_fresh_next = group_first;
        end else begin
            accumulating_next = accumulating && (accumulate_step != 3'd7);
            accumulate_fresh_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulating <= 1'b0;
            accumulate_step <= 3'd0;
            accumulate_fresh <= 1'b0;
            accumulate_pass_end <= 1'b0;
            transfer_start <= 1'b0;
        end else begin
            accumulating <= accumulating_next;
            accumulate_fresh <= accumulate_fresh_next;
            transfer_start <= !group_done && accumulating && (accumulate_step == 3'd7) && accumulate_pass_end;
            if (group_done) begin
                accumulate_step <= 3'd0;
                accumulate_pass_end <= group_pass_end;
            end else if (accumulating) begin
                accumulate_step <= accumulate_step + 3'd1;
            end
        end
    end

    // Each accumulator adds in two parts: the low five bits in the cycle of
    // the quad, the high nine bits one cycle later from the registered carry
    // and quad sign. A quad of six bits is its low five bits less 32 times its
    // sign, so the high part moves by at most one. The transfer reads a sum two
    // cycles after its last quad.
    // Every accumulator keeps its own copy of the step controls, so that no
    // control net spans the array in the cycle of an add.
    logic [13:0] pass_sum [CANDIDATES];

    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_accumulator
        logic       low_step;
        logic       low_fresh;
        logic       high_step;
        logic       high_fresh;
        logic [4:0] low;
        logic [8:0] high;
        logic [4:0] addend;
        logic       addend_negative;
        logic [5:0] low_next;
        logic       step_active;
        logic       step_down;
        logic [8:0] high_base;
        logic [8:0] high_next;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                low_step <= 1'b0;
                low_fresh <= 1'b0;
                high_step <= 1'b0;
                high_fresh <= 1'b0;
            end else begin
                low_step <= accumulating_next;
                low_fresh <= accumulate_fresh_next;
                high_step <= low_step;
                high_fresh <= low_step && low_fresh;
            end
        end

        assign addend = quad[candidate][0][4:0];
        assign addend_negative = quad[candidate][0][5];
        assign low_next = low_fresh ? {1'b0, addend} : {1'b0, low} + {1'b0, addend};

        // The high part moves by carry minus sign, so by -1, 0 or +1. Written
        // as toggles under a run of ones or zeros, it needs no carry chain.
        always_comb begin
            high_base = high_fresh ? 9'd0 : high;
            for (int bit_index = 0; bit_index < 9; bit_index++) begin
                logic run;
                run = step_active;
                for (int lower = 0; lower < bit_index; lower++) begin
                    run = run & (high_base[lower] ^ step_down);
                end
                high_next[bit_index] = high_base[bit_index] ^ run;
            end
        end

        always_ff @(posedge clk) begin
            if (low_step) begin
                low <= low_next[4:0];
                step_active <= low_next[5] ^ addend_negative;
                step_down <= addend_negative & ~low_next[5];
            end
            if (high_step) begin
                high <= high_next;
            end
        end

        assign pass_sum[candidate] = {high, low};
    end

    // ------------------------------------------------------------------------
    // Transfer to the score unit
    // ------------------------------------------------------------------------

    // The next group's sums reach the accumulators 32 cycles after this
    // group's, so the K <= 24 transfers finish first.
    logic       transferring;
    logic [4:0] transfer_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transferring <= 1'b0;
            transfer_index <= 5'd0;
            sum_valid <= 1'b0;
            sum_index <= 5'd0;
        end else begin
            sum_valid <= transferring;
            sum_index <= transfer_index;
            if (transfer_start) begin
                transferring <= 1'b1;
                transfer_index <= 5'd0;
            end else if (transferring) begin
                transfer_index <= transfer_index + 5'd1;
                if (transfer_index == 5'(CANDIDATES - 1)) begin
                    transferring <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (transferring) begin
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                if (transfer_index == 5'(candidate)) begin
                    sum_value <= pass_sum[candidate];
                end
            end
        end
    end

endmodule
