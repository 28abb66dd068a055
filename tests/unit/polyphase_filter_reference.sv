// Resampler filter of release 1.2, every register clocked on every clock; the reference that
// resampler_tb.sv holds the gated filters to, register by register. LEVEL_STAGE delays the
// level by a clock, as the filter's level stage does, here by registering the pair sums again.
module polyphase_filter_reference #(
    parameter int TAPS = 8,
    parameter logic [32*TAPS*10-1:0] TABLE = '0,
    parameter logic [9:0] BLANK = 10'h040,
    parameter bit LEVEL_STAGE = 1'b0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [4:0]        phase,
    input  logic [TAPS*10-1:0] pixels,
    input  logic              output_active,
    output logic [9:0]        result
);

    localparam int PAIRS = (TAPS + 1) / 2;
    localparam int SUM_WIDTH = sum_width(TABLE);

    // Bits of a signed sum that holds every partial sum of any phase, rounding included
    function automatic int sum_width(input logic [32*TAPS*10-1:0] table_bits);
        int largest;
        largest = 128;
        for (int row = 0; row < 32; row++) begin
            int positive;
            int negative;
            positive = 0;
            negative = 0;
            for (int tap = 0; tap < TAPS; tap++) begin
                logic signed [9:0] value;
                value = table_bits[(row * TAPS + tap) * 10 +: 10];
                if (value > 0) begin
                    positive += int'(value);
                end else begin
                    negative -= int'(value);
                end
            end
            if (1023 * positive + 128 > largest) begin
                largest = 1023 * positive + 128;
            end
            if (1023 * negative > largest) begin
                largest = 1023 * negative;
            end
        end
        sum_width = 2;
        while ((1 << (sum_width - 1)) <= largest) begin
            sum_width++;
        end
    endfunction

    // coefficient lookup
    logic signed [9:0] coefficient [TAPS];

    always_ff @(posedge clk) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            coefficient[tap] <= TABLE[(int'(phase) * TAPS + tap) * 10 +: 10];
        end
    end

    // multiplier stage 1: half products
    logic signed [14:0] product_low [TAPS];
    logic signed [14:0] product_high [TAPS];

    always_ff @(posedge clk) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            product_low[tap] <= coefficient[tap] * $signed({1'b0, pixels[tap*10 +: 5]});
            product_high[tap] <= coefficient[tap] * $signed({1'b0, pixels[tap*10+5 +: 5]});
        end
    end

    // multiplier stage 2: both halves of a pair of taps
    logic signed [SUM_WIDTH-1:0] pair_next [PAIRS];
    logic signed [SUM_WIDTH-1:0] pair_sum [PAIRS];

    always_comb begin
        for (int pair = 0; pair < PAIRS; pair++) begin
            pair_next[pair] = '0;
            for (int tap = 2 * pair; tap < 2 * pair + 2 && tap < TAPS; tap++) begin
                pair_next[pair] += SUM_WIDTH'(product_low[tap]) + (SUM_WIDTH'(product_high[tap]) <<< 5);
            end
        end
    end

    always_ff @(posedge clk) begin
        pair_sum <= pair_next;
    end

    // level stage
    logic signed [SUM_WIDTH-1:0] level_input [PAIRS];

    if (LEVEL_STAGE) begin : g_level_stage
        always_ff @(posedge clk) begin
            level_input <= pair_sum;
        end
    end else begin : g_level_direct
        assign level_input = pair_sum;
    end

    // sum and rounding
    logic signed [SUM_WIDTH-1:0] total;
    logic signed [SUM_WIDTH-9:0] level;

    always_comb begin
        total = SUM_WIDTH'(128);
        for (int pair = 0; pair < PAIRS; pair++) begin
            total += level_input[pair];
        end
    end

    always_ff @(posedge clk) begin
        level <= total[SUM_WIDTH-1:8];
    end

    // clip into the output register
    logic [9:0] clipped;

    always_comb begin
        if (level < 4) begin
            clipped = 10'd4;
        end else if (level > 1019) begin
            clipped = 10'd1019;
        end else begin
            clipped = level[9:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= BLANK;
        end else begin
            result <= output_active ? clipped : BLANK;
        end
    end

endmodule
