// ============================================================================
// fsync_score.sv
// Score banks, read-modify-write, best offset and probe
// ============================================================================

module fsync_score #(
    parameter int CANDIDATES = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    // Control
    input  logic        sweep_start,
    input  logic        sweep_enable,
    input  logic        first_snapshot,
    input  logic        last_snapshot,
    output logic        sweep_done,
    output logic [12:0] best_offset,
    output logic [15:0] best_score,
    input  logic        probe_request,
    input  logic [12:0] probe_offset,
    output logic        probe_done,
    output logic [15:0] probe_score,
    output logic        score_busy,

    // Sweep scheduler
    input  logic [12:0] first_offset,
    input  logic        pass_issued,
    input  logic        pass_issued_last,
    input  logic [12:0] pass_offset,

    // Check array
    input  logic        sum_valid,
    input  logic [4:0]  sum_index,
    input  logic [13:0] sum_value
);

    // Entry e of the sum buffer is slot e mod 16 of the pass's word e div 16.
    localparam int ENTRIES = CANDIDATES + 15;

    localparam logic [2:0] STATE_IDLE   = 3'd0;
    localparam logic [2:0] STATE_NEXT   = 3'd1;
    localparam logic [2:0] STATE_READ   = 3'd2;
    localparam logic [2:0] STATE_WAIT   = 3'd3;
    localparam logic [2:0] STATE_UPDATE = 3'd4;
    localparam logic [2:0] STATE_SCAN   = 3'd5;
    localparam logic [2:0] STATE_FINISH = 3'd6;

    logic abort;

    // Leaving SWEEP aborts the sweep. sweep_start may come one cycle before
    // sweep_enable rises, so it holds off the abort.
    assign abort = ~sweep_enable & ~sweep_start;

    // ------------------------------------------------------------------------
    // Pass bookkeeping
    // ------------------------------------------------------------------------

    logic        active;
    logic        expected;
    logic        expected_last;
    logic [12:0] expected_offset;
    logic        start_delayed;
    logic [2:0]  state;
    logic        rmw_start;

    assign rmw_start = expected && sum_valid && (state == STATE_IDLE) && (sum_index == 5'(CANDIDATES - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            expected <= 1'b0;
            expected_last <= 1'b0;
            expected_offset <= 13'd0;
            start_delayed <= 1'b0;
        end else begin
            start_delayed <= sweep_start;
            if (sweep_start) begin
                active <= 1'b1;
                expected <= 1'b0;
            end else if (abort) begin
                active <= 1'b0;
                expected <= 1'b0;
            end else if (pass_issued && active) begin
                expected <= 1'b1;
                expected_last <= pass_issued_last;
                expected_offset <= pass_offset;
            end else if (state == STATE_FINISH) begin
                expected <= 1'b0;
                if (expected_last) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sum buffer
    // ------------------------------------------------------------------------

    logic signed [13:0] sums [ENTRIES];
    logic [5:0]         sum_entry;

    assign sum_entry = {2'd0, expected_offset[3:0]} + {1'b0, sum_index};

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (expected && sum_valid && state == STATE_IDLE && sum_entry == 6'(entry)) begin
                sums[entry] <= sum_value;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read-modify-write sequence
    // ------------------------------------------------------------------------

    logic [1:0]  word;
    logic [3:0]  scan_slot;
    logic [1:0]  wait_count;
    logic [9:0]  word_address;
    logic [5:0]  last_entry;
    logic        word_needed;

    assign word_address = {1'b0, expected_offset[12:4]} + {8'd0, word};
    assign last_entry = {2'd0, expected_offset[3:0]} + 6'(CANDIDATES - 1);

    // Word 511 holds only offsets >= 8176. word_needed is registered with
    // each new word, so that STATE_NEXT decides from registers.
    function automatic logic needed(input logic [1:0] next_word, input logic [8:0] first_word,
                                    input logic [5:0] last);
        logic [9:0] address;
        address = {1'b0, first_word} + {8'd0, next_word};
        needed = ({next_word, 4'd0} <= last) && (address < 10'd511);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            word <= 2'd0;
            word_needed <= 1'b0;
            scan_slot <= 4'd0;
            wait_count <= 2'd0;
            sweep_done <= 1'b0;
        end else begin
            sweep_done <= 1'b0;
            if (sweep_start || abort) begin
                state <= STATE_IDLE;
            end else begin
                case (state)
                    STATE_IDLE: begin
                        if (rmw_start) begin
                            state <= STATE_NEXT;
                            word <= 2'd0;
                            word_needed <= needed(2'd0, expected_offset[12:4], last_entry);
                        end
                    end
                    STATE_NEXT: begin
                        if (!word_needed) begin
                            state <= STATE_FINISH;
                        end else if (first_snapshot) begin
                            state <= STATE_UPDATE;
                        end else begin
                            state <= STATE_READ;
                        end
                    end
                    STATE_READ: begin
                        state <= STATE_WAIT;
                        wait_count <= 2'd0;
                    end
                    STATE_WAIT: begin
                        wait_count <= wait_count + 2'd1;
                        if (wait_count == 2'd1) begin
                            state <= STATE_UPDATE;
                        end
                    end
                    STATE_UPDATE: begin
                        scan_slot <= 4'd0;
                        if (last_snapshot) begin
                            state <= STATE_SCAN;
                        end else begin
                            state <= STATE_NEXT;
                            word <= word + 2'd1;
                            word_needed <= needed(word + 2'd1, expected_offset[12:4], last_entry);
                        end
                    end
                    STATE_SCAN: begin
                        scan_slot <= scan_slot + 4'd1;
                        if (scan_slot == 4'd15) begin
                            state <= STATE_NEXT;
                            word <= word + 2'd1;
                            word_needed <= needed(word + 2'd1, expected_offset[12:4], last_entry);
                        end
                    end
                    STATE_FINISH: begin
                        state <= STATE_IDLE;
                        sweep_done <= expected_last;
                    end
                    default: begin
                        state <= STATE_IDLE;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // New scores
    // ------------------------------------------------------------------------

    logic [255:0] read_data0;
    logic [15:0]  slot_valid;
    logic [13:0]  word_sum [16];
    logic [255:0] new_word;

    function automatic logic [15:0] saturate(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            saturate = 16'h7fff;
        end else if (value < -17'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    // The word's sums and slots are registered in STATE_NEXT, so that the
    // adders in STATE_UPDATE start from registers next to their banks.
    always_ff @(posedge clk) begin
        if (state == STATE_NEXT) begin
            for (int slot = 0; slot < 16; slot++) begin
                logic [5:0]  entry;
                logic [13:0] sum;
                entry = {word, 4'd0} + 6'(slot);
                sum = 14'd0;
                for (int index = 0; index < 3; index++) begin
                    if (16 * index + slot < ENTRIES && word == 2'(index)) begin
                        sum = sums[(16 * index + slot) % ENTRIES];
                    end
                end
                slot_valid[slot] <= (entry >= {2'd0, expected_offset[3:0]}) && (entry <= last_entry);
                word_sum[slot] <= sum;
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < 16; slot++) begin
            logic signed [13:0] sum;
            logic signed [15:0] old_score;
            sum = $signed(word_sum[slot]);
            old_score = $signed(read_data0[16*slot +: 16]);
            if (first_snapshot) begin
                new_word[16*slot +: 16] = 16'(sum);
            end else begin
                new_word[16*slot +: 16] = saturate(17'(old_score) + 17'(sum));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Address registers and banks S0..S7
    // ------------------------------------------------------------------------

    logic [7:0]   bank_select0_n;
    logic [7:0]   bank_write0_n;
    logic [31:0]  bank_mask0;
    logic [8:0]   bank_address0;
    logic [255:0] bank_data0;
    logic [255:0] bank_read0;
    logic [7:0]   bank_used;
    logic         probe_issue;
    logic [12:0]  probe_target;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            bank_used[bank] = slot_valid[2*bank] || slot_valid[2*bank + 1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_select0_n <= 8'hff;
            bank_write0_n <= 8'hff;
        end else begin
            bank_select0_n <= 8'hff;
            bank_write0_n <= 8'hff;
            if (state == STATE_READ) begin
                bank_select0_n <= ~bank_used;
            end else if (state == STATE_UPDATE) begin
                bank_select0_n <= ~bank_used;
                bank_write0_n <= ~bank_used;
            end
            if (probe_issue) begin
                bank_select0_n[probe_target[3:1]] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_READ || state == STATE_UPDATE) begin
            bank_address0 <= word_address[8:0];
        end else if (probe_issue) begin
            bank_address0 <= probe_target[12:4];
        end
        if (state == STATE_UPDATE) begin
            bank_data0 <= new_word;
            for (int slot = 0; slot < 16; slot++) begin
                bank_mask0[2*slot +: 2] <= {2{slot_valid[slot]}};
            end
        end
    end

    fsync_sram u_bank0 (
        .clk       (clk),
        .select0_n (bank_select0_n[0]),
        .write0_n  (bank_write0_n[0]),
        .mask0     (bank_mask0[3:0]),
        .address0  (bank_address0),
        .data0     (bank_data0[31:0]),
        .read0     (bank_read0[31:0]),
        .select1_n (1'b1),
        .address1  (9'd0),
        .read1     ()
    );

    fsync_sram u_bank1 (
        .clk       (clk),
        .select0_n (bank_select0_n[1]),
        .write0_n  (bank_write0_n[1]),
        .mask0     (bank_mask0[7:4]),
        .address0  (bank_address0),
        .data0     (bank_data0[63:32]),
        .read0     (bank_read0[63:32]),
        .select1_n (1'b1),
        .address1  (9'd0),
        .read1     ()
    );

    fsync_sram u_bank2 (
        .clk       (clk),
        .select0_n (bank_select0_n[2]),
        .write0_n  (bank_write0_n[2]),
        .mask0     (bank_mask0[11:8]),
        .address0  (bank_address0),
        .data0     (bank_data0[95:64]),
        .read0     (bank_read0[95:64]),
        .select1_n (1'b1),
        .address1  (9'd0),
        .read1     ()
    );

    fsync_sram u_bank3 (
        .clk       (clk),
        .select0_n (bank_select0_n[3]),
        .write0_n  (bank_write0_n[3]),
        .mask0     (bank_mask0[15:12]),
        .address0  (bank_address0),
        .data0     (bank_data0[127:96]),
        .read0     (bank_read0[127:96]),
        .select1_n (1'b1),
        .address1  (9'd0),
        .read1     ()
    );

    fsync_sram u_bank4 (
        .clk       (clk),
        .select0_n (bank_select0_n[4]),
        .write0_n  (bank_write0_n[4]),
        .mask0     (bank_mask0[19:16]),
        .address0  (bank_address0),
        .data0     (bank_data0[159:128]),
        .read0     (bank_read0[159:128]),
        .select1_n (1'b1),
        .address1  (9'd0),
        .read1     ()
    );

    fsync_sram u_bank5 (
        .clk       (clk),
        .select0_n (bank_select0_n[5]),
        .write0_n  (bank_write0_n[5]),
        .mask0     (bank_mask0[23:20]),
        .address0  (bank_address0),
        .data0     (bank_data0[191:160]),
        .read0     (bank_read0[191:160]),
        .select1_n (1'b1),
        .address1  (9'd0),
        .read1     ()
    );

    fsync_sram u_bank6 (
        .clk       (clk),
        .select0_n (bank_select0_n[6]),
        .write0_n  (bank_write0_n[6]),
        .mask0     (bank_mask0[27:24]),
        .address0  (bank_address0),
        .data0     (bank_data0[223:192]),
        .read0     (bank_read0[223:192]),
        .select1_n (1'b1),
        .address1  (9'd0),
        .read1     ()
    );

    fsync_sram u_bank7 (
        .clk       (clk),
        .select0_n (bank_select0_n[7]),
        .write0_n  (bank_write0_n[7]),
        .mask0     (bank_mask0[31:28]),
        .address0  (bank_address0),
        .data0     (bank_data0[255:224]),
        .read0     (bank_read0[255:224]),
        .select1_n (1'b1),
        .address1  (9'd0),
        .read1     ()
    );

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------

    logic [7:0]   return0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return0 <= 8'd0;
        end else begin
            return0 <= ~bank_select0_n & bank_write0_n;
        end
    end

    // The macro outputs reach nothing but these registers.
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            if (return0[bank]) begin
                read_data0[32*bank +: 32] <= bank_read0[32*bank +: 32];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Best offset
    // ------------------------------------------------------------------------

    logic [15:0] slot_valid_held;
    logic [8:0]  address_held;
    logic [15:0] scan_select;
    logic [15:0] scan_score;
    logic        scan_valid;
    logic [15:0] candidate_score;
    logic        candidate_valid;
    logic [12:0] candidate_offset;

    always_ff @(posedge clk) begin
        if (state == STATE_UPDATE) begin
            slot_valid_held <= slot_valid;
            address_held <= word_address[8:0];
        end
    end

    // One-hot slot select
    always_ff @(posedge clk) begin
        if (state == STATE_UPDATE) begin
            scan_select <= 16'd1;
        end else if (state == STATE_SCAN) begin
            scan_select <= {scan_select[14:0], 1'b0};
        end
    end

    always_comb begin
        scan_score = 16'd0;
        for (int slot = 0; slot < 16; slot++) begin
            scan_score = scan_score | (bank_data0[16*slot +: 16] & {16{scan_select[slot]}});
        end
        scan_valid = (state == STATE_SCAN) && |(scan_select & slot_valid_held);
    end

    // The scan compares in two steps behind the slot select, and the best is
    // updated at the edge that raises sweep_done. Each candidate is compared
    // with the best and with the candidate before it, whose win is not yet in
    // the best.
    logic        compare_valid;
    logic [15:0] compare_score;
    logic [12:0] compare_offset;
    logic        above_best;
    logic        above_previous;
    logic        previous_won;
    logic        win;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            candidate_valid <= scan_valid;
            compare_valid <= candidate_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_valid) begin
            candidate_score <= scan_score;
            candidate_offset <= {address_held, scan_slot};
        end
        if (candidate_valid) begin
            compare_score <= candidate_score;
            compare_offset <= candidate_offset;
            above_best <= $signed(candidate_score) > $signed(best_score);
            above_previous <= $signed(candidate_score) > $signed(compare_score);
        end
    end

    assign win = compare_valid && (previous_won ? above_previous : above_best);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_offset <= 13'd0;
            best_score <= 16'h8000;
            previous_won <= 1'b0;
        end else if (start_delayed && last_snapshot) begin
            best_offset <= first_offset;
            best_score <= 16'h8000;
            previous_won <= 1'b0;
        end else begin
            previous_won <= win;
            if (win) begin
                best_offset <= compare_offset;
                best_score <= compare_score;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Probe
    // ------------------------------------------------------------------------

    // A probe reads on port 0 while the sequence is idle, so it never meets
    // a score read or write. Its word reaches the read registers two cycles
    // later, before any read of a sequence started in the same cycle. Port 1
    // of the score banks stays unused: its outputs face channels that have
    // no room for the read registers.
    logic        probe_pending;
    logic [12:0] probe_pending_offset;
    logic        probe_flight1;
    logic        probe_flight2;
    logic        probe_flight3;
    logic [3:0]  probe_slot1;
    logic [3:0]  probe_slot2;
    logic [3:0]  probe_slot3;

    assign probe_target = probe_request ? probe_offset : probe_pending_offset;
    assign probe_issue = (probe_request || probe_pending) && (state == STATE_IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_pending <= 1'b0;
            probe_pending_offset <= 13'd0;
            probe_flight1 <= 1'b0;
            probe_flight2 <= 1'b0;
            probe_flight3 <= 1'b0;
            probe_done <= 1'b0;
            probe_score <= 16'd0;
        end else begin
            if (probe_request && !probe_issue) begin
                probe_pending <= 1'b1;
                probe_pending_offset <= probe_offset;
            end else if (probe_issue) begin
                probe_pending <= 1'b0;
            end
            probe_flight1 <= probe_issue;
            probe_flight2 <= probe_flight1;
            probe_flight3 <= probe_flight2;
            probe_done <= probe_flight3;
            if (probe_flight3) begin
                probe_score <= read_data0[16*probe_slot3 +: 16];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (probe_issue) begin
            probe_slot1 <= probe_target[3:0];
        end
        probe_slot2 <= probe_slot1;
        probe_slot3 <= probe_slot2;
    end

    assign score_busy = active || (state != STATE_IDLE) || probe_pending
                        || probe_flight1 || probe_flight2 || probe_flight3;

endmodule
