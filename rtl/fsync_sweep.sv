// ============================================================================
// fsync_sweep.sv
// Sweep scheduler, run, preload and fill reads
// ============================================================================

module fsync_sweep #(
    parameter int CANDIDATES = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    // Control
    input  logic        sweep_start,
    input  logic        sweep_enable,
    input  logic [9:0]  pass_first,
    input  logic [9:0]  pass_last,
    input  logic        pass_cycles_clear,
    output logic [9:0]  pass_current,
    output logic [15:0] pass_cycles_max,

    // Score unit
    output logic        pass_issued,
    output logic        pass_issued_last,
    output logic [12:0] pass_offset,
    output logic [12:0] first_offset,

    // Window requests
    output logic [3:0]  sweep_read0,
    output logic [35:0] sweep_address0,
    output logic [3:0]  sweep_read1,
    output logic [35:0] sweep_address1,
    output logic        sweep_run,
    output logic [1:0]  sweep_first_bank,
    output logic [2:0]  sweep_offset,
    output logic [3:0]  sweep_column,
    output logic        sweep_wrap,
    output logic [4:0]  sweep_wrap_width,
    output logic        sweep_term_first,
    output logic        sweep_term_last,
    output logic        sweep_lane_off,
    output logic        sweep_first_group,
    output logic        sweep_pass_end,
    output logic        sweep_parity,
    output logic        sweep_preload,
    output logic        sweep_preload_phase,
    output logic        sweep_fill,
    output logic [1:0]  sweep_fill_bank,
    output logic [3:0]  sweep_fill_column,
    output logic [6:0]  sweep_fill_slot,
    output logic        sweep_fill_parity
);

    localparam int HEAD_SLOTS = 2 * CANDIDATES + 30;

    localparam logic [1:0] MODE_IDLE    = 2'd0;
    localparam logic [1:0] MODE_START   = 2'd1;
    localparam logic [1:0] MODE_PRELOAD = 2'd2;
    localparam logic [1:0] MODE_PASSES  = 2'd3;

    // Token tag bits
    localparam int TAG_PRELOAD     = 0;
    localparam int TAG_PHASE       = 1;
    localparam int TAG_TERM_FIRST  = 2;
    localparam int TAG_TERM_LAST   = 3;
    localparam int TAG_LANE_OFF    = 4;
    localparam int TAG_PASS_START  = 5;
    localparam int TAG_PASS_END    = 6;
    localparam int TAG_PARITY      = 7;
    localparam int TAG_LAST_PASS   = 8;
    localparam int TAG_FIRST_GROUP = 9;
    localparam int TAG_COLUMN      = 10;
    localparam int TAG_WIDTH       = 14;

    // Circulant offsets p[r][b][e], index 32 r + 2 b + e
    function automatic logic [8:0] circulant_offset(input logic [5:0] index);
        case (index)
            6'd0:  circulant_offset = 9'd60;
            6'd1:  circulant_offset = 9'd349;
            6'd2:  circulant_offset = 9'd331;
            6'd3:  circulant_offset = 9'd415;
            6'd4:  circulant_offset = 9'd458;
            6'd5:  circulant_offset = 9'd297;
            6'd6:  circulant_offset = 9'd215;
            6'd7:  circulant_offset = 9'd29;
            6'd8:  circulant_offset = 9'd225;
            6'd9:  circulant_offset = 9'd258;
            6'd10: circulant_offset = 9'd41;
            6'd11: circulant_offset = 9'd220;
            6'd12: circulant_offset = 9'd50;
            6'd13: circulant_offset = 9'd87;
            6'd14: circulant_offset = 9'd456;
            6'd15: circulant_offset = 9'd228;
            6'd16: circulant_offset = 9'd160;
            6'd17: circulant_offset = 9'd395;
            6'd18: circulant_offset = 9'd192;
            6'd19: circulant_offset = 9'd486;
            6'd20: circulant_offset = 9'd366;
            6'd21: circulant_offset = 9'd45;
            6'd22: circulant_offset = 9'd236;
            6'd23: circulant_offset = 9'd314;
            6'd24: circulant_offset = 9'd444;
            6'd25: circulant_offset = 9'd182;
            6'd26: circulant_offset = 9'd318;
            6'd27: circulant_offset = 9'd79;
            6'd28: circulant_offset = 9'd453;
            6'd29: circulant_offset = 9'd294;
            6'd30: circulant_offset = 9'd357;
            6'd31: circulant_offset = 9'd290;
            6'd32: circulant_offset = 9'd163;
            6'd33: circulant_offset = 9'd457;
            6'd34: circulant_offset = 9'd440;
            6'd35: circulant_offset = 9'd75;
            6'd36: circulant_offset = 9'd307;
            6'd37: circulant_offset = 9'd112;
            6'd38: circulant_offset = 9'd401;
            6'd39: circulant_offset = 9'd202;
            6'd40: circulant_offset = 9'd122;
            6'd41: circulant_offset = 9'd468;
            6'd42: circulant_offset = 9'd56;
            6'd43: circulant_offset = 9'd506;
            6'd44: circulant_offset = 9'd230;
            6'd45: circulant_offset = 9'd168;
            6'd46: circulant_offset = 9'd350;
            6'd47: circulant_offset = 9'd218;
            6'd48: circulant_offset = 9'd107;
            6'd49: circulant_offset = 9'd267;
            6'd50: circulant_offset = 9'd381;
            6'd51: circulant_offset = 9'd228;
            6'd52: circulant_offset = 9'd295;
            6'd53: circulant_offset = 9'd339;
            6'd54: circulant_offset = 9'd216;
            6'd55: circulant_offset = 9'd452;
            6'd56: circulant_offset = 9'd59;
            6'd57: circulant_offset = 9'd350;
            6'd58: circulant_offset = 9'd219;
            6'd59: circulant_offset = 9'd323;
            6'd60: circulant_offset = 9'd62;
            6'd61: circulant_offset = 9'd452;
            6'd62: circulant_offset = 9'd245;
            default: circulant_offset = 9'd482;
        endcase
    endfunction

    // Words a read covers from LLR offset d: runs of K + 31 LLRs, preload
    // cycles of the first eight and the remaining words of 2K + 30 LLRs.
    function automatic logic [3:0] read_words(input logic preload, input logic phase,
                                              input logic [2:0] offset);
        int total;
        if (!preload) begin
            total = (int'(offset) + CANDIDATES + 38) / 8;
        end else begin
            total = (int'(offset) + HEAD_SLOTS + 7) / 8;
            if (!phase) begin
                total = (total > 8) ? 8 : total;
            end else begin
                total = (total > 8) ? total - 8 : 0;
            end
        end
        read_words = 4'(total);
    endfunction

    logic freeze;
    logic advance;
    logic abort;

    assign advance = ~freeze;
    // Leaving SWEEP aborts the sweep. sweep_start may come one cycle before
    // sweep_enable rises, so it holds off the abort.
    assign abort = ~sweep_enable & ~sweep_start;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [1:0]  mode;
    logic [9:0]  pass;
    logic [12:0] pass_base;
    logic [4:0]  group;
    logic [4:0]  term;
    logic [13:0] column_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_offset <= 13'd0;
        end else if (sweep_start) begin
            first_offset <= 13'(CANDIDATES * pass_first);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_IDLE;
            pass <= 10'd0;
            pass_base <= 13'd0;
            group <= 5'd0;
            term <= 5'd0;
            column_base <= 14'd0;
        end else if (sweep_start) begin
            mode <= MODE_START;
            pass <= pass_first;
            group <= 5'd0;
            term <= 5'd0;
        end else if (abort) begin
            mode <= MODE_IDLE;
        end else if (mode == MODE_START) begin
            mode <= MODE_PRELOAD;
            pass_base <= first_offset;
            column_base <= {1'b0, first_offset};
        end else if (advance && mode != MODE_IDLE) begin
            term <= term + 5'd1;
            if (term == 5'd31) begin
                column_base <= {1'b0, pass_base};
                if (mode == MODE_PRELOAD) begin
                    mode <= MODE_PASSES;
                    group <= 5'd0;
                end else begin
                    group <= group + 5'd1;
                    if (group == 5'd31) begin
                        if (pass == pass_last) begin
                            mode <= MODE_IDLE;
                        end else begin
                            pass <= pass + 10'd1;
                            pass_base <= pass_base + 13'(CANDIDATES);
                            column_base <= {1'b0, pass_base} + 14'(CANDIDATES);
                        end
                    end
                end
            end else if (term[0]) begin
                column_base <= column_base + 14'd511;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: circulant shift before the modulo
    // ------------------------------------------------------------------------

    logic                 token_valid;
    logic [TAG_WIDTH-1:0] token_tag;
    logic                 token_passes;

    assign token_valid = (mode == MODE_PRELOAD) || (mode == MODE_PASSES);
    assign token_passes = (mode == MODE_PASSES);

    always_comb begin
        token_tag = '0;
        token_tag[TAG_PRELOAD] = (mode == MODE_PRELOAD);
        token_tag[TAG_PHASE] = term[0];
        token_tag[TAG_TERM_FIRST] = (term == 5'd0);
        token_tag[TAG_TERM_LAST] = (term == 5'd31);
        token_tag[TAG_LANE_OFF] = (group[3:0] == 4'd15);
        token_tag[TAG_PASS_START] = token_passes && (group == 5'd0) && (term == 5'd0);
        token_tag[TAG_PASS_END] = token_passes && (group == 5'd31) && (term == 5'd31);
        token_tag[TAG_PARITY] = pass[0];
        token_tag[TAG_LAST_PASS] = (pass == pass_last);
        token_tag[TAG_FIRST_GROUP] = (group == 5'd0);
        token_tag[TAG_COLUMN +: 4] = term[4:1];
    end

    logic                 stage1_valid;
    logic [TAG_WIDTH-1:0] stage1_tag;
    logic [13:0]          stage1_column_base;
    logic [9:0]           stage1_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else if (sweep_start || abort) begin
            stage1_valid <= 1'b0;
        end else if (advance) begin
            stage1_valid <= token_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage1_tag <= token_tag;
            stage1_column_base <= column_base;
            if (mode == MODE_PRELOAD) begin
                stage1_shift <= term[0] ? 10'd64 : 10'd0;
            end else begin
                stage1_shift <= {1'b0, circulant_offset({group[4], term})} + {1'b0, group[3:0], 5'd0};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: shift modulo 511 and wrap width
    // ------------------------------------------------------------------------

    logic [8:0] shift_wrapped;
    logic [8:0] shift_reduced;

    // s - 511 is s + 1 modulo 512
    assign shift_wrapped = stage1_shift[8:0] + 9'd1;
    assign shift_reduced = (stage1_shift >= 10'd511) ? shift_wrapped : stage1_shift[8:0];

    logic                 stage2_valid;
    logic [TAG_WIDTH-1:0] stage2_tag;
    logic [13:0]          stage2_column_base;
    logic [8:0]           stage2_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else if (sweep_start || abort) begin
            stage2_valid <= 1'b0;
        end else if (advance) begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage2_tag <= stage1_tag;
            stage2_column_base <= stage1_column_base;
            stage2_shift <= shift_reduced;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: run start
    // ------------------------------------------------------------------------

    logic                 stage3_valid;
    logic [TAG_WIDTH-1:0] stage3_tag;
    logic [13:0]          stage3_start;
    logic                 stage3_wrap;
    logic [4:0]           stage3_wrap_width;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else if (sweep_start || abort) begin
            stage3_valid <= 1'b0;
        end else if (advance) begin
            stage3_valid <= stage2_valid;
        end
    end

    // A term wraps when s >= 480; lanes c >= w = 511 - s then read the head.
    always_ff @(posedge clk) begin
        if (advance) begin
            stage3_tag <= stage2_tag;
            stage3_start <= stage2_column_base + {5'd0, stage2_shift};
            stage3_wrap <= ~stage2_tag[TAG_PRELOAD] && (stage2_shift[8:5] == 4'hf);
            stage3_wrap_width <= ~stage2_shift[4:0];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: banks, ports and addresses
    // ------------------------------------------------------------------------

    logic [10:0] first_word;
    logic [3:0]  word_count;
    logic [8:0]  row_next;
    logic [8:0]  row_after;
    logic [3:0]  read0_next;
    logic [3:0]  read1_next;
    logic [35:0] address0_next;
    logic [35:0] address1_next;

    assign first_word = stage3_start[13:3];
    assign word_count = read_words(stage3_tag[TAG_PRELOAD], stage3_tag[TAG_PHASE], stage3_start[2:0]);
    assign row_next = first_word[10:2] + 9'd1;
    assign row_after = first_word[10:2] + 9'd2;

    // Bank q holds word i = (q - first word) mod 4 on port 0 and i + 4 on port 1.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            logic [1:0] index;
            logic       carry;
            index = 2'(bank) - first_word[1:0];
            carry = (2'(bank) < first_word[1:0]);
            read0_next[bank] = ({2'd0, index} < word_count);
            read1_next[bank] = ({2'd0, index} + 4'd4 < word_count);
            address0_next[9*bank +: 9] = carry ? row_next : first_word[10:2];
            address1_next[9*bank +: 9] = carry ? row_after : row_next;
        end
    end

    logic                 stage4_valid;
    logic [TAG_WIDTH-1:0] stage4_tag;
    logic                 stage4_wrap;
    logic [4:0]           stage4_wrap_width;
    logic [1:0]           stage4_first_bank;
    logic [2:0]           stage4_offset;
    logic [3:0]           stage4_read0;
    logic [3:0]           stage4_read1;
    logic [35:0]          stage4_address0;
    logic [35:0]          stage4_address1;
    logic [3:0]           stage4_term_free;
    logic [3:0]           stage4_pending_free;
    logic [3:0]           term_free_next;

    // Port 1 banks that the term leaves free for a fill, registered with the
    // term. The pending list takes all four at a pass start, where it is
    // served only when it freezes the terms.
    assign term_free_next = (stage3_valid && !stage3_tag[TAG_PRELOAD]) ? ~read1_next : 4'h0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
            stage4_term_free <= 4'h0;
            stage4_pending_free <= 4'h0;
        end else if (sweep_start || abort) begin
            stage4_valid <= 1'b0;
            stage4_term_free <= 4'h0;
            stage4_pending_free <= 4'h0;
        end else if (advance) begin
            stage4_valid <= stage3_valid;
            stage4_term_free <= term_free_next;
            stage4_pending_free <= (stage3_valid && stage3_tag[TAG_PASS_START]) ? 4'hf : term_free_next;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage4_tag <= stage3_tag;
            stage4_wrap <= stage3_wrap;
            stage4_wrap_width <= stage3_wrap_width;
            stage4_first_bank <= first_word[1:0];
            stage4_offset <= stage3_start[2:0];
            stage4_read0 <= read0_next;
            stage4_read1 <= read1_next;
            stage4_address0 <= address0_next;
            stage4_address1 <= address1_next;
        end
    end

    // ------------------------------------------------------------------------
    // Fill table
    // ------------------------------------------------------------------------

    // Entry b holds hb + 30 + K of the list being served (word and LLR of the
    // first empty slot). The preload writes hb + 30 of the first pass, and
    // every list switch adds K.
    logic [13:0] fill_table [16];
    logic        list_switch;
    logic        table_init;

    assign table_init = advance && stage3_valid && stage3_tag[TAG_PRELOAD] && !stage3_tag[TAG_PHASE];

    always_ff @(posedge clk) begin
        for (int column = 0; column < 16; column++) begin
            if (table_init && stage3_tag[TAG_COLUMN +: 4] == 4'(column)) begin
                fill_table[column] <= stage3_start + 14'd30;
            end else if (list_switch) begin
                fill_table[column] <= fill_table[column] + 14'(CANDIDATES);
            end
        end
    end

    // Next list, registered ahead of the switch. The table changes only at a
    // switch or in the preload, at least three cycles before the next switch.
    logic [63:0] next_pending;
    logic [31:0] next_rotation;

    always_ff @(posedge clk) begin
        for (int column = 0; column < 16; column++) begin
            logic [4:0] next_entry;
            logic [3:0] last_index;
            next_entry = fill_table[column][4:0] + 5'(CANDIDATES);
            last_index = 4'((int'(next_entry[2:0]) + CANDIDATES - 1) / 8);
            for (int index = 0; index < 4; index++) begin
                next_pending[4*column + index] <= (index <= last_index);
            end
            next_rotation[2*column +: 2] <= next_entry[4:3];
        end
    end

    // ------------------------------------------------------------------------
    // Fill pick
    // ------------------------------------------------------------------------

    logic [63:0] pending;
    logic        pending_any;
    logic        stalling;
    logic        stage5_fill;
    logic        stall_needed;
    logic        list_parity;

    // pending_any is a register equal to |pending, so that the freeze, which
    // holds the whole term pipeline, starts from registers. A pick takes one
    // word, so the list stays non-empty when it held two or more words, or
    // one word and nothing was picked.
    function automatic logic [1:0] count_words(input logic [63:0] words);
        logic [15:0] column_any;
        logic [15:0] column_multiple;
        logic [3:0]  quarter_any;
        logic [3:0]  quarter_multiple;

        for (int column = 0; column < 16; column++) begin
            column_any[column] = |words[4*column +: 4];
            column_multiple[column] = at_least_two(words[4*column +: 4]);
        end
        for (int quarter = 0; quarter < 4; quarter++) begin
            quarter_any[quarter] = |column_any[4*quarter +: 4];
            quarter_multiple[quarter] = |column_multiple[4*quarter +: 4] || at_least_two(column_any[4*quarter +: 4]);
        end
        count_words = {|quarter_multiple || at_least_two(quarter_any), |quarter_any};
    endfunction

    function automatic logic at_least_two(input logic [3:0] bits);
        at_least_two = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
                     | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    endfunction

    assign stall_needed = pending_any || (stalling && stage5_fill);
    assign freeze = stage4_valid && stage4_tag[TAG_PASS_START] && stall_needed;
    assign list_switch = stage4_valid && stage4_tag[TAG_PASS_START] && !stall_needed;

    // A late fill stops the terms and frees every port 1. Fills picked in the
    // last cycles of a pass are written up to four cycles into the next one;
    // terms 0 to 18 of group 0 never wrap, so no head read needs them sooner.
    // Both lists are picked from at once, and list_switch only selects the
    // result.
    logic [31:0] pending_rotation;
    logic [63:0] pending_pick;
    logic        pending_pick_valid;
    logic [3:0]  pending_pick_column;
    logic [1:0]  pending_pick_index;
    logic [63:0] next_pick;
    logic        next_pick_valid;
    logic [3:0]  next_pick_column;
    logic [1:0]  next_pick_index;
    logic [63:0] list;
    logic [63:0] pick;
    logic        pick_valid;
    logic [3:0]  pick_column;
    logic [1:0]  pick_index;

    // First eligible word in list order: columns ascending, words ascending
    function automatic logic [70:0] first_eligible(input logic [63:0] words, input logic [31:0] rotations,
                                                   input logic [3:0] free_banks);
        logic [63:0] eligible;
        logic [15:0] column_eligible;
        logic [3:0]  quarter_eligible;
        logic [15:0] column_pick;
        logic [63:0] chosen;
        logic [3:0]  column_index;
        logic [1:0]  word_index;

        for (int column = 0; column < 16; column++) begin
            for (int index = 0; index < 4; index++) begin
                eligible[4*column + index] = words[4*column + index]
                                           && free_banks[2'(rotations[2*column +: 2] + 2'(index))];
            end
            column_eligible[column] = |eligible[4*column +: 4];
        end

        // Columns in four groups of four: first group, then first column
        for (int quarter = 0; quarter < 4; quarter++) begin
            quarter_eligible[quarter] = |column_eligible[4*quarter +: 4];
        end
        for (int column = 0; column < 16; column++) begin
            logic earlier;
            earlier = 1'b0;
            for (int prior = 0; prior < column / 4; prior++) begin
                earlier = earlier | quarter_eligible[prior];
            end
            for (int prior = 4 * (column / 4); prior < column; prior++) begin
                earlier = earlier | column_eligible[prior];
            end
            column_pick[column] = column_eligible[column] && !earlier;
        end

        chosen = '0;
        column_index = 4'd0;
        word_index = 2'd0;
        for (int column = 0; column < 16; column++) begin
            logic [3:0] word;
            word = eligible[4*column +: 4];
            chosen[4*column + 0] = column_pick[column] && word[0];
            chosen[4*column + 1] = column_pick[column] && word[1] && !word[0];
            chosen[4*column + 2] = column_pick[column] && word[2] && !word[1] && !word[0];
            chosen[4*column + 3] = column_pick[column] && word[3] && !word[2] && !word[1] && !word[0];
            column_index = column_index | (column_pick[column] ? 4'(column) : 4'd0);
            word_index = word_index | (chosen[4*column + 1] ? 2'd1 : 2'd0)
                                    | (chosen[4*column + 2] ? 2'd2 : 2'd0)
                                    | (chosen[4*column + 3] ? 2'd3 : 2'd0);
        end

        first_eligible = {|column_eligible, column_index, word_index, chosen};
    endfunction

    always_comb begin
        for (int column = 0; column < 16; column++) begin
            pending_rotation[2*column +: 2] = fill_table[column][4:3];
        end

        {pending_pick_valid, pending_pick_column, pending_pick_index, pending_pick} =
            first_eligible(pending, pending_rotation, stage4_pending_free);
        {next_pick_valid, next_pick_column, next_pick_index, next_pick} =
            first_eligible(next_pending, next_rotation, stage4_term_free);

        if (list_switch) begin
            list = next_pending;
            pick = next_pick;
            pick_valid = next_pick_valid;
            pick_column = next_pick_column;
            pick_index = next_pick_index;
        end else begin
            list = pending;
            pick = pending_pick;
            pick_valid = pending_pick_valid;
            pick_column = pending_pick_column;
            pick_index = pending_pick_index;
        end
    end

    logic [1:0] pending_count;
    logic [1:0] next_count;
    logic       list_left;

    always_comb begin
        pending_count = count_words(pending);
        next_count = count_words(next_pending);
        if (list_switch) begin
            list_left = next_count[1] || (next_count[0] && !next_pick_valid);
        end else begin
            list_left = pending_count[1] || (pending_count[0] && !pending_pick_valid);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 64'd0;
            pending_any <= 1'b0;
            stalling <= 1'b0;
            list_parity <= 1'b0;
        end else if (sweep_start || abort) begin
            pending <= 64'd0;
            pending_any <= 1'b0;
            stalling <= 1'b0;
        end else begin
            pending <= list & ~pick;
            pending_any <= list_left;
            if (freeze) begin
                stalling <= 1'b1;
            end else if (list_switch) begin
                stalling <= 1'b0;
                list_parity <= stage4_tag[TAG_PARITY];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: term and fill pick
    // ------------------------------------------------------------------------

    logic                 stage5_valid;
    logic [TAG_WIDTH-1:0] stage5_tag;
    logic                 stage5_wrap;
    logic [4:0]           stage5_wrap_width;
    logic [1:0]           stage5_first_bank;
    logic [2:0]           stage5_offset;
    logic [3:0]           stage5_read0;
    logic [3:0]           stage5_read1;
    logic [35:0]          stage5_address0;
    logic [35:0]          stage5_address1;
    logic [3:0]           stage5_fill_column;
    logic [1:0]           stage5_fill_index;
    logic                 stage5_fill_parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_valid <= 1'b0;
            stage5_fill <= 1'b0;
        end else if (sweep_start || abort) begin
            stage5_valid <= 1'b0;
            stage5_fill <= 1'b0;
        end else begin
            stage5_valid <= stage4_valid && !freeze;
            stage5_fill <= pick_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage5_tag <= stage4_tag;
        stage5_wrap <= stage4_wrap;
        stage5_wrap_width <= stage4_wrap_width;
        stage5_first_bank <= stage4_first_bank;
        stage5_offset <= stage4_offset;
        stage5_read0 <= stage4_read0;
        stage5_read1 <= stage4_read1;
        stage5_address0 <= stage4_address0;
        stage5_address1 <= stage4_address1;
        stage5_fill_column <= pick_column;
        stage5_fill_index <= pick_index;
        stage5_fill_parity <= list_switch ? stage4_tag[TAG_PARITY] : list_parity;
    end

    // ------------------------------------------------------------------------
    // Pass cycles
    // ------------------------------------------------------------------------

    logic        in_pass;
    logic [15:0] pass_cycles;
    logic        sweep_end;

    assign sweep_end = advance && stage4_valid && stage4_tag[TAG_PASS_END] && stage4_tag[TAG_LAST_PASS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_pass <= 1'b0;
            pass_cycles <= 16'd0;
            pass_cycles_max <= 16'd0;
        end else begin
            if (sweep_start || abort) begin
                in_pass <= 1'b0;
            end else if (list_switch) begin
                in_pass <= 1'b1;
            end else if (sweep_end) begin
                in_pass <= 1'b0;
            end

            if (list_switch) begin
                pass_cycles <= 16'd1;
            end else if (in_pass) begin
                pass_cycles <= pass_cycles + 16'd1;
            end

            if (pass_cycles_clear) begin
                pass_cycles_max <= 16'd0;
            end else if (list_switch && in_pass && pass_cycles > pass_cycles_max) begin
                pass_cycles_max <= pass_cycles;
            end else if (sweep_end && in_pass && pass_cycles + 16'd1 > pass_cycles_max) begin
                pass_cycles_max <= pass_cycles + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs: fill address and requests
    // ------------------------------------------------------------------------

    logic [13:0] fill_entry;
    logic [10:0] fill_word;
    logic [3:0]  fill_bank_select;

    assign fill_entry = fill_table[stage5_fill_column];
    assign fill_word = fill_entry[13:3] + {9'd0, stage5_fill_index};

    always_comb begin
        fill_bank_select = 4'd0;
        if (stage5_fill) begin
            fill_bank_select[fill_word[1:0]] = 1'b1;
        end
    end

    logic run_next;
    logic preload_next;

    assign run_next = stage5_valid && !stage5_tag[TAG_PRELOAD];
    assign preload_next = stage5_valid && stage5_tag[TAG_PRELOAD];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_read0 <= 4'd0;
            sweep_read1 <= 4'd0;
            sweep_run <= 1'b0;
            sweep_preload <= 1'b0;
            sweep_fill <= 1'b0;
        end else begin
            sweep_read0 <= stage5_valid ? stage5_read0 : 4'd0;
            sweep_read1 <= (stage5_valid ? stage5_read1 : 4'd0) | fill_bank_select;
            sweep_run <= run_next;
            sweep_preload <= preload_next;
            sweep_fill <= stage5_fill;
        end
    end

    always_ff @(posedge clk) begin
        sweep_address0 <= stage5_address0;
        for (int bank = 0; bank < 4; bank++) begin
            if (fill_bank_select[bank]) begin
                sweep_address1[9*bank +: 9] <= fill_word[10:2];
            end else begin
                sweep_address1[9*bank +: 9] <= stage5_address1[9*bank +: 9];
            end
        end
        sweep_first_bank <= stage5_first_bank;
        sweep_offset <= stage5_offset;
        sweep_column <= stage5_tag[TAG_COLUMN +: 4];
        sweep_wrap <= stage5_wrap;
        sweep_wrap_width <= stage5_wrap_width;
        sweep_term_first <= stage5_tag[TAG_TERM_FIRST];
        sweep_term_last <= stage5_tag[TAG_TERM_LAST];
        sweep_lane_off <= stage5_tag[TAG_LANE_OFF];
        sweep_first_group <= stage5_tag[TAG_FIRST_GROUP];
        sweep_pass_end <= stage5_tag[TAG_PASS_END];
        sweep_parity <= stage5_tag[TAG_PARITY];
        sweep_preload_phase <= stage5_tag[TAG_PHASE];
        sweep_fill_bank <= fill_word[1:0];
        sweep_fill_column <= stage5_fill_column;
        sweep_fill_slot <= 7'(30 + CANDIDATES) - {4'd0, fill_entry[2:0]} + {2'd0, stage5_fill_index, 3'd0};
        sweep_fill_parity <= stage5_fill_parity;
    end

    // ------------------------------------------------------------------------
    // Pass status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_current <= 10'd0;
            pass_offset <= 13'd0;
            pass_issued <= 1'b0;
            pass_issued_last <= 1'b0;
        end else begin
            pass_issued <= run_next && stage5_tag[TAG_PASS_END];
            pass_issued_last <= run_next && stage5_tag[TAG_PASS_END] && stage5_tag[TAG_LAST_PASS];
            if (mode == MODE_START) begin
                pass_current <= pass_first;
                pass_offset <= first_offset;
            end else if (pass_issued && !pass_issued_last) begin
                pass_current <= pass_current + 10'd1;
                pass_offset <= pass_offset + 13'(CANDIDATES);
            end
        end
    end

endmodule
