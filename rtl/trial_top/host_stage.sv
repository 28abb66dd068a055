// One register stage of the register host, both ways, without reset.
module host_stage (
    input  logic        reg_clk,

    input  logic        req_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [15:0] wdata_in,
    output logic        req_out,
    output logic        we_out,
    output logic [7:0]  addr_out,
    output logic [15:0] wdata_out,

    input  logic        ack_in,
    input  logic [15:0] rdata_in,
    output logic        ack_out,
    output logic [15:0] rdata_out
);

    // toward the block
    always_ff @(posedge reg_clk) begin
        req_out <= req_in;
        we_out <= we_in;
        addr_out <= addr_in;
        wdata_out <= wdata_in;
    end

    // back to the host
    always_ff @(posedge reg_clk) begin
        ack_out <= ack_in;
        rdata_out <= rdata_in;
    end

endmodule
