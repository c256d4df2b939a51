// ============================================================================
// fsync_confirm.sv
// Confirmation unit, layered normalized min-sum decoder
// ============================================================================

module fsync_confirm (
    input  logic         clk,
    input  logic         rst_n,

    // control
    input  logic         confirm_start,
    input  logic [3:0]   confirm_limit,
    input  logic [15:0]  confirm_head_signs,
    input  logic [15:0]  confirm_tail_signs,
    output logic         confirm_done,
    output logic         confirm_success,
    output logic         confirm_edge_early,
    output logic         confirm_edge_late,
    output logic [3:0]   confirm_iterations,

    // window client, bank q in slice q
    output logic [3:0]   window_select0,
    output logic [3:0]   window_write0,
    output logic [15:0]  window_mask0,
    output logic [35:0]  window_address0,
    output logic [127:0] window_data0,
    output logic [3:0]   window_select1,
    output logic [35:0]  window_address1,
    input  logic [127:0] window_read0,
    input  logic [127:0] window_read1
);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic       flush;
    logic       issue;
    logic [4:0] issue_term;
    logic       issue_write;
    logic [4:0] issue_group;
    logic       issue_zero;
    logic       message_load;
    logic [2:0] message_pair;
    logic       message_store;
    logic [3:0] message_word;
    logic       fold_step;
    logic       fold_partial;
    logic       unsatisfied;
    logic       edge_start;
    logic       edge_done;
    logic       edge_early;
    logic       edge_late;
    logic       edge_fail;

    fsync_confirm_sequence u_sequence (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (confirm_start),
        .limit         (confirm_limit),
        .done          (confirm_done),
        .success       (confirm_success),
        .early         (confirm_edge_early),
        .late          (confirm_edge_late),
        .iterations    (confirm_iterations),
        .flush         (flush),
        .issue         (issue),
        .issue_term    (issue_term),
        .issue_write   (issue_write),
        .issue_group   (issue_group),
        .issue_zero    (issue_zero),
        .message_load  (message_load),
        .message_pair  (message_pair),
        .message_store (message_store),
        .message_word  (message_word),
        .fold_step     (fold_step),
        .unsatisfied   (unsatisfied),
        .edge_start    (edge_start),
        .edge_done     (edge_done),
        .edge_early    (edge_early),
        .edge_late     (edge_late),
        .edge_fail     (edge_fail)
    );

    // ------------------------------------------------------------------------
    // Term descriptors
    // ------------------------------------------------------------------------

    logic        read_start;
    logic [10:0] read_word;
    logic [5:0]  read_gap;
    logic        read_wrap;
    logic [1:0]  extract_offset;
    logic [5:0]  extract_gap;
    logic        old_step;
    logic [4:0]  old_term;
    logic        old_zero;
    logic        parity_step;
    logic        parity_first;
    logic [4:0]  new_term;
    logic        update_step;
    logic        update_first;
    logic [4:0]  update_term;
    logic        write_start;
    logic [10:0] write_word;
    logic [5:0]  write_gap;
    logic        write_wrap;
    logic        scatter_step;
    logic [1:0]  scatter_offset;
    logic [5:0]  scatter_gap;
    logic        scatter_partial;

    fsync_confirm_term u_term (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (flush),
        .issue           (issue),
        .issue_term      (issue_term),
        .issue_write     (issue_write),
        .issue_group     (issue_group),
        .issue_zero      (issue_zero),
        .read_start      (read_start),
        .read_word       (read_word),
        .read_gap        (read_gap),
        .read_wrap       (read_wrap),
        .extract_offset  (extract_offset),
        .extract_gap     (extract_gap),
        .old_step        (old_step),
        .old_term        (old_term),
        .old_zero        (old_zero),
        .parity_step     (parity_step),
        .parity_first    (parity_first),
        .fold_step       (fold_step),
        .fold_partial    (fold_partial),
        .new_term        (new_term),
        .update_step     (update_step),
        .update_first    (update_first),
        .update_term     (update_term),
        .write_start     (write_start),
        .write_word      (write_word),
        .write_gap       (write_gap),
        .write_wrap      (write_wrap),
        .scatter_step    (scatter_step),
        .scatter_offset  (scatter_offset),
        .scatter_gap     (scatter_gap),
        .scatter_partial (scatter_partial)
    );

    // ------------------------------------------------------------------------
    // Term reads on port 1
    // ------------------------------------------------------------------------

    logic [3:0]  read_enable;
    logic [35:0] read_address;
    logic [15:0] read_bytes;
    logic [15:0] read_index;

    fsync_confirm_request u_read (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (flush),
        .start      (read_start),
        .word       (read_word),
        .gap        (read_gap),
        .wrap       (read_wrap),
        .pick_index (),
        .enable     (read_enable),
        .address    (read_address),
        .bytes      (read_bytes),
        .index      (read_index)
    );

    logic [255:0] posterior;

    fsync_confirm_gather u_gather (
        .clk            (clk),
        .rst_n          (rst_n),
        .flush          (flush),
        .request_enable (read_enable),
        .request_index  (read_index),
        .request_bytes  (read_bytes),
        .read_data      (window_read1),
        .extract_offset (extract_offset),
        .extract_gap    (extract_gap),
        .posterior      (posterior)
    );

    // ------------------------------------------------------------------------
    // Message banks
    // ------------------------------------------------------------------------

    logic [2:0]    bank_select0_n;
    logic [2:0]    bank_write0_n;
    logic [11:0]   bank_mask0;
    logic [26:0]   bank_address0;
    logic [95:0]   bank_data0;
    logic [95:0]   bank_read0;
    logic [2:0]    bank_select1_n;
    logic [26:0]   bank_address1;
    logic [95:0]   bank_read1;
    logic [31:0]   old_load;
    logic [95:0]   old_even;
    logic [95:0]   old_odd;
    logic [1503:0] new_messages;

    fsync_confirm_message u_message (
        .clk            (clk),
        .rst_n          (rst_n),
        .flush          (flush),
        .group          (issue_group),
        .load           (message_load),
        .load_pair      (message_pair),
        .store          (message_store),
        .store_word     (message_word),
        .new_messages   (new_messages),
        .bank_select0_n (bank_select0_n),
        .bank_write0_n  (bank_write0_n),
        .bank_mask0     (bank_mask0),
        .bank_address0  (bank_address0),
        .bank_data0     (bank_data0),
        .bank_read0     (bank_read0),
        .bank_select1_n (bank_select1_n),
        .bank_address1  (bank_address1),
        .bank_read1     (bank_read1),
        .old_load       (old_load),
        .old_even       (old_even),
        .old_odd        (old_odd)
    );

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

    // ------------------------------------------------------------------------
    // Check lanes
    // ------------------------------------------------------------------------

    logic [31:0]  check_parity;
    logic [287:0] sums;

    for (genvar c = 0; c < 32; c++) begin : g_lane
        // lane c: word c / 2 of the group, port (c / 2) mod 2, half c mod 2
        logic [46:0] old_word;

        assign old_word = ((c / 2) % 2 == 0) ? old_even[48 * (c % 2) +: 47] : old_odd[48 * (c % 2) +: 47];

        fsync_confirm_lane u_lane (
            .clk          (clk),
            .posterior    (posterior[8 * c +: 8]),
            .old_load     (old_load[c]),
            .old_message  (old_word),
            .old_step     (old_step),
            .old_term     (old_term),
            .old_zero     (old_zero),
            .parity_step  (parity_step),
            .parity_first (parity_first),
            .check_parity (check_parity[c]),
            .update_step  (update_step),
            .update_first (update_first),
            .update_term  (update_term),
            .new_term     (new_term),
            .new_message  (new_messages[47 * c +: 47]),
            .sum          (sums[9 * c +: 9])
        );
    end

    // lane 31 of group 15 is check 511, which does not exist
    assign unsatisfied = (check_parity[30:0] != 31'd0) || (check_parity[31] && !fold_partial);

    // ------------------------------------------------------------------------
    // Posterior writes on port 0
    // ------------------------------------------------------------------------

    logic [15:0]  write_pick_index;
    logic [3:0]   write_enable;
    logic [35:0]  write_address;
    logic [15:0]  write_bytes;
    logic [127:0] write_data;
    logic [15:0]  write_valid;

    fsync_confirm_request u_write (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (flush),
        .start      (write_start),
        .word       (write_word),
        .gap        (write_gap),
        .wrap       (write_wrap),
        .pick_index (write_pick_index),
        .enable     (write_enable),
        .address    (write_address),
        .bytes      (write_bytes),
        .index      ()
    );

    fsync_confirm_scatter u_scatter (
        .clk             (clk),
        .sums            (sums),
        .scatter_step    (scatter_step),
        .scatter_offset  (scatter_offset),
        .scatter_gap     (scatter_gap),
        .scatter_partial (scatter_partial),
        .pick_index      (write_pick_index),
        .write_data      (write_data),
        .write_valid     (write_valid)
    );

    // ------------------------------------------------------------------------
    // Edge check
    // ------------------------------------------------------------------------

    logic [3:0]  edge_port0_enable;
    logic [8:0]  edge_port0_address;
    logic [3:0]  edge_port1_enable;
    logic [8:0]  edge_port1_address;

    fsync_confirm_edge u_edge (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .start         (edge_start),
        .head_signs    (confirm_head_signs),
        .tail_signs    (confirm_tail_signs),
        .port0_enable  (edge_port0_enable),
        .port0_address (edge_port0_address),
        .port1_enable  (edge_port1_enable),
        .port1_address (edge_port1_address),
        .port0_data    (window_read0),
        .port1_data    (window_read1),
        .done          (edge_done),
        .early         (edge_early),
        .late          (edge_late),
        .fail          (edge_fail)
    );

    // ------------------------------------------------------------------------
    // Window ports
    // ------------------------------------------------------------------------

    // The edge check never overlaps term traffic, so the sources are merged
    // by their enables.
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            window_select0[q] = write_enable[q] || edge_port0_enable[q];
            window_write0[q] = write_enable[q];
            window_mask0[4 * q +: 4] = write_bytes[4 * q +: 4] & write_valid[4 * q +: 4];
            window_address0[9 * q +: 9] = edge_port0_enable[q] ? edge_port0_address : write_address[9 * q +: 9];
            window_select1[q] = read_enable[q] || edge_port1_enable[q];
            window_address1[9 * q +: 9] = edge_port1_enable[q] ? edge_port1_address : read_address[9 * q +: 9];
        end
    end

    assign window_data0 = write_data;

endmodule
