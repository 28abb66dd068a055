// Unit bench of the decimator: decimated pixels, one line end per odd line, and the drain.
`timescale 1ns/1ps
module decimator_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // pins and the capture register
    logic [9:0] vin_l_y = '0;
    logic [9:0] vin_r_y = '0;
    logic       vin_de = 1'b0;
    logic       vin_h = 1'b1;
    logic       vin_v = 1'b1;

    logic [9:0] cap_l_y;
    logic [9:0] cap_r_y;
    logic       cap_de;
    logic       cap_h;
    logic       cap_v;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_l_y <= '0;
            cap_r_y <= '0;
            cap_de <= 1'b0;
            cap_h <= 1'b1;
            cap_v <= 1'b1;
        end else begin
            cap_l_y <= vin_l_y;
            cap_r_y <= vin_r_y;
            cap_de <= vin_de;
            cap_h <= vin_h;
            cap_v <= vin_v;
        end
    end

    // device
    logic       pixel_valid;
    logic       pixel_first;
    logic [7:0] pixel_left;
    logic [7:0] pixel_right;
    logic [2:0] row_line;
    logic       line_end;
    logic       busy;

    decimator u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .cap_l_y     (cap_l_y),
        .cap_r_y     (cap_r_y),
        .cap_de      (cap_de),
        .cap_h       (cap_h),
        .cap_v       (cap_v),
        .pixel_valid (pixel_valid),
        .pixel_first (pixel_first),
        .pixel_left  (pixel_left),
        .pixel_right (pixel_right),
        .row_line    (row_line),
        .line_end    (line_end),
        .busy        (busy)
    );

    // Reference, from the flags as the decimator samples them. A line starts where h falls
    // while v is 0, a field where v falls, and a release of rst_n counts as both, since the
    // capture register resets to blanking.
    localparam longint QUIET_AFTER = 4;

    typedef struct {
        int  left;
        int  right;
        bit  first;
        int  row;
        int  column;
        int  line;
        bit  known;
    } pixel_t;

    pixel_t expected[$];
    int     line_end_due[$];
    longint edges = 0;
    longint quiet_from = 0;
    bit     previous_h = 1'b1;
    bit     previous_v = 1'b1;
    bit     field_fresh = 1'b1;
    bit     in_line = 1'b0;
    int     line = 0;
    int     count = 0;
    int     group_left = 0;
    int     group_right = 0;
    int     even_left [512];
    int     even_right [512];
    int     even_groups = 0;
    int     lines_ended = 0;
    int     pixels_checked = 0;

    always @(posedge clk) begin
        edges++;
        if (!rst_n) begin
            expected.delete();
            line_end_due.delete();
            previous_h = 1'b1;
            previous_v = 1'b1;
            field_fresh = 1'b1;
            in_line = 1'b0;
            even_groups = 0;
            quiet_from = edges + QUIET_AFTER;
        end else begin
            if (previous_v && !cap_v) begin
                field_fresh = 1'b1;
            end
            if (in_line && (cap_h || cap_v)) begin
                in_line = 1'b0;
                lines_ended++;
                quiet_from = edges + QUIET_AFTER;
                if (line % 2 == 1) begin
                    line_end_due.push_back(int'(edges + 1));
                end
            end
            if (previous_h && !cap_h && !cap_v) begin
                line = field_fresh ? 0 : line + 1;
                field_fresh = 1'b0;
                in_line = 1'b1;
                count = 0;
                group_left = 0;
                group_right = 0;
                if (line % 2 == 0) begin
                    even_groups = 0;
                end
            end
            if (in_line && cap_de && !cap_h && !cap_v) begin
                group_left += int'(cap_l_y);
                group_right += int'(cap_r_y);
                count++;
                if (count % 4 == 0) begin
                    int column;
                    column = count / 4 - 1;
                    if (line % 2 == 0) begin
                        even_left[column] = group_left >> 4;
                        even_right[column] = group_right >> 4;
                        even_groups = column + 1;
                    end else begin
                        // After a release in the middle of an even line the words past its
                        // last group are older ones, so those pixels are checked for position only.
                        pixel_t pixel;
                        pixel.known = column < even_groups;
                        pixel.left = ((group_left >> 4) + even_left[column] + 1) >> 1;
                        pixel.right = ((group_right >> 4) + even_right[column] + 1) >> 1;
                        pixel.first = column == 0;
                        pixel.row = (line / 2) % 8;
                        pixel.column = column;
                        pixel.line = line;
                        expected.push_back(pixel);
                    end
                    group_left = 0;
                    group_right = 0;
                end
            end
            previous_h = cap_h;
            previous_v = cap_v;
        end
    end

    // output checks, after each edge
    int errors = 0;
    int errors_of [string];

    task automatic report(input string kind, input string text);
        if (!errors_of.exists(kind)) begin
            errors_of[kind] = 0;
        end
        if (errors_of[kind] < 3) begin
            $display("ERROR: clock %0d: %s%s", edges, kind, text);
        end
        errors_of[kind]++;
        errors++;
    endtask

    always @(negedge clk) begin
        if (rst_n) begin
            if (pixel_valid) begin
                if (expected.size() == 0) begin
                    report("a decimated pixel that no odd line gives", "");
                end else begin
                    pixel_t pixel;
                    pixel = expected.pop_front();
                    pixels_checked++;
                    if (pixel_first != pixel.first || int'(row_line) != pixel.row) begin
                        report("pixel position", $sformatf(": column %0d of line %0d has first %0d row %0d",
                                                           pixel.column, pixel.line, pixel_first, row_line));
                    end
                    if (pixel.known && (int'(pixel_left) != pixel.left || int'(pixel_right) != pixel.right)) begin
                        report("pixel value", $sformatf(": column %0d of line %0d is %0d %0d, expected %0d %0d",
                                                        pixel.column, pixel.line, pixel_left, pixel_right,
                                                        pixel.left, pixel.right));
                    end
                end
            end
            if (line_end_due.size() != 0 && line_end_due[0] == int'(edges)) begin
                void'(line_end_due.pop_front());
                if (!line_end) begin
                    report("line_end low at the end of an odd line", "");
                end
                if (expected.size() != 0) begin
                    report("line_end before the last pixel of its line",
                           $sformatf(" (%0d to come)", expected.size()));
                end
            end else if (line_end) begin
                report("line_end high where no odd line ends", "");
            end
            if (!in_line && edges >= quiet_from && busy) begin
                report("busy after the line end", $sformatf(" (%0d clocks)", edges - quiet_from + QUIET_AFTER));
            end
        end
    end

    // Raster: v changes where h rises, and each line is hblank clocks of h high and then its
    // active part. With a cadence N the active part has a gap after the first k pixels and
    // after every N - 1 pixels from there, a trailing one included. With de_outside set, de is
    // also high on most clocks of blanking, where it carries no pixel.
    bit de_outside = 1'b0;

    task automatic drive_line(input int width, input int hblank, input bit blank_line, input int cadence,
                              input int first_gap, input bit v_now, input int reset_at);
        int pixels;
        int next_gap;
        int clocks;
        for (int c = 0; c < hblank; c++) begin
            @(negedge clk);
            vin_h = 1'b1;
            vin_v = v_now;
            vin_de = de_outside && $urandom_range(0, 7) != 0;
            vin_l_y = 10'($urandom);
            vin_r_y = 10'($urandom);
        end
        pixels = 0;
        next_gap = first_gap;
        clocks = 0;
        while (pixels < width || cadence != 0 && next_gap == pixels) begin
            @(negedge clk);
            if (clocks == reset_at) begin
                rst_n = 1'b0;
                repeat (10) @(negedge clk);
                rst_n = 1'b1;
            end
            clocks++;
            vin_h = 1'b0;
            vin_l_y = 10'($urandom);
            vin_r_y = 10'($urandom);
            if (cadence != 0 && next_gap == pixels) begin
                vin_de = 1'b0;
                next_gap += cadence - 1;
            end else begin
                vin_de = !blank_line || de_outside && $urandom_range(0, 7) != 0;
                pixels++;
            end
        end
    endtask

    task automatic drive_field(input int width, input int height, input int hblank, input int cadence,
                               input int first_gap, input int reset_line);
        for (int line_index = 0; line_index < 4 + height; line_index++) begin
            drive_line(width, hblank, line_index < 4, cadence, first_gap, line_index < 4,
                       line_index == 4 + reset_line ? width / 2 : -1);
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        drive_field(256, 32, 64, 0, 0, -1);
        for (int first_gap = 0; first_gap < 4; first_gap++) begin
            drive_field(256, 32, 64 + 9 * first_gap, 5, first_gap, first_gap == 1 ? 12 : -1);
        end
        drive_field(1920, 32, 280, 11, 5, -1);
        drive_field(320, 34, 70, 11, 0, 7);
        de_outside = 1'b1;
        drive_field(640, 32, 64, 5, 3, -1);
        de_outside = 1'b0;

        // vertical blanking to drain
        repeat (4) drive_line(640, 64, 1'b1, 0, 0, 1'b1, -1);

        if (expected.size() != 0 || line_end_due.size() != 0) begin
            report("missing at the end", $sformatf(": %0d pixels, %0d line ends", expected.size(),
                                                   line_end_due.size()));
        end
        if (pixels_checked < 10000) begin
            report("too few pixels checked", $sformatf(": %0d", pixels_checked));
        end
        $display("decimator_tb: %0d lines, %0d decimated pixels checked", lines_ended, pixels_checked);
        if (errors != 0) begin
            foreach (errors_of[kind]) begin
                $display("%s: %0d clocks", kind, errors_of[kind]);
            end
            $display("FAIL decimator_tb: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS decimator_tb");
        $finish;
    end

endmodule
