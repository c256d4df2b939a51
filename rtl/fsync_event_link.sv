// ============================================================================
// fsync_event_link.sv
// Four-phase event handshake from clk to hclk
// ============================================================================

module fsync_event_link (
    // Core side
    input  logic clk,
    input  logic core_cross_reset_n,
    input  logic event_pulse,

    // Bus side
    input  logic hclk,
    input  logic bus_cross_reset_n,
    output logic arrived
);

    // ------------------------------------------------------------------------
    // Core side request
    // ------------------------------------------------------------------------

    logic pending;
    logic request;
    logic launch;
    logic acknowledge;
    logic acknowledge_synced;

    fsync_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (core_cross_reset_n),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    assign launch = pending & ~request & ~acknowledge_synced;

    always_ff @(posedge clk or negedge core_cross_reset_n) begin
        if (!core_cross_reset_n) begin
            pending <= 1'b0;
            request <= 1'b0;
        end else begin
            pending <= event_pulse | (pending & ~launch);
            if (launch) begin
                request <= 1'b1;
            end else if (acknowledge_synced) begin
                request <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bus side acknowledge
    // ------------------------------------------------------------------------

    logic request_synced;

    fsync_sync u_request_sync (
        .clk   (hclk),
        .rst_n (bus_cross_reset_n),
        .d     (request),
        .q     (request_synced)
    );

    assign arrived = request_synced & ~acknowledge;

    always_ff @(posedge hclk or negedge bus_cross_reset_n) begin
        if (!bus_cross_reset_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_synced;
        end
    end

endmodule
