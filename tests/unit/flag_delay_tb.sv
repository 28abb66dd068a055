// Flag delay bench: lines with and without de gaps, random flags and resets in mid-traffic,
// against a plain 191-stage shift register. Every clock the taps and outputs must match it,
// and every gate must be open exactly when a shift would change its segment.
module flag_delay_tb;

    // The luma level stage moves both taps one stage earlier.
`ifdef LUMA_LEVEL_STAGE
    localparam int LOAD_STAGE = 167;
    localparam int READ_STAGE = 183;
`else
    localparam int LOAD_STAGE = 168;
    localparam int READ_STAGE = 184;
`endif
    localparam int OUT_STAGE = 192;
    localparam int SEGMENT = 16;
    localparam int SEGMENTS = (OUT_STAGE - 1 + SEGMENT - 1) / SEGMENT;
    localparam int CLOCKS = 200000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic in_de = 1'b0;
    logic in_h = 1'b1;
    logic in_v = 1'b1;
    logic in_f = 1'b0;
    logic load_de, load_h, load_v, load_f;
    logic read_de, read_h, read_v, read_f;
    logic out_de, out_h, out_v, out_f;

    flag_delay u_dut (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .in_de   (in_de),
        .in_h    (in_h),
        .in_v    (in_v),
        .in_f    (in_f),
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

    always #5 clk = !clk;

    // reference shift register, stage 1 being the input
    logic [OUT_STAGE:2] de_stage;
    logic [OUT_STAGE:2] h_stage;
    logic [OUT_STAGE:2] v_stage;
    logic [OUT_STAGE:2] f_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            de_stage <= '0;
            h_stage <= '1;
            v_stage <= '1;
            f_stage <= '0;
        end else begin
            de_stage <= {de_stage[OUT_STAGE-1:2], in_de};
            h_stage <= {h_stage[OUT_STAGE-1:2], in_h};
            v_stage <= {v_stage[OUT_STAGE-1:2], in_v};
            f_stage <= {f_stage[OUT_STAGE-1:2], in_f};
        end
    end

    // taps of the reference, de first
    logic [3:0] load_expected;
    logic [3:0] read_expected;
    logic [3:0] out_expected;

    assign load_expected = {de_stage[LOAD_STAGE], h_stage[LOAD_STAGE], v_stage[LOAD_STAGE], f_stage[LOAD_STAGE]};
    assign read_expected = {de_stage[READ_STAGE], h_stage[READ_STAGE], v_stage[READ_STAGE], f_stage[READ_STAGE]};
    assign out_expected = {de_stage[OUT_STAGE], h_stage[OUT_STAGE], v_stage[OUT_STAGE], f_stage[OUT_STAGE]};

    // gate enables and the segments that a shift would change
    logic [SEGMENTS-1:0] de_enable;
    logic [SEGMENTS-1:0] timing_enable;
    logic [SEGMENTS-1:0] de_changes;
    logic [SEGMENTS-1:0] timing_changes;

    function automatic logic changes(input logic [OUT_STAGE:1] chain, input int first, input int last);
        changes = 1'b0;
        for (int j = first; j <= last; j++) begin
            if (chain[j] != chain[j-1]) begin
                changes = 1'b1;
            end
        end
    endfunction

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : segments
        localparam int FIRST = 2 + segment * SEGMENT;
        localparam int LAST = FIRST + SEGMENT - 1 < OUT_STAGE ? FIRST + SEGMENT - 1 : OUT_STAGE;

        assign de_enable[segment] = u_dut.segment_open[segment][0];
        assign timing_enable[segment] = u_dut.segment_open[segment][1];
        assign de_changes[segment] = changes({de_stage, in_de}, FIRST, LAST);
        assign timing_changes[segment] = changes({h_stage, in_h}, FIRST, LAST)
                                      || changes({v_stage, in_v}, FIRST, LAST)
                                      || changes({f_stage, in_f}, FIRST, LAST);
    end

    // stimulus
    int    errors = 0;
    int    tap_errors = 0;
    int    enable_errors = 0;
    int    cycle = 0;
    int    line_clocks;
    int    active_clocks;
    int    position = 0;
    int    line = 0;
    int    gaps_sent = 0;
    int    gap_cycle = 11;
    int    gap_first = 10;
    bit    gaps;
    bit    noise;
    longint open_de = 0;
    longint open_timing = 0;
    longint checked = 0;

    // A line with gaps has a gap clock after pixel gap_first, gap_first + gap_cycle - 1 and so
    // on, the last pixel included (+gap_cycle=, +gap_first=).
    function automatic int gaps_after(int pixels);
        return pixels < gap_first ? 0 : (pixels - gap_first) / (gap_cycle - 1) + 1;
    endfunction

    task automatic next_raster();
        int pixels;
        int blanking;
        pixels = 32 + $urandom_range(0, 200);
        blanking = 64 + $urandom_range(0, 40);
        gaps = $urandom_range(0, 1);
        noise = $urandom_range(0, 7) == 0;
        active_clocks = gaps ? pixels + gaps_after(pixels) : pixels;
        line_clocks = active_clocks + blanking;
    endtask

    initial begin
        void'($value$plusargs("gap_cycle=%d", gap_cycle));
        if (!$value$plusargs("gap_first=%d", gap_first)) begin
            gap_first = gap_cycle - 1;
        end
        if (gap_cycle < 2 || gap_first < 1 || gap_first > gap_cycle - 1) begin
            $fatal(1, "flag_delay_tb: the first gap must come after 1 to %0d pixels", gap_cycle - 1);
        end
        $display("flag_delay_tb: one gap in %0d, the first after pixel %0d", gap_cycle, gap_first);
        next_raster();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        while (cycle < CLOCKS) begin
            @(negedge clk);
            cycle++;

            // next flags: a raster, some lines with gaps, some with random flags
            position++;
            if (position == line_clocks) begin
                position = 0;
                line++;
                if (line % 40 == 0) begin
                    next_raster();
                end
            end
            in_h = position >= active_clocks;
            in_v = line % 40 < 4;
            in_f = line % 80 >= 40;
            if (position == 0) begin
                gaps_sent = 0;
            end
            in_de = !in_h && !in_v;
            if (in_de && gaps && gaps_after(position - gaps_sent) > gaps_sent) begin
                in_de = 1'b0;
                gaps_sent++;
            end
            if (noise) begin
                {in_de, in_h, in_v, in_f} = 4'($urandom);
            end
            if ($urandom_range(0, 20000) == 0) begin
                rst_n = 1'b0;
            end else if (!rst_n && $urandom_range(0, 3) == 0) begin
                rst_n = 1'b1;
            end

            // checks on the state and flags of the next edge
            #1;
            if ({load_de, load_h, load_v, load_f} != load_expected
                || {read_de, read_h, read_v, read_f} != read_expected
                || {out_de, out_h, out_v, out_f} != out_expected) begin
                if (tap_errors < 5) begin
                    $display("ERROR: cycle %0d: taps %b %b %b, expected %b %b %b", cycle,
                             {load_de, load_h, load_v, load_f}, {read_de, read_h, read_v, read_f},
                             {out_de, out_h, out_v, out_f}, load_expected, read_expected, out_expected);
                end
                tap_errors++;
                errors++;
            end
            if (rst_n) begin
                if (de_enable != de_changes || timing_enable != timing_changes) begin
                    if (enable_errors < 5) begin
                        $display("ERROR: cycle %0d: enables de %b timing %b, expected %b %b", cycle,
                                 de_enable, timing_enable, de_changes, timing_changes);
                    end
                    enable_errors++;
                    errors++;
                end
                open_de += $countones(de_enable);
                open_timing += $countones(timing_enable);
                checked++;
            end
        end
        $display("gates open, of segment clocks: de %0.1f%%, timing %0.1f%%",
                 100.0 * open_de / (checked * SEGMENTS), 100.0 * open_timing / (checked * SEGMENTS));
        if (errors != 0) begin
            $display("FAIL flag_delay_tb: %0d clocks with wrong taps, %0d with wrong enables", tap_errors,
                     enable_errors);
            $fatal(1);
        end
        $display("PASS flag_delay_tb: %0d clocks", cycle);
        $finish;
    end

endmodule
