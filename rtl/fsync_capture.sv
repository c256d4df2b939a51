// ============================================================================
// fsync_capture.sv
// Input stream, snapshot and load writes, decoder port
// ============================================================================

module fsync_capture (
    input  logic        clk,
    input  logic        rst_n,

    // Demodulator, west pins
    input  logic        dmd_valid,
    input  logic [23:0] dmd_llr,

    // Decoder, east pins
    output logic        dec_valid,
    output logic [23:0] dec_llr,
    output logic        dec_start,
    input  logic        dec_fail,
    output logic        decoder_fail,

    // Control
    input  logic        snapshot_start,
    input  logic        load_start,
    input  logic [12:0] load_offset,
    input  logic        capture_cancel,
    input  logic        locked,
    output logic        snapshot_done,
    output logic        load_done,

    // Window capture client, port 0 writes
    output logic [3:0]  window_write_bank,
    output logic [8:0]  window_write_address,
    output logic [31:0] window_write_data,

    // Received signs for the edge check
    output logic [15:0] head_signs,
    output logic [15:0] tail_signs
);

    localparam logic [10:0] LAST_BEAT = 11'd2043;
    localparam logic [11:0] LAST_SNAPSHOT_BEAT = 12'd4087;

    // ------------------------------------------------------------------------
    // Input registers and position counter
    // ------------------------------------------------------------------------

    logic        input_valid;
    logic [23:0] input_llr;
    logic [10:0] beat_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= dmd_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_llr <= dmd_llr;
    end

    // Index of the beat in the input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 11'd0;
        end else if (input_valid) begin
            if (beat_count == LAST_BEAT) begin
                beat_count <= 11'd0;
            end else begin
                beat_count <= beat_count + 11'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Alignment
    // ------------------------------------------------------------------------

    logic [1:0]  alignment;
    logic [10:0] start_beat;
    logic [23:0] previous_llr;
    logic [41:0] joined_llr;
    logic [23:0] realigned_llr;
    logic        codeword_start;

    // The start beat is the one after the beat that holds position t, because
    // the realigned beat with lane 0 at t is formed when that beat arrives.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alignment <= 2'd0;
            start_beat <= 11'd1;
        end else if (load_start) begin
            alignment <= load_offset[1:0];
            if (load_offset[12:2] == LAST_BEAT) begin
                start_beat <= 11'd0;
            end else begin
                start_beat <= load_offset[12:2] + 11'd1;
            end
        end
    end

    // Realignment register, loaded on valid beats only
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_llr <= 24'd0;
        end else if (input_valid) begin
            previous_llr <= input_llr;
        end
    end

    assign joined_llr = {input_llr[17:0], previous_llr};

    always_comb begin
        case (alignment)
            2'd0: realigned_llr = joined_llr[23:0];
            2'd1: realigned_llr = joined_llr[29:6];
            2'd2: realigned_llr = joined_llr[35:12];
            default: realigned_llr = joined_llr[41:18];
        endcase
    end

    assign codeword_start = beat_count == start_beat;

    // ------------------------------------------------------------------------
    // Decoder pipeline
    // ------------------------------------------------------------------------

    logic        aligned_valid;
    logic        aligned_start;
    logic [23:0] aligned_llr;
    logic        middle_valid;
    logic        middle_start;
    logic [23:0] middle_llr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid <= 1'b0;
            aligned_start <= 1'b0;
            middle_valid <= 1'b0;
            middle_start <= 1'b0;
            dec_valid <= 1'b0;
            dec_start <= 1'b0;
        end else begin
            aligned_valid <= input_valid;
            aligned_start <= input_valid & codeword_start;
            middle_valid <= aligned_valid;
            middle_start <= aligned_start & locked;
            dec_valid <= middle_valid;
            dec_start <= middle_start;
        end
    end

    always_ff @(posedge clk) begin
        if (input_valid) begin
            aligned_llr <= realigned_llr;
        end
        if (aligned_valid) begin
            middle_llr <= aligned_llr;
        end
    end

    // Output register at the east pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_llr <= 24'd0;
        end else if (middle_valid) begin
            dec_llr <= middle_llr;
        end
    end

    // Decoder failure strobe at the east pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decoder_fail <= 1'b0;
        end else begin
            decoder_fail <= dec_fail;
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot writes
    // ------------------------------------------------------------------------

    logic        snapshot_waiting;
    logic        snapshot_writing;
    logic        snapshot_beat;
    logic        snapshot_first;
    logic        snapshot_last;
    logic [11:0] snapshot_index;
    logic [15:0] snapshot_q4;
    logic [15:0] snapshot_low;

    // q4 = clamp(v >>> 1, -7, +7)
    function automatic logic [3:0] quantize(input logic [4:0] halved);
        if (halved[4] && halved[3:0] < 4'd9) begin
            quantize = 4'b1001;
        end else if (!halved[4] && halved[3]) begin
            quantize = 4'b0111;
        end else begin
            quantize = halved[3:0];
        end
    endfunction

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            snapshot_q4[4*lane +: 4] = quantize(input_llr[6*lane+1 +: 5]);
        end
    end

    assign snapshot_first = snapshot_waiting & input_valid & (beat_count == 11'd0);
    assign snapshot_beat = input_valid & (snapshot_writing | snapshot_first);
    assign snapshot_last = snapshot_index == LAST_SNAPSHOT_BEAT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_waiting <= 1'b0;
            snapshot_writing <= 1'b0;
            snapshot_index <= 12'd0;
            snapshot_done <= 1'b0;
        end else begin
            snapshot_done <= 1'b0;
            if (capture_cancel || load_start) begin
                snapshot_waiting <= 1'b0;
                snapshot_writing <= 1'b0;
            end else if (snapshot_start) begin
                snapshot_waiting <= 1'b1;
                snapshot_writing <= 1'b0;
                snapshot_index <= 12'd0;
            end else if (snapshot_beat) begin
                snapshot_waiting <= 1'b0;
                snapshot_index <= snapshot_index + 12'd1;
                if (snapshot_last) begin
                    snapshot_writing <= 1'b0;
                    snapshot_done <= 1'b1;
                end else begin
                    snapshot_writing <= 1'b1;
                end
            end
        end
    end

    // First half of a word
    always_ff @(posedge clk) begin
        if (snapshot_beat && !snapshot_index[0]) begin
            snapshot_low <= snapshot_q4;
        end
    end

    // ------------------------------------------------------------------------
    // Confirmation load
    // ------------------------------------------------------------------------

    logic        load_armed;
    logic        load_waiting;
    logic        load_writing;
    logic        load_first;
    logic        load_beat;
    logic        load_last;
    logic [10:0] load_index;
    logic [12:0] head_position;
    logic [12:0] tail_position;
    logic [12:0] head_following;
    logic [12:0] tail_following;
    logic        head_here;
    logic        tail_here;
    logic        head_sign;
    logic        tail_sign;
    logic [31:0] load_word;

    assign load_first = load_waiting & aligned_valid & aligned_start;
    assign load_beat = aligned_valid & (load_writing | load_first);
    assign load_last = load_index == LAST_BEAT;

    // Waiting starts a cycle late: the beat in the aligned register at the
    // first cycle after load_start was realigned with the old offset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_armed <= 1'b0;
            load_waiting <= 1'b0;
            load_writing <= 1'b0;
            load_index <= 11'd0;
            load_done <= 1'b0;
        end else begin
            load_done <= 1'b0;
            load_armed <= load_start & ~capture_cancel & ~snapshot_start;
            if (capture_cancel || snapshot_start) begin
                load_waiting <= 1'b0;
                load_writing <= 1'b0;
            end else if (load_start) begin
                load_waiting <= 1'b0;
                load_writing <= 1'b0;
                load_index <= 11'd0;
            end else if (load_armed) begin
                load_waiting <= 1'b1;
            end else if (load_beat) begin
                load_waiting <= 1'b0;
                load_index <= load_index + 11'd1;
                if (load_last) begin
                    load_writing <= 1'b0;
                    load_done <= 1'b1;
                end else begin
                    load_writing <= 1'b1;
                end
            end
        end
    end

    // Posterior words: sign-extended 6-bit LLRs
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            load_word[8*lane +: 8] = {{2{aligned_llr[6*lane+5]}}, aligned_llr[6*lane +: 6]};
        end
    end

    // Head and tail signs, posteriors 511b and 511b + 510
    assign head_here = head_position[12:2] == load_index;
    assign tail_here = tail_position[12:2] == load_index;
    assign head_sign = aligned_llr[6*head_position[1:0] + 5];
    assign tail_sign = aligned_llr[6*tail_position[1:0] + 5];

    // Next positions, a cycle behind; heads and tails are 127 beats apart
    always_ff @(posedge clk) begin
        head_following <= head_position + 13'd511;
        tail_following <= tail_position + 13'd511;
    end

    always_ff @(posedge clk) begin
        if (load_start) begin
            head_position <= 13'd0;
            tail_position <= 13'd510;
        end else if (load_beat) begin
            if (head_here) begin
                head_position <= head_following;
                head_signs <= {head_sign, head_signs[15:1]};
            end
            if (tail_here) begin
                tail_position <= tail_following;
                tail_signs <= {tail_sign, tail_signs[15:1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window write request
    // ------------------------------------------------------------------------

    logic snapshot_write;

    assign snapshot_write = snapshot_beat & snapshot_index[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_write_bank <= 4'd0;
        end else if (snapshot_write) begin
            window_write_bank <= 4'b0001 << snapshot_index[2:1];
        end else if (load_beat) begin
            window_write_bank <= 4'b0001 << load_index[1:0];
        end else begin
            window_write_bank <= 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (snapshot_write) begin
            window_write_address <= snapshot_index[11:3];
            window_write_data <= {snapshot_q4, snapshot_low};
        end else if (load_beat) begin
            window_write_address <= load_index[10:2];
            window_write_data <= load_word;
        end
    end

endmodule
