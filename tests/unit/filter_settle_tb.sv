// Output of the gated luma filter against the ungated filter, when a change is followed by quiet clocks.
module filter_settle_tb;

    import resampler_coefficients::*;

    parameter bit LEVEL_STAGE = 1'b0;

    localparam int TAPS = 8;
    localparam int CLOCKS = 40000;
    localparam int LONGEST_HOLD = 5 + int'(LEVEL_STAGE);
    localparam logic [32*TAPS*10-1:0] TABLE = (32*TAPS*10)'(LUMA_8);

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic [4:0]         phase = '0;
    logic [TAPS*10-1:0] pixels = '0;
    logic               output_active = 1'b0;
    logic               input_changed = 1'b1;
    logic [9:0]         result;
    logic [9:0]         reference_result;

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

    int errors = 0;
    int quiet_runs = 0;

    // Each burst moves the phase or the pixels for a few clocks, then holds everything for
    // 0 to 5 clocks (6 with the level stage, one more than the registers behind the gate). The
    // output stays active throughout, so a stage that misses its last load shows at the output
    // once the held inputs have passed the pipeline.
    initial begin
        int hold;
        logic [4:0]         phase_before;
        logic [TAPS*10-1:0] pixels_before;

`ifndef LUMA_LEVEL_STAGE
        if (LEVEL_STAGE) begin
            $fatal(1, "filter_settle_tb: LEVEL_STAGE needs the filter built with LUMA_LEVEL_STAGE");
        end
`endif
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        input_changed = 1'b0;
        output_active = 1'b1;
        hold = 0;
        for (int cycle = 0; cycle < CLOCKS; cycle++) begin
            @(negedge clk);
            if (result !== reference_result) begin
                if (errors < 5) begin
                    $display("ERROR: clock %0d: filter output %0d, ungated filter %0d", cycle, result,
                             reference_result);
                end
                errors++;
            end

            phase_before = phase;
            pixels_before = pixels;
            if (hold > 0) begin
                hold--;
            end else begin
                case ($urandom_range(0, 2))
                    0: phase = 5'($urandom);
                    1: pixels = {pixels[TAPS*10-11:0], 10'($urandom_range(0, 1023))};
                    default: begin
                        phase = 5'($urandom);
                        pixels = {pixels[TAPS*10-11:0], 10'($urandom_range(0, 1023))};
                    end
                endcase
                if ($urandom_range(0, 3) == 0) begin
                    hold = $urandom_range(0, LONGEST_HOLD);
                    quiet_runs += int'(hold >= 2);
                end
            end
            input_changed = phase != phase_before || pixels != pixels_before;
        end
        $display("filter_settle_tb: %0d clocks, %0d runs of two or more quiet clocks", CLOCKS, quiet_runs);
        if (errors != 0 || quiet_runs == 0) begin
            $display("FAIL filter_settle_tb: %0d output mismatches", errors);
            $fatal(1);
        end
        $display("PASS filter_settle_tb");
        $finish;
    end

endmodule
