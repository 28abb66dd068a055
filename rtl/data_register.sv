// Data register without reset, clocked through a clock gate on load.
module data_register #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        q <= d;
    end

endmodule
