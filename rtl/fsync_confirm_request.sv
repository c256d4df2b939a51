// ============================================================================
// fsync_confirm_request.sv
// Window word requests of one confirmation term
// ============================================================================

module fsync_confirm_request (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // term
    input  logic        start,
    input  logic [10:0] word,
    input  logic [5:0]  gap,
    input  logic        wrap,

    // pick stage, one cycle ahead of the requests
    output logic [15:0] pick_index,

    // requests, one per bank and cycle
    output logic [3:0]  enable,
    output logic [35:0] address,
    output logic [15:0] bytes,
    output logic [15:0] index
);

    // A term covers image bytes u = 0..35 (nine image words U). Image word U
    // lies in bank (word + U) mod 4 at address (word + U) / 4. Bytes below the
    // gap belong to the first segment, bytes above it to the wrapped segment,
    // which is read 32 addresses lower in the same bank. No bank has more
    // than four candidates, so a term's picks end before the next term loads.

    // ------------------------------------------------------------------------
    // Segment parts of each image word
    // ------------------------------------------------------------------------

    logic [8:0] has_first;
    logic [8:0] has_second;

    always_comb begin
        for (int u = 0; u < 9; u++) begin
            has_first[u] = {u[3:0], 2'b00} < gap;
            has_second[u] = wrap && ({u[3:0], 2'b11} > gap);
        end
    end

    // ------------------------------------------------------------------------
    // Candidate words per bank
    // ------------------------------------------------------------------------

    // candidate bit 2 n + part: image word rotation + 4 n, segment part
    logic [1:0] bank_rotation  [0:3];
    logic [5:0] bank_candidate [0:3];
    logic [8:0] bank_base      [0:3];

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            bank_rotation[q] = 2'(q) - word[1:0];
            bank_candidate[q][0] = has_first[{2'b00, bank_rotation[q]}];
            bank_candidate[q][1] = has_second[{2'b00, bank_rotation[q]}];
            bank_candidate[q][2] = has_first[{2'b01, bank_rotation[q]}];
            bank_candidate[q][3] = has_second[{2'b01, bank_rotation[q]}];
            bank_candidate[q][4] = has_first[8] && bank_rotation[q] == 2'd0;
            bank_candidate[q][5] = has_second[8] && bank_rotation[q] == 2'd0;
            bank_base[q] = word[10:2] + {8'd0, 2'(q) < word[1:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Load stage
    // ------------------------------------------------------------------------

    logic [5:0] pending       [0:3];
    logic [5:0] pending_lowest [0:3];
    logic [1:0] load_rotation [0:3];
    logic [8:0] load_base     [0:3];
    logic [5:0] load_gap;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            pending_lowest[q] = pending[q] & (~pending[q] + 6'd1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int q = 0; q < 4; q++) begin
                pending[q] <= 6'd0;
            end
        end else begin
            for (int q = 0; q < 4; q++) begin
                if (flush) begin
                    pending[q] <= 6'd0;
                end else if (start) begin
                    pending[q] <= bank_candidate[q];
                end else begin
                    pending[q] <= pending[q] & ~pending_lowest[q];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            for (int q = 0; q < 4; q++) begin
                load_rotation[q] <= bank_rotation[q];
                load_base[q] <= bank_base[q];
            end
            load_gap <= gap;
        end
    end

    // ------------------------------------------------------------------------
    // Pick stage, lowest pending candidate
    // ------------------------------------------------------------------------

    logic [3:0] pick_valid;
    logic [1:0] pick_step [0:3];
    logic [3:0] pick_second;
    logic [8:0] pick_base [0:3];
    logic [5:0] pick_gap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 4'd0;
        end else begin
            for (int q = 0; q < 4; q++) begin
                pick_valid[q] <= (pending[q] != 6'd0) && !flush;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++) begin
            pick_step[q][1] <= pending_lowest[q][4] || pending_lowest[q][5];
            pick_step[q][0] <= pending_lowest[q][2] || pending_lowest[q][3];
            pick_second[q] <= pending_lowest[q][1] || pending_lowest[q][3] || pending_lowest[q][5];
            pick_index[4 * q +: 4] <= {pending_lowest[q][4] || pending_lowest[q][5],
                                       pending_lowest[q][2] || pending_lowest[q][3],
                                       load_rotation[q]};
            pick_base[q] <= load_base[q];
        end
        pick_gap <= load_gap;
    end

    // ------------------------------------------------------------------------
    // Request stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 4'd0;
        end else begin
            enable <= pick_valid & {4{!flush}};
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++) begin
            address[9 * q +: 9] <= pick_base[q] + {7'd0, pick_step[q]} - {3'd0, pick_second[q], 5'd0};
            for (int m = 0; m < 4; m++) begin
                if (pick_second[q]) begin
                    bytes[4 * q + m] <= {pick_index[4 * q +: 4], 2'(m)} > pick_gap;
                end else begin
                    bytes[4 * q + m] <= {pick_index[4 * q +: 4], 2'(m)} < pick_gap;
                end
            end
            index[4 * q +: 4] <= pick_index[4 * q +: 4];
        end
    end

endmodule
