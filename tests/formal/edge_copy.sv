// Proof wrapper: the chroma edge copy for the second position past an odd-width line
// (rtl/resampler.sv, the arm that takes window_c[WINDOW-3]) never reaches an output.
//
// The resampler runs behind its capture register and flag delay, as in the block, from a
// release of rst_n at any point of the raster. A ghost bit beside each chroma window entry
// marks an entry whose value a changed select of that arm could alter: the arm sets it,
// shifts move it, the other edge copies carry it from the entry they copy, and a word read
// from the line buffer clears it. Pixel values never steer the resampler's control, so a
// design with any other value in that arm differs from this one only in marked entries.
// The proof asserts that no marked entry meets a nonzero chroma coefficient in a product
// that reaches an active output pixel; then out_c is the same for every select of the arm.
//
// Input rules, from the specification's raster conventions:
//  * every line (a stretch of clocks with h and v low, as the resampler counts lines) has
//    an even number of at least 32 active pixels, except the line that runs when rst_n is
//    released (the capture register then sees only its end);
//  * de is low at most once in any 11 clocks of a line (here: 8 pixels in its first 16);
//  * horizontal blanking lasts at least 64 clocks;
//  * a line's active clocks plus twice the horizontal blanking are at least 182 clocks
//    (the specification's rule for lines under 256 pixels);
//  * the loop unit's translation and step keep their reset values, 0 and 65536, until
//    200 clocks after the first line start that the release did not cut (loop_reset.sby
//    proves this of the loop unit).
// With FREE_TRANSLATION the last rule is dropped, and the proof must fail. Task reach shows
// that the arm runs under these rules.
module edge_copy (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [9:0]         vin_y,
    input  logic [9:0]         vin_c,
    input  logic               vin_de,
    input  logic               vin_h,
    input  logic               vin_v,
    input  logic signed [15:0] next_translation,
    input  logic [16:0]        next_step
);

    localparam int LUMA_TAPS = 10;
    localparam int WINDOW = 10;
    localparam int LEFT = 4;

    // rst_n is low on the first clock only. Registers without a reset start free, so a
    // later reset, which leaves them as they are, is covered as well.
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        reset_once : assume (rst_n == !first);
    end

    // capture register, reset to blanking
    logic [9:0] cap_y;
    logic [9:0] cap_c;
    logic       cap_de;
    logic       cap_h;
    logic       cap_v;

    always_ff @(posedge clk) begin
        cap_y <= vin_y;
        cap_c <= vin_c;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_de <= 1'b0;
            cap_h <= 1'b1;
            cap_v <= 1'b1;
        end else begin
            cap_de <= vin_de;
            cap_h <= vin_h;
            cap_v <= vin_v;
        end
    end

    logic load_de, load_h, load_v, load_f;
    logic read_de, read_h, read_v, read_f;
    logic out_de, out_h, out_v, out_f;

    flag_delay u_flags (
        .clk     (clk),
        .rst_n   (rst_n),
        .in_de   (cap_de),
        .in_h    (cap_h),
        .in_v    (cap_v),
        .in_f    (1'b0),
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

    logic [9:0] out_y;
    logic [9:0] out_c;
    logic       underrun;

    resampler #(
        .LUMA_TAPS (LUMA_TAPS)
    ) u_design (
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
        .next_translation (next_translation),
        .next_step        (next_step),
        .out_y            (out_y),
        .out_c            (out_c),
        .underrun         (underrun)
    );

    // input rules at the capture register
    logic       in_line;
    logic       in_line_q;
    logic       line_start;
    logic       line_end;
    logic [7:0] since_release;
    logic       parity;
    logic [5:0] line_pixels;
    logic [4:0] line_clocks;
    logic       cut_line;
    logic [6:0] blanking;
    logic [7:0] full_age;
    logic [7:0] last_end;
    logic [7:0] end_before;

    assign in_line = !cap_h && !cap_v;
    assign line_start = in_line && !in_line_q;
    assign line_end = !in_line && in_line_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_line_q <= 1'b0;
            since_release <= 8'd0;
            parity <= 1'b0;
            line_pixels <= 6'd0;
            line_clocks <= 5'd0;
            cut_line <= 1'b0;
            blanking <= 7'd64;
            full_age <= 8'd0;
            last_end <= 8'd255;
            end_before <= 8'd255;
        end else begin
            in_line_q <= in_line;
            since_release <= since_release == 8'd255 ? since_release : since_release + 8'd1;
            parity <= (line_start ? 1'b0 : parity) ^ (cap_de && in_line);
            if (line_start) begin
                line_pixels <= 6'(cap_de);
                line_clocks <= 5'd1;
                cut_line <= since_release == 8'd1;
            end else if (in_line) begin
                line_pixels <= line_pixels == 6'd32 ? line_pixels : line_pixels + 6'(cap_de);
                line_clocks <= line_clocks == 5'd16 ? line_clocks : line_clocks + 5'd1;
            end
            if (in_line) begin
                blanking <= 7'd0;
            end else if (blanking != 7'd64) begin
                blanking <= blanking + 7'd1;
            end
            if (full_age != 8'd0 || line_start && since_release != 8'd1) begin
                full_age <= full_age == 8'd255 ? full_age : full_age + 8'd1;
            end
            // clocks since the last two line ends
            if (line_end) begin
                last_end <= 8'd1;
                end_before <= last_end == 8'd255 ? last_end : last_end + 8'd1;
            end else begin
                last_end <= last_end == 8'd255 ? last_end : last_end + 8'd1;
                end_before <= end_before == 8'd255 ? end_before : end_before + 8'd1;
            end
        end
    end

    // The capture register shows the pins from since_release 1 on; a line that is running
    // then is the line cut by the release.
    always_comb begin
        if (rst_n) begin
            // every line but the cut one has an even width of at least 32 pixels
            if (line_end && !cut_line) begin
                even_width : assume (!parity && line_pixels == 6'd32);
            end
            // de is low at most once in any 11 clocks of a line
            if (in_line && line_clocks == 5'd16) begin
                pixels_early : assume (line_pixels >= 6'd8);
            end
            // horizontal blanking of at least 64 clocks
            if (line_start) begin
                horizontal_blanking : assume (blanking == 7'd64);
            end
            // short lines: a line's active clocks plus twice the horizontal blanking are
            // at least 182 clocks, so the line after next starts 182 clocks or more after
            // a line ends
            if (line_start) begin
                short_lines : assume (end_before >= 8'd182);
            end
`ifndef FREE_TRANSLATION
            // The loop unit keeps translation 0 and step 65536 until 200 clocks after the
            // first line that the release did not cut started (loop_reset.sby).
            if (full_age < 8'd200) begin
                reset_translation : assume (next_translation == 16'sd0);
                reset_step : assume (next_step == 17'd65536);
            end
`endif
        end
    end

    // ghost marks beside the chroma window
    logic [WINDOW-1:0] marked;

`ifdef CLEAR_MARKS
    // The design and a changed copy start from one state, so no entry differs at power-up.
    always_comb begin
        if (first) begin
            clear_marks : assume (marked == '0);
        end
    end
`endif

    always_ff @(posedge clk) begin
        if (u_design.shift_stage[3]) begin
            marked <= {1'b0, marked[WINDOW-1:1]};
            if (u_design.copy_stage[3]) begin
                if (u_design.first_stage[3]) begin
                    marked[WINDOW-1] <= marked[WINDOW-1];
                end else if (u_design.second_stage[3]) begin
                    marked[WINDOW-1] <= 1'b1;
                end else begin
                    marked[WINDOW-1] <= marked[WINDOW-2];
                end
            end else begin
                marked[WINDOW-1] <= 1'b0;
            end
        end
    end

    // The chroma filter multiplies tap k of the window with its coefficient register; the
    // product reaches the output register three clocks later, where it is kept when the
    // output pixel is active (active_stage[7] then, active_stage[4] now).
    logic [3:0] tap_marked;

    always_comb begin
        for (int tap = 0; tap < 4; tap++) begin
            tap_marked[tap] = u_design.odd_stage[4] ? marked[LEFT-3+2*tap] : marked[LEFT-2+2*tap];
        end
    end

    logic [3:0] tap_used;

    always_comb begin
        for (int tap = 0; tap < 4; tap++) begin
            tap_used[tap] = tap_marked[tap] && u_design.u_chroma.coefficient[tap] != 10'sd0;
        end
    end

    always_comb begin
        if (rst_n && u_design.active_stage[4]) begin
            unused_copy : assert (tap_used == 4'd0);
        end
    end

    // The arm runs under these rules (task reach).
    always_comb begin
        if (rst_n) begin
            arm_runs : cover (u_design.shift_stage[3] && u_design.copy_stage[3]
                              && !u_design.first_stage[3] && u_design.second_stage[3]);
        end
    end

    // unused outputs
    logic unused;
    assign unused = ^{out_de, out_h, out_v, out_f, out_y, out_c, underrun};

endmodule
