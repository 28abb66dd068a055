// Restoring divider, one quotient bit per clock.
module serial_divider #(
    parameter int DIVIDEND_WIDTH = 23,
    parameter int DIVISOR_WIDTH = 11
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      start,
    input  logic [DIVIDEND_WIDTH-1:0] dividend,
    input  logic [DIVISOR_WIDTH-1:0]  divisor,
    output logic                      busy,
    output logic [DIVIDEND_WIDTH-1:0] quotient
);

    localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

    logic [COUNT_WIDTH-1:0]   steps_left;
    logic [DIVISOR_WIDTH-1:0] remainder;
    logic [DIVISOR_WIDTH-1:0] held_divisor;
    logic [DIVISOR_WIDTH:0]   trial;
    logic                     fits;
    logic                     divide_clk;

    // The gate also opens during reset, so that the count takes its reset
    // value on a clock edge in a simulator that never shows the reset fall.
    // The count subtracts busy, so that it holds at 0 on any other open clock.
    clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (start || busy || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (divide_clk)
    );

    always_ff @(posedge divide_clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_left <= '0;
        end else if (start) begin
            steps_left <= COUNT_WIDTH'(DIVIDEND_WIDTH);
        end else begin
            steps_left <= steps_left - COUNT_WIDTH'(busy);
        end
    end

    assign busy = (steps_left != '0);

    // shift in the next dividend bit and subtract when the divisor fits
    assign trial = {remainder, quotient[DIVIDEND_WIDTH-1]};
    assign fits = (trial >= {1'b0, held_divisor});

    always_ff @(posedge divide_clk) begin
        if (start) begin
            remainder <= '0;
            held_divisor <= divisor;
            quotient <= dividend;
        end else if (busy) begin
            if (fits) begin
                remainder <= DIVISOR_WIDTH'(trial - {1'b0, held_divisor});
            end else begin
                remainder <= trial[DIVISOR_WIDTH-1:0];
            end
            quotient <= {quotient[DIVIDEND_WIDTH-2:0], fits};
        end
    end

endmodule
