// Loop unit with the statistics unit: TARGET over invalid fields, and the translation and step of a withdrawn jump.
`timescale 1ns / 1ps

module loop_status_tb;

    localparam int SETTINGS = 11;
    localparam int WIDTH = 1920;
    localparam int LOOP_LIMIT = 1200;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #6.1218 clk = ~clk;

    logic        bin_valid = 1'b0;
    logic [1:0]  bin_region = 2'd0;
    logic [5:0]  bin_index = 6'd0;
    logic        field_boundary = 1'b0;
    logic        field_good = 1'b0;
    logic        field_parity = 1'b0;
    logic        field_started = 1'b0;
    logic [15:0] setting [SETTINGS];

    logic               loop_rd_en;
    logic [7:0]         loop_rd_addr;
    logic [31:0]        loop_rd_new;
    logic [31:0]        loop_rd_reference;
    logic               loop_done;
    logic               loop_keep_new;
    logic signed [15:0] next_translation;
    logic [16:0]        next_step;
    logic [15:0]        stat_translation;
    logic [15:0]        stat_zoom;
    logic [15:0]        stat_winners;
    logic [15:0]        stat_near_field;
    logic [15:0]        stat_far_field;
    logic [15:0]        stat_near_left;
    logic [15:0]        stat_near_right;
    logic [15:0]        stat_field_count;
    logic [15:0]        stat_cut_count;
    logic [15:0]        stat_target;
    logic [7:0]         stat_flags;
    logic               clamp_event;

    // reset values of the settings, in the loop unit's port order
    initial begin
        setting[0] = 16'h0001;
        setting[1] = 16'h0000;
        setting[2] = 16'hFFE8;
        setting[3] = 16'd2;
        setting[4] = 16'd8;
        setting[5] = 16'd5;
        setting[6] = 16'd250;
        setting[7] = 16'hFFD8;
        setting[8] = 16'd60;
        setting[9] = 16'd0;
        setting[10] = 16'd96;
    end

    statistics u_statistics (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .bin_valid         (bin_valid),
        .bin_region        (bin_region),
        .bin_index         (bin_index),
        .field_boundary    (field_boundary),
        .loop_rd_en        (loop_rd_en),
        .loop_rd_addr      (loop_rd_addr),
        .loop_rd_new       (loop_rd_new),
        .loop_rd_reference (loop_rd_reference),
        .loop_done         (loop_done),
        .loop_keep_new     (loop_keep_new)
    );

    loop_unit u_loop (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (1'b0),
        .field_boundary         (field_boundary),
        .field_good             (field_good),
        .field_parity           (field_parity),
        .field_started          (field_started),
        .line_width             (11'(WIDTH)),
        .set_control            (setting[0]),
        .set_manual_translation (setting[1]),
        .set_search_min         (setting[2]),
        .set_strip_blocks       (setting[3]),
        .set_min_count          (setting[4]),
        .set_near_pct           (setting[5]),
        .set_far_pct            (setting[6]),
        .set_budget_near        (setting[7]),
        .set_budget_far         (setting[8]),
        .set_edge_near          (setting[9]),
        .set_cut_threshold      (setting[10]),
        .loop_rd_en             (loop_rd_en),
        .loop_rd_addr           (loop_rd_addr),
        .loop_rd_new            (loop_rd_new),
        .loop_rd_reference      (loop_rd_reference),
        .loop_done              (loop_done),
        .loop_keep_new          (loop_keep_new),
        .next_translation       (next_translation),
        .next_step              (next_step),
        .stat_translation       (stat_translation),
        .stat_zoom              (stat_zoom),
        .stat_winners           (stat_winners),
        .stat_near_field        (stat_near_field),
        .stat_far_field         (stat_far_field),
        .stat_near_left         (stat_near_left),
        .stat_near_right        (stat_near_right),
        .stat_field_count       (stat_field_count),
        .stat_cut_count         (stat_cut_count),
        .stat_target            (stat_target),
        .stat_flags             (stat_flags),
        .clamp_event            (clamp_event)
    );

    int errors = 0;
    int fields = 0;

    task automatic check(input string name, input int got, input int expected);
        if (got != expected) begin
            $display("ERROR: field %0d: %s is %0d, expected %0d", fields, name, got, expected);
            errors++;
        end
    endtask

    // The step and the zoom are loaded together, so s = 65536 - ZOOM must hold on every clock.
    always @(negedge clk) begin
        if (rst_n && int'(next_step) != 65536 - int'(stat_zoom)) begin
            if (errors < 10) begin
                $display("ERROR: %0t: step %0d with zoom %0d", $time, next_step, stat_zoom);
            end
            errors++;
        end
    end

    function automatic int step_of(input int translation);
        int magnitude;
        magnitude = translation < 0 ? -translation : translation;
        return 65536 - (4096 * magnitude) / WIDTH;
    endfunction

    // One field whose winners all lie in one bin, 40 in each strip and 120 in the center,
    // then its boundary and the loop.
    task automatic run_field(input int bin, input bit good, input bit started, input bit parity);
        for (int region = 0; region < 3; region++) begin
            for (int count = 0; count < (region == 1 ? 120 : 40); count++) begin
                @(negedge clk);
                bin_valid = 1'b1;
                bin_region = 2'(region);
                bin_index = 6'(bin);
                @(negedge clk);
                bin_valid = 1'b0;
            end
        end
        repeat (8) @(negedge clk);
        field_good = good;
        field_started = started;
        field_parity = parity;
        field_boundary = 1'b1;
        @(negedge clk);
        field_boundary = 1'b0;
        for (int cycles = 0; !loop_done; cycles++) begin
            if (cycles > LOOP_LIMIT) begin
                $fatal(1, "field %0d: the loop did not finish", fields);
            end
            @(negedge clk);
        end
        @(negedge clk);
        while (u_statistics.state != u_statistics.FILL) begin
            @(negedge clk);
        end
        fields++;
    endtask

    // With the search start at -24 a bin's disparity is 3 bin - 95. Bin 60 (85) gives
    // hi = 60 - 85 = -25 below lo = -85, so t = 16 * -25 = -400 and s = 65536 - 853.
    // Bin 10 (-65) gives lo = 0 + 65 above 0, so t = 16 * 65 = 1040 and s = 65536 - 2218.
    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        while (u_statistics.state != u_statistics.FILL) begin
            @(negedge clk);
        end

        // a partial field after reset: nothing computed, TARGET keeps its reset value
        run_field(60, 1'b0, 1'b0, 1'b0);
        check("TARGET after a field that was not good", int'(stat_target), 0);
        check("translation", int'(next_translation), 0);

        // first valid field: a cut, taken at once because no earlier f is known
        run_field(60, 1'b1, 1'b1, 1'b0);
        check("translation", int'(next_translation), -400);
        check("step", int'(next_step), step_of(-400));
        check("TARGET", int'(stat_target), 16'hFE70);

        // not valid in auto mode: t and TARGET hold
        run_field(60, 1'b0, 1'b1, 1'b0);
        check("TARGET after a field that was not good", int'(stat_target), 16'hFE70);
        check("translation", int'(next_translation), -400);

        // a cut after two fields with f = 0 is taken provisionally
        run_field(10, 1'b1, 1'b1, 1'b0);
        check("translation", int'(next_translation), 1040);
        check("step", int'(next_step), step_of(1040));
        check("cuts", int'(stat_cut_count), 2);

        // the next field starts with f = 1: the jump is withdrawn to the held translation
        repeat (300) @(negedge clk);
        field_parity = 1'b1;
        repeat (3) @(negedge clk);
        check("withdrawn translation", int'(next_translation), -400);
        check("withdrawn step", int'(next_step), step_of(-400));
        check("withdrawn zoom", int'(stat_zoom), 65536 - step_of(-400));
        check("jump deferred", int'(stat_flags[3]), 1);
        check("cuts after the withdrawal", int'(stat_cut_count), 1);

        // that field's boundary takes the pending jump
        run_field(10, 1'b1, 1'b1, 1'b1);
        check("translation", int'(next_translation), 1040);
        check("step", int'(next_step), step_of(1040));
        check("jump deferred", int'(stat_flags[3]), 0);
        check("cuts", int'(stat_cut_count), 2);

        // an invalid field in auto mode after a valid one holds TARGET again
        run_field(10, 1'b0, 1'b1, 1'b0);
        check("TARGET after a field that was not good", int'(stat_target), 1040);

        if (errors != 0) begin
            $display("FAIL loop_status_tb: %0d errors", errors);
            $fatal(1);
        end
        $display("loop_status_tb: %0d fields", fields);
        $display("PASS loop_status_tb");
        $finish;
    end

endmodule
