// One eye's flag delay and resampler at unit translation and step, with de high in vertical blanking.
`timescale 1ns/1ps
module resampler_blanking_tb;

    localparam int LATENCY = 192;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // pins and the capture register
    logic [9:0] vin_y = 10'h040;
    logic [9:0] vin_c = 10'h200;
    logic       vin_de = 1'b0;
    logic       vin_h = 1'b1;
    logic       vin_v = 1'b1;
    logic       vin_f = 1'b0;

    logic [9:0] cap_y;
    logic [9:0] cap_c;
    logic       cap_de;
    logic       cap_h;
    logic       cap_v;
    logic       cap_f;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_y <= 10'h040;
            cap_c <= 10'h200;
            cap_de <= 1'b0;
            cap_h <= 1'b1;
            cap_v <= 1'b1;
            cap_f <= 1'b0;
        end else begin
            cap_y <= vin_y;
            cap_c <= vin_c;
            cap_de <= vin_de;
            cap_h <= vin_h;
            cap_v <= vin_v;
            cap_f <= vin_f;
        end
    end

    // device
    logic       load_de;
    logic       load_h;
    logic       load_v;
    logic       load_f;
    logic       read_de;
    logic       read_h;
    logic       read_v;
    logic       read_f;
    logic       out_de;
    logic       out_h;
    logic       out_v;
    logic       out_f;
    logic [9:0] out_y;
    logic [9:0] out_c;
    logic       underrun;

    flag_delay u_flags (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .in_de   (cap_de),
        .in_h    (cap_h),
        .in_v    (cap_v),
        .in_f    (cap_f),
        .load_de (load_de),
        .load_h  (load_h),
        .load_v  (load_v),
        .load_f  (load_f),
        .read_de (read_de),
        .read_h  (read_h),
        .read_v  (read_v),
        .read_f  (read_f),
        .out_de  (out_de),
        .out_h   (out_h),
        .out_v   (out_v),
        .out_f   (out_f)
    );

    resampler u_dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .wr_y             (cap_y),
        .wr_c             (cap_c),
        .wr_de            (cap_de),
        .wr_h             (cap_h),
        .wr_v             (cap_v),
        .load_de          (load_de),
        .load_h           (load_h),
        .load_v           (load_v),
        .load_f           (load_f),
        .read_de          (read_de),
        .read_h           (read_h),
        .read_v           (read_v),
        .read_f           (read_f),
        .next_translation (16'sd0),
        .next_step        (17'd65536),
        .out_y            (out_y),
        .out_c            (out_c),
        .underrun         (underrun)
    );

    // expected outputs
    // With t = 0 and s = 65536 every pixel comes out as it went in (values 4 to 1019), 191
    // clocks after the capture register. Every other clock must show 0x040 and 0x200.
    logic [23:0] history [LATENCY-1];
    int          history_index = 0;
    bit          checking = 1'b0;
    int          errors = 0;
    int          pixels_checked = 0;
    int          blanking_enables = 0;

    always @(posedge clk) begin
        logic [23:0] expected;
        logic        active;
        if (!rst_n) begin
            for (int index = 0; index < LATENCY - 1; index++) begin
                history[index] = {4'b0110, 10'h040, 10'h200};
            end
            history_index = 0;
            checking = 1'b1;
        end else if (checking) begin
            expected = history[history_index];
            active = expected[20] && !expected[21] && !expected[22];
            if ({out_f, out_v, out_h, out_de} != expected[23:20]) begin
                if (errors < 10) begin
                    $display("ERROR: %0t: flags %b, expected %b", $time, {out_f, out_v, out_h, out_de},
                             expected[23:20]);
                end
                errors++;
            end
            if (!active && (out_y != 10'h040 || out_c != 10'h200)) begin
                if (errors < 10) begin
                    $display("ERROR: %0t: blanking data %h %h with de %b h %b v %b", $time, out_y, out_c,
                             out_de, out_h, out_v);
                end
                errors++;
            end
            if (active) begin
                pixels_checked++;
                if (out_y != expected[19:10] || out_c != expected[9:0]) begin
                    if (errors < 10) begin
                        $display("ERROR: %0t: pixel %h %h, expected %h %h", $time, out_y, out_c,
                                 expected[19:10], expected[9:0]);
                    end
                    errors++;
                end
            end
            if (underrun) begin
                if (errors < 10) begin
                    $display("ERROR: %0t: underrun pulse", $time);
                end
                errors++;
            end
            history[history_index] = {cap_f, cap_v, cap_h, cap_de, cap_y, cap_c};
            history_index = (history_index + 1) % (LATENCY - 1);
            blanking_enables += int'(cap_de && cap_v);
        end
    end

    // One field: blanking lines whose active part carries de and data with v high, then
    // active lines. With a gap cycle N, active lines have a de gap after pixel first,
    // first + (N - 1) and so on, the last pixel included.
    task automatic drive_field(int width, int blanking_lines, int lines, int gap_cycle, int gap_first,
                               bit field_odd);
        int since_gap;
        for (int line = 0; line < blanking_lines + lines; line++) begin
            bit blank_line;
            bit gaps;
            blank_line = line < blanking_lines;
            gaps = !blank_line && gap_cycle != 0;
            since_gap = gap_cycle - 1 - gap_first;
            for (int pixel = 0; pixel < width || (gaps && since_gap == gap_cycle - 1); ) begin
                @(negedge clk);
                vin_h = 1'b0;
                vin_v = blank_line;
                vin_f = field_odd;
                vin_y = 10'($urandom_range(4, 1019));
                vin_c = 10'($urandom_range(4, 1019));
                if (gaps && since_gap == gap_cycle - 1) begin
                    vin_de = 1'b0;
                    since_gap = 0;
                end else begin
                    vin_de = blank_line ? $urandom_range(0, 7) != 0 : 1'b1;
                    since_gap++;
                    pixel++;
                end
            end
            for (int clock = 0; clock < 64 + $urandom_range(0, 7); clock++) begin
                @(negedge clk);
                vin_h = 1'b1;
                vin_de = 1'b0;
                vin_y = 10'h040;
                vin_c = 10'h200;
            end
        end
        @(negedge clk);
        vin_v = 1'b1;
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);

        drive_field(256, 4, 3, 0, 0, 1'b0);
        drive_field(256, 4, 3, 11, 10, 1'b1);
        drive_field(1280, 2, 3, 11, 10, 1'b0);
        drive_field(1920, 2, 2, 0, 0, 1'b1);
        drive_field(512, 3, 4, 11, 10, 1'b0);

        // one gap in 5, the first gap after each pixel of a group of four in turn
        drive_field(256, 4, 3, 5, 1, 1'b1);
        drive_field(1280, 2, 3, 5, 2, 1'b0);
        drive_field(512, 3, 4, 5, 3, 1'b1);
        drive_field(1920, 2, 2, 5, 4, 1'b0);
        repeat (LATENCY + 400) @(negedge clk);

        $display("resampler_blanking_tb: %0d pixels, %0d blanking clocks with de high", pixels_checked,
                 blanking_enables);
        if (errors != 0 || pixels_checked == 0 || blanking_enables == 0) begin
            $display("FAIL resampler_blanking_tb: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS resampler_blanking_tb");
        $finish;
    end

endmodule
