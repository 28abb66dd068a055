// Unit bench of one eye's flag delay and resampler against a reference computed here.
`timescale 1ns/1ps
module resampler_tb;

    import resampler_coefficients::*;

    parameter int LUMA_TAPS = 8;

    localparam int LATENCY = 192;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // pins and the capture register
    logic [9:0] vin_y = '0;
    logic [9:0] vin_c = '0;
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
            cap_y <= '0;
            cap_c <= '0;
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
    logic               load_de;
    logic               load_h;
    logic               load_v;
    logic               load_f;
    logic               read_de;
    logic               read_h;
    logic               read_v;
    logic               read_f;
    logic               out_de;
    logic               out_h;
    logic               out_v;
    logic               out_f;
    logic [9:0]         out_y;
    logic [9:0]         out_c;
    logic               underrun;
    logic signed [15:0] translation = '0;
    logic [16:0]        step = 17'd65536;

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

    resampler #(
        .LUMA_TAPS (LUMA_TAPS)
    ) u_dut (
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
        .next_translation (translation),
        .next_step        (step),
        .out_y            (out_y),
        .out_c            (out_c),
        .underrun         (underrun)
    );

    // reference
    function automatic int luma_coefficient(int phase, int tap);
        logic signed [9:0] value;
        case (LUMA_TAPS)
            6: value = LUMA_6[(phase * 6 + tap) * 10 +: 10];
            10: value = LUMA_10[(phase * 10 + tap) * 10 +: 10];
            default: value = LUMA_8[(phase * 8 + tap) * 10 +: 10];
        endcase
        return int'(value);
    endfunction

    function automatic int chroma_coefficient(int phase, int tap);
        logic signed [9:0] value;
        value = CHROMA_4[(phase * 4 + tap) * 10 +: 10];
        return int'(value);
    endfunction

    function automatic int clip(longint value);
        if (value < 4) begin
            return 4;
        end
        if (value > 1019) begin
            return 1019;
        end
        return int'(value);
    endfunction

    int line_luma [4096];
    int line_chroma [4096];

    // reference output of pixel x of the line held in line_luma and line_chroma
    function automatic void reference_pixel(input int width, input int shift, input int stride,
                                            input int x, output int y, output int c);
        longint position;
        longint n;
        longint sum;
        longint tap_position;
        int phase;
        int odd;
        int base;
        position = 2048 * (longint'(shift) + (shift < 0 ? -longint'(shift) : longint'(shift)))
                   + longint'(x) * longint'(stride);
        n = position >>> 16;
        phase = int'((position >>> 11) & 31);
        sum = 0;
        for (int tap = 0; tap < LUMA_TAPS; tap++) begin
            tap_position = n - LUMA_TAPS / 2 + 1 + tap;
            if (tap_position < 0) begin
                tap_position = 0;
            end
            if (tap_position > width - 1) begin
                tap_position = width - 1;
            end
            sum += longint'(luma_coefficient(phase, tap)) * longint'(line_luma[int'(tap_position)]);
        end
        y = clip((sum + 128) >>> 8);
        odd = int'((n ^ longint'(x)) & 1);
        base = int'(n) - odd;
        phase = (odd << 4) | int'((position >>> 12) & 15);
        sum = 0;
        for (int tap = 0; tap < 4; tap++) begin
            tap_position = base - 2 + 2 * tap;
            if (tap_position < 0) begin
                tap_position = tap_position & 1;
            end
            if (tap_position > width - 1) begin
                tap_position = width - 2 + (tap_position & 1);
            end
            sum += longint'(chroma_coefficient(phase, tap)) * longint'(line_chroma[int'(tap_position)]);
        end
        c = clip((sum + 128) >>> 8);
    endfunction

    // Records of the captured lines, in order, with the settings they are resampled under.
    // Lines are counted at the capture register, so a line cut by a reset starts where the
    // capture register first shows it.
    typedef struct {
        int luma[$];
        int chroma[$];
        int shift;
        int stride;
        bit skip;
    } line_record_t;

    line_record_t captured[$];
    line_record_t current;
    bit           capture_in_line = 1'b0;
    bit           skip_data = 1'b0;
    bit           bad_reference = 1'b0;
    int           dump_file = 0;
    int           errors = 0;
    int           lines_checked = 0;
    int           pixels_checked = 0;
    int           flags_checked = 0;
    int           underruns = 0;
    int           expected_underruns = 0;

    // The flags at the capture register, 191 clocks deep, reset to blanking like the delay.
    logic [3:0] flag_history [LATENCY-1];
    int         history_index = 0;
    int         output_luma[$];
    int         output_chroma[$];
    bit         output_in_line = 1'b0;
    int         output_lines = 0;
    int         reset_edges = 0;

    task automatic check_line();
        line_record_t record;
        int width;
        int y;
        int c;
        int line_errors = 0;
        if (captured.size() == 0) begin
            $error("output line %0d has no captured line", output_lines);
            errors++;
            return;
        end
        record = captured.pop_front();
        width = record.luma.size();
        if (output_luma.size() != width) begin
            $error("line %0d: %0d output pixels for %0d input pixels", output_lines,
                   output_luma.size(), width);
            errors++;
            return;
        end
        if (record.skip) begin
            return;
        end
        if (dump_file != 0) begin
            $fwrite(dump_file, "%0d %0d %0d", width, record.shift, record.stride);
            for (int x = 0; x < width; x++) begin
                $fwrite(dump_file, " %0d %0d %0d %0d", record.luma[x], record.chroma[x],
                        output_luma[x], output_chroma[x]);
            end
            $fwrite(dump_file, "\n");
        end
        for (int x = 0; x < width; x++) begin
            line_luma[x] = record.luma[x];
            line_chroma[x] = record.chroma[x];
        end
        for (int x = 0; x < width; x++) begin
            reference_pixel(width, record.shift, record.stride, x, y, c);
            if (bad_reference && x == width / 2) begin
                y = y ^ 1;
            end
            if (output_luma[x] != y || output_chroma[x] != c) begin
                if (errors < 10) begin
                    $error("line %0d pixel %0d of %0d (t %0d, s %0d): y %0d c %0d, expected %0d %0d",
                           output_lines, x, width, record.shift, record.stride,
                           output_luma[x], output_chroma[x], y, c);
                end
                errors++;
                line_errors++;
            end
            pixels_checked++;
        end
        if (line_errors != 0) begin
            $display("resampler_tb: line %0d of %0d pixels (t %0d, s %0d): %0d pixels differ", output_lines,
                     width, record.shift, record.stride, line_errors);
        end
        lines_checked++;
    endtask

    // Filters of release 1.2 beside the gated ones, on the same inputs. From the first reset
    // on, every register of a gated filter must hold what the ungated one holds. After four
    // clocks in which neither the window nor a phase or chroma type moved, both gates must be
    // closed, and the window's gate is open exactly on its shifts. Under LUMA_LEVEL_STAGE the
    // luma filter has one more register behind its gate, which then closes a clock later, and
    // the chroma result passes one more register on its way to out_c.
`ifdef LUMA_LEVEL_STAGE
    localparam bit LEVEL_STAGE = 1'b1;
`else
    localparam bit LEVEL_STAGE = 1'b0;
`endif
    localparam int CHROMA_SETTLE = 4;
    localparam int LUMA_SETTLE = CHROMA_SETTLE + int'(LEVEL_STAGE);
    localparam int LUMA_PAIRS = (LUMA_TAPS + 1) / 2;
    localparam int LUMA_BITS = 32 * LUMA_TAPS * 10;
    localparam logic [LUMA_BITS-1:0] LUMA_TABLE =
        LUMA_TAPS == 6 ? LUMA_BITS'(LUMA_6) :
        LUMA_TAPS == 10 ? LUMA_BITS'(LUMA_10) : LUMA_BITS'(LUMA_8);
    logic [9:0] reference_y;
    logic [9:0] reference_c;

    polyphase_filter_reference #(
        .TAPS        (LUMA_TAPS),
        .TABLE       (LUMA_TABLE),
        .BLANK       (10'h040),
        .LEVEL_STAGE (LEVEL_STAGE)
    ) u_reference_luma (
        .clk           (clk),
        .rst_n         (rst_n),
        .phase         (u_dut.u_luma.phase),
        .pixels        (u_dut.u_luma.pixels),
        .output_active (u_dut.u_luma.output_active),
        .result        (reference_y)
    );

    polyphase_filter_reference #(
        .TAPS  (4),
        .TABLE (CHROMA_4),
        .BLANK (10'h200)
    ) u_reference_chroma (
        .clk           (clk),
        .rst_n         (rst_n),
        .phase         (u_dut.u_chroma.phase),
        .pixels        (u_dut.u_chroma.pixels),
        .output_active (u_dut.u_chroma.output_active),
        .result        (reference_c)
    );

`ifdef LUMA_LEVEL_STAGE
    logic [9:0] reference_c_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_c_late <= 10'h200;
        end else begin
            reference_c_late <= reference_c;
        end
    end
`endif

    bit filters_compared = 1'b0;
    int filter_clocks = 0;
    int quiet_clocks = 0;
    int closed_clocks = 0;

    // A level stage's own registers are checked through level, which loads only from them.
    function automatic bit luma_same();
        luma_same = u_dut.u_luma.level == u_reference_luma.level && reference_y == out_y;
        for (int tap = 0; tap < LUMA_TAPS; tap++) begin
            luma_same &= u_dut.u_luma.coefficient[tap] == u_reference_luma.coefficient[tap]
                      && u_dut.u_luma.product_low[tap] == u_reference_luma.product_low[tap]
                      && u_dut.u_luma.product_high[tap] == u_reference_luma.product_high[tap];
        end
        for (int pair = 0; pair < LUMA_PAIRS; pair++) begin
            luma_same &= u_dut.u_luma.pair_sum[pair] == u_reference_luma.pair_sum[pair];
        end
    endfunction

    function automatic bit chroma_same();
`ifdef LUMA_LEVEL_STAGE
        chroma_same = u_dut.u_chroma.level == u_reference_chroma.level
                   && reference_c == u_dut.u_chroma.result && reference_c_late == out_c;
`else
        chroma_same = u_dut.u_chroma.level == u_reference_chroma.level && reference_c == out_c;
`endif
        for (int tap = 0; tap < 4; tap++) begin
            chroma_same &= u_dut.u_chroma.coefficient[tap] == u_reference_chroma.coefficient[tap]
                        && u_dut.u_chroma.product_low[tap] == u_reference_chroma.product_low[tap]
                        && u_dut.u_chroma.product_high[tap] == u_reference_chroma.product_high[tap];
        end
        for (int pair = 0; pair < 2; pair++) begin
            chroma_same &= u_dut.u_chroma.pair_sum[pair] == u_reference_chroma.pair_sum[pair];
        end
    endfunction

    always @(negedge clk) begin
        // the registers start from different random values, and both load during reset
        if (!rst_n) begin
            filters_compared = 1'b1;
        end
        if (filters_compared && rst_n) begin
            filter_clocks++;
            if (!luma_same() || !chroma_same()) begin
                if (errors < 10) begin
                    $error("a gated filter register differs from the ungated filter's");
                end
                errors++;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || u_dut.shift_stage[3] || u_dut.phase_stage[1] != u_dut.phase_stage[2]
            || u_dut.odd_stage[2] != u_dut.odd_stage[3] || u_dut.odd_stage[3] != u_dut.odd_stage[4]) begin
            quiet_clocks = 0;
        end else begin
            quiet_clocks++;
        end
    end

    int window_errors = 0;

    always @(negedge clk) begin
        if (u_dut.u_window_gate.enable != u_dut.shift_stage[3]) begin
            if (window_errors < 10) begin
                $error("the window gate is open without a shift, or closed on one");
            end
            window_errors++;
            errors++;
        end
        // Both gates open as rst_n falls, before the next edge clears the quiet count.
        if (rst_n && quiet_clocks >= CHROMA_SETTLE) begin
            closed_clocks += int'(quiet_clocks >= LUMA_SETTLE);
            if ((quiet_clocks >= LUMA_SETTLE && u_dut.u_luma.pipeline_enable)
                || u_dut.u_chroma.pipeline_enable) begin
                if (errors < 10) begin
                    $error("a filter gate is open after %0d quiet clocks", quiet_clocks);
                end
                errors++;
            end
        end
    end

    // Output check first (flags against the capture register 191 clocks earlier, blanking
    // values, each finished line against the reference), then the capture record.
    always @(posedge clk or negedge rst_n) begin
        logic [3:0] expected;
        logic       active;
        if (!rst_n) begin
            for (int index = 0; index < LATENCY - 1; index++) begin
                flag_history[index] = 4'b0110;
            end
            history_index = 0;
            capture_in_line = 1'b0;
            captured.delete();
            output_in_line = 1'b0;
            output_luma.delete();
            output_chroma.delete();
            if (clk) begin
                reset_edges++;
            end
            if (clk && reset_edges > 1 && (out_de || !out_h || !out_v || out_f || out_y != 10'h040 || out_c != 10'h200)) begin
                $error("outputs are not blanking during reset");
                errors++;
            end
        end else begin
            reset_edges = 0;
            expected = flag_history[history_index];
            if ({out_f, out_v, out_h, out_de} != expected) begin
                if (errors < 10) begin
                    $error("flags %b, expected %b", {out_f, out_v, out_h, out_de}, expected);
                end
                errors++;
            end
            flags_checked++;
            active = out_de && !out_h && !out_v;
            if (!active && (out_y != 10'h040 || out_c != 10'h200)) begin
                $error("blanking data %h %h", out_y, out_c);
                errors++;
            end
            if (output_in_line && (out_h || out_v)) begin
                check_line();
                output_lines++;
                output_luma.delete();
                output_chroma.delete();
            end
            output_in_line = !out_h && !out_v;
            if (active) begin
                output_luma.push_back(int'(out_y));
                output_chroma.push_back(int'(out_c));
            end
            if (underrun) begin
                underruns++;
            end

            flag_history[history_index] = {cap_f, cap_v, cap_h, cap_de};
            history_index = (history_index + 1) % (LATENCY - 1);
            if (!cap_h && !cap_v && !capture_in_line) begin
                current.luma.delete();
                current.chroma.delete();
                current.shift = int'(translation);
                current.stride = int'(step);
                current.skip = skip_data;
                captured.push_back(current);
            end
            capture_in_line = !cap_h && !cap_v;
            if (cap_de && !cap_h && !cap_v) begin
                captured[captured.size()-1].luma.push_back(int'(cap_y));
                captured[captured.size()-1].chroma.push_back(int'(cap_c));
            end
        end
    end

    // stimulus
    int seed = 1;
    int gap_cycle = 11;
    int gap_first = 10;

    function automatic int random_below(int limit);
        return int'({$random(seed)} % limit);
    endfunction

    function automatic int largest_translation(int width);
        return (8 * width) / 13;
    endfunction

    function automatic int step_for(int shift, int width);
        int magnitude;
        magnitude = shift < 0 ? -shift : shift;
        return 65536 - (4096 * magnitude) / width;
    endfunction

    // One field: vertical blanking lines, then active lines. The settings for the field are
    // applied when its blanking starts, as the loop unit does. Gaps: 0 none, 1 one clock
    // after pixel gap_first, gap_first + gap_cycle - 1 and so on, the last pixel included,
    // 2 random but never closer than gap_cycle - 1 pixels, 3 as 2 and also on the first and
    // last clock of each line. A varied field gives each line its own width. Horizontal blanking
    // lasts blanking clocks plus 0 to 7.
    task automatic drive_field(int width, int lines, int gaps, int shift, int stride,
                               bit field_odd, bit narrow_values, bit varied = 1'b0,
                               int blanking = 64);
        int since_gap;
        int line_width;
        translation = 16'(shift);
        step = 17'(stride);
        for (int line = 0; line < 2 + lines; line++) begin
            bit blank_line;
            blank_line = line < 2;
            since_gap = gaps == 3 ? gap_cycle - 1 : gaps == 1 ? gap_cycle - 1 - gap_first : 0;
            line_width = varied && !blank_line ? 256 + random_below(1665) : width;
            for (int pixel = 0; pixel < line_width; ) begin
                @(negedge clk);
                vin_h = 1'b0;
                vin_v = blank_line;
                vin_f = field_odd;
                if (!blank_line && gaps != 0 && since_gap >= gap_cycle - 1
                    && (gaps == 1 || random_below(3) == 0 || (gaps == 3 && pixel == 0))) begin
                    vin_de = 1'b0;
                    since_gap = 0;
                end else begin
                    vin_de = !blank_line;
                    if (narrow_values) begin
                        vin_y = 10'(4 + random_below(1016));
                        vin_c = 10'(4 + random_below(1016));
                    end else begin
                        vin_y = 10'(random_below(1024));
                        vin_c = 10'(random_below(1024));
                    end
                    since_gap++;
                    pixel++;
                end
            end
            if (!blank_line && (gaps == 1 || gaps == 3) && since_gap >= gap_cycle - 1) begin
                @(negedge clk);
                vin_de = 1'b0;
            end
            for (int clock = 0; clock < blanking + random_below(8); clock++) begin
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

    // Narrow lines after a wide field keep the wide field's translation and step, as the first
    // field of a new raster does. The translation puts the preload's first position, n(0) - 3
    // (n(0) - 4 at 10 taps), at first, with a random phase.
    localparam int PRELOAD_LEFT = LUMA_TAPS > 8 ? LUMA_TAPS / 2 - 1 : 3;
    localparam int WIDE_TRANSLATION = 1181;

    function automatic int translation_for(int first);
        return 16 * (first + PRELOAD_LEFT) + random_below(16);
    endfunction

    task automatic narrow_after_wide(int width, int shift, int gaps, bit field_odd);
        int stride;
        stride = step_for(shift, 1920);
        drive_field(1920, 1, 1, shift, stride, field_odd, 1'b0);
        drive_field(width, 2, gaps, shift, stride, !field_odd, 1'b0, 1'b0, 75);
    endtask

    // A reset cuts the first narrow line after a wide field, after its pixel cut_after. The line
    // restarts three pixels later, so a 64-pixel line keeps 60 - cut_after pixels. As the block's
    // loop unit does, the reset leaves translation 0 and step 65536 until the next field.
    task automatic cut_after_wide(int cut_after, int shift);
        int stride;
        int pixels;
        stride = step_for(shift, 1920);
        drive_field(1920, 1, 1, shift, stride, 1'b0, 1'b0);
        pixels = 0;
        fork
            drive_field(64, 2, 0, shift, stride, 1'b1, 1'b0, 1'b0, 75);
            begin
                while (pixels <= cut_after) begin
                    @(posedge clk);
                    pixels += int'(vin_de && !vin_h && !vin_v);
                end
                @(negedge clk);
                rst_n = 1'b0;
                translation = 16'd0;
                step = 17'd65536;
                repeat (3) @(negedge clk);
                rst_n = 1'b1;
            end
        join
    endtask

    task automatic drain();
        repeat (LATENCY + 400) @(posedge clk);
    endtask

    int widths[3] = '{256, 1280, 1920};
    int narrow_widths[2] = '{32, 64};

    initial begin
        string dump_name;
        int shift;
        int width;
        int stride;
        if ($test$plusargs("bad_reference")) begin
            bad_reference = 1'b1;
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("gap_cycle=%d", gap_cycle));
        if (!$value$plusargs("gap_first=%d", gap_first)) begin
            gap_first = gap_cycle - 1;
        end
        if (gap_cycle < 2 || gap_first < 1 || gap_first > gap_cycle - 1) begin
            $fatal(1, "resampler_tb: the first gap must come after 1 to %0d pixels", gap_cycle - 1);
        end
        $display("resampler_tb: one gap in %0d, the first after pixel %0d", gap_cycle, gap_first);
        if ($value$plusargs("dump=%s", dump_name)) begin
            dump_file = $fopen(dump_name, "w");
        end

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(posedge clk);

        // identity, with and without data-enable gaps
        foreach (widths[index]) begin
            drive_field(widths[index], 3, 0, 0, 65536, 1'b0, 1'b1);
            drive_field(widths[index], 3, 1, 0, 65536, 1'b1, 1'b1);
            drive_field(widths[index], 3, 2, 0, 65536, 1'b0, 1'b0);
        end

        // largest translations both ways
        foreach (widths[index]) begin
            width = widths[index];
            shift = largest_translation(width);
            drive_field(width, 3, 1, shift, step_for(shift, width), 1'b0, 1'b0);
            drive_field(width, 3, 2, -shift, step_for(-shift, width), 1'b1, 1'b0);
        end

        // random translations and steps
        for (int field = 0; field < 12; field++) begin
            width = 256 + 32 * random_below(53);
            shift = random_below(2 * largest_translation(width) + 1) - largest_translation(width);
            stride = field % 2 == 0 ? step_for(shift, width) : 60000 + random_below(5537);
            drive_field(width, 2, random_below(3), shift, stride, field[0], 1'b0);
        end

        // gaps on the first and last clock of a line, lines of changing width, translations
        // beyond the zoom's reach and the smallest steps that the buffer holds
        drive_field(1280, 3, 3, 300, step_for(300, 1280), 1'b0, 1'b0);
        drive_field(0, 6, 2, -500, 61000, 1'b0, 1'b0, 1'b1);
        drive_field(0, 6, 3, 1600, 65536, 1'b1, 1'b0, 1'b1);
        drive_field(1920, 2, 2, 1000, 55300, 1'b0, 1'b0);
        drive_field(720, 2, 3, -32768, 40000, 1'b0, 1'b0);

        // a translation kept from a wider format, and a narrow line after a wide one
        drive_field(1920, 2, 1, largest_translation(1920), step_for(largest_translation(1920), 1920),
                    1'b0, 1'b0);
        drive_field(256, 2, 1, largest_translation(1920), step_for(largest_translation(1920), 1920),
                    1'b0, 1'b0);
        drive_field(1280, 2, 1, -largest_translation(1920), step_for(largest_translation(1920), 1920),
                    1'b0, 1'b0);
        drain();

        // reset in the middle of an active line; the line restarts at its first pixel after release
        fork
            drive_field(1280, 3, 1, 200, step_for(200, 1280), 1'b0, 1'b0);
            begin
                repeat (2 * 1400 + 700) @(negedge clk);
                rst_n = 1'b0;
                repeat (3) @(negedge clk);
                rst_n = 1'b1;
            end
        join
        drive_field(1920, 2, 1, -300, step_for(-300, 1920), 1'b1, 1'b0);
        drain();

        // A source position far ahead of the write side must raise the underrun pulse.
        if (underruns != 0) begin
            $error("%0d underrun pulses before the underrun case", underruns);
            errors++;
        end
        skip_data = 1'b1;
        drive_field(1920, 1, 0, 3200, 65536, 1'b0, 1'b0);
        drain();
        skip_data = 1'b0;
        if (underruns == 0) begin
            $error("no underrun pulse for a translation of 200 pixels");
            errors++;
        end
        expected_underruns = underruns;

        // narrow lines after a wide field, the first preload position from W - 4 to far past W - 1
        foreach (narrow_widths[index]) begin
            width = narrow_widths[index];
            for (int first = width - 4; first <= width + 2; first++) begin
                shift = first == width + 2 ? WIDE_TRANSLATION : translation_for(first);
                narrow_after_wide(width, shift, first & 3, first[0]);
                narrow_after_wide(width, -shift, (first + 1) & 3, !first[0]);
            end
        end
        drain();

        // lines cut by a reset to 33 and 31 pixels after a wide field, at the wide field's
        // translations of the 32-pixel cases above; the cut lines are read at translation 0
        for (int first = 32; first <= 34; first++) begin
            cut_after_wide(27, translation_for(first));
            drain();
        end
        cut_after_wide(29, WIDE_TRANSLATION);
        drain();
        if (underruns != expected_underruns) begin
            $error("%0d underrun pulses on narrow lines", underruns - expected_underruns);
            errors++;
        end

        if (captured.size() != 0) begin
            $error("%0d captured lines never came out", captured.size());
            errors++;
        end
        $display("FIGURE latency_cycles %0d", LATENCY);
        $display("resampler_tb: LUMA_TAPS %0d, %0d lines, %0d pixels, %0d flag clocks, %0d underrun pulses",
                 LUMA_TAPS, lines_checked, pixels_checked, flags_checked, underruns);
        $display("resampler_tb: filter registers compared on %0d clocks, gates closed on %0d", filter_clocks,
                 closed_clocks);
        if (closed_clocks == 0) begin
            $error("the filter gates were never seen closed");
            errors++;
        end
        if (errors != 0) begin
            $display("FAIL resampler_tb: %0d errors", errors);
            $fatal(1, "resampler_tb failed");
        end
        if (dump_file != 0) begin
            $fclose(dump_file);
        end
        $display("PASS resampler_tb");
        $finish;
    end

endmodule
