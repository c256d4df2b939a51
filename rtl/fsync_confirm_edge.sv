// ============================================================================
// fsync_confirm_edge.sv
// Column head and tail sign check
// ============================================================================

module fsync_confirm_edge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,

    input  logic         start,
    input  logic [15:0]  head_signs,
    input  logic [15:0]  tail_signs,

    // heads on port 0, tails on port 1, one address for all banks
    output logic [3:0]   port0_enable,
    output logic [8:0]   port0_address,
    output logic [3:0]   port1_enable,
    output logic [8:0]   port1_address,
    input  logic [127:0] port0_data,
    input  logic [127:0] port1_data,

    output logic         done,
    output logic         early,
    output logic         late,
    output logic         fail
);

    localparam int READ_LATENCY = 3;

    // ------------------------------------------------------------------------
    // Column counter
    // ------------------------------------------------------------------------

    logic       active;
    logic [3:0] column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            column <= 4'd0;
        end else if (flush) begin
            active <= 1'b0;
            column <= 4'd0;
        end else if (start) begin
            active <= 1'b1;
            column <= 4'd0;
        end else if (active) begin
            active <= column != 4'd15;
            column <= column + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Positions 511 b and 511 b + 510
    // ------------------------------------------------------------------------

    logic        position_valid;
    logic [3:0]  position_column;
    logic [12:0] head_position;
    logic [12:0] tail_position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_valid <= 1'b0;
        end else begin
            position_valid <= active && !flush;
        end
    end

    always_ff @(posedge clk) begin
        position_column <= column;
        head_position <= {column, 9'd0} - {9'd0, column};
        tail_position <= {column, 9'd0} + {4'd0, 9'd510 - {5'd0, column}};
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    logic       request_valid;
    logic [3:0] request_column;
    logic [3:0] request_head;
    logic [3:0] request_tail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            port0_enable <= 4'd0;
            port1_enable <= 4'd0;
        end else begin
            request_valid <= position_valid && !flush;
            for (int q = 0; q < 4; q++) begin
                port0_enable[q] <= position_valid && !flush && head_position[3:2] == 2'(q);
                port1_enable[q] <= position_valid && !flush && tail_position[3:2] == 2'(q);
            end
        end
    end

    // request_head and request_tail hold the bank and byte of the sign
    always_ff @(posedge clk) begin
        request_column <= position_column;
        request_head <= head_position[3:0];
        request_tail <= tail_position[3:0];
        port0_address <= head_position[12:4];
        port1_address <= tail_position[12:4];
    end

    // ------------------------------------------------------------------------
    // Tags, aligned with the read data
    // ------------------------------------------------------------------------

    logic       tag_valid  [1:READ_LATENCY];
    logic [3:0] tag_column [1:READ_LATENCY];
    logic [3:0] tag_head   [1:READ_LATENCY];
    logic [3:0] tag_tail   [1:READ_LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= READ_LATENCY; k++) begin
                tag_valid[k] <= 1'b0;
            end
        end else begin
            tag_valid[1] <= request_valid && !flush;
            for (int k = 2; k <= READ_LATENCY; k++) begin
                tag_valid[k] <= tag_valid[k - 1] && !flush;
            end
        end
    end

    always_ff @(posedge clk) begin
        tag_column[1] <= request_column;
        tag_head[1] <= request_head;
        tag_tail[1] <= request_tail;
        for (int k = 2; k <= READ_LATENCY; k++) begin
            tag_column[k] <= tag_column[k - 1];
            tag_head[k] <= tag_head[k - 1];
            tag_tail[k] <= tag_tail[k - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Sign comparison
    // ------------------------------------------------------------------------

    // word bits: bank in position[3:2], byte in position[1:0]
    logic       arrive_valid;
    logic [3:0] arrive_column;
    logic [3:0] arrive_head;
    logic [3:0] arrive_tail;
    logic       head_decoded;
    logic       tail_decoded;
    logic       head_differs;
    logic       tail_differs;

    assign arrive_valid = tag_valid[READ_LATENCY];
    assign arrive_column = tag_column[READ_LATENCY];
    assign arrive_head = tag_head[READ_LATENCY];
    assign arrive_tail = tag_tail[READ_LATENCY];
    assign head_decoded = port0_data[{arrive_head[3:2], arrive_head[1:0], 3'd7}];
    assign tail_decoded = port1_data[{arrive_tail[3:2], arrive_tail[1:0], 3'd7}];
    assign head_differs = head_decoded ^ head_signs[arrive_column];
    assign tail_differs = tail_decoded ^ tail_signs[arrive_column];

    logic [4:0] head_count;
    logic [4:0] tail_count;
    logic       finish;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_count <= 5'd0;
            tail_count <= 5'd0;
            finish <= 1'b0;
        end else if (flush || start) begin
            head_count <= 5'd0;
            tail_count <= 5'd0;
            finish <= 1'b0;
        end else begin
            if (arrive_valid) begin
                head_count <= head_count + {4'd0, head_differs};
                tail_count <= tail_count + {4'd0, tail_differs};
            end
            finish <= arrive_valid && arrive_column == 4'd15;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    logic head_wrong;
    logic tail_wrong;

    assign head_wrong = head_count >= 5'd4;
    assign tail_wrong = tail_count >= 5'd4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            early <= 1'b0;
            late <= 1'b0;
            fail <= 1'b0;
        end else begin
            done <= finish && !flush;
            if (finish) begin
                early <= head_wrong && !tail_wrong;
                late <= tail_wrong && !head_wrong;
                fail <= head_wrong && tail_wrong;
            end
        end
    end

endmodule
