// Register bank with a reset value, clocked through a clock gate on load.
module setting_register #(
    parameter int               WIDTH = 16,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic gated_clk;
    logic enable;

    // Open during reset too, so the reset value is also clocked in: a
    // simulator that starts with reset already low sees no reset edge.
    assign enable = load | ~rst_n;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            q <= RESET;
        end else begin
            q <= d;
        end
    end

endmodule
