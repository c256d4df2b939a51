// ============================================================================
// fsync_confirm_scatter.sv
// New posteriors into window write words
// ============================================================================

module fsync_confirm_scatter (
    input  logic         clk,

    // lane sums
    input  logic [287:0] sums,

    // term alignment
    input  logic         scatter_step,
    input  logic [1:0]   scatter_offset,
    input  logic [5:0]   scatter_gap,
    input  logic         scatter_partial,

    // image word per bank, one cycle ahead of the request
    input  logic [15:0]  pick_index,

    // write words, aligned with the requests
    output logic [127:0] write_data,
    output logic [15:0]  write_valid
);

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------

    // With 6-bit loads a posterior stays within 32 + 4 x 23, so this limit
    // only acts on posteriors that no load produces.
    logic       lane_overflow  [0:31];
    logic [7:0] lane_limit     [0:31];
    logic [7:0] lane_posterior [0:31];

    always_comb begin
        for (int c = 0; c < 32; c++) begin
            lane_overflow[c] = sums[9 * c + 8] ^ sums[9 * c + 7];
            lane_limit[c] = {sums[9 * c + 8], {7{!sums[9 * c + 8]}}};
            lane_posterior[c] = (sums[9 * c +: 8] & {8{!lane_overflow[c]}}) | (lane_limit[c] & {8{lane_overflow[c]}});
        end
    end

    // ------------------------------------------------------------------------
    // Term image, 36 bytes
    // ------------------------------------------------------------------------

    // Image byte u holds lane u - offset below the gap and lane u - offset - 1
    // above it. The gap byte and bytes outside the term are not written.
    logic [2:0] byte_shift  [0:35];
    logic [5:0] byte_lane   [0:35];
    logic       byte_inside [0:35];
    logic [7:0] byte_value  [0:35];

    always_comb begin
        for (int u = 0; u < 36; u++) begin
            byte_shift[u] = {1'b0, scatter_offset} + {2'b00, 6'(u) > scatter_gap};
            byte_lane[u] = 6'(u) - {3'd0, byte_shift[u]};
            byte_inside[u] = (6'(u) >= {4'd0, scatter_offset} && 6'(u) < scatter_gap)
                             || (6'(u) > scatter_gap && 6'(u) <= {4'd0, scatter_offset} + 6'd32);
            byte_value[u] = 8'd0;
            for (int k = 0; k < 5; k++) begin
                if (u >= k && u - k < 32 && int'(byte_shift[u]) == k) begin
                    byte_value[u] = lane_posterior[u - k];
                end
            end
        end
    end

    logic [7:0] image       [0:35];
    logic       image_valid [0:35];

    // Lane 31 of group 15 would be check 511, which does not exist, so its
    // byte is left out of the write.
    always_ff @(posedge clk) begin
        if (scatter_step) begin
            for (int u = 0; u < 36; u++) begin
                image[u] <= byte_value[u];
                image_valid[u] <= byte_inside[u] && !(scatter_partial && byte_lane[u] == 6'd31);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write words
    // ------------------------------------------------------------------------

    logic [127:0] pick_data;
    logic [15:0]  pick_valid;

    always_comb begin
        pick_data = 128'd0;
        pick_valid = 16'd0;
        for (int q = 0; q < 4; q++) begin
            for (int w = 0; w < 9; w++) begin
                if (pick_index[4 * q +: 4] == 4'(w)) begin
                    for (int m = 0; m < 4; m++) begin
                        pick_data[32 * q + 8 * m +: 8] = image[4 * w + m];
                        pick_valid[4 * q + m] = image_valid[4 * w + m];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        write_data <= pick_data;
        write_valid <= pick_valid;
    end

endmodule
