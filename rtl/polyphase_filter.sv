// One polyphase FIR of the resampler, from the phase to the clipped output register.
//
// The phase arrives one clock before the pixels, so the coefficients are looked up while the
// tap window settles. Each pixel is multiplied in two 5-bit halves whose products are
// registered, the halves of each pair of taps are added in the second multiplier stage, and
// the pair sums are added with the rounding constant before the clip to 4..1019. The
// pipeline up to the level register sits behind a clock gate, which stays open for four clocks
// after the phase or pixels move, until every stage holds what its input gives.
module polyphase_filter #(
    parameter int TAPS = 8,
    parameter logic [32*TAPS*10-1:0] TABLE = '0,
    parameter logic [9:0] BLANK = 10'h040
`ifdef LUMA_LEVEL_STAGE
    ,
    parameter bit LEVEL_STAGE = 1'b0
`endif
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              input_changed,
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

    // Pipeline gate
    // input_changed is high in every clock whose phase or pixels may differ from those of the
    // clock before. The count then keeps the gate open until the change has passed the level
    // register; with the count at zero each stage already holds what a load would give it.
    // The gate also opens during reset, as the registers without reset load there too.
`ifdef LUMA_LEVEL_STAGE
    logic [2:0] settle_count;
`else
    logic [1:0] settle_count;
`endif
    logic       pipeline_enable;
    logic       pipeline_clk;

    assign pipeline_enable = input_changed || settle_count != '0 || !rst_n;

    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (pipeline_enable),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= '0;
        end else begin
`ifdef LUMA_LEVEL_STAGE
            // one more clock open for the level stage's register
            settle_count <= input_changed ? 3'd3 + 3'(LEVEL_STAGE) : settle_count - 3'd1;
`else
            settle_count <= input_changed ? 2'd3 : settle_count - 2'd1;
`endif
        end
    end

    // coefficient lookup
    logic signed [9:0] coefficient [TAPS];

    always_ff @(posedge pipeline_clk) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            coefficient[tap] <= TABLE[(int'(phase) * TAPS + tap) * 10 +: 10];
        end
    end

    // multiplier stage 1: half products
    logic signed [14:0] product_low [TAPS];
    logic signed [14:0] product_high [TAPS];

    always_ff @(posedge pipeline_clk) begin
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

    always_ff @(posedge pipeline_clk) begin
        pair_sum <= pair_next;
    end

    // sum and rounding
    logic signed [SUM_WIDTH-1:0] total;
    logic signed [SUM_WIDTH-9:0] level;

`ifdef LUMA_LEVEL_STAGE
    // Level stage
    // At the faster clock the level adder is cut in two: the rounding and the first half of the
    // pair sums, and the other half, are registered and then added.
    localparam int FIRST_PAIRS = (PAIRS + 1) / 2;

    logic signed [SUM_WIDTH-1:0] part_next [2];
    logic signed [SUM_WIDTH-1:0] part_sum [2];

    always_comb begin
        part_next[0] = SUM_WIDTH'(128);
        part_next[1] = '0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            if (pair < FIRST_PAIRS) begin
                part_next[0] += pair_sum[pair];
            end else begin
                part_next[1] += pair_sum[pair];
            end
        end
    end

    if (LEVEL_STAGE) begin : g_level_stage
        always_ff @(posedge pipeline_clk) begin
            part_sum <= part_next;
        end
    end else begin : g_level_direct
        assign part_sum = part_next;
    end

    assign total = part_sum[0] + part_sum[1];
`else
    always_comb begin
        total = SUM_WIDTH'(128);
        for (int pair = 0; pair < PAIRS; pair++) begin
            total += pair_sum[pair];
        end
    end
`endif

    always_ff @(posedge pipeline_clk) begin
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
