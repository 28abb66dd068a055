// Proof wrapper: two copies of a resampler filter give the same result when they see the
// same phase and activity, and their pixels differ only on taps of coefficient 0 or on
// pixels whose output is blank. edge_copy.sv proves this of the resampler and its copy.
module edge_copy_filter
    import resampler_coefficients::*;
#(
    parameter int TAPS = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [4:0]        phase,
    input  logic [TAPS*10-1:0] pixels_a,
    input  logic [TAPS*10-1:0] pixels_b,
    input  logic              shown
);

    localparam logic [32*TAPS*10-1:0] TABLE =
        TAPS == 4 ? (32*TAPS*10)'(CHROMA_4) : (32*TAPS*10)'(LUMA_10);
    localparam logic [9:0] BLANK = TAPS == 4 ? 10'h200 : 10'h040;

    // With the luma level stage the luma filter registers its sum in two parts, and the
    // resampler shows its pixel a clock later.
`ifdef LUMA_LEVEL_STAGE
    localparam bit LEVEL_STAGE = TAPS != 4;
`else
    localparam bit LEVEL_STAGE = 1'b0;
`endif
    localparam int SHOWN = 3 + int'(LEVEL_STAGE);

    // rst_n is low at power-up
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // The output register shows a pixel three clocks after its taps, as active_stage does
    // in the resampler (four with the level stage, as active_late does).
    logic [SHOWN:1] shown_stage;
    logic [4:0] phase_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shown_stage <= '0;
        end else begin
            shown_stage <= {shown_stage[SHOWN-1:1], shown};
        end
    end

    always_ff @(posedge clk) begin
        phase_before <= phase;
    end

    logic [9:0] result_a;
    logic [9:0] result_b;

    polyphase_filter #(
        .TAPS  (TAPS),
        .TABLE (TABLE),
        .BLANK (BLANK)
`ifdef LUMA_LEVEL_STAGE
        ,
        .LEVEL_STAGE (LEVEL_STAGE)
`endif
    ) u_a (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .input_changed (1'b1),
        .phase         (phase),
        .pixels        (pixels_a),
        .output_active (shown_stage[SHOWN]),
        .result        (result_a)
    );

    polyphase_filter #(
        .TAPS  (TAPS),
        .TABLE (TABLE),
        .BLANK (BLANK)
`ifdef LUMA_LEVEL_STAGE
        ,
        .LEVEL_STAGE (LEVEL_STAGE)
`endif
    ) u_b (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .input_changed (1'b1),
        .phase         (phase),
        .pixels        (pixels_b),
        .output_active (shown_stage[SHOWN]),
        .result        (result_b)
    );

    // pixels that the output shows agree wherever the coefficient is not 0
    for (genvar tap = 0; tap < TAPS; tap++) begin : tap_pixel
        logic signed [9:0] coefficient;

        assign coefficient = TABLE[(int'(phase_before) * TAPS + tap) * 10 +: 10];

        always_comb begin
            if (shown && coefficient != 10'sd0) begin
                same_pixel : assume (pixels_a[tap*10 +: 10] == pixels_b[tap*10 +: 10]);
            end
        end
    end

    // the same state at power-up
    logic same_start;

    always_comb begin
        same_start = u_a.level == u_b.level;
        for (int tap = 0; tap < TAPS; tap++) begin
            same_start &= u_a.coefficient[tap] == u_b.coefficient[tap]
                          && u_a.product_low[tap] == u_b.product_low[tap]
                          && u_a.product_high[tap] == u_b.product_high[tap];
        end
        for (int pair = 0; pair < (TAPS + 1) / 2; pair++) begin
            same_start &= u_a.pair_sum[pair] == u_b.pair_sum[pair];
        end
`ifdef LUMA_LEVEL_STAGE
        same_start &= u_a.part_sum[0] == u_b.part_sum[0] && u_a.part_sum[1] == u_b.part_sum[1];
`endif
        if (first) begin
            reset_at_start : assume (!rst_n);
            same_power_up : assume (same_start);
        end
        same_result : assert (result_a == result_b);
    end

    // Each stage agrees for a pixel that the output will show, which makes the proof
    // inductive in one step.
    logic same_coefficients;
    logic same_products;
    logic same_pairs;

    always_comb begin
        same_coefficients = 1'b1;
        same_products = 1'b1;
        same_pairs = 1'b1;
        for (int tap = 0; tap < TAPS; tap++) begin
            same_coefficients &= u_a.coefficient[tap] == u_b.coefficient[tap];
            same_products &= u_a.product_low[tap] == u_b.product_low[tap]
                             && u_a.product_high[tap] == u_b.product_high[tap];
        end
        for (int pair = 0; pair < (TAPS + 1) / 2; pair++) begin
            same_pairs &= u_a.pair_sum[pair] == u_b.pair_sum[pair];
        end
        if (!first) begin
            coefficients_agree : assert (same_coefficients);
            products_agree : assert (!shown_stage[1] || same_products);
            pairs_agree : assert (!shown_stage[2] || same_pairs);
            levels_agree : assert (!shown_stage[SHOWN] || u_a.level == u_b.level);
        end
    end

`ifdef LUMA_LEVEL_STAGE
    // the level stage's two registered parts of the sum
    if (LEVEL_STAGE) begin : level_stage
        always_comb begin
            if (!first) begin
                parts_agree : assert (!shown_stage[3]
                                      || u_a.part_sum[0] == u_b.part_sum[0] && u_a.part_sum[1] == u_b.part_sum[1]);
            end
        end
    end
`endif

endmodule
