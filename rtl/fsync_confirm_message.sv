// ============================================================================
// fsync_confirm_message.sv
// Message bank reads and writes of one group
// ============================================================================

module fsync_confirm_message (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          flush,

    // group {r, g}
    input  logic [4:0]    group,

    // load words 2 pair and 2 pair + 1 of the group
    input  logic          load,
    input  logic [2:0]    load_pair,

    // store word store_word of the group
    input  logic          store,
    input  logic [3:0]    store_word,
    input  logic [1503:0] new_messages,

    // banks, bank k holds bits 32 k + 31 .. 32 k of a word
    output logic [2:0]    bank_select0_n,
    output logic [2:0]    bank_write0_n,
    output logic [11:0]   bank_mask0,
    output logic [26:0]   bank_address0,
    output logic [95:0]   bank_data0,
    input  logic [95:0]   bank_read0,
    output logic [2:0]    bank_select1_n,
    output logic [26:0]   bank_address1,
    input  logic [95:0]   bank_read1,

    // old messages to the lanes
    output logic [31:0]   old_load,
    output logic [95:0]   old_even,
    output logic [95:0]   old_odd
);

    // ------------------------------------------------------------------------
    // Store word
    // ------------------------------------------------------------------------

    // Check 511 of a block row does not exist, so the upper half of the last
    // word of group 15 is never written.
    logic [95:0] store_data;
    logic        store_partial;

    always_comb begin
        store_data = 96'd0;
        for (int k = 0; k < 16; k++) begin
            if (store_word == 4'(k)) begin
                store_data = {1'b0, new_messages[47 * (2 * k + 1) +: 47], 1'b0, new_messages[47 * (2 * k) +: 47]};
            end
        end
    end

    assign store_partial = group[3:0] == 4'd15 && store_word == 4'd15;

    // ------------------------------------------------------------------------
    // Bank requests
    // ------------------------------------------------------------------------

    logic       select0_n;
    logic       write0_n;
    logic       select1_n;
    logic [8:0] address0;
    logic [8:0] address1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select0_n <= 1'b1;
            write0_n <= 1'b1;
            select1_n <= 1'b1;
        end else begin
            select0_n <= !((load || store) && !flush);
            write0_n <= !(store && !flush);
            select1_n <= !(load && !flush);
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            address0 <= {group, store_word};
        end else begin
            address0 <= {group, load_pair, 1'b0};
        end
        address1 <= {group, load_pair, 1'b1};
        bank_data0 <= store_data;
        bank_mask0 <= store_partial ? 12'h03f : 12'hfff;
    end

    // the three banks share one request
    assign bank_select0_n = {3{select0_n}};
    assign bank_write0_n = {3{write0_n}};
    assign bank_select1_n = {3{select1_n}};
    assign bank_address0 = {3{address0}};
    assign bank_address1 = {3{address1}};

    // ------------------------------------------------------------------------
    // Read registers and lane loads
    // ------------------------------------------------------------------------

    logic       load_valid [1:2];
    logic [2:0] load_index [1:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid[1] <= 1'b0;
            load_valid[2] <= 1'b0;
            old_load <= 32'd0;
        end else begin
            load_valid[1] <= load && !flush;
            load_valid[2] <= load_valid[1] && !flush;
            for (int c = 0; c < 32; c++) begin
                old_load[c] <= load_valid[2] && !flush && load_index[2] == 3'(c / 4);
            end
        end
    end

    always_ff @(posedge clk) begin
        load_index[1] <= load_pair;
        load_index[2] <= load_index[1];
        old_even <= bank_read0;
        old_odd <= bank_read1;
    end

endmodule
