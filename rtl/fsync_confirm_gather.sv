// ============================================================================
// fsync_confirm_gather.sv
// Term word capture and lane alignment
// ============================================================================

module fsync_confirm_gather (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,

    // requests as issued on port 1
    input  logic [3:0]   request_enable,
    input  logic [15:0]  request_index,
    input  logic [15:0]  request_bytes,

    // port 1 read data, three cycles after the request
    input  logic [127:0] read_data,

    // lane alignment
    input  logic [1:0]   extract_offset,
    input  logic [5:0]   extract_gap,
    output logic [255:0] posterior
);

    localparam int READ_LATENCY = 3;

    // ------------------------------------------------------------------------
    // Request tags, aligned with the read data
    // ------------------------------------------------------------------------

    logic [3:0]  tag_enable [1:READ_LATENCY];
    logic [15:0] tag_index  [1:READ_LATENCY];
    logic [15:0] tag_bytes  [1:READ_LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= READ_LATENCY; k++) begin
                tag_enable[k] <= 4'd0;
            end
        end else begin
            tag_enable[1] <= request_enable & {4{!flush}};
            for (int k = 2; k <= READ_LATENCY; k++) begin
                tag_enable[k] <= tag_enable[k - 1] & {4{!flush}};
            end
        end
    end

    always_ff @(posedge clk) begin
        tag_index[1] <= request_index;
        tag_bytes[1] <= request_bytes;
        for (int k = 2; k <= READ_LATENCY; k++) begin
            tag_index[k] <= tag_index[k - 1];
            tag_bytes[k] <= tag_bytes[k - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Term image, 36 bytes
    // ------------------------------------------------------------------------

    logic [7:0] image      [0:35];
    logic [7:0] image_next [0:35];
    logic       image_load [0:35];

    always_comb begin
        for (int u = 0; u < 36; u++) begin
            image_load[u] = 1'b0;
            image_next[u] = 8'd0;
            for (int q = 0; q < 4; q++) begin
                if (tag_enable[READ_LATENCY][q]
                    && tag_index[READ_LATENCY][4 * q +: 4] == 4'(u / 4)
                    && tag_bytes[READ_LATENCY][4 * q + u % 4]) begin
                    image_load[u] = 1'b1;
                    image_next[u] = image_next[u] | read_data[32 * q + 8 * (u % 4) +: 8];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int u = 0; u < 36; u++) begin
            if (image_load[u]) begin
                image[u] <= image_next[u];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane alignment
    // ------------------------------------------------------------------------

    // lane c takes image byte offset + c, one more for wrapped lanes
    logic [2:0] lane_shift [0:31];
    logic [7:0] lane_value [0:31];

    always_comb begin
        for (int c = 0; c < 32; c++) begin
            lane_shift[c] = {1'b0, extract_offset} + {2'b00, ({4'd0, extract_offset} + 6'(c)) >= extract_gap};
            lane_value[c] = image[c + int'(lane_shift[c])];
        end
    end

    // The image holds a whole term for one cycle only, the cycle in which
    // extract_offset and extract_gap describe it. The posterior register
    // loads every cycle and carries the term in the cycle after.
    always_ff @(posedge clk) begin
        for (int c = 0; c < 32; c++) begin
            posterior[8 * c +: 8] <= lane_value[c];
        end
    end

endmodule
