// ============================================================================
// fsync_confirm_term.sv
// Term descriptors and confirmation stage strobes
// ============================================================================

module fsync_confirm_term (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // term issue
    input  logic        issue,
    input  logic [4:0]  issue_term,
    input  logic        issue_write,
    input  logic [4:0]  issue_group,
    input  logic        issue_zero,

    // read requests
    output logic        read_start,
    output logic [10:0] read_word,
    output logic [5:0]  read_gap,
    output logic        read_wrap,

    // lane alignment
    output logic [1:0]  extract_offset,
    output logic [5:0]  extract_gap,

    // lane stages
    output logic        old_step,
    output logic [4:0]  old_term,
    output logic        old_zero,
    output logic        parity_step,
    output logic        parity_first,
    output logic        fold_step,
    output logic        fold_partial,
    output logic [4:0]  new_term,
    output logic        update_step,
    output logic        update_first,
    output logic [4:0]  update_term,

    // write path
    output logic        write_start,
    output logic [10:0] write_word,
    output logic [5:0]  write_gap,
    output logic        write_wrap,
    output logic        scatter_step,
    output logic [1:0]  scatter_offset,
    output logic [5:0]  scatter_gap,
    output logic        scatter_partial
);

    // Tap k is k cycles after a term's record becomes valid. The term's first
    // window read is presented three cycles after tap 0.
    localparam int TAP_READ    = 0;
    localparam int TAP_EXTRACT = 10;
    localparam int TAP_PARITY  = 11;
    localparam int TAP_NEW     = 12;
    localparam int TAP_UPDATE  = 13;
    localparam int TAP_SCATTER = 14;

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------

    logic       issued_valid;
    logic [4:0] issued_term;
    logic       issued_write;
    logic [4:0] issued_group;
    logic       issued_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
        end else begin
            issued_valid <= issue && !flush;
        end
    end

    always_ff @(posedge clk) begin
        issued_term <= issue_term;
        issued_write <= issue_write;
        issued_group <= issue_group;
        issued_zero <= issue_zero;
    end

    // ------------------------------------------------------------------------
    // Offset table
    // ------------------------------------------------------------------------

    logic [8:0] table_offset;

    // p[r][b][e], indexed by {r, b, e}
    always_comb begin
        case ({issued_group[4], issued_term})
            6'd0 : table_offset = 9'd60;
            6'd1 : table_offset = 9'd349;
            6'd2 : table_offset = 9'd331;
            6'd3 : table_offset = 9'd415;
            6'd4 : table_offset = 9'd458;
            6'd5 : table_offset = 9'd297;
            6'd6 : table_offset = 9'd215;
            6'd7 : table_offset = 9'd29;
            6'd8 : table_offset = 9'd225;
            6'd9 : table_offset = 9'd258;
            6'd10: table_offset = 9'd41;
            6'd11: table_offset = 9'd220;
            6'd12: table_offset = 9'd50;
            6'd13: table_offset = 9'd87;
            6'd14: table_offset = 9'd456;
            6'd15: table_offset = 9'd228;
            6'd16: table_offset = 9'd160;
            6'd17: table_offset = 9'd395;
            6'd18: table_offset = 9'd192;
            6'd19: table_offset = 9'd486;
            6'd20: table_offset = 9'd366;
            6'd21: table_offset = 9'd45;
            6'd22: table_offset = 9'd236;
            6'd23: table_offset = 9'd314;
            6'd24: table_offset = 9'd444;
            6'd25: table_offset = 9'd182;
            6'd26: table_offset = 9'd318;
            6'd27: table_offset = 9'd79;
            6'd28: table_offset = 9'd453;
            6'd29: table_offset = 9'd294;
            6'd30: table_offset = 9'd357;
            6'd31: table_offset = 9'd290;
            6'd32: table_offset = 9'd163;
            6'd33: table_offset = 9'd457;
            6'd34: table_offset = 9'd440;
            6'd35: table_offset = 9'd75;
            6'd36: table_offset = 9'd307;
            6'd37: table_offset = 9'd112;
            6'd38: table_offset = 9'd401;
            6'd39: table_offset = 9'd202;
            6'd40: table_offset = 9'd122;
            6'd41: table_offset = 9'd468;
            6'd42: table_offset = 9'd56;
            6'd43: table_offset = 9'd506;
            6'd44: table_offset = 9'd230;
            6'd45: table_offset = 9'd168;
            6'd46: table_offset = 9'd350;
            6'd47: table_offset = 9'd218;
            6'd48: table_offset = 9'd107;
            6'd49: table_offset = 9'd267;
            6'd50: table_offset = 9'd381;
            6'd51: table_offset = 9'd228;
            6'd52: table_offset = 9'd295;
            6'd53: table_offset = 9'd339;
            6'd54: table_offset = 9'd216;
            6'd55: table_offset = 9'd452;
            6'd56: table_offset = 9'd59;
            6'd57: table_offset = 9'd350;
            6'd58: table_offset = 9'd219;
            6'd59: table_offset = 9'd323;
            6'd60: table_offset = 9'd62;
            6'd61: table_offset = 9'd452;
            6'd62: table_offset = 9'd245;
            6'd63: table_offset = 9'd482;
        endcase
    end

    logic       offset_valid;
    logic [8:0] offset_value;
    logic [4:0] offset_term;
    logic       offset_write;
    logic [3:0] offset_block;
    logic       offset_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_valid <= 1'b0;
        end else begin
            offset_valid <= issued_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        offset_value <= table_offset;
        offset_term <= issued_term;
        offset_write <= issued_write;
        offset_block <= issued_group[3:0];
        offset_zero <= issued_zero;
    end

    // ------------------------------------------------------------------------
    // Circulant shift s = (p + 32 g) mod 511
    // ------------------------------------------------------------------------

    logic [9:0] shift_sum;
    logic [8:0] shift_folded;

    // sum - 511 is sum - 512 + 1, with the 512 dropped by the width
    assign shift_sum = {1'b0, offset_value} + {1'b0, offset_block, 5'd0};
    assign shift_folded = shift_sum[8:0] + 9'd1;

    logic       shift_valid;
    logic [8:0] shift_value;
    logic [4:0] shift_term;
    logic       shift_write;
    logic       shift_partial;
    logic       shift_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
        end else begin
            shift_valid <= offset_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        if (shift_sum >= 10'd511) begin
            shift_value <= shift_folded;
        end else begin
            shift_value <= shift_sum[8:0];
        end
        shift_term <= offset_term;
        shift_write <= offset_write;
        shift_partial <= offset_block == 4'd15;
        shift_zero <= offset_zero;
    end

    // ------------------------------------------------------------------------
    // Term geometry
    // ------------------------------------------------------------------------

    // Lane 0 reads posterior 511 b + s, in byte offset of word "word". Lanes
    // c >= 511 - s wrap to 511 b + c - (511 - s). Since 511 = 4 x 128 - 1,
    // a wrapped lane lies 128 words below and one byte above its unwrapped
    // place, so the term fits a 36-byte image with a one-byte gap at
    // offset + first_length.
    logic [12:0] start_position;
    logic        start_wrap;
    logic [5:0]  first_length;
    logic [5:0]  start_gap;

    assign start_position = {shift_term[4:1], 9'd0} - {9'd0, shift_term[4:1]} + {4'd0, shift_value};
    assign start_wrap = shift_value >= 9'd480;
    assign first_length = start_wrap ? ~shift_value[5:0] : 6'd32;
    assign start_gap = {4'd0, start_position[1:0]} + first_length;

    // ------------------------------------------------------------------------
    // Term records, one per slot modulo 4
    // ------------------------------------------------------------------------

    // A record is read until tap 13 and rewritten by the term four slots
    // later, 16 cycles after it was written.

    logic [4:0]  record_term    [0:3];
    logic        record_write   [0:3];
    logic        record_zero    [0:3];
    logic        record_partial [0:3];
    logic [10:0] record_word    [0:3];
    logic [1:0]  record_offset  [0:3];
    logic [5:0]  record_gap     [0:3];
    logic        record_wrap    [0:3];

    always_ff @(posedge clk) begin
        if (shift_valid) begin
            record_term[shift_term[1:0]] <= shift_term;
            record_write[shift_term[1:0]] <= shift_write;
            record_zero[shift_term[1:0]] <= shift_zero;
            record_partial[shift_term[1:0]] <= shift_partial;
            record_word[shift_term[1:0]] <= start_position[12:2];
            record_offset[shift_term[1:0]] <= start_position[1:0];
            record_gap[shift_term[1:0]] <= start_gap;
            record_wrap[shift_term[1:0]] <= start_wrap;
        end
    end

    // ------------------------------------------------------------------------
    // Strobe line
    // ------------------------------------------------------------------------

    logic       tap_valid [0:TAP_SCATTER - 1];
    logic [1:0] tap_slot  [0:TAP_SCATTER - 1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < TAP_SCATTER; k++) begin
                tap_valid[k] <= 1'b0;
            end
        end else begin
            tap_valid[0] <= shift_valid && !flush;
            for (int k = 1; k < TAP_SCATTER; k++) begin
                tap_valid[k] <= tap_valid[k - 1] && !flush;
            end
        end
    end

    always_ff @(posedge clk) begin
        tap_slot[0] <= shift_term[1:0];
        for (int k = 1; k < TAP_SCATTER; k++) begin
            tap_slot[k] <= tap_slot[k - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage outputs
    // ------------------------------------------------------------------------

    // reads of both phases, straight from the first tap
    logic [1:0] read_slot;

    assign read_slot = tap_slot[TAP_READ];
    assign read_start = tap_valid[TAP_READ];
    assign read_word = record_word[read_slot];
    assign read_gap = record_gap[read_slot];
    assign read_wrap = record_wrap[read_slot];

    // Later stages fan out to every lane, so each is registered from the tap
    // one cycle before its own.
    logic [1:0] extract_slot;
    logic [1:0] parity_slot;
    logic [1:0] new_slot;
    logic [1:0] update_slot;
    logic [1:0] scatter_slot;

    assign extract_slot = tap_slot[TAP_EXTRACT - 1];
    assign parity_slot = tap_slot[TAP_PARITY - 1];
    assign new_slot = tap_slot[TAP_NEW - 1];
    assign update_slot = tap_slot[TAP_UPDATE - 1];
    assign scatter_slot = tap_slot[TAP_SCATTER - 1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_step <= 1'b0;
            parity_step <= 1'b0;
            fold_step <= 1'b0;
            update_step <= 1'b0;
            write_start <= 1'b0;
            scatter_step <= 1'b0;
        end else begin
            old_step <= tap_valid[TAP_EXTRACT - 1] && !flush;
            parity_step <= tap_valid[TAP_PARITY - 1] && !record_write[parity_slot] && !flush;
            fold_step <= tap_valid[TAP_NEW - 1] && !record_write[new_slot] && record_term[new_slot] == 5'd31 && !flush;
            update_step <= tap_valid[TAP_UPDATE - 1] && !record_write[update_slot] && !flush;
            write_start <= tap_valid[TAP_UPDATE - 1] && record_write[update_slot] && !flush;
            scatter_step <= tap_valid[TAP_SCATTER - 1] && record_write[scatter_slot] && !flush;
        end
    end

    always_ff @(posedge clk) begin
        // lane alignment and old message
        extract_offset <= record_offset[extract_slot];
        extract_gap <= record_gap[extract_slot];
        old_term <= record_term[extract_slot];
        old_zero <= record_zero[extract_slot];

        // syndrome, read phase
        parity_first <= record_term[parity_slot] == 5'd0;
        fold_partial <= record_partial[new_slot];

        // new message value, write phase
        new_term <= record_term[new_slot];

        // minimum update, read phase
        update_first <= record_term[update_slot] == 5'd0;
        update_term <= record_term[update_slot];

        // write requests and posterior scatter
        write_word <= record_word[update_slot];
        write_gap <= record_gap[update_slot];
        write_wrap <= record_wrap[update_slot];
        scatter_offset <= record_offset[scatter_slot];
        scatter_gap <= record_gap[scatter_slot];
        scatter_partial <= record_partial[scatter_slot];
    end

endmodule
