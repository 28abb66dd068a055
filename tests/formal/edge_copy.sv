// Proof wrapper: the resampler against a copy with a changed chroma edge copy (the arm for
// the second position past an odd-width line holds window_c[WINDOW-1] instead of taking
// window_c[WINDOW-3]).
//
// Both copies take the same capture register, flag delay and line buffer data, from a
// release of rst_n at any point of the raster, and start from one state at power-up. Ghost
// registers travel beside the flag delay with each clock's pixel count and line number since
// the release, so that the invariants can tie the lines on the resampler's taps to what the
// write side counted. The invariants come in layers, each proved with the ones below it
// assumed: the raster and flag delay (1, with the short-line invariants as group 1), the
// first line's pixels within its final width, in groups of stages (2), the write side and
// the taps' lines (3), the read side of the design with its own hazard check (4), and the
// two copies (5). Layer 0 is a bounded run from reset on the outputs alone. The filters are
// left out; edge_copy_filter.sv proves that two filters agree whenever their pixels agree
// on every tap of nonzero coefficient of a shown pixel, which layer 5 asserts.
//
// Input rules, from the specification:
//  * lines of at most 1,920 pixels and, except the line that runs when rst_n is released,
//    an even number of at least 32;
//  * de low at most once in any 5 clocks of a line; only its consequence is assumed here,
//    that three of a line's first four clocks carry pixels;
//  * horizontal blanking of at least 64 clocks;
//  * from the last clock of a line to the first clock of the line after next, at least
//    GAP = 182 clocks (a line's active clocks plus twice the horizontal blanking);
//  * the loop unit keeps translation 0 and step 65536 until 200 clocks after the first
//    line start that the release did not cut (loop_reset.sby proves it).

`define INVARIANT(level, name, condition, property) \
    if (LAYER >= level) begin : name \
        always_comb begin \
            if (condition) begin \
                if (LAYER == level && !(LAYER == 1 && GROUP == 1)) begin \
                    holds : assert (property); \
                end else begin \
                    given : assume (property); \
                end \
            end \
        end \
    end

// Layer 1 in group 1: the short-line invariants, with the rest of layer 1 assumed. The
// rest of layer 1 does not need them.
`define GAP_INVARIANT(name, condition, property) \
    if (LAYER >= 1) begin : name \
        always_comb begin \
            if (condition) begin \
                if (LAYER == 1 && GROUP == 1) begin \
                    holds : assert (property); \
                end else if (LAYER > 1) begin \
                    given : assume (property); \
                end \
            end \
        end \
    end

module edge_copy
    import resampler_coefficients::*;
#(
    parameter int LAYER = 5,
    parameter int GROUP = 0,
    parameter int GAP = 182,
    // raster of the bounded tasks, in clocks since the release: the cut line's clocks, the
    // second line's start and clocks, the third line's start (0: none)
    parameter int CUT = 3,
    parameter int SECOND_START = 0,
    parameter int SECOND_CLOCKS = 0,
    parameter int THIRD_START = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [9:0]         vin_y,
    input  logic [9:0]         vin_c,
    input  logic               vin_de,
    input  logic               vin_h,
    input  logic               vin_v,
    input  logic signed [15:0] next_translation,
    input  logic [16:0]        next_step,
    input  logic [11:0]        width_guess
);

    localparam int LUMA_TAPS = 10;
    localparam int WINDOW = 10;
    localparam int RIGHT = 5;
    // the flag delay's taps, one stage earlier with the luma level stage
`ifdef LUMA_LEVEL_STAGE
    localparam int LOAD_STAGE = 167;
    localparam int READ_STAGE = 183;
`else
    localparam int LOAD_STAGE = 168;
    localparam int READ_STAGE = 184;
`endif
    localparam int LAST = 192;

    // rst_n is low at power-up
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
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

    // flag delay
    logic load_de;
    logic load_h;
    logic load_v;
    logic load_f;
    logic read_de;
    logic read_h;
    logic read_v;
    logic read_f;
    logic out_de;
    logic out_h;
    logic out_v;
    logic out_f;

    // The ungated flag delay of release 1.2, which flag_delay_equal.sby proves equal to the RTL's
    // stage by stage from reset; the proofs here do not follow its clock gates.
    flag_delay_reference u_flags (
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

    // design and mutated copy
    logic [9:0] design_y;
    logic [9:0] design_c;
    logic       design_underrun;
    logic [9:0] mutant_y;
    logic [9:0] mutant_c;
    logic       mutant_underrun;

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
        .out_y            (design_y),
        .out_c            (design_c),
        .underrun         (design_underrun)
    );

    resampler_mutant #(
        .LUMA_TAPS (LUMA_TAPS)
    ) u_mutant (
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
        .out_y            (mutant_y),
        .out_c            (mutant_c),
        .underrun         (mutant_underrun)
    );

    // flags of every stage, the capture register as stage 1
    logic [LAST:1] stage_de;
    logic [LAST:1] stage_h;
    logic [LAST:1] stage_v;
    logic [LAST:1] in_line;
    logic [LAST:1] active;
    logic [LAST:1] line_start;
    logic [LAST:1] line_end;
    logic [LAST:1] fresh;

    assign stage_de = {u_flags.de_stage, cap_de};
    assign stage_h = {u_flags.h_stage, cap_h};
    assign stage_v = {u_flags.v_stage, cap_v};
    assign in_line = ~stage_h & ~stage_v;
    assign active = stage_de & in_line;
    assign line_start = in_line & ~{1'b0, in_line[LAST:2]};
    assign line_end = in_line & ~{in_line[LAST-1:1], 1'b1};

    // no two bits set
    function automatic logic at_most_one(input logic [LAST:1] bits);
        return (bits & (bits - 1'b1)) == '0;
    endfunction

    // raster at the capture register
    logic [11:0] since_release;
    logic [11:0] line_pixels;
    logic [11:0] previous_pixels;
    logic [2:0]  lines;
    logic [6:0]  blanking;
    logic [2:0]  line_clocks;
    logic        first_cut;
    logic        first_done;
    logic [11:0] first_final;
    logic [11:0] first_width;
    logic [11:0] count_now;
    logic [2:0]  line_now;
    logic [2:0]  clocks_now;
    logic        line_cut;

    assign count_now = line_start[1] ? 12'd0 : line_pixels;
    assign line_now = line_start[1] && lines != 3'd7 ? lines + 3'd1 : lines;
    assign clocks_now = line_start[1] ? 3'd0 : line_clocks;
    assign line_cut = lines == 3'd1 && first_cut;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_release <= '0;
            line_pixels <= '0;
            previous_pixels <= '0;
            lines <= '0;
            blanking <= 7'd127;
            line_clocks <= '0;
            first_cut <= 1'b0;
            first_done <= 1'b0;
            first_width <= '0;
            first_final <= '0;
        end else begin
            since_release <= since_release == 12'd4095 ? since_release : since_release + 12'd1;
            line_pixels <= count_now + 12'(active[1]);
            lines <= line_now;
            line_clocks <= in_line[1] && clocks_now != 3'd4 ? clocks_now + 3'd1 : clocks_now;
            if (line_start[1]) begin
                previous_pixels <= line_pixels;
            end
            if (line_start[1] && lines == 3'd0) begin
                first_cut <= since_release == 12'd1;
                first_final <= width_guess;
            end
            if (!in_line[1] && in_line[2] && lines == 3'd1) begin
                first_done <= 1'b1;
                first_width <= line_pixels;
            end
            if (in_line[1]) begin
                blanking <= '0;
            end else if (blanking != 7'd127) begin
                blanking <= blanking + 7'd1;
            end
        end
    end

    always_comb begin
        for (int s = 1; s <= LAST; s++) begin
            fresh[s] = s <= int'(since_release);
        end
    end

    // clocks since the first line start that the release did not cut, as in loop_reset.sv
    logic [7:0] full_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_age <= 8'd0;
        end else if (full_age != 8'd0 || line_start[1] && since_release != 12'd1) begin
            full_age <= full_age == 8'd255 ? full_age : full_age + 8'd1;
        end
    end

    // lines since the release, modulo 4, as the resampler counts them
    logic [1:0] lines_wrap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_wrap <= '0;
        end else begin
            lines_wrap <= lines_wrap + 2'(line_start[1]);
        end
    end

    // ghosts beside the flag delay: pixels ahead of the clock in its line, lines since the
    // release, saturating and modulo 4
    logic [11:0] ghost_count [LAST:2];
    logic [2:0]  ghost_line [LAST:2];
    logic [1:0]  ghost_wrap [LAST:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 2; s <= LAST; s++) begin
                ghost_count[s] <= '0;
                ghost_line[s] <= '0;
                ghost_wrap[s] <= '0;
            end
        end else begin
            ghost_count[2] <= count_now;
            ghost_line[2] <= line_now;
            ghost_wrap[2] <= lines_wrap + 2'(line_start[1]);
            for (int s = 3; s <= LAST; s++) begin
                ghost_count[s] <= ghost_count[s-1];
                ghost_line[s] <= ghost_line[s-1];
                ghost_wrap[s] <= ghost_wrap[s-1];
            end
        end
    end

    // input rules
    always_comb begin
        if (first) begin
            reset_at_start : assume (!rst_n);
        end
`ifdef FIXED_RASTER
        // Bounded tasks: one release after the first clock and a fixed raster, so that the
        // search is over the pixels, the translation and the step alone. The input rules
        // stay, so a raster that breaks them leaves no trace and the task fails.
        if (!first) begin
            one_release : assume (rst_n);
        end
        if (since_release != 12'd0) begin
            fixed_raster : assume (!cap_v && cap_de == !cap_h
                                   && !cap_h == (int'(since_release) <= CUT
                                                 || SECOND_START != 0 && int'(since_release) >= SECOND_START
                                                    && int'(since_release) < SECOND_START + SECOND_CLOCKS
                                                 || THIRD_START != 0 && int'(since_release) >= THIRD_START));
        end
`endif

        // Lines hold at most 1,920 pixels and, except the line that runs when rst_n is
        // released, an even number of at least 32. de is low at most once in any 5 clocks of
        // a line, so three of a line's first four clocks carry pixels, and that is all the
        // proof takes from the rule. Horizontal blanking lasts 64 clocks at least.
        line_width_limit : assume (line_pixels <= 12'd1920);
        if (!in_line[1] && in_line[2] && !line_cut) begin
            legal_width : assume (!line_pixels[0] && line_pixels >= 12'd32);
        end
        if (in_line[1] && clocks_now == 3'd3) begin
            pixels_early : assume (line_pixels + 12'(active[1]) >= 12'd3);
        end
        if (line_start[1] && since_release != 12'd1) begin
            horizontal_blanking : assume (blanking >= 7'd64);
        end

        // The first line's final width is guessed at its start, so that the invariants can
        // compare each of its pixels with a constant. Every run has a guess that holds.
        if (lines == 3'd1 && !first_done) begin
            first_guess_bound : assume (line_pixels <= first_final);
        end
        if (!in_line[1] && in_line[2] && lines == 3'd1) begin
            first_guess_right : assume (line_pixels == first_final);
        end


    end

    // Short lines: from the last clock of a line to the first clock of the line after
    // next, at least GAP clocks (a line's active clocks plus twice the horizontal blanking
    // in a steady raster). A line that ends at stage s <= GAP + 1 has at most one line
    // start after it.
    for (genvar s = 3; s <= GAP + 1; s++) begin : short_line
        always_comb begin
            if (line_end[s]) begin
                gap : assume (at_most_one(line_start & (((LAST)'(1) << (s - 1)) - 1'b1)));
            end
        end
    end

    always_comb begin
`ifndef FREE_TRANSLATION
        // The loop unit keeps translation 0 and step 65536 until 200 clocks after the
        // first line start that the release did not cut (loop_reset.sby).
        if (full_age < 8'd200) begin
            reset_translation : assume (next_translation == 16'sd0);
            reset_step : assume (next_step == 17'd65536);
        end
`endif
    end

    // Layer 1: raster, flag delay and write side

    // stages before the release hold the reset values
    `INVARIANT(1, reset_stages, 1'b1, (~fresh & (stage_de | ~stage_h | ~stage_v)) == '0)
    `INVARIANT(1, blanking_stages, 1'b1, ((in_line >> 1) & (((LAST)'(1) << blanking) - 1)) == '0)

    for (genvar s = 2; s < LAST; s++) begin : stage
        // a clock continues the count and line of the clock before it
        `INVARIANT(1, count_continues, in_line[s] && in_line[s+1],
                   ghost_count[s] == ghost_count[s+1] + 12'(active[s+1]) && ghost_line[s] == ghost_line[s+1])
        `INVARIANT(1, count_starts, line_start[s],
                   ghost_count[s] == 12'd0
                   && ghost_line[s] == (ghost_line[s+1] == 3'd7 ? 3'd7 : ghost_line[s+1] + 3'd1))
        `INVARIANT(1, line_holds, !in_line[s], ghost_line[s] == ghost_line[s+1])
        `INVARIANT(1, line_order, 1'b1, ghost_line[s] <= ghost_line[2] && ghost_line[s] >= ghost_line[s+1])
        `INVARIANT(1, line_counted, in_line[s], ghost_line[s] != 3'd0)
        `INVARIANT(1, ghost_reset, !fresh[s], ghost_count[s] == 12'd0 && ghost_line[s] == 3'd0)
        `INVARIANT(1, count_in_range, 1'b1, ghost_count[s] + 12'(active[s]) <= 12'd1920)
        // 64 clocks of blanking ahead of every line start
        `INVARIANT(1, blanking_ahead, line_start[s], ((in_line >> s) & (((LAST)'(1) << 64) - 1)) == '0)
        // The first line's pixels stay within its final width. Layer 2 proves these in
        // groups of 19 stages, since the solver slows down steeply with their number. The
        // other groups are assumed only for the clock before, so no group rests on itself.
        logic within_width;

        assign within_width = !(in_line[s] && ghost_line[s] == 3'd1)
                              || ghost_count[s] + 12'(active[s]) <= first_final;

        if (LAYER == 2 && (s - 2) / 19 == GROUP) begin : width_bound
            always_comb begin
                holds : assert (within_width);
            end
        end else if (LAYER == 2) begin : width_bound_before
            logic held;

            always_ff @(posedge clk) begin
                held <= within_width;
            end

            always_comb begin
                given : assume (held);
            end
        end else if (LAYER > 2) begin : width_bound
            always_comb begin
                given : assume (within_width);
            end
        end
    end

    // Short lines down the delay: a line that ends at stage e has at most one line start
    // within GAP stages after it. So while the load tap is in a line's preload or the read
    // tap in its active clocks, the write side is at most one line further.
    for (genvar e = 3; e <= READ_STAGE + 1; e++) begin : gap_stage
        localparam int FIRST = e - GAP > 2 ? e - GAP : 2;

        `GAP_INVARIANT(line_gap, line_end[e],
                   at_most_one(line_start & ((((LAST)'(1) << (e - 1)) - 1'b1) & ~(((LAST)'(1) << (FIRST - 1)) - 1'b1))))
    end

    `GAP_INVARIANT(taps_apart, line_start[LOAD_STAGE+13:LOAD_STAGE+2] != '0 || active[READ_STAGE+1],
               at_most_one({line_start[LOAD_STAGE:3], 2'b00}))

    // the wrap-around line count down the delay
    `INVARIANT(1, wrap_monitor, 1'b1, lines_wrap == ghost_wrap[2])

    for (genvar s = 2; s < LAST; s++) begin : wrap_stage
        `INVARIANT(1, wrap_steps, 1'b1, ghost_wrap[s] == ghost_wrap[s+1] + 2'(line_start[s]))
    end

    // full_age follows the first line start that the release did not cut down the delay
    `INVARIANT(1, full_age_started, 1'b1,
               (full_age == 8'd0) == (lines == 3'd0 || lines == 3'd1 && first_cut))

    for (genvar s = 2; s < LAST; s++) begin : uncut_start
        `INVARIANT(1, full_age_stage, line_start[s] && ghost_line[s] == (first_cut ? 3'd2 : 3'd1),
                   full_age == 8'(s - 1))
        `INVARIANT(1, cut_line_stage, line_start[s] && ghost_line[s] == 3'd1 && first_cut,
                   full_age < 8'(s))
    end

    // a line has three pixels once its start is four stages in
    for (genvar s = 2; s <= 4; s++) begin : line_head
        `INVARIANT(1, clocks_counted, line_start[s] && ghost_line[s] == lines && in_line[s-1:1] == '1,
                   line_clocks == 3'(s - 1))
    end

    for (genvar s = 5; s < LAST; s++) begin : line_body
        `INVARIANT(1, pixels_early_kept, line_start[s] && in_line[s-1:s-3] == 3'b111 && ghost_line[s] == lines
                   && lines != 3'd0 && lines != 3'd7,
                   line_pixels >= 12'd3)
    end

    // the capture register against the first ghost stage
    `INVARIANT(1, monitor_count, 1'b1, line_pixels == ghost_count[2] + 12'(active[2]))
    `INVARIANT(1, monitor_line, 1'b1, lines == ghost_line[2])
    `INVARIANT(1, widths_in_range, 1'b1, first_width <= 12'd1920 && previous_pixels <= 12'd1920)
    `INVARIANT(1, first_guess_kept, first_done, first_width == first_final)
    `INVARIANT(1, first_line_ended, first_done,
               lines == 3'd1 && first_width == line_pixels && (!in_line[1] || line_start[1])
               || lines == 3'd2 && first_width == previous_pixels
               || lines >= 3'd3)
    `INVARIANT(1, first_line_done, lines == 3'd1 && !in_line[2] && (!in_line[1] || line_start[1]), first_done)
    `INVARIANT(1, no_line_yet, lines == 3'd0, !first_done && !first_cut && line_pixels == 12'd0)
    `INVARIANT(1, first_line_over, lines >= 3'd2, first_done)
    `INVARIANT(1, odd_only_cut, (!in_line[1] || line_start[1]) && !in_line[2] && lines != 3'd0 && !line_cut,
               !line_pixels[0] && line_pixels >= 12'd32)
    `INVARIANT(1, odd_previous_cut, lines >= 3'd2 && !(lines == 3'd2 && first_cut),
               !previous_pixels[0] && previous_pixels >= 12'd32)

    // write side
    `INVARIANT(3, write_line_ghost, ghost_line[3] != 3'd7, u_design.write_line == ghost_line[3][1:0])
    `INVARIANT(3, write_flags_ghost, 1'b1,
               u_design.write_done == !in_line[3] && u_design.write_in_line == in_line[2]
               && u_design.write_enable == active[2] && u_design.write_start == line_start[2])
    `INVARIANT(3, write_count_start, line_start[2], u_design.write_count == previous_pixels)
    `INVARIANT(3, write_count_ghost, !line_start[2],
               u_design.write_count + 12'(active[2]) == line_pixels && u_design.write_previous == previous_pixels)
    `INVARIANT(3, odd_count_cut, u_design.write_done && u_design.write_count[0],
               ghost_line[3] == 3'd1 && first_cut && first_done && u_design.write_count == first_width)
    `INVARIANT(3, odd_previous_write, u_design.write_previous[0] && !line_start[2],
               ghost_line[3] == 3'd2 && first_cut && first_done && u_design.write_previous == first_width)

    `INVARIANT(3, write_line_wrap, 1'b1, u_design.write_line == ghost_wrap[3])

    // load and read taps
    logic [2:0] load_line;

    assign load_line = ghost_line[LOAD_STAGE+1];

    `INVARIANT(3, line_number_ghost, load_line != 3'd7, u_design.line_number == load_line[1:0])
    `INVARIANT(3, line_number_wrap, 1'b1, u_design.line_number == ghost_wrap[LOAD_STAGE+1])
    `INVARIANT(3, tap_flags_ghost, 1'b1,
               load_line <= ghost_line[3] && u_design.load_in_line_q == in_line[LOAD_STAGE+1]
               && u_design.read_in_line_q == in_line[READ_STAGE+1]
               && u_design.active_stage == active[READ_STAGE+7:READ_STAGE+1])

    // Layer 2: read side of the design

    logic signed [13:0] newest;
    logic               zero_line;
    logic               cut_context;

    // position of the window's newest entry, once the fetches in flight have arrived
    assign newest = 14'(u_design.right_position) - 14'(u_design.fetch) - 14'(u_design.shift_stage[1])
                  - 14'(u_design.shift_stage[2]) - 14'(u_design.shift_stage[3]);
    assign zero_line = load_line == 3'd1 || load_line == 3'd2 && first_cut;
    assign cut_context = load_line == 3'd1 && first_cut && first_done;

    // a line read with translation 0 and step 65536: the first, and the second after a cut one
    function automatic logic zero_stage(input int s);
        return ghost_line[s] == 3'd1 || ghost_line[s] == 3'd2 && first_cut;
    endfunction

    function automatic logic zero_at(input int s);
        return in_line[s] && (ghost_line[s] == 3'd1 || ghost_line[s] == 3'd2 && first_cut);
    endfunction

    // translation 0 and step 65536 for the first two lines
    `INVARIANT(4, reset_settings, load_line <= 3'd1 || load_line == 3'd2 && first_cut,
               u_design.start_position == 11'd0 && u_design.start_phase == 4'd0
               && u_design.step == 17'd65536 && u_design.fraction == 16'd0)

    // first position and length of the last preload, as the design chose them
    logic signed [12:0] preload_base;
    logic [3:0]         preload_size;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preload_base <= -13'sd4;
            preload_size <= 4'd9;
        end else if (u_design.preload_first) begin
            preload_base <= u_design.preload_position;
            preload_size <= u_design.preload_length;
        end
    end

    // ten positions from -4 on a line read with translation 0
    `INVARIANT(4, zero_preload, load_line <= 3'd1 || load_line == 3'd2 && first_cut,
               preload_base == -13'sd4 && preload_size == 4'd9)

    // Preload from every line start on the load tap. One that starts past the end of a line
    // takes up to 12 fetches, so its last fetch comes with the line start at LOAD_STAGE + 13.
    `INVARIANT(4, preload_first_ghost, 1'b1,
               u_design.preload_first == line_start[LOAD_STAGE+1] && u_design.preload_count <= preload_size
               && preload_size <= 4'd11)
    `INVARIANT(4, fetch_ghost, u_design.fetch,
               line_start[LOAD_STAGE+13:LOAD_STAGE+2] != '0 || active[READ_STAGE+1])

    // the resampler's own hazard check: a fetch reads the write side's line or the one before
    `INVARIANT(4, write_side_ahead, u_design.fetch, u_design.same_line || u_design.previous_line)

    for (genvar j = 1; j <= 3; j++) begin : fetch_stage
        `INVARIANT(4, shift_ghost, u_design.shift_stage[j],
                   line_start[LOAD_STAGE+13+j:LOAD_STAGE+2+j] != '0 || active[READ_STAGE+1+j])
    end

    for (genvar c = 1; c <= 11; c++) begin : preload_count
        `INVARIANT(4, preload_count_ghost, u_design.preload_count == 4'(c),
                   line_start[LOAD_STAGE + 2 + int'(preload_size) - c])
    end

    for (genvar d = 2; d <= 15; d++) begin : preload
        logic [3:0] loaded;

        assign loaded = 4'(d - 2) < preload_size ? 4'(d - 2) : preload_size;

        `INVARIANT(4, preload_runs, line_start[LOAD_STAGE+d],
                   !u_design.preload_first
                   && u_design.preload_count == preload_size - loaded
                   && u_design.right_position == preload_base + 13'(loaded)
                   && u_design.fetch == (4'(d - 2) <= preload_size))

        for (genvar j = 1; j <= 3 && j <= d - 2; j++) begin : shift
            `INVARIANT(4, preload_shifts, line_start[LOAD_STAGE+d],
                       u_design.shift_stage[j] == (4'(d - 2 - j) <= preload_size))
        end
    end

    // the preload reads the first two positions of a line from the buffer
    for (genvar d = 2; d <= 3; d++) begin : preload_read
        `INVARIANT(4, preload_present, line_start[LOAD_STAGE+d] && zero_stage(LOAD_STAGE+d),
                   u_design.present || cut_context && (first_width == 12'd0 || d == 3 && u_design.edge_first))

        for (genvar j = 1; j <= 3; j++) begin : later
            `INVARIANT(4, preload_read_kept, line_start[LOAD_STAGE+d+j] && zero_stage(LOAD_STAGE+d+j),
                       !u_design.copy_stage[j] || cut_context && (first_width == 12'd0 || d == 3 && u_design.first_stage[j]))
        end
    end

    // reading the first two lines: one new position for every output pixel
    `INVARIANT(4, no_line_read, load_line == 3'd0,
               u_design.right_position == 13'sd0 && !u_design.fetch && u_design.shift_stage == 3'd0)
    `INVARIANT(4, positions_bounded, zero_line,
               u_design.right_position <= 13'sd1925 && u_design.right_position >= -13'sd4)
    `INVARIANT(4, positions_right, zero_line && line_start[LOAD_STAGE+15:LOAD_STAGE+1] == '0, newest >= 14'sd5)
    `INVARIANT(4, read_position, zero_at(READ_STAGE),
               u_design.preload_count == 4'd0 && !u_design.preload_first
               && u_design.right_position == 13'(ghost_count[READ_STAGE]) + 13'sd5
               && u_design.pixel_odd == ghost_count[READ_STAGE][0]
               && u_design.fetch == active[READ_STAGE+1])

    // the position that the read tap had j clocks ago, for the window that the filter takes
    function automatic logic signed [13:0] position_before(input int j);
        logic signed [13:0] position;
        position = 14'(u_design.right_position);
        if (j >= 1) begin
            position -= 14'(u_design.fetch);
        end
        for (int i = 1; i < j; i++) begin
            position -= 14'(u_design.shift_stage[i]);
        end
        return position;
    endfunction

    for (genvar j = 1; j <= 4; j++) begin : read_pipe
        `INVARIANT(4, position_pipe, zero_at(READ_STAGE + j), position_before(j) == 14'(ghost_count[READ_STAGE+j]) + 14'sd5)
    end

    for (genvar j = 1; j <= 4; j++) begin : chroma_type
        `INVARIANT(4, chroma_type_kept, zero_at(READ_STAGE + j), !u_design.odd_stage[j])
    end

    for (genvar j = 0; j < 3; j++) begin : phase_pipe
        `INVARIANT(4, phase_zero, (ghost_line[LOAD_STAGE+2+j] <= 3'd1 || ghost_line[LOAD_STAGE+2+j] == 3'd2 && first_cut)
                   && since_release > 12'(j),
                   u_design.phase_stage[j] == 5'd0)
    end

    // The arms for odd widths run only on the cut line, the second one on position W + 1
    // and the first one inside -3 .. W.
    function automatic logic signed [13:0] fetched(input int j);
        logic signed [13:0] position;
        position = newest + 14'sd1;
        for (int i = j + 1; i <= 3; i++) begin
            position += 14'(u_design.shift_stage[i]);
        end
        return position;
    endfunction

    `INVARIANT(4, second_arm_fetch, u_design.fetch && !u_design.present && u_design.edge_second,
               cut_context && u_design.right_position == 13'(first_width) + 13'sd1)
    `INVARIANT(4, first_arm_fetch, u_design.fetch && !u_design.present && u_design.edge_first,
               cut_context && u_design.right_position >= -13'sd3 && u_design.right_position <= $signed(13'(first_width)))

    for (genvar j = 1; j <= 3; j++) begin : copy_arm
        `INVARIANT(4, second_arm,
                   u_design.shift_stage[j] && u_design.copy_stage[j] && u_design.second_stage[j]
                   && !u_design.first_stage[j],
                   cut_context && fetched(j) == 14'(first_width) + 14'sd1)
        `INVARIANT(4, first_arm, u_design.shift_stage[j] && u_design.copy_stage[j] && u_design.first_stage[j],
                   cut_context && fetched(j) >= -14'sd3 && fetched(j) <= $signed(14'(first_width)))
    end

    // Layer 3: the two copies

    // the same state at power-up
    logic same_start;

    always_comb begin
        same_start = u_design.write_data == u_mutant.write_data
                     && u_design.read_address == u_mutant.read_address
                     && u_design.read_word == u_mutant.read_word
                     && u_design.phase_stage[0] == u_mutant.phase_stage[0]
                     && u_design.phase_stage[1] == u_mutant.phase_stage[1]
                     && u_design.phase_stage[2] == u_mutant.phase_stage[2]
                     && u_design.odd_stage == u_mutant.odd_stage;
        for (int i = 0; i < WINDOW; i++) begin
            same_start &= u_design.window_y[i] == u_mutant.window_y[i]
                          && u_design.window_c[i] == u_mutant.window_c[i];
        end
        if (first && (LAYER == 0 || LAYER >= 5)) begin
            same_power_up : assume (same_start);
        end
    end

    // every register outside the chroma window agrees
    `INVARIANT(5, equal_write, 1'b1,
               u_design.write_in_line == u_mutant.write_in_line && u_design.write_start == u_mutant.write_start
               && u_design.write_enable == u_mutant.write_enable && u_design.write_address == u_mutant.write_address
               && u_design.write_data == u_mutant.write_data && u_design.write_line == u_mutant.write_line
               && u_design.write_count == u_mutant.write_count && u_design.write_previous == u_mutant.write_previous
               && u_design.write_done == u_mutant.write_done)
    `INVARIANT(5, equal_load, 1'b1,
               u_design.load_in_line_q == u_mutant.load_in_line_q && u_design.load_address == u_mutant.load_address
               && u_design.field_pending == u_mutant.field_pending && u_design.line_base == u_mutant.line_base
               && u_design.line_number == u_mutant.line_number && u_design.start_position == u_mutant.start_position
               && u_design.start_phase == u_mutant.start_phase && u_design.step == u_mutant.step)
    `INVARIANT(5, equal_read, 1'b1,
               u_design.read_in_line_q == u_mutant.read_in_line_q && u_design.pixel_odd_q == u_mutant.pixel_odd_q
               && u_design.preload_first == u_mutant.preload_first && u_design.preload_count == u_mutant.preload_count
               && u_design.fraction == u_mutant.fraction && u_design.right_position == u_mutant.right_position
               && u_design.fetch == u_mutant.fetch)
    `INVARIANT(5, equal_fetch, 1'b1,
               u_design.read_enable == u_mutant.read_enable && u_design.underrun == u_mutant.underrun
               && u_design.shift_stage == u_mutant.shift_stage && u_design.copy_stage == u_mutant.copy_stage
               && u_design.left_odd_stage == u_mutant.left_odd_stage && u_design.first_stage == u_mutant.first_stage
               && u_design.second_stage == u_mutant.second_stage && u_design.read_address == u_mutant.read_address
               && u_design.read_word == u_mutant.read_word)
    `INVARIANT(5, equal_stages, 1'b1,
               u_design.phase_stage[0] == u_mutant.phase_stage[0] && u_design.phase_stage[1] == u_mutant.phase_stage[1]
               && u_design.phase_stage[2] == u_mutant.phase_stage[2] && u_design.odd_stage == u_mutant.odd_stage
               && u_design.active_stage == u_mutant.active_stage)

    for (genvar i = 0; i < WINDOW; i++) begin : window_entry
        logic signed [13:0] position;

        assign position = newest - 14'(WINDOW - 1 - i);

        `INVARIANT(5, equal_luma_entry, 1'b1, u_design.window_y[i] == u_mutant.window_y[i])

        // A chroma entry differs only where no output pixel of the line takes it: left of the
        // line's preload, or past W + 1 on the cut line.
        `INVARIANT(5, difference_unused, u_design.window_c[i] != u_mutant.window_c[i],
                   load_line == 3'd0 || u_design.preload_first && zero_line
                   || zero_line && position <= -14'sd5
                   || cut_context && (first_width == 12'd0 || position >= $signed(14'(first_width)) + 14'sd1))
    end

    // The filters see the same phase, activity and luma pixels, and the same chroma pixel on
    // every tap of nonzero coefficient whose output is shown.
    logic [4:0] chroma_phase;

    always_ff @(posedge clk) begin
        chroma_phase <= {u_design.odd_stage[3], u_design.phase_stage[2][4:1]};
    end

    `INVARIANT(5, same_underrun, 1'b1, design_underrun == mutant_underrun)
    `INVARIANT(5, same_luma_pixels, 1'b1, u_design.luma_pixels == u_mutant.luma_pixels)

    for (genvar tap = 0; tap < 4; tap++) begin : chroma_input
        logic signed [9:0] coefficient;

        assign coefficient = CHROMA_4[(int'(chroma_phase) * 4 + tap) * 10 +: 10];

        `INVARIANT(5, same_chroma_pixel, u_design.active_stage[4] && coefficient != 10'sd0,
                   u_design.chroma_pixels[tap*10 +: 10] == u_mutant.chroma_pixels[tap*10 +: 10])
    end

    // Layer 0: a bounded run from reset on the outputs alone, which reaches the changed arm
    if (LAYER == 0) begin : bounded
        always_comb begin
            write_side_ahead : assert (!u_design.fetch || u_design.same_line || u_design.previous_line);
            same_underrun : assert (design_underrun == mutant_underrun);
            same_luma_pixels : assert (u_design.luma_pixels == u_mutant.luma_pixels);
`ifdef REACH
            // fails once the changed arm runs where the two copies' choices differ
            arm_not_run : assert (!(u_design.shift_stage[3] && u_design.copy_stage[3]
                                    && u_design.second_stage[3] && !u_design.first_stage[3]
                                    && u_design.window_c[WINDOW-1] != u_design.window_c[WINDOW-3]));
`endif
        end

        for (genvar tap = 0; tap < 4; tap++) begin : chroma_tap
            always_comb begin
                if (u_design.active_stage[4] && chroma_input[tap].coefficient != 10'sd0) begin
                    same_chroma_pixel : assert (u_design.chroma_pixels[tap*10 +: 10]
                                                == u_mutant.chroma_pixels[tap*10 +: 10]);
                end
            end
        end
    end

endmodule
