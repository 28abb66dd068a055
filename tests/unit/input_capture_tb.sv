// Unit bench of the input capture: pin registers, width and height, field
// boundary timing, field_good and field_started across resets and eye mismatches.
`timescale 1ns/1ps
module input_capture_tb;

    localparam int WIDTH = 48;
    localparam int HBLANK = 16;
    localparam int HEIGHT = 6;
    localparam int VBLANK = 8;

    // +boundary_delay=N sets the delay the bench expects; the run script uses
    // a wrong one to see the checks fail.
    int boundary_delay = 256;

    initial void'($value$plusargs("boundary_delay=%d", boundary_delay));

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        scan_en = 1'b0;

    logic [9:0]  vin_l_y = '0;
    logic [9:0]  vin_l_c = '0;
    logic        vin_l_de = 1'b0;
    logic        vin_l_h = 1'b1;
    logic        vin_l_v = 1'b1;
    logic        vin_l_f = 1'b0;
    logic [9:0]  vin_r_y = '0;
    logic [9:0]  vin_r_c = '0;
    logic        vin_r_de = 1'b0;
    logic        vin_r_h = 1'b1;
    logic        vin_r_v = 1'b1;
    logic        vin_r_f = 1'b0;

    logic [9:0]  cap_l_y;
    logic [9:0]  cap_l_c;
    logic        cap_l_de;
    logic        cap_l_h;
    logic        cap_l_v;
    logic        cap_l_f;
    logic [9:0]  cap_r_y;
    logic [9:0]  cap_r_c;
    logic        cap_r_de;
    logic        cap_r_h;
    logic        cap_r_v;
    logic        cap_r_f;
    logic [10:0] line_width;
    logic [10:0] field_height;
    logic        field_boundary;
    logic        field_good;
    logic        field_parity;
    logic        field_started;
    logic        eye_mismatch;

    int errors = 0;
    int checks = 0;

    always #6.1218 clk = ~clk;

    input_capture dut (.*);

    // The measure clock gate opens only for a flag edge, a line's first pixel,
    // the boundary timer or reset, which no output shows.
    int measure_open = 0;
    int clocks = 0;

    always @(posedge clk) begin
        clocks++;
        measure_open += int'(dut.u_measure_gate.enable === 1'b1);
        if (dut.u_measure_gate.enable !== 1'b0 && rst_n && !dut.timing && !dut.first_pixel
            && !dut.h_rise && !dut.v_rise && !dut.v_fall) begin
            errors++;
            $display("ERROR: measure clock gate open with nothing to load");
        end
    end

    // stimulus state
    int step = 0;
    int mismatch_step[$];

    // One clock of both eyes, numbered from 1; the right eye's f is inverted
    // on the listed clocks.
    task automatic drive(input logic de, input logic h, input logic v, input logic f);
        logic [9:0] y;
        logic [9:0] c;
        logic       flip;
        y = 10'($urandom);
        c = 10'($urandom);
        flip = 1'b0;
        foreach (mismatch_step[i]) begin
            if (mismatch_step[i] == step + 1) begin
                flip = 1'b1;
            end
        end
        @(negedge clk);
        vin_l_y = y;
        vin_l_c = c;
        vin_l_de = de;
        vin_l_h = h;
        vin_l_v = v;
        vin_l_f = f;
        vin_r_y = ~y;
        vin_r_c = ~c;
        vin_r_de = de;
        vin_r_h = h;
        vin_r_v = v;
        vin_r_f = f ^ flip;
        step++;
    endtask

    // Active part then horizontal blanking. With a gap cycle N, a gap clock follows pixel
    // first, first + (N - 1) and so on up to the last pixel, which may take one too.
    task automatic line(input int pixels, input logic v, input logic f, input int gap_cycle,
                        input int gap_first);
        int sent;
        sent = 0;
        while (sent < pixels) begin
            drive(pixels > 0 && !v, 1'b0, v, f);
            sent++;
            if (gap_cycle != 0 && sent >= gap_first && (sent - gap_first) % (gap_cycle - 1) == 0) begin
                drive(1'b0, 1'b0, v, f);
            end
        end
        repeat (HBLANK) drive(1'b0, 1'b1, v, f);
    endtask

    // A field is its blanking lines followed by its active lines.
    int vrise_step = -1;

    task automatic field(input logic f, input int lines, input int last_width, input int empty_line,
                         input int gap_cycle, input int gap_first, input int mismatch_offset);
        vrise_step = step + 1;
        if (mismatch_offset != 0) begin
            mismatch_step.push_back(vrise_step + mismatch_offset);
        end
        repeat (VBLANK) line(WIDTH, 1'b1, f, 0, 0);
        for (int i = 0; i < lines; i++) begin
            if (i == empty_line) begin
                for (int k = 0; k < WIDTH; k++) drive(1'b0, 1'b0, 1'b0, f);
                repeat (HBLANK) drive(1'b0, 1'b1, 1'b0, f);
            end else begin
                line(i == lines - 1 ? last_width : WIDTH, 1'b0, f, gap_cycle, gap_first);
            end
        end
    endtask

    // checks on every clock
    logic [9:0] last_l_y;
    logic [9:0] last_l_c;
    logic [9:0] last_r_y;
    logic [9:0] last_r_c;
    logic [7:0] last_flags;
    logic       last_cap_v = 1'b1;
    int         cycle = 0;
    int         since_release = 0;
    int         pending_boundary[$];
    int         boundaries = 0;

    typedef struct {
        int   width;
        int   height;
        logic good;
        logic parity;
        logic started;
    } boundary_t;

    boundary_t seen[$];

    always @(posedge clk) begin
        cycle++;
        if (rst_n) begin
            checks++;
            since_release++;
            if (since_release > 1 && (cap_l_y !== last_l_y || cap_l_c !== last_l_c || cap_r_y !== last_r_y || cap_r_c !== last_r_c
                || {cap_l_de, cap_l_h, cap_l_v, cap_l_f, cap_r_de, cap_r_h, cap_r_v, cap_r_f} !== last_flags)) begin
                errors++;
                $display("ERROR step %0d: capture registers do not hold the last pin values", step);
            end
            if (eye_mismatch !== ({cap_l_de, cap_l_h, cap_l_v, cap_l_f} != {cap_r_de, cap_r_h, cap_r_v, cap_r_f})) begin
                errors++;
                $display("ERROR step %0d: eye_mismatch %b", step, eye_mismatch);
            end
            if (cap_l_v && !last_cap_v) begin
                pending_boundary.push_back(cycle + boundary_delay);
            end
            if (field_boundary) begin
                if (pending_boundary.size() == 0 || pending_boundary[0] != cycle) begin
                    errors++;
                    $display("ERROR step %0d: field_boundary off time", step);
                end else begin
                    void'(pending_boundary.pop_front());
                end
                seen.push_back('{int'(line_width), int'(field_height), field_good, field_parity, field_started});
            end else if (pending_boundary.size() != 0 && pending_boundary[0] == cycle) begin
                errors++;
                $display("ERROR step %0d: field_boundary missing", step);
                void'(pending_boundary.pop_front());
            end
            last_cap_v = cap_l_v;
        end else begin
            if ({cap_l_de, cap_l_h, cap_l_v, cap_l_f, cap_r_de, cap_r_h, cap_r_v, cap_r_f} !== 8'b0110_0110
                || field_boundary !== 1'b0 || line_width !== 11'd0 || field_height !== 11'd0) begin
                errors++;
                $display("ERROR step %0d: outputs not at their reset values", step);
            end
            last_cap_v = 1'b1;
            since_release = 0;
            pending_boundary.delete();
        end
        last_l_y = vin_l_y;
        last_l_c = vin_l_c;
        last_r_y = vin_r_y;
        last_r_c = vin_r_c;
        last_flags = {vin_l_de, vin_l_h, vin_l_v, vin_l_f, vin_r_de, vin_r_h, vin_r_v, vin_r_f};
    end

    task automatic expect_boundary(input int index, input int width, input int height, input logic good,
                                   input logic parity, input logic started);
        checks++;
        if (index >= seen.size()) begin
            errors++;
            $display("ERROR boundary %0d never came", index);
        end else if (seen[index].width != width || seen[index].height != height
                     || seen[index].good !== good || seen[index].parity !== parity
                     || seen[index].started !== started) begin
            errors++;
            $display("ERROR boundary %0d: width %0d height %0d good %b parity %b started %b, expected %0d %0d %b %b %b",
                     index, seen[index].width, seen[index].height, seen[index].good, seen[index].parity,
                     seen[index].started, width, height, good, parity, started);
        end
    endtask

    // reset fork: rst_n low over a span of steps
    task automatic reset_between(input int from_step, input int to_step);
        wait (step == from_step);
        #1 rst_n = 1'b0;
        wait (step == to_step);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    int line_clocks;

    initial begin
        line_clocks = WIDTH + HBLANK;

        // Release in the third active line, 10 pixels in: that line is not
        // measured, the three whole lines after it give the width, and the
        // field has no height and is not good.
        fork
            reset_between(0, VBLANK * line_clocks + 2 * line_clocks + 10);
            field(1'b0, HEIGHT, WIDTH, -1, 0, 0, 0);
        join
        // a good field of odd parity
        field(1'b1, HEIGHT, WIDTH, -1, 0, 0, 0);
        // a one-clock mismatch inside the active lines
        field(1'b0, HEIGHT, WIDTH, -1, 0, 0, VBLANK * line_clocks + 70);
        // an empty line, a short last line and a mismatch on the boundary clock
        // of this field, which counts for the next one
        field(1'b1, HEIGHT, 40, 3, 0, 0, 0);
        mismatch_step.push_back(step + 1 + 256);
        // gaps, good apart from the mismatch above
        field(1'b0, HEIGHT, WIDTH, -1, 11, 10, 0);
        // mismatch on the clock before the boundary of this field
        field(1'b1, HEIGHT, WIDTH, -1, 0, 0, 0);
        mismatch_step.push_back(step + 256);
        field(1'b0, HEIGHT, WIDTH, -1, 0, 0, 0);
        // reset in vertical blanking after the boundary: the next field is good
        fork
            reset_between(step + 300, step + 340);
            field(1'b1, HEIGHT, WIDTH, -1, 0, 0, 0);
        join
        // reset between v rising and the boundary: the field before has no boundary,
        // and the first field after the release is seen but spoilt by a mismatch
        fork
            reset_between(step + 30, step + 60);
            field(1'b0, HEIGHT, WIDTH, -1, 0, 0, VBLANK * line_clocks + 70);
        join
        field(1'b1, HEIGHT, WIDTH, -1, 0, 0, 0);
        // one gap in 5, the first gap after each of the four pixels of a group in turn; the
        // last field ends its lines on a gap
        field(1'b0, HEIGHT, WIDTH, -1, 5, 1, 0);
        field(1'b1, HEIGHT, WIDTH, -1, 5, 2, 0);
        field(1'b0, HEIGHT, WIDTH, -1, 5, 3, 0);
        field(1'b1, HEIGHT, 40, -1, 5, 4, 0);
        repeat (VBLANK) line(WIDTH, 1'b1, 1'b0, 0, 0);

        expect_boundary(0, WIDTH, 0, 1'b0, 1'b0, 1'b0);
        expect_boundary(1, WIDTH, HEIGHT, 1'b1, 1'b1, 1'b1);
        expect_boundary(2, WIDTH, HEIGHT, 1'b0, 1'b0, 1'b1);
        expect_boundary(3, 40, HEIGHT - 1, 1'b1, 1'b1, 1'b1);
        expect_boundary(4, WIDTH, HEIGHT, 1'b0, 1'b0, 1'b1);
        expect_boundary(5, WIDTH, HEIGHT, 1'b0, 1'b1, 1'b1);
        expect_boundary(6, WIDTH, HEIGHT, 1'b1, 1'b0, 1'b1);
        expect_boundary(7, WIDTH, HEIGHT, 1'b0, 1'b0, 1'b1);
        expect_boundary(8, WIDTH, HEIGHT, 1'b1, 1'b1, 1'b1);
        expect_boundary(9, WIDTH, HEIGHT, 1'b1, 1'b0, 1'b1);
        expect_boundary(10, WIDTH, HEIGHT, 1'b1, 1'b1, 1'b1);
        expect_boundary(11, WIDTH, HEIGHT, 1'b1, 1'b0, 1'b1);
        expect_boundary(12, 40, HEIGHT, 1'b1, 1'b1, 1'b1);
        checks++;
        if (seen.size() != 13) begin
            errors++;
            $display("ERROR %0d boundaries, expected 13", seen.size());
        end
        if (errors == 0) begin
            $display("PASS input_capture_tb: %0d checks, measure gate open %0d of %0d clocks",
                     checks, measure_open, clocks);
        end else begin
            $display("FAIL input_capture_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
