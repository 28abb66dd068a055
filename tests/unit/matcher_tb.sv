// Block matcher against the specification's SAD and texture sums, every candidate of every block.
`timescale 1ns/1ps
module matcher_tb;

    localparam int CANDIDATES = 48;
    localparam int ROWS = 8;
    localparam int MAX_WIDTH = 128;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        pixel_valid = 1'b0;
    logic        pixel_first = 1'b0;
    logic [7:0]  pixel_left = '0;
    logic [7:0]  pixel_right = '0;
    logic [2:0]  row_line = '0;
    logic        line_end = 1'b0;
    logic [15:0] set_search_min = '0;
    logic        sum_valid;
    logic        sum_pass;
    logic [3:0]  sum_index;
    logic [3:0]  sum_block;
    logic [15:0] sum_sad0;
    logic [15:0] sum_sad1;
    logic [15:0] sum_sad2;
    logic [15:0] sum_texture;
    logic        busy;

    always #5 clk = ~clk;

    matcher u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .pixel_valid    (pixel_valid),
        .pixel_first    (pixel_first),
        .pixel_left     (pixel_left),
        .pixel_right    (pixel_right),
        .row_line       (row_line),
        .line_end       (line_end),
        .set_search_min (set_search_min),
        .sum_valid      (sum_valid),
        .sum_pass       (sum_pass),
        .sum_index      (sum_index),
        .sum_block      (sum_block),
        .sum_sad0       (sum_sad0),
        .sum_sad1       (sum_sad1),
        .sum_sad2       (sum_sad2),
        .sum_texture    (sum_texture),
        .busy           (busy)
    );

    // decimated pixels of the current block row
    int left [ROWS][MAX_WIDTH];
    int right [ROWS][MAX_WIDTH];
    int width;
    int search;
    int errors = 0;
    int sums_checked = 0;
    int sums_expected = 0;

    function automatic int distance(input int a, input int b);
        return a > b ? a - b : b - a;
    endfunction

    function automatic int reference_sad(input int block, input int candidate);
        int total;
        int position;
        total = 0;
        for (int line = 0; line < ROWS; line++) begin
            for (int i = 0; i < 32; i++) begin
                position = 32 * block + i + search + candidate;
                position = position < 0 ? 0 : position > width - 1 ? width - 1 : position;
                total += distance(left[line][32 * block + i], right[line][position]);
            end
        end
        return total;
    endfunction

    function automatic int reference_texture(input int block);
        int total;
        total = 0;
        for (int line = 0; line < ROWS; line++) begin
            for (int i = 1; i < 32; i++) begin
                total += distance(left[line][32 * block + i], left[line][32 * block + i - 1]);
            end
        end
        return total;
    endfunction

    task automatic check(input string name, input int got, input int expected);
        if (got != expected) begin
            if (errors < 10) begin
                $display("ERROR: block %0d pass %0d index %0d: %s is %0d, expected %0d", sum_block, sum_pass,
                         sum_index, name, got, expected);
            end
            errors++;
        end
    endtask

    // Every final sum is checked as it leaves, in both passes.
    always @(posedge clk) begin
        if (rst_n && sum_valid) begin
            check("SAD", int'(sum_sad0), reference_sad(int'(sum_block), int'(sum_index)));
            check("SAD", int'(sum_sad1), reference_sad(int'(sum_block), 16 + int'(sum_index)));
            check("SAD", int'(sum_sad2), reference_sad(int'(sum_block), 32 + int'(sum_index)));
            if (!sum_pass && sum_index == 4'd0) begin
                check("texture", int'(sum_texture), reference_texture(int'(sum_block)));
            end
            sums_checked++;
        end
    end

    // One decimated line: a pixel pair every 4 to 6 clocks, as the decimator sends them, and
    // the line end one clock after the last. The flush and the memory passes then have time
    // until the next decimated line, which is two field lines later.
    task automatic drive_line(input int line);
        for (int x = 0; x < width; x++) begin
            @(negedge clk);
            pixel_valid = 1'b1;
            pixel_first = x == 0;
            pixel_left = 8'(left[line][x]);
            pixel_right = 8'(right[line][x]);
            row_line = 3'(line);
            repeat ($urandom_range(3, 5)) begin
                @(negedge clk);
                pixel_valid = 1'b0;
            end
        end
        line_end = 1'b1;
        @(negedge clk);
        line_end = 1'b0;
        repeat (400) @(negedge clk);
    endtask

    // A block row of random pixels, with a few flat runs so that equal pixels meet too.
    task automatic drive_row(input int row_width, input int search_setting);
        width = row_width;
        set_search_min = 16'(search_setting);
        search = search_setting > 0 ? 0 : search_setting < -47 ? -47 : search_setting;
        for (int line = 0; line < ROWS; line++) begin
            for (int x = 0; x < width; x++) begin
                left[line][x] = $urandom_range(0, 255);
                right[line][x] = $urandom_range(0, 255);
                if (x % 29 < 3) begin
                    right[line][x] = left[line][x];
                end
            end
        end
        sums_expected += 32 * (width / 32);
        for (int line = 0; line < ROWS; line++) begin
            drive_line(line);
        end
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        drive_row(96, -24);
        drive_row(64, 0);
        drive_row(128, -47);
        drive_row(96, 5);
        drive_row(64, -60);
        drive_row(96, -1);
        drive_row(128, -$urandom_range(2, 46));

        if (busy) begin
            $display("ERROR: still busy after the last block row");
            errors++;
        end
        $display("matcher_tb: %0d sum clocks of %0d checked", sums_checked, sums_expected);
        if (errors != 0 || sums_checked != sums_expected) begin
            $display("FAIL matcher_tb: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS matcher_tb");
        $finish;
    end

endmodule
