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

    logic        data_write;
    logic        data_bad;
    logic        data_write_ctrl;
    logic        data_write_range;
    logic        data_write_config;
    logic        data_write_probe;
    logic        data_write_irq_status;
    logic        data_write_irq_enable;
    logic [12:0] read_select;
    logic        ready_out;
    logic        response_error;
    logic        write_accept;
    logic [25:0] write_data;

    logic        command_busy;
    logic        mirror_valid;
    logic        core_in_reset;
    logic        ctrl_several;
    logic        range_bad;
    logic        config_bad;
    logic        probe_bad;
    logic        static_error;
    logic        value_error;
    logic        decide;
    logic        decide_error;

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

    // Value checks on the write data, taken in the wait state
    assign ctrl_several = (ahb_hwdata[0] & ahb_hwdata[1]) | (ahb_hwdata[0] & ahb_hwdata[2]) | (ahb_hwdata[1] & ahb_hwdata[2]);
    assign range_bad = (ahb_hwdata[9:0] > ahb_hwdata[25:16]) | (ahb_hwdata[25:16] > PASS_LAST_RESET);
    assign config_bad = (ahb_hwdata[2:0] == 3'd0) | (ahb_hwdata[2:0] > 3'd4) | (ahb_hwdata[7:4] == 4'd0) | (ahb_hwdata[7:4] > 4'd8) | (ahb_hwdata[11:8] == 4'd0);
    assign probe_bad = ahb_hwdata[12:4] == 9'h1FF;

    assign value_error = (data_write_ctrl & ctrl_several)
                       | (data_write_range & range_bad)
                       | (data_write_config & config_bad)
                       | (data_write_probe & probe_bad);

    // The responses are registered, so they need bus_reset_n one cycle ahead.
    // release_seen rises at the first edge after hresetn releases, as the
    // first stage of u_reset_bus does, one edge before bus_reset_n. The
    // release is timed against hclk, so this is no synchronizer.
    logic release_seen;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            release_seen <= 1'b0;
        end else begin
            release_seen <= 1'b1;
        end
    end

    // A wait state ends in a decision once the bus registers are out of
    // reset. A read waits only when it was taken before that.
    assign decide = ~ready_out & ~response_error & release_seen;
    assign decide_error = static_error | (data_write & value_error);

    assign ahb_hreadyout = ready_out;
    assign ahb_hresp = response_error;

    // Reset by the pin itself, so that the first address phase after release
    // is taken. A new address phase is taken only while ready_out is high.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_write <= 1'b0;
            data_bad <= 1'b0;
            data_write_ctrl <= 1'b0;
            data_write_range <= 1'b0;
            data_write_config <= 1'b0;
            data_write_probe <= 1'b0;
            data_write_irq_status <= 1'b0;
            data_write_irq_enable <= 1'b0;
            read_select <= 13'd0;
            ready_out <= 1'b1;
            response_error <= 1'b0;
            write_accept <= 1'b0;
        end else begin
            write_accept <= 1'b0;
            if (ready_out) begin
                data_write <= take & ahb_hwrite;
                data_bad <= take & address_bad;
                data_write_ctrl <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_CTRL);
                data_write_range <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_PASS_RANGE);
                data_write_config <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_ACQ_CONFIG);
                data_write_probe <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_PROBE_OFFSET);
                data_write_irq_status <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_IRQ_STATUS);
                data_write_irq_enable <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_IRQ_ENABLE);
                // Read data count only in an OKAY read, so the select is the
                // bare address decode and stays off the longer decode paths.
                for (int index = 0; index < 13; index++) begin
                    read_select[index] <= (address_index == 4'(index));
                end
                if (take && (ahb_hwrite || !release_seen)) begin
                    ready_out <= 1'b0;
                    response_error <= 1'b0;
                end else if (take && address_bad) begin
                    ready_out <= 1'b0;
                    response_error <= 1'b1;
                end else begin
                    ready_out <= 1'b1;
                    response_error <= 1'b0;
                end
            end else if (response_error) begin
                ready_out <= 1'b1;
            end else if (decide) begin
                ready_out <= ~decide_error;
                response_error <= decide_error;
                write_accept <= data_write & ~decide_error;
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (decide && data_write) begin
            write_data <= ahb_hwdata[25:0];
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

    assign command_send = write_accept & data_write_ctrl & (write_data[2:0] != 3'd0);
    assign probe_send = command_send & write_data[2];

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
            if (write_accept && data_write_range) begin
                pass_first <= write_data[9:0];
                pass_last <= write_data[25:16];
            end
            if (write_accept && data_write_config) begin
                snapshots <= write_data[2:0];
                iterations <= write_data[7:4];
                tries <= write_data[11:8];
            end
            if (write_accept && data_write_probe) begin
                probe_offset <= write_data[12:0];
            end
            if (write_accept && data_write_irq_enable) begin
                irq_enable <= write_data[2:0];
            end
            if (command_send) begin
                command_code <= {write_data[1] | write_data[2], write_data[0] | write_data[2]};
            end
        end
    end

    // Interrupts: an arriving event wins over a clear in the same cycle
    always_ff @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            irq_status <= 3'd0;
            sts_irq <= 1'b0;
        end else begin
            if (write_accept && data_write_irq_status) begin
                irq_status <= (irq_status & ~write_data[2:0]) | {arrived_fail, arrived_unlock, arrived_lock};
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

    // One AND-OR level behind the registered select
    logic [31:0] read_value [13];

    always_comb begin
        for (int index = 0; index < 13; index++) begin
            read_value[index] = 32'd0;
        end
        read_value[INDEX_ID] = {16'h4653, candidates_field, 8'h01};
        read_value[INDEX_CTRL] = {23'd0, command_busy, 8'd0};
        read_value[INDEX_PASS_RANGE] = {6'd0, pass_last, 6'd0, pass_first};
        read_value[INDEX_ACQ_CONFIG] = {20'd0, tries, iterations, 1'b0, snapshots};
        read_value[INDEX_PROBE_OFFSET] = {19'd0, probe_offset};
        read_value[INDEX_IRQ_STATUS] = {29'd0, irq_status};
        read_value[INDEX_IRQ_ENABLE] = {29'd0, irq_enable};
        read_value[INDEX_STATUS] = {mirror_pass, 4'd0, mirror_edge, mirror_iterations, mirror_tries, 1'b0, mirror_snapshot, mirror_valid, mirror_locked, mirror_state};
        read_value[INDEX_BEST] = {mirror_best_score, 3'd0, mirror_best_offset};
        read_value[INDEX_LOCK_OFFSET] = {19'd0, mirror_lock_offset};
        read_value[INDEX_PASS_CYCLES] = {16'd0, mirror_pass_cycles};
        read_value[INDEX_PROBE_DATA] = {mirror_probe_done & probe_ready, 15'd0, mirror_probe_score};

        ahb_hrdata = 32'd0;
        for (int index = 0; index < 13; index++) begin
            ahb_hrdata = ahb_hrdata | (read_value[index] & {32{read_select[index]}});
        end
    end

endmodule
