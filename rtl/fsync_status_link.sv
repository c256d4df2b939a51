// ============================================================================
// fsync_status_link.sv
// Repeating status handshake from clk to hclk
// ============================================================================

module fsync_status_link #(
    parameter int WIDTH = 8
) (
    // Core side
    input  logic             clk,
    input  logic             core_cross_reset_n,
    input  logic [WIDTH-1:0] status,

    // Bus side
    input  logic             hclk,
    input  logic             bus_cross_reset_n,
    output logic             captured,
    output logic [WIDTH-1:0] mirror,
    output logic             mirror_valid
);

    // ------------------------------------------------------------------------
    // Core side hold
    // ------------------------------------------------------------------------

    logic             request;
    logic             acknowledge;
    logic             acknowledge_synced;
    logic [WIDTH-1:0] hold;

    fsync_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (core_cross_reset_n),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    always_ff @(posedge clk or negedge core_cross_reset_n) begin
        if (!core_cross_reset_n) begin
            request <= 1'b0;
        end else if (!request && !acknowledge_synced) begin
            request <= 1'b1;
        end else if (request && acknowledge_synced) begin
            request <= 1'b0;
        end
    end

    // Held until the acknowledge returns
    always_ff @(posedge clk) begin
        if (!request && !acknowledge_synced) begin
            hold <= status;
        end
    end

    // ------------------------------------------------------------------------
    // Bus side staging and commit
    // ------------------------------------------------------------------------

    logic             request_synced;
    logic             staged;
    logic             committed;
    logic [WIDTH-1:0] staging;

    fsync_sync u_request_sync (
        .clk   (hclk),
        .rst_n (bus_cross_reset_n),
        .d     (request),
        .q     (request_synced)
    );

    assign captured = request_synced & ~acknowledge;

    // A capture commits two cycles later only if no core reset came between.
    // The copy of rst_n resets this side, which clears the staged flags.
    always_ff @(posedge hclk or negedge bus_cross_reset_n) begin
        if (!bus_cross_reset_n) begin
            acknowledge <= 1'b0;
            staged <= 1'b0;
            committed <= 1'b0;
        end else begin
            staged <= captured;
            committed <= staged;
            if (captured) begin
                acknowledge <= 1'b1;
            end else if (!request_synced) begin
                acknowledge <= 1'b0;
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (captured) begin
            staging <= hold;
        end
    end

    // Mirror read by the registers
    always_ff @(posedge hclk or negedge bus_cross_reset_n) begin
        if (!bus_cross_reset_n) begin
            mirror <= '0;
            mirror_valid <= 1'b0;
        end else if (committed) begin
            mirror <= staging;
            mirror_valid <= 1'b1;
        end
    end

endmodule
