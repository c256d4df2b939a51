// ============================================================================
// fsync_command_link.sv
// Command and configuration handshake from hclk to clk
// ============================================================================

module fsync_command_link #(
    parameter int WIDTH = 8
) (
    // Bus side
    input  logic             hclk,
    input  logic             bus_cross_reset_n,
    input  logic             send,
    input  logic [WIDTH-1:0] send_data,
    output logic             busy,

    // Core side
    input  logic             clk,
    input  logic             core_cross_reset_n,
    output logic             arrived,
    output logic [WIDTH-1:0] arrived_data
);

    // ------------------------------------------------------------------------
    // Bus side request
    // ------------------------------------------------------------------------

    logic request;
    logic acknowledge;
    logic acknowledge_synced;

    always_ff @(posedge hclk or negedge bus_cross_reset_n) begin
        if (!bus_cross_reset_n) begin
            request <= 1'b0;
        end else if (send) begin
            request <= 1'b1;
        end else if (acknowledge_synced) begin
            request <= 1'b0;
        end
    end

    fsync_sync u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (bus_cross_reset_n),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    assign busy = request | acknowledge_synced;

    // ------------------------------------------------------------------------
    // Core side staging
    // ------------------------------------------------------------------------

    logic       request_synced;
    logic       holding;
    logic [1:0] hold_count;

    fsync_sync u_request_sync (
        .clk   (clk),
        .rst_n (core_cross_reset_n),
        .d     (request),
        .q     (request_synced)
    );

    // The staged command acts only after four cycles without a bus reset.
    // A bus reset clears the data mid-transfer, and its copy resets this side,
    // so a capture that may hold a mix of old and reset values is discarded.
    always_ff @(posedge clk or negedge core_cross_reset_n) begin
        if (!core_cross_reset_n) begin
            holding <= 1'b0;
            hold_count <= 2'd0;
            acknowledge <= 1'b0;
            arrived <= 1'b0;
        end else begin
            arrived <= 1'b0;
            if (holding) begin
                hold_count <= hold_count + 2'd1;
                if (hold_count == 2'd3) begin
                    holding <= 1'b0;
                    acknowledge <= 1'b1;
                    arrived <= 1'b1;
                end
            end else if (request_synced && !acknowledge) begin
                holding <= 1'b1;
                hold_count <= 2'd0;
            end else if (!request_synced && acknowledge) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Staging register
    always_ff @(posedge clk) begin
        if (!holding && request_synced && !acknowledge) begin
            arrived_data <= send_data;
        end
    end

endmodule
