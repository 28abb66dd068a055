// Serial divider against the integer quotient, for random and edge operands.
module divider_tb;

    localparam int DIVIDEND_WIDTH = 23;
    localparam int DIVISOR_WIDTH = 11;

    logic                      clk = 1'b0;
    logic                      rst_n = 1'b0;
    logic                      start = 1'b0;
    logic [DIVIDEND_WIDTH-1:0] dividend = '0;
    logic [DIVISOR_WIDTH-1:0]  divisor = '0;
    logic                      busy;
    logic [DIVIDEND_WIDTH-1:0] quotient;

    serial_divider #(
        .DIVIDEND_WIDTH (DIVIDEND_WIDTH),
        .DIVISOR_WIDTH  (DIVISOR_WIDTH)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (1'b0),
        .start    (start),
        .dividend (dividend),
        .divisor  (divisor),
        .busy     (busy),
        .quotient (quotient)
    );

    always #5 clk = ~clk;

    int errors = 0;
    int checked = 0;

    task automatic divide(input logic [DIVIDEND_WIDTH-1:0] a, input logic [DIVISOR_WIDTH-1:0] b);
        logic [DIVIDEND_WIDTH-1:0] expected;
        expected = a / b;
        @(negedge clk);
        dividend = a;
        divisor = b;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        dividend = '0;
        divisor = '0;
        while (busy) @(negedge clk);
        checked++;
        if (quotient !== expected) begin
            errors++;
            if (errors <= 10) $display("ERROR: %0d / %0d gave %0d, expected %0d", a, b, quotient, expected);
        end
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // every divisor once, then random operands
        for (int b = 1; b < (1 << DIVISOR_WIDTH); b++) begin
            divide(DIVIDEND_WIDTH'($urandom), DIVISOR_WIDTH'(b));
        end
        divide('1, 1);
        divide('1, '1);
        divide('0, 3);
        repeat (4000) begin
            logic [DIVISOR_WIDTH-1:0] b;
            b = DIVISOR_WIDTH'($urandom);
            if (b == 0) b = 1;
            divide(DIVIDEND_WIDTH'($urandom), b);
        end

        if (errors == 0) $display("PASS divider_tb: %0d divisions", checked);
        else $display("FAIL divider_tb: %0d of %0d divisions wrong", errors, checked);
        $finish;
    end

endmodule
