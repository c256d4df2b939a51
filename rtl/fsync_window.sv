// ============================================================================
// fsync_window.sv
// Window banks, run alignment and head buffer
// ============================================================================

module fsync_window #(
    parameter int CANDIDATES = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [1:0]   owner,

    // Capture client, port 0 full-word writes
    input  logic [3:0]   capture_write_bank,
    input  logic [8:0]   capture_write_address,
    input  logic [31:0]  capture_write_data,

    // Confirmation client, raw per bank
    input  logic [3:0]   confirm_select0,
    input  logic [3:0]   confirm_write0,
    input  logic [15:0]  confirm_mask0,
    input  logic [35:0]  confirm_address0,
    input  logic [127:0] confirm_data0,
    input  logic [3:0]   confirm_select1,
    input  logic [35:0]  confirm_address1,
    output logic [127:0] read_data0,
    output logic [127:0] read_data1,

    // Sweep requests
    input  logic [3:0]   sweep_read0,
    input  logic [35:0]  sweep_address0,
    input  logic [3:0]   sweep_read1,
    input  logic [35:0]  sweep_address1,
    input  logic         sweep_run,
    input  logic [1:0]   sweep_first_bank,
    input  logic [2:0]   sweep_offset,
    input  logic [3:0]   sweep_column,
    input  logic         sweep_wrap,
    input  logic [4:0]   sweep_wrap_width,
    input  logic         sweep_term_first,
    input  logic         sweep_term_last,
    input  logic         sweep_lane_off,
    input  logic         sweep_first_group,
    input  logic         sweep_pass_end,
    input  logic         sweep_parity,
    input  logic         sweep_preload,
    input  logic         sweep_preload_phase,
    input  logic         sweep_fill,
    input  logic [1:0]   sweep_fill_bank,
    input  logic [3:0]   sweep_fill_column,
    input  logic [6:0]   sweep_fill_slot,
    input  logic         sweep_fill_parity,

    // Run register, to the check array
    output logic                         run_valid,
    output logic                         run_first,
    output logic                         run_last,
    output logic                         run_lane_off,
    output logic                         run_first_group,
    output logic                         run_pass_end,
    output logic [31:0]                  run_wrap,
    output logic [CANDIDATES+30:0]       run_sign,
    output logic [3*(CANDIDATES+31)-1:0] run_magnitude,
    output logic [CANDIDATES+30:0]       head_sign,
    output logic [3*(CANDIDATES+31)-1:0] head_magnitude
);

    localparam int RUN_WIDTH   = CANDIDATES + 31;
    localparam int HEAD_SLOTS  = 2 * CANDIDATES + 30;
    localparam int HEAD_USED   = CANDIDATES + 30;
    localparam int ALIGN_WIDTH = (HEAD_SLOTS < 64) ? HEAD_SLOTS : 64;

    localparam logic [1:0] OWNER_CAPTURE = 2'd0;
    localparam logic [1:0] OWNER_SWEEP   = 2'd1;
    localparam logic [1:0] OWNER_CONFIRM = 2'd2;

    // ------------------------------------------------------------------------
    // Owner mux and address registers
    // ------------------------------------------------------------------------

    logic [3:0]  request_select0;
    logic [3:0]  request_write0;
    logic [15:0] request_mask0;
    logic [35:0] request_address0;
    logic [127:0] request_data0;
    logic [3:0]  request_select1;
    logic [35:0] request_address1;

    always_comb begin
        request_select0 = 4'd0;
        request_write0 = 4'd0;
        request_mask0 = 16'hffff;
        request_address0 = sweep_address0;
        request_data0 = {4{capture_write_data}};
        request_select1 = 4'd0;
        request_address1 = sweep_address1;
        case (owner)
            OWNER_CAPTURE: begin
                request_select0 = capture_write_bank;
                request_write0 = capture_write_bank;
                request_address0 = {4{capture_write_address}};
            end
            OWNER_SWEEP: begin
                request_select0 = sweep_read0;
                request_select1 = sweep_read1;
            end
            OWNER_CONFIRM: begin
                request_select0 = confirm_select0;
                request_write0 = confirm_write0;
                request_mask0 = confirm_mask0;
                request_address0 = confirm_address0;
                request_data0 = confirm_data0;
                request_select1 = confirm_select1;
                request_address1 = confirm_address1;
            end
            default: begin
            end
        endcase
    end

    logic [3:0]   bank_select0_n;
    logic [3:0]   bank_write0_n;
    logic [15:0]  bank_mask0;
    logic [35:0]  bank_address0;
    logic [127:0] bank_data0;
    logic [3:0]   bank_select1_n;
    logic [35:0]  bank_address1;
    logic [127:0] bank_read0;
    logic [127:0] bank_read1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_select0_n <= 4'hf;
            bank_write0_n <= 4'hf;
            bank_select1_n <= 4'hf;
        end else begin
            bank_select0_n <= ~request_select0;
            bank_write0_n <= ~request_write0;
            bank_select1_n <= ~request_select1;
        end
    end

    always_ff @(posedge clk) begin
        bank_mask0 <= request_mask0;
        bank_address0 <= request_address0;
        bank_data0 <= request_data0;
        bank_address1 <= request_address1;
    end

    // ------------------------------------------------------------------------
    // Banks W0..W3
    // ------------------------------------------------------------------------

    fsync_sram u_bank0 (
        .clk       (clk),
        .select0_n (bank_select0_n[0]),
        .write0_n  (bank_write0_n[0]),
        .mask0     (bank_mask0[3:0]),
        .address0  (bank_address0[8:0]),
        .data0     (bank_data0[31:0]),
        .read0     (bank_read0[31:0]),
        .select1_n (bank_select1_n[0]),
        .address1  (bank_address1[8:0]),
        .read1     (bank_read1[31:0])
    );

    fsync_sram u_bank1 (
        .clk       (clk),
        .select0_n (bank_select0_n[1]),
        .write0_n  (bank_write0_n[1]),
        .mask0     (bank_mask0[7:4]),
        .address0  (bank_address0[17:9]),
        .data0     (bank_data0[63:32]),
        .read0     (bank_read0[63:32]),
        .select1_n (bank_select1_n[1]),
        .address1  (bank_address1[17:9]),
        .read1     (bank_read1[63:32])
    );

    fsync_sram u_bank2 (
        .clk       (clk),
        .select0_n (bank_select0_n[2]),
        .write0_n  (bank_write0_n[2]),
        .mask0     (bank_mask0[11:8]),
        .address0  (bank_address0[26:18]),
        .data0     (bank_data0[95:64]),
        .read0     (bank_read0[95:64]),
        .select1_n (bank_select1_n[2]),
        .address1  (bank_address1[26:18]),
        .read1     (bank_read1[95:64])
    );

    fsync_sram u_bank3 (
        .clk       (clk),
        .select0_n (bank_select0_n[3]),
        .write0_n  (bank_write0_n[3]),
        .mask0     (bank_mask0[15:12]),
        .address0  (bank_address0[35:27]),
        .data0     (bank_data0[127:96]),
        .read0     (bank_read0[127:96]),
        .select1_n (bank_select1_n[3]),
        .address1  (bank_address1[35:27]),
        .read1     (bank_read1[127:96])
    );

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------

    logic [3:0] return0;
    logic [3:0] return1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return0 <= 4'd0;
            return1 <= 4'd0;
        end else begin
            return0 <= ~bank_select0_n & bank_write0_n;
            return1 <= ~bank_select1_n;
        end
    end

    // The macro outputs reach nothing but these registers.
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (return0[bank]) begin
                read_data0[32*bank +: 32] <= bank_read0[32*bank +: 32];
            end
            if (return1[bank]) begin
                read_data1[32*bank +: 32] <= bank_read1[32*bank +: 32];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sweep descriptor pipeline
    // ------------------------------------------------------------------------

    // Stage 1 follows the address registers, stage 2 the macro clock,
    // stage 3 the read registers.
    logic       stage1_run;
    logic       stage1_preload;
    logic       stage1_fill;
    logic       stage1_pass_end;
    logic [1:0] stage1_first_bank;
    logic [2:0] stage1_offset;
    logic [3:0] stage1_column;
    logic       stage1_wrap;
    logic [4:0] stage1_wrap_width;
    logic       stage1_term_first;
    logic       stage1_term_last;
    logic       stage1_lane_off;
    logic       stage1_first_group;
    logic       stage1_parity;
    logic       stage1_preload_phase;
    logic [1:0] stage1_fill_bank;
    logic [3:0] stage1_fill_column;
    logic [6:0] stage1_fill_slot;
    logic       stage1_fill_parity;

    logic       stage2_run;
    logic       stage2_preload;
    logic       stage2_fill;
    logic       stage2_pass_end;
    logic [1:0] stage2_first_bank;
    logic [2:0] stage2_offset;
    logic [3:0] stage2_column;
    logic       stage2_wrap;
    logic [4:0] stage2_wrap_width;
    logic       stage2_term_first;
    logic       stage2_term_last;
    logic       stage2_lane_off;
    logic       stage2_first_group;
    logic       stage2_parity;
    logic       stage2_preload_phase;
    logic [1:0] stage2_fill_bank;
    logic [3:0] stage2_fill_column;
    logic [6:0] stage2_fill_slot;
    logic       stage2_fill_parity;

    logic       stage3_run;
    logic       stage3_preload;
    logic       stage3_pass_end;
    logic [1:0] stage3_first_bank [8];
    logic [2:0] stage3_offset [8];
    logic       stage3_wrap;
    logic [4:0] stage3_wrap_width;
    logic       stage3_term_first;
    logic       stage3_term_last;
    logic       stage3_lane_off;
    logic       stage3_first_group;
    logic       stage3_parity;
    logic [1:0] stage3_fill_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_run <= 1'b0;
            stage1_preload <= 1'b0;
            stage1_fill <= 1'b0;
            stage1_pass_end <= 1'b0;
            stage2_run <= 1'b0;
            stage2_preload <= 1'b0;
            stage2_fill <= 1'b0;
            stage2_pass_end <= 1'b0;
            stage3_run <= 1'b0;
            stage3_preload <= 1'b0;
            stage3_pass_end <= 1'b0;
        end else begin
            stage1_run <= sweep_run;
            stage1_preload <= sweep_preload;
            stage1_fill <= sweep_fill;
            stage1_pass_end <= sweep_run & sweep_pass_end;
            stage2_run <= stage1_run;
            stage2_preload <= stage1_preload;
            stage2_fill <= stage1_fill;
            stage2_pass_end <= stage1_pass_end;
            stage3_run <= stage2_run;
            stage3_preload <= stage2_preload;
            stage3_pass_end <= stage2_pass_end;
        end
    end

    always_ff @(posedge clk) begin
        stage1_first_bank <= sweep_first_bank;
        stage1_offset <= sweep_offset;
        stage1_column <= sweep_column;
        stage1_wrap <= sweep_wrap;
        stage1_wrap_width <= sweep_wrap_width;
        stage1_term_first <= sweep_term_first;
        stage1_term_last <= sweep_term_last;
        stage1_lane_off <= sweep_lane_off;
        stage1_first_group <= sweep_first_group;
        stage1_parity <= sweep_parity;
        stage1_preload_phase <= sweep_preload_phase;
        stage1_fill_bank <= sweep_fill_bank;
        stage1_fill_column <= sweep_fill_column;
        stage1_fill_slot <= sweep_fill_slot;
        stage1_fill_parity <= sweep_fill_parity;

        stage2_first_bank <= stage1_first_bank;
        stage2_offset <= stage1_offset;
        stage2_column <= stage1_column;
        stage2_wrap <= stage1_wrap;
        stage2_wrap_width <= stage1_wrap_width;
        stage2_term_first <= stage1_term_first;
        stage2_term_last <= stage1_term_last;
        stage2_lane_off <= stage1_lane_off;
        stage2_first_group <= stage1_first_group;
        stage2_parity <= stage1_parity;
        stage2_preload_phase <= stage1_preload_phase;
        stage2_fill_bank <= stage1_fill_bank;
        stage2_fill_column <= stage1_fill_column;
        stage2_fill_slot <= stage1_fill_slot;
        stage2_fill_parity <= stage1_fill_parity;

        for (int copy = 0; copy < 8; copy++) begin
            stage3_first_bank[copy] <= stage2_first_bank;
            stage3_offset[copy] <= stage2_offset;
        end
        stage3_wrap <= stage2_wrap;
        stage3_wrap_width <= stage2_wrap_width;
        stage3_term_first <= stage2_term_first;
        stage3_term_last <= stage2_term_last;
        stage3_lane_off <= stage2_lane_off;
        stage3_first_group <= stage2_first_group;
        stage3_parity <= stage2_parity;
        stage3_fill_bank <= stage2_fill_bank;
    end

    // ------------------------------------------------------------------------
    // Run alignment
    // ------------------------------------------------------------------------

    // Words of the run in order: port 0 holds words 0..3 and port 1 words
    // 4..7, each group starting at the bank of the first word. The bank and
    // offset registers have one copy per word or per eight slots, which keeps
    // their nets short on the way into the head buffer.
    logic [255:0] ordered_words;

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            ordered_words[32*word +: 32] = read_data0[32*((word + int'(stage3_first_bank[word])) % 4) +: 32];
            ordered_words[128 + 32*word +: 32] = read_data1[32*((word + int'(stage3_first_bank[word + 4])) % 4) +: 32];
        end
    end

    // Cyclic over 64 LLRs; the wrap is used by the second preload cycle.
    logic [3:0] aligned [ALIGN_WIDTH];

    always_comb begin
        for (int slot = 0; slot < ALIGN_WIDTH; slot++) begin
            aligned[slot] = ordered_words[4*((slot + int'(stage3_offset[slot / 8])) % 64) +: 4];
        end
    end

    // ------------------------------------------------------------------------
    // Head buffer
    // ------------------------------------------------------------------------

    logic [3:0] head [16][HEAD_SLOTS];
    logic       frame_parity;
    logic       head_shift;

    // Shift when the last term of a pass has read its head column.
    assign head_shift = stage2_pass_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_parity <= 1'b0;
        end else if (stage3_preload) begin
            frame_parity <= stage3_parity;
        end else begin
            frame_parity <= frame_parity ^ head_shift;
        end
    end

    // Write slots and column, one cycle ahead of the write
    logic                  frame_at_write;
    logic [6:0]            fill_slot;
    logic [HEAD_SLOTS-1:0] next_write_slots;
    logic [15:0]           next_write_columns;
    logic [HEAD_SLOTS-1:0] write_slots;
    logic [15:0]           write_columns;
    logic [2:0]            fill_rotation;

    // A fill that lands after its pass's shift goes K slots lower. The frame
    // it lands in counts the shifts of this cycle and of the next.
    always_comb begin
        if (stage3_preload) begin
            frame_at_write = stage3_parity ^ stage1_pass_end;
        end else begin
            frame_at_write = frame_parity ^ stage2_pass_end ^ stage1_pass_end;
        end
        if (stage2_fill_parity != frame_at_write) begin
            fill_slot = stage2_fill_slot - 7'(CANDIDATES);
        end else begin
            fill_slot = stage2_fill_slot;
        end
    end

    always_comb begin
        for (int slot = 0; slot < HEAD_SLOTS; slot++) begin
            if (stage2_preload && stage2_preload_phase) begin
                next_write_slots[slot] = (slot + int'(stage2_offset) >= 64);
            end else if (stage2_preload) begin
                next_write_slots[slot] = (slot + int'(stage2_offset) < 64);
            end else begin
                next_write_slots[slot] = stage2_fill && (7'(slot) >= fill_slot) && (7'(slot) < fill_slot + 7'd8);
            end
        end
        next_write_columns = 16'd0;
        if (stage2_preload) begin
            next_write_columns[stage2_column] = 1'b1;
        end else begin
            next_write_columns[stage2_fill_column] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        write_slots <= next_write_slots;
        write_columns <= next_write_columns;
        fill_rotation <= fill_slot[2:0];
    end

    // Preload and fill never coincide, so they share one write port.
    logic [31:0] fill_word;
    logic [31:0] fill_rotated;
    logic [3:0]  write_value [HEAD_SLOTS];

    assign fill_word = read_data1[32*stage3_fill_bank +: 32];

    always_comb begin
        for (int position = 0; position < 8; position++) begin
            fill_rotated[4*position +: 4] = fill_word[4*((position - int'(fill_rotation)) & 7) +: 4];
        end
        for (int slot = 0; slot < HEAD_SLOTS; slot++) begin
            if (!stage3_preload) begin
                write_value[slot] = fill_rotated[4*(slot % 8) +: 4];
            end else if (slot < 64) begin
                write_value[slot] = aligned[slot % ALIGN_WIDTH];
            end else begin
                write_value[slot] = aligned[(slot - 64) % ALIGN_WIDTH];
            end
        end
    end

    // Slot update
    always_ff @(posedge clk) begin
        for (int column = 0; column < 16; column++) begin
            for (int slot = 0; slot < HEAD_SLOTS; slot++) begin
                if (write_columns[column] && write_slots[slot]) begin
                    head[column][slot] <= write_value[slot];
                end else if (head_shift && slot + CANDIDATES < HEAD_SLOTS) begin
                    head[column][slot] <= head[column][(slot + CANDIDATES) % HEAD_SLOTS];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head column select and wrap shift
    // ------------------------------------------------------------------------

    // The column is decoded a stage early into one-hot selects, one copy for
    // each eight slots, so that the select nets over the head buffer start
    // from registers.
    localparam int SELECT_COPIES = (HEAD_USED + 7) / 8;

    logic [15:0]            column_select [SELECT_COPIES];
    logic [4*HEAD_USED-1:0] column_value;

    always_ff @(posedge clk) begin
        for (int copy = 0; copy < SELECT_COPIES; copy++) begin
            for (int column = 0; column < 16; column++) begin
                column_select[copy][column] <= (stage1_column == 4'(column));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage2_run) begin
            for (int slot = 0; slot < HEAD_USED; slot++) begin
                logic [3:0] value;
                value = 4'd0;
                for (int column = 0; column < 16; column++) begin
                    value = value | (head[column][slot] & {4{column_select[slot / 8][column]}});
                end
                column_value[4*slot +: 4] <= value;
            end
        end
    end

    // Lane c >= w takes head element c - w + k, so element y of the shifted
    // vector is head slot y - w.
    logic [4*RUN_WIDTH-1:0] head_shifted;

    assign head_shifted = {{4*(RUN_WIDTH-HEAD_USED){1'b0}}, column_value} << (4 * stage3_wrap_width);

    // ------------------------------------------------------------------------
    // Run register
    // ------------------------------------------------------------------------

    function automatic logic [2:0] magnitude(input logic [3:0] value);
        if (value[3]) begin
            magnitude = ~value[2:0] + 3'd1;
        end else begin
            magnitude = value[2:0];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_valid <= 1'b0;
        end else begin
            run_valid <= stage3_run;
        end
    end

    always_ff @(posedge clk) begin
        if (stage3_run) begin
            run_first <= stage3_term_first;
            run_last <= stage3_term_last;
            run_lane_off <= stage3_lane_off;
            run_first_group <= stage3_first_group;
            run_pass_end <= stage3_pass_end;
            for (int lane = 0; lane < 32; lane++) begin
                run_wrap[lane] <= stage3_wrap && (lane >= stage3_wrap_width);
            end
            for (int element = 0; element < RUN_WIDTH; element++) begin
                run_sign[element] <= aligned[element][3];
                run_magnitude[3*element +: 3] <= magnitude(aligned[element]);
                head_sign[element] <= head_shifted[4*element + 3];
                head_magnitude[3*element +: 3] <= magnitude(head_shifted[4*element +: 4]);
            end
        end
    end

endmodule
