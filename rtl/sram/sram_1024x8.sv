// Two-port wrapper of sky130_sram_1kbyte_1rw1r_8x1024_8: port 0 writes, port 1 reads.
// Read data are valid in the clock cycle after rd_en and hold until the next read.
module sram_1024x8 (
    input  logic         clk,
    input  logic         wr_en,
    input  logic [9:0]  wr_addr,
    input  logic [7:0] wr_data,
    input  logic         rd_en,
    input  logic [9:0]  rd_addr,
    output logic [7:0] rd_data
);

    logic [7:0] unused_dout0;

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 ({1{1'b1}}),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (unused_dout0),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (rd_data)
    );

endmodule
