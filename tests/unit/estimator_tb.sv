// Estimator unit bench: drives the captured flags and luma of both eyes with
// the project's test pictures and compares every field's histogram with the
// reference model's, bin by bin.
`timescale 1ns / 1ps

module estimator_tb;

    localparam int REGIONS = 3;
    localparam int BINS = 64;
    localparam int WORDS = REGIONS * BINS;
    localparam int MAX_FIELDS = 16;
    localparam int BOUNDARY_DELAY = 256;

    logic        clk;
    logic        rst_n;
    logic [9:0]  cap_l_y;
    logic [9:0]  cap_r_y;
    logic        cap_de;
    logic        cap_h;
    logic        cap_v;
    logic [10:0] line_width;
    logic [15:0] set_search_min;
    logic [15:0] set_strip_blocks;
    logic [15:0] set_texture_min;
    logic [15:0] set_confidence_min;
    logic        bin_valid;
    logic [1:0]  bin_region;
    logic [5:0]  bin_index;

    estimator u_dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .cap_l_y            (cap_l_y),
        .cap_r_y            (cap_r_y),
        .cap_de             (cap_de),
        .cap_h              (cap_h),
        .cap_v              (cap_v),
        .line_width         (line_width),
        .set_search_min     (set_search_min),
        .set_strip_blocks   (set_strip_blocks),
        .set_texture_min    (set_texture_min),
        .set_confidence_min (set_confidence_min),
        .field_started      (1'b1),
        .bin_valid          (bin_valid),
        .bin_region         (bin_region),
        .bin_index          (bin_index)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // case
    int width;
    int height;
    int hblank;
    int vblank;
    int gaps;
    int gap_cycle;
    int gap_first;
    int field_count;
    int seed [MAX_FIELDS];
    int disparity [MAX_FIELDS][3];
    int flat [MAX_FIELDS];
    int search_min [MAX_FIELDS];
    int strip_blocks [MAX_FIELDS];
    int texture_min [MAX_FIELDS];
    int confidence_min [MAX_FIELDS];
    int checked [MAX_FIELDS];
    int expected [MAX_FIELDS][WORDS];
    int reset_field;
    int reset_line;
    int reset_clock;
    int reset_clocks;

    function automatic int unsigned mix(input int unsigned value);
        int unsigned v;
        v = value;
        v = v ^ (v >> 16);
        v = v * 32'h7FEB352D;
        v = v ^ (v >> 15);
        v = v * 32'h846CA68B;
        v = v ^ (v >> 16);
        return v;
    endfunction

    function automatic logic [9:0] luma(input int field, input int line, input int x);
        int unsigned code;
        if (flat[field] != 0) begin
            return 10'd512;
        end
        code = mix((32'(seed[field]) << 20) ^ (32'(line) << 11) ^ (32'(x) & 32'h7FF));
        return 10'(64 + ((code & 32'h3FF) * 7) / 8);
    endfunction

    function automatic int shift_of(input int field, input int x);
        if (3 * x < width) begin
            return disparity[field][0];
        end else if (3 * x < 2 * width) begin
            return disparity[field][1];
        end
        return disparity[field][2];
    endfunction

    task automatic read_case();
        string stimulus_path;
        string expect_path;
        int handle;
        int count;
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expect=%s", expect_path)) begin
            $fatal(1, "estimator_tb: +stimulus= and +expect= are required");
        end
        handle = $fopen(stimulus_path, "r");
        if (handle == 0) begin
            $fatal(1, "estimator_tb: cannot open %s", stimulus_path);
        end
        count = $fscanf(handle, "%d %d %d %d %d", width, height, hblank, vblank, gaps);
        count += $fscanf(handle, "%d", field_count);
        if (count != 6 || field_count < 1 || field_count > MAX_FIELDS) begin
            $fatal(1, "estimator_tb: bad raster in %s", stimulus_path);
        end
        for (int f = 0; f < field_count; f++) begin
            count = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %d", seed[f], disparity[f][0], disparity[f][1],
                disparity[f][2], flat[f], search_min[f], strip_blocks[f], texture_min[f], confidence_min[f],
                checked[f]);
            if (count != 10) begin
                $fatal(1, "estimator_tb: bad field %0d in %s", f, stimulus_path);
            end
        end
        count = $fscanf(handle, "%d %d %d %d", reset_field, reset_line, reset_clock, reset_clocks);
        if (count != 4) begin
            $fatal(1, "estimator_tb: bad reset line in %s", stimulus_path);
        end
        $fclose(handle);

        // A raster with gaps has one gap clock after pixel gap_first, gap_first + gap_cycle - 1
        // and so on, the last pixel included; one gap in 11 after pixel 10 unless the run asks.
        gap_cycle = 11;
        void'($value$plusargs("gap_cycle=%d", gap_cycle));
        if (!$value$plusargs("gap_first=%d", gap_first)) begin
            gap_first = gap_cycle - 1;
        end
        if (gap_cycle < 2 || gap_first < 1 || gap_first > gap_cycle - 1) begin
            $fatal(1, "estimator_tb: the first gap must come after 1 to %0d pixels", gap_cycle - 1);
        end

        handle = $fopen(expect_path, "r");
        if (handle == 0) begin
            $fatal(1, "estimator_tb: cannot open %s", expect_path);
        end
        for (int f = 0; f < field_count; f++) begin
            for (int w = 0; w < WORDS; w++) begin
                if ($fscanf(handle, "%d", expected[f][w]) != 1) begin
                    $fatal(1, "estimator_tb: short expect file %s", expect_path);
                end
            end
        end
        $fclose(handle);
    endtask

    // raster
    logic raster_de;
    logic raster_h;
    logic raster_v;
    logic in_reset;
    logic [9:0] raster_l_y;
    logic [9:0] raster_r_y;
    int   cycle;
    int   line_end_cycle;

    assign cap_de = in_reset ? 1'b0 : raster_de;
    assign cap_h = in_reset ? 1'b1 : raster_h;
    assign cap_v = in_reset ? 1'b1 : raster_v;
    assign cap_l_y = raster_l_y;
    assign cap_r_y = raster_r_y;
    assign line_width = 11'(width);

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic clock_out(input int field, input int line, input int clock_of_line);
        if (field == reset_field && line == reset_line && clock_of_line == reset_clock) begin
            in_reset = 1'b1;
            rst_n = 1'b0;
        end
        @(posedge clk);
        #1;
        if (in_reset && field == reset_field && line == reset_line && clock_of_line == reset_clock + reset_clocks) begin
            in_reset = 1'b0;
            rst_n = 1'b1;
        end
    endtask

    task automatic drive_line(input int field, input int line, input logic active_line, input int field_line);
        int clock_of_line;
        clock_of_line = 0;
        raster_h = 1'b0;
        raster_v = !active_line;
        for (int x = 0; x < width; x++) begin
            raster_de = active_line;
            raster_l_y = active_line ? luma(field, field_line, x) : 10'd64;
            raster_r_y = active_line ? luma(field, field_line, x - shift_of(field, x)) : 10'd64;
            clock_out(field, line, clock_of_line);
            clock_of_line++;
            if (gaps != 0 && x + 1 >= gap_first && (x + 1 - gap_first) % (gap_cycle - 1) == 0) begin
                raster_de = 1'b0;
                clock_out(field, line, clock_of_line);
                clock_of_line++;
            end
        end
        raster_de = 1'b0;
        raster_h = 1'b1;
        for (int c = 0; c < hblank; c++) begin
            clock_out(field, line, clock_of_line);
            if (active_line && c == 0) begin
                line_end_cycle = cycle;
            end
            clock_of_line++;
        end
    endtask

    // histogram of the field in progress
    int histogram [WORDS];
    int current_field;
    int boundary_countdown;
    int v_rise_cycle;
    int drain_from_v;
    int busy_fall_cycle;
    int drain_from_line;
    int worst_from_v;
    int worst_from_line;
    int failures;
    logic raster_v_previous = 1'b1;
    logic busy_previous;

    task automatic apply_settings(input int field);
        set_search_min = 16'(search_min[field]);
        set_strip_blocks = 16'(strip_blocks[field]);
        set_texture_min = 16'(texture_min[field]);
        set_confidence_min = 16'(confidence_min[field]);
    endtask

    task automatic close_field();
        int winners;
        int wrong;
        winners = 0;
        wrong = 0;
        drain_from_line = busy_fall_cycle - line_end_cycle;
        drain_from_v = busy_fall_cycle - v_rise_cycle;
        for (int w = 0; w < WORDS; w++) begin
            winners += histogram[w];
            if (checked[current_field] != 0 && histogram[w] != expected[current_field][w]) begin
                if (wrong < 8) begin
                    $display("estimator_tb: field %0d region %0d bin %0d: %0d winners, model %0d",
                        current_field, w / BINS, w % BINS, histogram[w], expected[current_field][w]);
                end
                wrong++;
            end
            histogram[w] = 0;
        end
        if (checked[current_field] != 0) begin
            $display("estimator_tb: field %0d: %0d winners, %0d bins differ, drain %0d clocks after the last line ended, %0d after v rose",
                current_field, winners, wrong, drain_from_line, drain_from_v);
            if (wrong != 0) begin
                failures++;
            end
            if (drain_from_line > worst_from_line) begin
                worst_from_line = drain_from_line;
            end
            if (drain_from_v > worst_from_v) begin
                worst_from_v = drain_from_v;
            end
        end else begin
            $display("estimator_tb: field %0d: %0d winners, not compared", current_field, winners);
        end
        current_field++;
        if (current_field < field_count) begin
            apply_settings(current_field);
        end
    endtask

    // per-block trace
    int trace;

    always @(posedge clk) begin
        if (trace != 0 && u_dut.u_winner.terms_valid) begin
            $display("estimator_tb: cycle %0d block %0d candidate %0d best %0d second %0d texture %0d",
                cycle, u_dut.u_winner.terms_block, u_dut.u_winner.terms_candidate,
                u_dut.u_winner.best, u_dut.u_winner.best + u_dut.u_winner.margin, u_dut.u_winner.terms_texture);
        end
    end

    // Checks of the checks: +late_drain holds the estimator busy past the
    // first boundary, which its drain assertion must report.
    initial begin
        if ($test$plusargs("late_drain")) begin
            @(posedge raster_v);
            force u_dut.busy = 1'b1;
            repeat (BOUNDARY_DELAY + 16) @(posedge clk);
            release u_dut.busy;
        end
    end

    // Clock gates: each opens only on a clock on which one of its registers
    // loads, which no output shows.
    longint clocks = 0;
    longint gate_open [string];

    function automatic void check_gate(input string name, input logic enable, input logic needed);
        if (!gate_open.exists(name)) begin
            gate_open[name] = 0;
        end
        gate_open[name] += longint'(enable === 1'b1);
        if (enable !== 1'b0 && needed !== 1'b1) begin
            $error("estimator_tb: %s clock gate open with nothing to load", name);
            failures++;
        end
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            clocks++;
            check_gate("winner pass", u_dut.u_winner.u_pass_gate.enable, u_dut.u_winner.sum_valid);
            check_gate("winner result", u_dut.u_winner.u_result_gate.enable,
                u_dut.u_winner.passes_done_q || u_dut.u_winner.terms_valid
                || u_dut.u_winner.offset_valid || u_dut.u_winner.disparity_valid);
            check_gate("matcher sequence", u_dut.u_matcher.u_sequence_gate.enable,
                u_dut.u_matcher.sequence_active || u_dut.u_matcher.read_valid || u_dut.u_matcher.add_valid);
            check_gate("decimator group", u_dut.u_decimator.u_group_gate.enable,
                u_dut.u_decimator.active && (u_dut.u_decimator.phase == 2'd3));
            check_gate("decimator even", u_dut.u_decimator.u_even_gate.enable,
                u_dut.u_decimator.capture_left || u_dut.u_decimator.capture_right);
            check_gate("decimator pixel", u_dut.u_decimator.u_pixel_gate.enable,
                u_dut.u_decimator.across_valid && u_dut.u_decimator.across_odd);
        end
    end

    // Bins and the drain are counted on the raster's own v, so that a reset,
    // which shows blanking on the flags, does not end a field.
    always @(posedge clk) begin
        raster_v_previous <= raster_v;
        busy_previous <= u_dut.busy;
        if (rst_n && $isunknown({bin_valid, bin_valid ? {bin_region, bin_index} : 8'd0})) begin
            $error("estimator_tb: unknown winner output");
            failures++;
        end
        if (bin_valid) begin
            histogram[64 * bin_region + bin_index]++;
            if (bin_region == 2'd3) begin
                $error("estimator_tb: region 3");
                failures++;
            end
        end
        if (raster_v && !raster_v_previous && current_field < field_count) begin
            v_rise_cycle = cycle;
            boundary_countdown = BOUNDARY_DELAY;
        end
        if (busy_previous && !u_dut.busy) begin
            busy_fall_cycle = cycle;
        end
        if (boundary_countdown > 0) begin
            boundary_countdown--;
            if (boundary_countdown == 0) begin
                if (u_dut.busy) begin
                    $error("estimator_tb: field %0d still in the estimator at its boundary", current_field);
                    failures++;
                end
                close_field();
            end
        end
    end

    initial begin
        read_case();
        trace = $test$plusargs("trace") ? 1 : 0;
        failures = 0;
        current_field = 0;
        boundary_countdown = 0;
        worst_from_line = 0;
        worst_from_v = -BOUNDARY_DELAY;
        line_end_cycle = 0;
        busy_fall_cycle = 0;
        for (int w = 0; w < WORDS; w++) begin
            histogram[w] = 0;
        end
        apply_settings(0);
        in_reset = 1'b0;
        raster_de = 1'b0;
        raster_h = 1'b1;
        raster_v = 1'b1;
        raster_l_y = 10'd64;
        raster_r_y = 10'd64;
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        #1;

        for (int f = 0; f < field_count; f++) begin
            for (int line = 0; line < vblank + height; line++) begin
                drive_line(f, line, line >= vblank, line - vblank);
            end
        end
        for (int line = 0; line < vblank; line++) begin
            drive_line(field_count, line, 1'b0, 0);
        end
        repeat (BOUNDARY_DELAY + 8) @(posedge clk);

        if (current_field != field_count) begin
            $display("estimator_tb: only %0d of %0d fields closed", current_field, field_count);
            failures++;
        end
        $display("estimator_tb: worst drain %0d clocks after the last active line ended, %0d after v rose",
            worst_from_line, worst_from_v);
        foreach (gate_open[name]) begin
            $display("estimator_tb: %s gate open %0d of %0d clocks", name, gate_open[name], clocks);
        end
        if (failures != 0) begin
            $fatal(1, "estimator_tb: FAIL, %0d faults", failures);
        end
        $display("estimator_tb: PASS");
        $finish;
    end

endmodule
