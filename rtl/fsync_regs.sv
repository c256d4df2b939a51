// ============================================================================
// fsync_regs.sv
// AHB-Lite register slave and clock-domain crossings
// ============================================================================

module fsync_regs #(
    parameter int CANDIDATES = 16
) (
    // Bus clock domain
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        bus_reset_n,
    input  logic        bus_cross_reset_n,
    input  logic        core_reset_bus_n,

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

    // Core clock domain
    input  logic        clk,
    input  logic        core_cross_reset_n,

    output logic        command_start,
    output logic        command_stop,
    output logic        command_probe,
    output logic [9:0]  config_pass_first,
    output logic [9:0]  config_pass_last,
    output logic [2:0]  config_snapshots,
    output logic [3:0]  config_iterations,
    output logic [3:0]  config_tries,
    output logic [12:0] config_probe_offset,

    input  logic        event_lock,
    input  logic        event_unlock,
    input  logic        event_fail,

    input  logic [2:0]  status_state,
    input  logic        status_locked,
    input  logic [1:0]  status_snapshot,
    input  logic [3:0]  status_tries,
    input  logic [3:0]  status_iterations,
    input  logic [1:0]  status_edge,
    input  logic [9:0]  status_pass,
    input  logic [12:0] status_best_offset,
    input  logic [15:0] status_best_score,
    input  logic [12:0] status_lock_offset,
    input  logic [15:0] status_pass_cycles,
    input  logic [15:0] status_probe_score,
    input  logic        status_probe_done
);

    localparam int NPASS = (8176 + CANDIDATES - 1) / CANDIDATES;

    localparam logic [9:0] PASS_LAST_RESET = 10'(NPASS - 1);

    // Register indexes (word address bits 5:2)
    localparam logic [3:0] INDEX_ID           = 4'd0;
    localparam logic [3:0] INDEX_CTRL         = 4'd1;
    localparam logic [3:0] INDEX_PASS_RANGE   = 4'd2;
    localparam logic [3:0] INDEX_ACQ_CONFIG   = 4'd3;
    localparam logic [3:0] INDEX_PROBE_OFFSET = 4'd4;
    localparam logic [3:0] INDEX_IRQ_STATUS   = 4'd5;
    localparam logic [3:0] INDEX_IRQ_ENABLE   = 4'd6;
    localparam logic [3:0] INDEX_STATUS       = 4'd8;
    localparam logic [3:0] INDEX_BEST         = 4'd9;
    localparam logic [3:0] INDEX_LOCK_OFFSET  = 4'd10;
    localparam logic [3:0] INDEX_PASS_CYCLES  = 4'd11;
    localparam logic [3:0] INDEX_PROBE_DATA   = 4'd12;

    // Command codes
    localparam logic [1:0] CODE_START = 2'd1;
    localparam logic [1:0] CODE_STOP  = 2'd2;
    localparam logic [1:0] CODE_PROBE = 2'd3;

    localparam int COMMAND_WIDTH = 2 + 10 + 10 + 3 + 4 + 4 + 13;
    localparam int STATUS_WIDTH  = 3 + 1 + 2 + 4 + 4 + 2 + 10 + 13 + 16 + 13 + 16 + 16 + 1;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    logic       take;
    logic [3:0] address_index;
    logic       address_mapped;
    logic       address_writable;
    logic       address_bad;

    assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign address_index = ahb_haddr[5:2];

    always_comb begin
        address_mapped = (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[1:0] == 2'd0);
        case (address_index)
            4'd7, 4'd13, 4'd14, 4'd15: address_mapped = 1'b0;
            default: ;
        endcase
    end

    assign address_writable = (address_index >= INDEX_CTRL) && (address_index <= INDEX_IRQ_ENABLE);
    assign address_bad = (ahb_hsize != 3'd2) | ~address_mapped | (ahb_hwrite & ~address_writable);

    // ------------------------------------------------------------------------
    // Data phase
    // ------------------------------------------------------------------------

    logic       data_active;
    logic       data_bad;
    logic [3:0] data_index;
    logic       data_write_ctrl;
    logic       data_write_range;
    logic       data_write_config;
    logic       data_write_probe;
    logic       data_write_irq_status;
    logic       data_write_irq_enable;
    logic       error_tail;

    logic       command_busy;
    logic       mirror_valid;
    logic       core_in_reset;
    logic       ctrl_several;
    logic       range_bad;
    logic       config_bad;
    logic       probe_bad;
    logic       static_error;
    logic       value_error;
    logic       data_error;
    logic       hold_for_reset;
    logic       error_now;
    logic       write_now;

    // CTRL is refused from rst_n until status is valid again, so that no
    // command is taken that the core side could drop or act on unseen
    logic core_settling;

    always_ff @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            core_settling <= 1'b0;
        end else begin
            core_settling <= ~core_reset_bus_n | (core_settling & ~mirror_valid);
        end
    end

    assign core_in_reset = ~core_reset_bus_n | core_settling;

    // Errors known from registers alone
    assign static_error = data_bad
                        | (data_write_ctrl & (command_busy | core_in_reset))
                        | ((data_write_range | data_write_config | data_write_probe) & command_busy);

    // Value checks on the write data. The write data arrive late in the data
    // phase and decide the response in the same cycle, so these stay shallow.
    assign ctrl_several = (ahb_hwdata[0] & ahb_hwdata[1]) | (ahb_hwdata[0] & ahb_hwdata[2]) | (ahb_hwdata[1] & ahb_hwdata[2]);
    assign range_bad = (ahb_hwdata[9:0] > ahb_hwdata[25:16]) | (ahb_hwdata[25:16] > PASS_LAST_RESET);
    assign config_bad = (ahb_hwdata[2:0] == 3'd0) | (ahb_hwdata[2:0] > 3'd4) | (ahb_hwdata[7:4] == 4'd0) | (ahb_hwdata[7:4] > 4'd8) | (ahb_hwdata[11:8] == 4'd0);
    assign probe_bad = ahb_hwdata[12:4] == 9'h1FF;

    assign value_error = (data_write_ctrl & ctrl_several)
                       | (data_write_range & range_bad)
                       | (data_write_config & config_bad)
                       | (data_write_probe & probe_bad);

    assign data_error = static_error | value_error;

    // A transfer taken before the synchronized reset has released waits
    assign hold_for_reset = data_active & ~bus_reset_n;
    assign error_now = bus_reset_n & data_error;
    assign write_now = data_active & bus_reset_n & ~data_error;

    assign ahb_hreadyout = ~(hold_for_reset | error_now);
    assign ahb_hresp = error_now | error_tail;

    // Reset by the pin itself, so that the first address phase after release
    // is taken. The check flags hold only during a data phase.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_active <= 1'b0;
            data_bad <= 1'b0;
            data_index <= 4'd0;
            data_write_ctrl <= 1'b0;
            data_write_range <= 1'b0;
            data_write_config <= 1'b0;
            data_write_probe <= 1'b0;
            data_write_irq_status <= 1'b0;
            data_write_irq_enable <= 1'b0;
            error_tail <= 1'b0;
        end else if (hold_for_reset) begin
            error_tail <= 1'b0;
        end else begin
            error_tail <= error_now;
            data_active <= take;
            data_bad <= take & address_bad;
            data_write_ctrl <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_CTRL);
            data_write_range <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_PASS_RANGE);
            data_write_config <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_ACQ_CONFIG);
            data_write_probe <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_PROBE_OFFSET);
            data_write_irq_status <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_IRQ_STATUS);
            data_write_irq_enable <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_IRQ_ENABLE);
            if (take) begin
                data_index <= address_index;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [9:0]  pass_first;
    logic [9:0]  pass_last;
    logic [2:0]  snapshots;
    logic [3:0]  iterations;
    logic [3:0]  tries;
    logic [12:0] probe_offset;
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic [1:0]  command_code;
    logic        command_send;
    logic        probe_send;
    logic        arrived_lock;
    logic        arrived_unlock;
    logic        arrived_fail;

    assign command_send = write_now & data_write_ctrl & (ahb_hwdata[2:0] != 3'd0);
    assign probe_send = command_send & ahb_hwdata[2];

    always_ff @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            pass_first <= 10'd0;
            pass_last <= PASS_LAST_RESET;
            snapshots <= 3'd1;
            iterations <= 4'd8;
            tries <= 4'd2;
            probe_offset <= 13'd0;
            irq_enable <= 3'd0;
            command_code <= 2'd0;
        end else begin
            if (write_now && data_write_range) begin
                pass_first <= ahb_hwdata[9:0];
                pass_last <= ahb_hwdata[25:16];
            end
            if (write_now && data_write_config) begin
                snapshots <= ahb_hwdata[2:0];
                iterations <= ahb_hwdata[7:4];
                tries <= ahb_hwdata[11:8];
            end
            if (write_now && data_write_probe) begin
                probe_offset <= ahb_hwdata[12:0];
            end
            if (write_now && data_write_irq_enable) begin
                irq_enable <= ahb_hwdata[2:0];
            end
            if (command_send) begin
                command_code <= {ahb_hwdata[1] | ahb_hwdata[2], ahb_hwdata[0] | ahb_hwdata[2]};
            end
        end
    end

    // Interrupts: an arriving event wins over a clear in the same cycle
    always_ff @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            irq_status <= 3'd0;
            sts_irq <= 1'b0;
        end else begin
            if (write_now && data_write_irq_status) begin
                irq_status <= (irq_status & ~ahb_hwdata[2:0]) | {arrived_fail, arrived_unlock, arrived_lock};
            end else begin
                irq_status <= irq_status | {arrived_fail, arrived_unlock, arrived_lock};
            end
            sts_irq <= |(irq_status & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Command crossing
    // ------------------------------------------------------------------------

    logic [COMMAND_WIDTH-1:0] command_data;
    logic [COMMAND_WIDTH-1:0] command_arrived_data;
    logic                     command_arrived;
    logic [1:0]               command_arrived_code;

    assign command_data = {command_code, pass_first, pass_last, snapshots, iterations, tries, probe_offset};

    fsync_command_link #(
        .WIDTH (COMMAND_WIDTH)
    ) u_command_link (
        .hclk               (hclk),
        .bus_cross_reset_n  (bus_cross_reset_n),
        .send               (command_send),
        .send_data          (command_data),
        .busy               (command_busy),
        .clk                (clk),
        .core_cross_reset_n (core_cross_reset_n),
        .arrived            (command_arrived),
        .arrived_data       (command_arrived_data)
    );

    assign {command_arrived_code, config_pass_first, config_pass_last, config_snapshots, config_iterations, config_tries, config_probe_offset} = command_arrived_data;

    assign command_start = command_arrived & (command_arrived_code == CODE_START);
    assign command_stop = command_arrived & (command_arrived_code == CODE_STOP);
    assign command_probe = command_arrived & (command_arrived_code == CODE_PROBE);

    // ------------------------------------------------------------------------
    // Event crossings
    // ------------------------------------------------------------------------

    fsync_event_link u_lock_link (
        .clk                (clk),
        .core_cross_reset_n (core_cross_reset_n),
        .event_pulse        (event_lock),
        .hclk               (hclk),
        .bus_cross_reset_n  (bus_cross_reset_n),
        .arrived            (arrived_lock)
    );

    fsync_event_link u_unlock_link (
        .clk                (clk),
        .core_cross_reset_n (core_cross_reset_n),
        .event_pulse        (event_unlock),
        .hclk               (hclk),
        .bus_cross_reset_n  (bus_cross_reset_n),
        .arrived            (arrived_unlock)
    );

    fsync_event_link u_fail_link (
        .clk                (clk),
        .core_cross_reset_n (core_cross_reset_n),
        .event_pulse        (event_fail),
        .hclk               (hclk),
        .bus_cross_reset_n  (bus_cross_reset_n),
        .arrived            (arrived_fail)
    );

    // ------------------------------------------------------------------------
    // Status crossing
    // ------------------------------------------------------------------------

    logic [STATUS_WIDTH-1:0] status_data;
    logic [STATUS_WIDTH-1:0] mirror;
    logic                    status_captured;

    logic [2:0]  mirror_state;
    logic        mirror_locked;
    logic [1:0]  mirror_snapshot;
    logic [3:0]  mirror_tries;
    logic [3:0]  mirror_iterations;
    logic [1:0]  mirror_edge;
    logic [9:0]  mirror_pass;
    logic [12:0] mirror_best_offset;
    logic [15:0] mirror_best_score;
    logic [12:0] mirror_lock_offset;
    logic [15:0] mirror_pass_cycles;
    logic [15:0] mirror_probe_score;
    logic        mirror_probe_done;

    assign status_data = {status_state, status_locked, status_snapshot, status_tries, status_iterations, status_edge, status_pass,
                          status_best_offset, status_best_score, status_lock_offset, status_pass_cycles,
                          status_probe_score, status_probe_done};

    fsync_status_link #(
        .WIDTH (STATUS_WIDTH)
    ) u_status_link (
        .clk                (clk),
        .core_cross_reset_n (core_cross_reset_n),
        .status             (status_data),
        .hclk               (hclk),
        .bus_cross_reset_n  (bus_cross_reset_n),
        .captured           (status_captured),
        .mirror             (mirror),
        .mirror_valid       (mirror_valid)
    );

    assign {mirror_state, mirror_locked, mirror_snapshot, mirror_tries, mirror_iterations, mirror_edge, mirror_pass,
            mirror_best_offset, mirror_best_score, mirror_lock_offset, mirror_pass_cycles,
            mirror_probe_score, mirror_probe_done} = mirror;

    assign sts_lock = mirror_locked;

    // ------------------------------------------------------------------------
    // Probe result freshness
    // ------------------------------------------------------------------------

    // A status capture that began before the probe command acted may still
    // carry the previous result with DONE set. The second capture after the
    // command handshake has ended is certain to follow the command, so DONE
    // is shown only from that capture's commit on.
    logic [1:0] probe_captures;
    logic       probe_fresh_staged;
    logic       probe_fresh_committed;
    logic       probe_ready;
    logic       probe_counting;

    assign probe_counting = status_captured & ~command_busy & ~probe_captures[1];

    always_ff @(posedge hclk or negedge bus_cross_reset_n) begin
        if (!bus_cross_reset_n) begin
            probe_captures <= 2'd3;
            probe_fresh_staged <= 1'b0;
            probe_fresh_committed <= 1'b0;
            probe_ready <= 1'b0;
        end else if (probe_send) begin
            probe_captures <= 2'd0;
            probe_fresh_staged <= 1'b0;
            probe_fresh_committed <= 1'b0;
            probe_ready <= 1'b0;
        end else begin
            probe_fresh_staged <= probe_counting & probe_captures[0];
            probe_fresh_committed <= probe_fresh_staged;
            if (probe_counting) begin
                probe_captures <= probe_captures + 2'd1;
            end
            if (probe_fresh_committed) begin
                probe_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [7:0] candidates_field;

    assign candidates_field = 8'(CANDIDATES);

    always_comb begin
        case (data_index)
            INDEX_ID:           ahb_hrdata = {16'h4653, candidates_field, 8'h01};
            INDEX_CTRL:         ahb_hrdata = {23'd0, command_busy, 8'd0};
            INDEX_PASS_RANGE:   ahb_hrdata = {6'd0, pass_last, 6'd0, pass_first};
            INDEX_ACQ_CONFIG:   ahb_hrdata = {20'd0, tries, iterations, 1'b0, snapshots};
            INDEX_PROBE_OFFSET: ahb_hrdata = {19'd0, probe_offset};
            INDEX_IRQ_STATUS:   ahb_hrdata = {29'd0, irq_status};
            INDEX_IRQ_ENABLE:   ahb_hrdata = {29'd0, irq_enable};
            INDEX_STATUS:       ahb_hrdata = {mirror_pass, 4'd0, mirror_edge, mirror_iterations, mirror_tries, 1'b0, mirror_snapshot, mirror_valid, mirror_locked, mirror_state};
            INDEX_BEST:         ahb_hrdata = {mirror_best_score, 3'd0, mirror_best_offset};
            INDEX_LOCK_OFFSET:  ahb_hrdata = {19'd0, mirror_lock_offset};
            INDEX_PASS_CYCLES:  ahb_hrdata = {16'd0, mirror_pass_cycles};
            INDEX_PROBE_DATA:   ahb_hrdata = {mirror_probe_done & probe_ready, 15'd0, mirror_probe_score};
            default:            ahb_hrdata = 32'd0;
        endcase
    end

endmodule
