// ============================================================================
// fsync_sram.sv
// Wrapper of one 512 x 32 dual-port SRAM macro
// ============================================================================

module fsync_sram (
    input  logic        clk,

    // Port 0, read or write
    input  logic        select0_n,
    input  logic        write0_n,
    input  logic [3:0]  mask0,
    input  logic [8:0]  address0,
    input  logic [31:0] data0,
    output logic [31:0] read0,

    // Port 1, read only
    input  logic        select1_n,
    input  logic [8:0]  address1,
    output logic [31:0] read1
);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (select0_n),
        .web0   (write0_n),
        .wmask0 (mask0),
        .addr0  (address0),
        .din0   (data0),
        .dout0  (read0),
        .clk1   (clk),
        .csb1   (select1_n),
        .addr1  (address1),
        .dout1  (read1)
    );

endmodule
