// Gated resampler filter against the filter of release 1.2, on random phases and pixels that
// hold for random stretches, with input_changed high exactly when they moved. Every register
// must match the ungated filter's after the first reset, and the gate must be closed after
// four clocks without a move, or five with the level stage.
module filter_tb;

    import resampler_coefficients::*;

    parameter int TAPS = 8;
    parameter bit LEVEL_STAGE = 1'b0;

    localparam int PAIRS = (TAPS + 1) / 2;
    localparam int SETTLE_CLOCKS = 4 + int'(LEVEL_STAGE);
    localparam int CLOCKS = 100000;
    localparam logic [32*TAPS*10-1:0] TABLE =
        TAPS == 4 ? (32*TAPS*10)'(CHROMA_4) : TAPS == 6 ? (32*TAPS*10)'(LUMA_6) :
        TAPS == 10 ? (32*TAPS*10)'(LUMA_10) : (32*TAPS*10)'(LUMA_8);

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic [4:0]        phase = '0;
    logic [TAPS*10-1:0] pixels = '0;
    logic              output_active = 1'b0;
    logic              input_changed = 1'b1;
    logic [9:0]        result;
    logic [9:0]        reference_result;

    always #5 clk = !clk;

    polyphase_filter #(
        .TAPS        (TAPS),
        .TABLE       (TABLE)
`ifdef LUMA_LEVEL_STAGE
        ,
        .LEVEL_STAGE (LEVEL_STAGE)
`endif
    ) u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .input_changed (input_changed),
        .phase         (phase),
        .pixels        (pixels),
        .output_active (output_active),
        .result        (result)
    );

    polyphase_filter_reference #(
        .TAPS        (TAPS),
        .TABLE       (TABLE),
        .LEVEL_STAGE (LEVEL_STAGE)
    ) u_reference (
        .clk           (clk),
        .rst_n         (rst_n),
        .phase         (phase),
        .pixels        (pixels),
        .output_active (output_active),
        .result        (reference_result)
    );

    // A level stage's own registers are checked through level, which loads only from them.
    function automatic bit same();
        same = u_dut.level == u_reference.level && result == reference_result;
        for (int tap = 0; tap < TAPS; tap++) begin
            same &= u_dut.coefficient[tap] == u_reference.coefficient[tap]
                 && u_dut.product_low[tap] == u_reference.product_low[tap]
                 && u_dut.product_high[tap] == u_reference.product_high[tap];
        end
        for (int pair = 0; pair < PAIRS; pair++) begin
            same &= u_dut.pair_sum[pair] == u_reference.pair_sum[pair];
        end
    endfunction

    int                errors = 0;
    int                quiet = 0;
    int                closed = 0;
    int                hold = 0;
    logic [4:0]        phase_before;
    logic [TAPS*10-1:0] pixels_before;
    logic              reset_before;

    // The resampler's flag is set in reset and at the first clock after it, as here.
    initial begin
        string setting;
        setting = "";
`ifdef LUMA_LEVEL_STAGE
        setting = $sformatf(", LEVEL_STAGE %0d", LEVEL_STAGE);
`else
        if (LEVEL_STAGE) begin
            $fatal(1, "filter_tb: LEVEL_STAGE needs the filter built with LUMA_LEVEL_STAGE");
        end
`endif
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        for (int cycle = 0; cycle < CLOCKS; cycle++) begin
            @(negedge clk);
            if (!same()) begin
                if (errors < 5) begin
                    $display("ERROR: clock %0d: a gated filter register differs from the ungated filter's", cycle);
                end
                errors++;
            end

            // next inputs: a phase, a pixel or both move, or all hold for a while
            phase_before = phase;
            pixels_before = pixels;
            reset_before = rst_n;
            if (hold > 0) begin
                hold--;
            end else begin
                case ($urandom_range(0, 3))
                    0: phase = 5'($urandom);
                    1: pixels[$urandom_range(0, TAPS - 1) * 10 +: 10] = 10'($urandom);
                    2: begin
                        phase = 5'($urandom);
                        pixels = {TAPS{10'($urandom)}};
                    end
                    default: hold = $urandom_range(0, 12);
                endcase
            end
            output_active = 1'($urandom);
            rst_n = $urandom_range(0, 2000) != 0;
            input_changed = phase != phase_before || pixels != pixels_before || !rst_n || !reset_before;
            quiet = input_changed ? 0 : quiet + 1;

            #1;
            if (quiet >= SETTLE_CLOCKS) begin
                closed++;
                if (u_dut.pipeline_enable) begin
                    if (errors < 5) begin
                        $display("ERROR: clock %0d: gate open after %0d quiet clocks", cycle, quiet);
                    end
                    errors++;
                end
            end
        end
        $display("filter_tb: TAPS %0d%s, gate checked closed on %0d clocks", TAPS, setting, closed);
        if (errors != 0 || closed == 0) begin
            $display("FAIL filter_tb: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS filter_tb");
        $finish;
    end

endmodule
