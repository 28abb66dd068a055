// Unit bench of the statistics and loop units against the reference model's field sequence.
`timescale 1ns / 1ps

module loop_tb;

    localparam int SETTINGS = 11;
    localparam int WORDS = 192;
    localparam int RESULTS = 13;
    localparam int LOOP_LIMIT = 600;
    localparam int CLEAR_LIMIT = 1024;

    logic clk = 1'b0;
    // Reset is low from time 0, so the first reset has no falling edge.
    logic rst_n = 1'b0;

    always #6.1218 clk = ~clk;

    // unit inputs
    logic        bin_valid = 1'b0;
    logic [1:0]  bin_region = 2'd0;
    logic [5:0]  bin_index = 6'd0;
    logic        field_boundary = 1'b0;
    logic        field_good = 1'b0;
    logic        field_parity = 1'b0;
    logic        field_started = 1'b0;
    logic [10:0] line_width = 11'd0;
    logic [15:0] setting [SETTINGS];

    // unit outputs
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
        .line_width             (line_width),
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
    int longest_loop = 0;
    int longest_clear = 0;
    int clamps = 0;
    int late_winner = 0;

    // The resampler values move only when the loop finishes, or when field_parity rises, which
    // withdraws a jump taken after two fields with f = 0.
    logic signed [15:0] held_translation;
    logic [16:0]        held_step;
    logic               done_before = 1'b0;
    logic               was_reset = 1'b0;
    logic               parity_before = 1'b0;
    logic               parity_rose = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            was_reset <= 1'b1;
        end
        if (rst_n && was_reset && !done_before && !parity_rose) begin
            if ((next_translation !== held_translation) || (next_step !== held_step)) begin
                $display("ERROR: translation or step changed outside a loop finish");
                errors++;
            end
        end
        held_translation <= next_translation;
        held_step <= next_step;
        done_before <= loop_done;
        parity_rose <= field_parity && !parity_before;
        parity_before <= field_parity;
    end

    // Clock gates: each must be closed while its registers have nothing to
    // load, which no output shows. The counts give the share of open clocks.
    longint clocks = 0;
    longint loop_open = 0;
    longint divide_open = 0;
    longint increment_open = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            clocks++;
            loop_open += longint'(u_loop.u_loop_gate.enable);
            divide_open += longint'(u_loop.u_divider.u_divide_gate.enable);
            increment_open += longint'(u_statistics.u_increment_gate.enable);
            if (u_loop.u_loop_gate.enable && (u_loop.state == u_loop.IDLE) && !field_boundary) begin
                $display("ERROR: loop clock gate open while the loop is idle");
                errors++;
            end
            if (u_loop.u_divider.u_divide_gate.enable && !u_loop.u_divider.busy && !u_loop.u_divider.start) begin
                $display("ERROR: divider clock gate open while the divider is idle");
                errors++;
            end
            if (u_statistics.u_increment_gate.enable && !bin_valid && !u_statistics.accept_valid
                && !u_statistics.fetch_valid && !u_statistics.add_valid) begin
                $display("ERROR: increment clock gate open with no winner in the pipeline");
                errors++;
            end
        end
    end

    task automatic check(input string name, input int got, input int expected);
        if (got != expected) begin
            $display("ERROR: field %0d: %s is %0d, model %0d", fields, name, got, expected);
            errors++;
        end
    endtask

    task automatic drive_winners(input int counts [WORDS]);
        int order [$];
        for (int address = 0; address < WORDS; address++) begin
            for (int count = 0; count < counts[address]; count++) begin
                order.push_back(address);
            end
        end
        order.shuffle();
        // pull a second copy of a word next to the first now and then, so
        // that the forwarding of the last two writes is exercised
        for (int index = 0; index + 2 < order.size(); index += 37) begin
            for (int other = index + 2; other < order.size(); other++) begin
                if (order[other] == order[index]) begin
                    order[other] = order[index + 1 + (index % 2)];
                    order[index + 1 + (index % 2)] = order[index];
                    break;
                end
            end
        end
        foreach (order[index]) begin
            @(negedge clk);
            bin_valid = 1'b1;
            bin_region = 2'(order[index] / 64);
            bin_index = 6'(order[index] % 64);
            repeat ($urandom_range(0, 2)) begin
                @(negedge clk);
                bin_valid = 1'b0;
            end
        end
        @(negedge clk);
        bin_valid = 1'b0;
    endtask

    // back-to-back increments without gaps
    task automatic drive_burst(input int counts [WORDS]);
        foreach (counts[address]) begin
            for (int count = 0; count < counts[address]; count++) begin
                @(negedge clk);
                bin_valid = 1'b1;
                bin_region = 2'(address / 64);
                bin_index = 6'(address % 64);
            end
        end
        @(negedge clk);
        bin_valid = 1'b0;
    endtask

    initial begin
        string path;
        int    file;
        int    kind;
        int    good;
        int    started;
        int    parity;
        int    width;
        int    values [SETTINGS];
        int    counts [WORDS];
        int    counts_used [WORDS];
        int    expected [RESULTS];
        int    loaded;
        int    cycles;
        bit    burst;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors= file given");
        end
        void'($value$plusargs("late_winner=%d", late_winner));
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        foreach (setting[index]) begin
            setting[index] = 16'd0;
        end

        while (!$feof(file)) begin
            loaded = $fscanf(file, "%d %d %d %d %d", kind, good, started, parity, width);
            if (loaded != 5) begin
                break;
            end
            foreach (values[index]) begin
                void'($fscanf(file, "%d", values[index]));
            end
            foreach (counts[index]) begin
                void'($fscanf(file, "%d", counts[index]));
            end
            foreach (expected[index]) begin
                void'($fscanf(file, "%d", expected[index]));
            end

            if (kind == 1) begin
                // reset: the settings return to the record's values at once
                @(negedge clk);
                rst_n = 1'b0;
                foreach (values[index]) begin
                    setting[index] = 16'(values[index]);
                end
                repeat (3) @(negedge clk);
                rst_n = 1'b1;
                repeat (300) @(negedge clk);
                continue;
            end

            // fill the bank, then the boundary
            burst = (fields % 5 == 3);
            counts_used = counts;
            if (burst) begin
                drive_burst(counts_used);
            end else begin
                drive_winners(counts_used);
            end
            repeat (8) @(negedge clk);
            line_width = 11'(width);
            field_good = good[0];
            field_parity = parity[0];
            field_started = started[0];
            field_boundary = 1'b1;
            if (late_winner != 0) begin
                bin_valid = 1'b1;
            end
            @(negedge clk);
            field_boundary = 1'b0;
            bin_valid = 1'b0;
            foreach (values[index]) begin
                setting[index] = 16'(values[index]);
            end

            // loop
            cycles = 1;
            while (!loop_done) begin
                @(negedge clk);
                cycles++;
                if (cycles > 2 * LOOP_LIMIT) begin
                    $fatal(1, "field %0d: the loop did not finish", fields);
                end
            end
            if (cycles > LOOP_LIMIT) begin
                $display("ERROR: field %0d: loop took %0d clocks", fields, cycles);
                errors++;
            end
            if (cycles > longest_loop) begin
                longest_loop = cycles;
            end
            check("clamp_event", int'(clamp_event), expected[11]);
            check("keep_new", int'(loop_keep_new), expected[12]);
            clamps += int'(clamp_event);
            @(negedge clk);
            check("clamp_event after", int'(clamp_event), 0);
            check("translation", int'(stat_translation), expected[0]);
            check("next_translation", int'($unsigned(next_translation)), expected[0]);
            check("step", int'(next_step), expected[1]);
            check("zoom", int'(stat_zoom), 65536 - expected[1]);
            check("winners", int'(stat_winners), expected[2]);
            check("near", int'(stat_near_field), expected[3]);
            check("far", int'(stat_far_field), expected[4]);
            check("near_left", int'(stat_near_left), expected[5]);
            check("near_right", int'(stat_near_right), expected[6]);
            check("fields", int'(stat_field_count), expected[7]);
            check("cuts", int'(stat_cut_count), expected[8]);
            check("target", int'(stat_target), expected[9]);
            check("flags", int'(stat_flags), expected[10]);

            // the next fill bank must be clear well inside vertical blanking
            cycles++;
            while (u_statistics.state != u_statistics.FILL) begin
                @(negedge clk);
                cycles++;
            end
            if (cycles > CLEAR_LIMIT) begin
                $display("ERROR: field %0d: clearing ended %0d clocks after the boundary", fields, cycles);
                errors++;
            end
            if (cycles > longest_clear) begin
                longest_clear = cycles;
            end
            repeat (20) @(negedge clk);
            fields++;
        end
        $fclose(file);

        $display("FIGURE loop_fields %0d", fields);
        $display("FIGURE loop_clocks_max %0d", longest_loop);
        $display("FIGURE clear_clocks_max %0d", longest_clear);
        $display("FIGURE clamp_events %0d", clamps);
        $display("FIGURE loop_gate_open %0d of %0d clocks", loop_open, clocks);
        $display("FIGURE divide_gate_open %0d of %0d clocks", divide_open, clocks);
        $display("FIGURE increment_gate_open %0d of %0d clocks", increment_open, clocks);
        if (fields == 0) begin
            $fatal(1, "no fields were run");
        end
        if (errors != 0) begin
            $fatal(1, "%0d mismatches", errors);
        end
        $display("PASS loop_tb");
        $finish;
    end

endmodule
