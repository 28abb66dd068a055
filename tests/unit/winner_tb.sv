// Winner unit against the specification's refinement, confidence, bin and region rules.
`timescale 1ns/1ps
module winner_tb;

    localparam int CANDIDATES = 48;
    localparam int BLOCKS = 3000;
    localparam int WIDTH = 1920;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        sum_valid = 1'b0;
    logic        sum_pass = 1'b0;
    logic [3:0]  sum_index = '0;
    logic [3:0]  sum_block = '0;
    logic [15:0] sum_sad0 = '0;
    logic [15:0] sum_sad1 = '0;
    logic [15:0] sum_sad2 = '0;
    logic [15:0] sum_texture = '0;
    logic [15:0] set_strip_blocks = 16'd2;
    logic [15:0] set_texture_min = 16'd0;
    logic [15:0] set_confidence_min = 16'd0;
    logic        bin_valid;
    logic [1:0]  bin_region;
    logic [5:0]  bin_index;
    logic        busy;

    always #5 clk = ~clk;

    winner u_dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .sum_valid          (sum_valid),
        .sum_pass           (sum_pass),
        .sum_index          (sum_index),
        .sum_block          (sum_block),
        .sum_sad0           (sum_sad0),
        .sum_sad1           (sum_sad1),
        .sum_sad2           (sum_sad2),
        .sum_texture        (sum_texture),
        .line_width         (11'(WIDTH)),
        .set_strip_blocks   (set_strip_blocks),
        .set_texture_min    (set_texture_min),
        .set_confidence_min (set_confidence_min),
        .field_started      (1'b1),
        .bin_valid          (bin_valid),
        .bin_region         (bin_region),
        .bin_index          (bin_index),
        .busy               (busy)
    );

    int sad [CANDIDATES];
    int errors = 0;
    int binned = 0;
    int offsets [5];

    // expected winner of one block
    task automatic reference(input int texture, input int block, output bit confident,
                             output int region, output int bin, output int offset);
        int best;
        int best_candidate;
        int second;
        int left;
        int right;
        int denominator;
        int numerator;
        int magnitude;
        int disparity;
        int columns;
        int strip;
        best = sad[0];
        best_candidate = 0;
        for (int k = 1; k < CANDIDATES; k++) begin
            if (sad[k] < best) begin
                best = sad[k];
                best_candidate = k;
            end
        end
        second = 65536;
        for (int k = 0; k < CANDIDATES; k++) begin
            if ((k - best_candidate >= 2 || best_candidate - k >= 2) && sad[k] < second) begin
                second = sad[k];
            end
        end
        offset = 0;
        if (best_candidate != 0 && best_candidate != CANDIDATES - 1) begin
            left = sad[best_candidate - 1];
            right = sad[best_candidate + 1];
            denominator = left + right - 2 * best;
            numerator = left - right;
            magnitude = numerator < 0 ? -numerator : numerator;
            if (denominator == 0 || 4 * magnitude < denominator) begin
                offset = 0;
            end else if (4 * magnitude < 3 * denominator) begin
                offset = 1;
            end else begin
                offset = 2;
            end
            if (numerator < 0) begin
                offset = -offset;
            end
        end
        disparity = 4 * best_candidate + offset;
        disparity = disparity < 0 ? 0 : disparity > 191 ? 191 : disparity;
        bin = disparity / 3;
        confident = texture >= int'(set_texture_min) && second - best >= int'(set_confidence_min);
        columns = WIDTH / 128;
        strip = int'(set_strip_blocks) < columns / 2 ? int'(set_strip_blocks) : columns / 2;
        region = block < strip ? 0 : block >= columns - strip ? 2 : 1;
    endtask

    // Both passes, three candidates a clock, as the matcher sends them on a block row's last line.
    task automatic drive_block(input int texture, input int block);
        for (int pass = 0; pass < 2; pass++) begin
            for (int index = 0; index < 16; index++) begin
                @(negedge clk);
                sum_valid = 1'b1;
                sum_pass = 1'(pass);
                sum_index = 4'(index);
                sum_block = 4'(block);
                sum_sad0 = 16'(sad[index]);
                sum_sad1 = 16'(sad[16 + index]);
                sum_sad2 = 16'(sad[32 + index]);
                sum_texture = index == 0 ? 16'(texture) : 16'($urandom);
            end
        end
        @(negedge clk);
        sum_valid = 1'b0;
        sum_sad0 = 16'($urandom);
        sum_sad1 = 16'($urandom);
        sum_sad2 = 16'($urandom);
    endtask

    // A block's SADs: a valley at a random candidate, with the neighbour on the far side placed
    // within two of a boundary of the offset rule, so that an error of a few counts in a
    // neighbour moves the offset. Now and then a tie for the best or the runner-up.
    task automatic make_block(output int texture);
        int best_candidate;
        int best;
        int near;
        int far;
        int threshold;
        bit near_left;
        best_candidate = $urandom_range(0, CANDIDATES - 1);
        best = $urandom_range(0, 20000);
        for (int k = 0; k < CANDIDATES; k++) begin
            sad[k] = best + 1 + $urandom_range(0, 40000);
        end
        sad[best_candidate] = best;
        near = best + $urandom_range(1, 4000);
        // far neighbour at 4|near - far| = den or 4|near - far| = 3 den, plus or minus 2
        if ($urandom_range(0, 1) == 0) begin
            threshold = (5 * near - 2 * best) / 3;
        end else begin
            threshold = 7 * near - 6 * best;
        end
        far = threshold + $urandom_range(0, 4) - 2;
        if (far <= best) begin
            far = best + 1;
        end
        if (far > 65280) begin
            far = 65280;
        end
        near_left = $urandom_range(0, 1) == 0;
        if (best_candidate > 0) begin
            sad[best_candidate - 1] = near_left ? near : far;
        end
        if (best_candidate < CANDIDATES - 1) begin
            sad[best_candidate + 1] = near_left ? far : near;
        end
        if ($urandom_range(0, 15) == 0) begin
            sad[$urandom_range(0, CANDIDATES - 1)] = best;
        end
        if ($urandom_range(0, 3) == 0) begin
            set_confidence_min = 16'($urandom_range(0, 3000));
            set_texture_min = 16'($urandom_range(0, 3000));
            set_strip_blocks = 16'($urandom_range(0, 9));
        end
        texture = $urandom_range(0, 6000);
    endtask

    // Left neighbour 200 and right neighbour 268 around a best of 100 at candidate 39 give
    // 4 * 68 = 272 >= den = 268 and 272 < 3 den, so q = -1 and d = 155 (bin 51). Both
    // neighbours lie in the third memory's lane.
    task automatic make_fixed_block(output int texture);
        for (int k = 0; k < CANDIDATES; k++) begin
            sad[k] = 5000 + 17 * k;
        end
        sad[38] = 200;
        sad[39] = 100;
        sad[40] = 268;
        set_confidence_min = 16'd0;
        set_texture_min = 16'd0;
        texture = 100;
    endtask

    initial begin
        int texture;
        int block;
        bit confident;
        int region;
        int bin;
        int offset;
        bit seen;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        for (int trial = 0; trial < BLOCKS; trial++) begin
            if (trial == 0) begin
                make_fixed_block(texture);
            end else begin
                make_block(texture);
            end
            block = $urandom_range(0, WIDTH / 128 - 1);
            reference(texture, block, confident, region, bin, offset);
            if (trial == 0 && bin != 51) begin
                $display("ERROR: the fixed block's reference bin is %0d, not 51", bin);
                errors++;
            end
            drive_block(texture, block);
            seen = 1'b0;
            repeat (40) begin
                @(negedge clk);
                if (bin_valid) begin
                    if (seen || !confident) begin
                        $display("ERROR: block %0d: unexpected winner", trial);
                        errors++;
                    end else if (int'(bin_region) != region || int'(bin_index) != bin) begin
                        if (errors < 10) begin
                            $display("ERROR: block %0d: region %0d bin %0d, expected region %0d bin %0d (offset %0d)",
                                     trial, bin_region, bin_index, region, bin, offset);
                        end
                        errors++;
                    end
                    seen = 1'b1;
                end
            end
            if (confident && !seen) begin
                $display("ERROR: block %0d: no winner binned", trial);
                errors++;
            end
            if (busy) begin
                $display("ERROR: block %0d: still busy 40 clocks after its sums", trial);
                errors++;
            end
            binned += int'(seen);
            offsets[offset + 2]++;
        end

        $display("winner_tb: %0d blocks, %0d binned, offsets -2..2: %0d %0d %0d %0d %0d", BLOCKS, binned,
                 offsets[0], offsets[1], offsets[2], offsets[3], offsets[4]);
        if (errors != 0) begin
            $display("FAIL winner_tb: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS winner_tb");
        $finish;
    end

endmodule
