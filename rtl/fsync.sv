// ============================================================================
// fsync.sv
// Blind LDPC codeword synchronizer, top level
// ============================================================================

module fsync #(
    parameter int CANDIDATES = 12
) (
    input  logic        clk,
    input  logic        rst_n,

    // Demodulator
    input  logic        dmd_valid,
    input  logic [23:0] dmd_llr,

    // Decoder
    output logic        dec_valid,
    output logic [23:0] dec_llr,
    output logic        dec_start,
    input  logic        dec_fail,

    // AHB-Lite
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    output logic        sts_lock,
    output logic        sts_irq,

    // Test
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int RUN_WIDTH = CANDIDATES + 31;

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset_n;
    logic bus_reset_n;
    logic core_reset_bus_n;
    logic both_resets_n;
    logic core_cross_reset_n;
    logic bus_cross_reset_n;

    fsync_reset_sync u_reset_core (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_n)
    );

    fsync_reset_sync u_reset_bus (
        .clk         (hclk),
        .reset_in_n  (hresetn),
        .scan_mode   (scan_mode),
        .reset_out_n (bus_reset_n)
    );

    // Copy of rst_n on hclk, read as a level by the register slave
    fsync_reset_sync u_reset_core_bus (
        .clk         (hclk),
        .reset_in_n  (rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_bus_n)
    );

    // Crossing logic resets with either domain: one synchronizer per domain
    // takes both pins, so no two synchronizer outputs meet in a gate
    assign both_resets_n = rst_n & hresetn;

    fsync_reset_sync u_reset_core_cross (
        .clk         (clk),
        .reset_in_n  (both_resets_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_cross_reset_n)
    );

    fsync_reset_sync u_reset_bus_cross (
        .clk         (hclk),
        .reset_in_n  (both_resets_n),
        .scan_mode   (scan_mode),
        .reset_out_n (bus_cross_reset_n)
    );

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic array_enable;
    logic confirm_enable;
    logic array_clk;
    logic confirm_clk;

    fsync_clock_gate u_gate_array (
        .clk       (clk),
        .enable    (array_enable),
        .scan_en   (scan_en),
        .gated_clk (array_clk)
    );

    fsync_clock_gate u_gate_confirm (
        .clk       (clk),
        .enable    (confirm_enable),
        .scan_en   (scan_en),
        .gated_clk (confirm_clk)
    );

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    // Commands and configuration
    logic        command_start;
    logic        command_stop;
    logic        command_probe;
    logic [9:0]  config_pass_first;
    logic [9:0]  config_pass_last;
    logic [2:0]  config_snapshots;
    logic [3:0]  config_iterations;
    logic [3:0]  config_tries;
    logic [12:0] config_probe_offset;

    // Events and status
    logic        event_lock;
    logic        event_unlock;
    logic        event_fail;
    logic [2:0]  status_state;
    logic [1:0]  status_snapshot;
    logic [3:0]  status_tries;
    logic [3:0]  status_iterations;
    logic [1:0]  status_edge;
    logic [12:0] status_lock_offset;
    logic [15:0] status_probe_score;
    logic        status_probe_done;

    // Capture
    logic        decoder_fail;
    logic        snapshot_start;
    logic        snapshot_done;
    logic        load_start;
    logic        load_done;
    logic [12:0] load_offset;
    logic        capture_cancel;
    logic        locked;
    logic [3:0]  window_write_bank;
    logic [8:0]  window_write_address;
    logic [31:0] window_write_data;
    logic [15:0] head_signs;
    logic [15:0] tail_signs;

    // Sweep control
    logic        sweep_start;
    logic        sweep_enable;
    logic [9:0]  pass_first;
    logic [9:0]  pass_last;
    logic        first_snapshot;
    logic        last_snapshot;
    logic        pass_cycles_clear;
    logic [9:0]  pass_current;
    logic [15:0] pass_cycles_max;
    logic        sweep_done;
    logic [12:0] best_offset;
    logic [15:0] best_score;
    logic        probe_request;
    logic [12:0] probe_offset;
    logic        probe_done;
    logic [15:0] probe_score;
    logic [1:0]  window_owner;

    // Sweep to window
    logic        pass_issued;
    logic        pass_issued_last;
    logic [12:0] pass_offset;
    logic [12:0] first_offset;
    logic [3:0]  sweep_read0;
    logic [35:0] sweep_address0;
    logic [3:0]  sweep_read1;
    logic [35:0] sweep_address1;
    logic        sweep_run;
    logic [1:0]  sweep_first_bank;
    logic [2:0]  sweep_offset;
    logic [3:0]  sweep_column;
    logic        sweep_wrap;
    logic [4:0]  sweep_wrap_width;
    logic        sweep_term_first;
    logic        sweep_term_last;
    logic        sweep_lane_off;
    logic        sweep_first_group;
    logic        sweep_pass_end;
    logic        sweep_parity;
    logic        sweep_preload;
    logic        sweep_preload_phase;
    logic        sweep_fill;
    logic [1:0]  sweep_fill_bank;
    logic [3:0]  sweep_fill_column;
    logic [6:0]  sweep_fill_slot;
    logic        sweep_fill_parity;

    // Window to check array
    logic                   run_valid;
    logic                   run_first;
    logic                   run_last;
    logic                   run_lane_off;
    logic                   run_first_group;
    logic                   run_pass_end;
    logic [31:0]            run_wrap;
    logic [RUN_WIDTH-1:0]   run_sign;
    logic [3*RUN_WIDTH-1:0] run_magnitude;
    logic [RUN_WIDTH-1:0]   head_sign;
    logic [3*RUN_WIDTH-1:0] head_magnitude;

    // Check array to scores
    logic        sum_valid;
    logic [4:0]  sum_index;
    logic [13:0] sum_value;

    // Confirmation
    logic         confirm_start;
    logic [3:0]   confirm_limit;
    logic         confirm_done;
    logic         confirm_success;
    logic         confirm_edge_early;
    logic         confirm_edge_late;
    logic [3:0]   confirm_iterations;
    logic [3:0]   confirm_select0;
    logic [3:0]   confirm_write0;
    logic [15:0]  confirm_mask0;
    logic [35:0]  confirm_address0;
    logic [127:0] confirm_data0;
    logic [3:0]   confirm_select1;
    logic [35:0]  confirm_address1;
    logic [127:0] window_read_data0;
    logic [127:0] window_read_data1;

    // ------------------------------------------------------------------------
    // Register slave and crossings
    // ------------------------------------------------------------------------

    fsync_regs #(
        .CANDIDATES (CANDIDATES)
    ) u_regs (
        .hclk                (hclk),
        .hresetn             (hresetn),
        .bus_reset_n         (bus_reset_n),
        .bus_cross_reset_n   (bus_cross_reset_n),
        .core_reset_bus_n    (core_reset_bus_n),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hrdata          (ahb_hrdata),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hresp           (ahb_hresp),
        .sts_lock            (sts_lock),
        .sts_irq             (sts_irq),
        .clk                 (clk),
        .core_cross_reset_n  (core_cross_reset_n),
        .command_start       (command_start),
        .command_stop        (command_stop),
        .command_probe       (command_probe),
        .config_pass_first   (config_pass_first),
        .config_pass_last    (config_pass_last),
        .config_snapshots    (config_snapshots),
        .config_iterations   (config_iterations),
        .config_tries        (config_tries),
        .config_probe_offset (config_probe_offset),
        .event_lock          (event_lock),
        .event_unlock        (event_unlock),
        .event_fail          (event_fail),
        .status_state        (status_state),
        .status_locked       (locked),
        .status_snapshot     (status_snapshot),
        .status_tries        (status_tries),
        .status_iterations   (status_iterations),
        .status_edge         (status_edge),
        .status_pass         (pass_current),
        .status_best_offset  (best_offset),
        .status_best_score   (best_score),
        .status_lock_offset  (status_lock_offset),
        .status_pass_cycles  (pass_cycles_max),
        .status_probe_score  (status_probe_score),
        .status_probe_done   (status_probe_done)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    fsync_control u_control (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .command_start       (command_start),
        .command_stop        (command_stop),
        .command_probe       (command_probe),
        .config_pass_first   (config_pass_first),
        .config_pass_last    (config_pass_last),
        .config_snapshots    (config_snapshots),
        .config_iterations   (config_iterations),
        .config_tries        (config_tries),
        .config_probe_offset (config_probe_offset),
        .decoder_fail        (decoder_fail),
        .snapshot_done       (snapshot_done),
        .load_done           (load_done),
        .snapshot_start      (snapshot_start),
        .load_start          (load_start),
        .load_offset         (load_offset),
        .capture_cancel      (capture_cancel),
        .locked              (locked),
        .sweep_start         (sweep_start),
        .sweep_enable        (sweep_enable),
        .pass_first          (pass_first),
        .pass_last           (pass_last),
        .first_snapshot      (first_snapshot),
        .last_snapshot       (last_snapshot),
        .pass_cycles_clear   (pass_cycles_clear),
        .sweep_done          (sweep_done),
        .best_offset         (best_offset),
        .probe_request       (probe_request),
        .probe_offset        (probe_offset),
        .probe_done          (probe_done),
        .probe_score         (probe_score),
        .window_owner        (window_owner),
        .array_enable        (array_enable),
        .confirm_enable      (confirm_enable),
        .confirm_start       (confirm_start),
        .confirm_limit       (confirm_limit),
        .confirm_done        (confirm_done),
        .confirm_success     (confirm_success),
        .confirm_edge_early  (confirm_edge_early),
        .confirm_edge_late   (confirm_edge_late),
        .confirm_iterations  (confirm_iterations),
        .event_lock          (event_lock),
        .event_unlock        (event_unlock),
        .event_fail          (event_fail),
        .status_state        (status_state),
        .status_snapshot     (status_snapshot),
        .status_tries        (status_tries),
        .status_iterations   (status_iterations),
        .status_edge         (status_edge),
        .status_lock_offset  (status_lock_offset),
        .status_probe_score  (status_probe_score),
        .status_probe_done   (status_probe_done)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    fsync_capture u_capture (
        .clk                  (clk),
        .rst_n                (core_reset_n),
        .dmd_valid            (dmd_valid),
        .dmd_llr              (dmd_llr),
        .dec_valid            (dec_valid),
        .dec_llr              (dec_llr),
        .dec_start            (dec_start),
        .dec_fail             (dec_fail),
        .decoder_fail         (decoder_fail),
        .snapshot_start       (snapshot_start),
        .load_start           (load_start),
        .load_offset          (load_offset),
        .capture_cancel       (capture_cancel),
        .locked               (locked),
        .snapshot_done        (snapshot_done),
        .load_done            (load_done),
        .window_write_bank    (window_write_bank),
        .window_write_address (window_write_address),
        .window_write_data    (window_write_data),
        .head_signs           (head_signs),
        .tail_signs           (tail_signs)
    );

    // ------------------------------------------------------------------------
    // Sweep datapath
    // ------------------------------------------------------------------------

    fsync_sweep #(
        .CANDIDATES (CANDIDATES)
    ) u_sweep (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .sweep_start         (sweep_start),
        .sweep_enable        (sweep_enable),
        .pass_first          (pass_first),
        .pass_last           (pass_last),
        .pass_cycles_clear   (pass_cycles_clear),
        .pass_current        (pass_current),
        .pass_cycles_max     (pass_cycles_max),
        .pass_issued         (pass_issued),
        .pass_issued_last    (pass_issued_last),
        .pass_offset         (pass_offset),
        .first_offset        (first_offset),
        .sweep_read0         (sweep_read0),
        .sweep_address0      (sweep_address0),
        .sweep_read1         (sweep_read1),
        .sweep_address1      (sweep_address1),
        .sweep_run           (sweep_run),
        .sweep_first_bank    (sweep_first_bank),
        .sweep_offset        (sweep_offset),
        .sweep_column        (sweep_column),
        .sweep_wrap          (sweep_wrap),
        .sweep_wrap_width    (sweep_wrap_width),
        .sweep_term_first    (sweep_term_first),
        .sweep_term_last     (sweep_term_last),
        .sweep_lane_off      (sweep_lane_off),
        .sweep_first_group   (sweep_first_group),
        .sweep_pass_end      (sweep_pass_end),
        .sweep_parity        (sweep_parity),
        .sweep_preload       (sweep_preload),
        .sweep_preload_phase (sweep_preload_phase),
        .sweep_fill          (sweep_fill),
        .sweep_fill_bank     (sweep_fill_bank),
        .sweep_fill_column   (sweep_fill_column),
        .sweep_fill_slot     (sweep_fill_slot),
        .sweep_fill_parity   (sweep_fill_parity)
    );

    fsync_window #(
        .CANDIDATES (CANDIDATES)
    ) u_window (
        .clk                   (clk),
        .rst_n                 (core_reset_n),
        .owner                 (window_owner),
        .capture_write_bank    (window_write_bank),
        .capture_write_address (window_write_address),
        .capture_write_data    (window_write_data),
        .confirm_select0       (confirm_select0),
        .confirm_write0        (confirm_write0),
        .confirm_mask0         (confirm_mask0),
        .confirm_address0      (confirm_address0),
        .confirm_data0         (confirm_data0),
        .confirm_select1       (confirm_select1),
        .confirm_address1      (confirm_address1),
        .read_data0            (window_read_data0),
        .read_data1            (window_read_data1),
        .sweep_read0           (sweep_read0),
        .sweep_address0        (sweep_address0),
        .sweep_read1           (sweep_read1),
        .sweep_address1        (sweep_address1),
        .sweep_run             (sweep_run),
        .sweep_first_bank      (sweep_first_bank),
        .sweep_offset          (sweep_offset),
        .sweep_column          (sweep_column),
        .sweep_wrap            (sweep_wrap),
        .sweep_wrap_width      (sweep_wrap_width),
        .sweep_term_first      (sweep_term_first),
        .sweep_term_last       (sweep_term_last),
        .sweep_lane_off        (sweep_lane_off),
        .sweep_first_group     (sweep_first_group),
        .sweep_pass_end        (sweep_pass_end),
        .sweep_parity          (sweep_parity),
        .sweep_preload         (sweep_preload),
        .sweep_preload_phase   (sweep_preload_phase),
        .sweep_fill            (sweep_fill),
        .sweep_fill_bank       (sweep_fill_bank),
        .sweep_fill_column     (sweep_fill_column),
        .sweep_fill_slot       (sweep_fill_slot),
        .sweep_fill_parity     (sweep_fill_parity),
        .run_valid             (run_valid),
        .run_first             (run_first),
        .run_last              (run_last),
        .run_lane_off          (run_lane_off),
        .run_first_group       (run_first_group),
        .run_pass_end          (run_pass_end),
        .run_wrap              (run_wrap),
        .run_sign              (run_sign),
        .run_magnitude         (run_magnitude),
        .head_sign             (head_sign),
        .head_magnitude        (head_magnitude)
    );

    fsync_check_array #(
        .CANDIDATES (CANDIDATES)
    ) u_check_array (
        .clk             (array_clk),
        .rst_n           (core_reset_n),
        .run_valid       (run_valid),
        .run_first       (run_first),
        .run_last        (run_last),
        .run_lane_off    (run_lane_off),
        .run_first_group (run_first_group),
        .run_pass_end    (run_pass_end),
        .run_wrap        (run_wrap),
        .run_sign        (run_sign),
        .run_magnitude   (run_magnitude),
        .head_sign       (head_sign),
        .head_magnitude  (head_magnitude),
        .sum_valid       (sum_valid),
        .sum_index       (sum_index),
        .sum_value       (sum_value)
    );

    fsync_score #(
        .CANDIDATES (CANDIDATES)
    ) u_score (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .sweep_start      (sweep_start),
        .sweep_enable     (sweep_enable),
        .first_snapshot   (first_snapshot),
        .last_snapshot    (last_snapshot),
        .first_offset     (first_offset),
        .pass_issued      (pass_issued),
        .pass_issued_last (pass_issued_last),
        .pass_offset      (pass_offset),
        .sum_valid        (sum_valid),
        .sum_index        (sum_index),
        .sum_value        (sum_value),
        .sweep_done       (sweep_done),
        .best_offset      (best_offset),
        .best_score       (best_score),
        .probe_request    (probe_request),
        .probe_offset     (probe_offset),
        .probe_done       (probe_done),
        .probe_score      (probe_score),
        .score_busy       ()
    );

    // ------------------------------------------------------------------------
    // Confirmation
    // ------------------------------------------------------------------------

    fsync_confirm u_confirm (
        .clk                (confirm_clk),
        .rst_n              (core_reset_n),
        .confirm_start      (confirm_start),
        .confirm_limit      (confirm_limit),
        .confirm_head_signs (head_signs),
        .confirm_tail_signs (tail_signs),
        .confirm_done       (confirm_done),
        .confirm_success    (confirm_success),
        .confirm_edge_early (confirm_edge_early),
        .confirm_edge_late  (confirm_edge_late),
        .confirm_iterations (confirm_iterations),
        .window_select0     (confirm_select0),
        .window_write0      (confirm_write0),
        .window_mask0       (confirm_mask0),
        .window_address0    (confirm_address0),
        .window_data0       (confirm_data0),
        .window_select1     (confirm_select1),
        .window_address1    (confirm_address1),
        .window_read0       (window_read_data0),
        .window_read1       (window_read_data1)
    );

endmodule
