// Block matcher. The left eye is delayed by smin + 47 positions, so that the
// 48 candidates of each left pixel sit in a window of the newest right pixels,
// and after the line the window is flushed with its last right pixel. Sums of
// each block build up in registers, 24 differences a clock, and at the end of
// a 32-pixel block a holding copy of them is added into the three partial-SAD
// memories; on the eighth line of a block row the final sums go to the winner
// twice, first for the best candidate and then for the runner-up.
module matcher (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pixel_valid,
    input  logic        pixel_first,
    input  logic [7:0]  pixel_left,
    input  logic [7:0]  pixel_right,
    input  logic [2:0]  row_line,
    input  logic        line_end,
    input  logic [15:0] set_search_min,
    output logic        sum_valid,
    output logic        sum_pass,
    output logic [3:0]  sum_index,
    output logic [3:0]  sum_block,
    output logic [15:0] sum_sad0,
    output logic [15:0] sum_sad1,
    output logic [15:0] sum_sad2,
    output logic [15:0] sum_texture,
    output logic        busy
);

    localparam int CANDIDATES = 48;
    localparam int UNITS = 24;
    localparam int LANE = 16;

    // left delay, smin + 47
    logic signed [15:0] search_min;
    logic        [5:0]  delay;

    assign search_min = set_search_min;

    always_comb begin
        if (search_min > 16'sd0) begin
            delay = 6'd47;
        end else if (search_min < -16'sd47) begin
            delay = 6'd0;
        end else begin
            delay = search_min[5:0] + 6'd47;
        end
    end

    // step sequence
    // A step shifts both eyes by one position. Steps are at least two clocks
    // apart, because the differences of a step take the two clocks after it.
    logic       step;
    logic       step_previous;
    logic       flush_step;
    logic [5:0] flush_left;
    logic       line_open;
    logic [5:0] skip;
    logic       compare;
    logic [8:0] position;
    logic [8:0] step_column;

    assign flush_step = flush_left != 6'd0 && !step_previous;
    assign step = pixel_valid || flush_step;
    assign compare = step && (pixel_valid && pixel_first ? delay == 6'd0 : skip == 6'd0);
    assign step_column = (pixel_valid && pixel_first) ? 9'd0 : position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_previous <= 1'b0;
            flush_left <= 6'd0;
            line_open <= 1'b0;
            skip <= 6'd0;
            position <= 9'd0;
        end else begin
            step_previous <= step;

            if (line_end && line_open) begin
                flush_left <= delay;
            end else if (flush_step) begin
                flush_left <= flush_left - 6'd1;
            end

            if (pixel_valid && pixel_first) begin
                line_open <= 1'b1;
            end else if (line_end) begin
                line_open <= 1'b0;
            end

            if (pixel_valid && pixel_first) begin
                skip <= delay == 6'd0 ? 6'd0 : delay - 6'd1;
            end else if (step && skip != 6'd0) begin
                skip <= skip - 6'd1;
            end

            if (step) begin
                position <= compare ? step_column + 9'd1 : step_column;
            end
        end
    end

    // block row line of the current line
    logic [2:0] current_row_line;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_row_line <= 3'd0;
        end else if (pixel_valid && pixel_first) begin
            current_row_line <= row_line;
        end
    end

    // right window and left delay line
    // The window is filled with the line's first right pixel, which stands in
    // for every position left of the line; a flush step repeats the newest.
    logic       window_clk;
    logic [7:0] window [CANDIDATES];
    logic [7:0] history [CANDIDATES-1];
    logic [7:0] window_in;

    assign window_in = pixel_valid ? pixel_right : window[CANDIDATES-1];

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        for (int k = 0; k < CANDIDATES - 1; k++) begin
            window[k] <= (pixel_valid && pixel_first) ? window_in : window[k+1];
        end
        window[CANDIDATES-1] <= window_in;
        history[0] <= pixel_left;
        for (int i = 1; i < CANDIDATES - 1; i++) begin
            history[i] <= history[i-1];
        end
    end

    // processed left pixel
    // A compared position takes three clocks: the differences of candidates
    // 0-23 (a), those of 24-47 while 0-23 are summed (b), and the sums of
    // 24-47 (c). Block flags follow the halves because the next position may
    // already be loaded in clock b.
    logic       process_a;
    logic       process_b;
    logic       process_c;
    logic [8:0] process_column;
    logic [7:0] delayed_left;
    logic [7:0] current_left;
    logic [7:0] previous_left;
    logic       start_low;
    logic       start_high;
    logic       end_low;
    logic       end_high;
    logic [3:0] block_low;
    logic [3:0] block_high;

    always_comb begin
        delayed_left = pixel_left;
        for (int i = 0; i < CANDIDATES - 1; i++) begin
            if (delay == 6'(i + 1)) begin
                delayed_left = history[i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            process_a <= 1'b0;
            process_b <= 1'b0;
            process_c <= 1'b0;
        end else begin
            process_a <= compare;
            process_b <= process_a;
            process_c <= process_b;
        end
    end

    // A compare is a step, so the window clock serves these.
    always_ff @(posedge window_clk) begin
        if (compare) begin
            process_column <= step_column;
            current_left <= delayed_left;
        end
    end

    // absolute differences
    logic       difference_clk;
    logic [7:0] differences [UNITS];

    function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
        return a > b ? a - b : b - a;
    endfunction

    clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (process_a || process_b),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    always_ff @(posedge difference_clk) begin
        for (int u = 0; u < UNITS; u++) begin
            differences[u] <= distance(current_left, process_b ? window[u+UNITS] : window[u]);
        end
    end

    // block flags, on the difference clock
    always_ff @(posedge difference_clk) begin
        if (process_a) begin
            previous_left <= current_left;
            start_low <= process_column[4:0] == 5'd0;
            end_low <= process_column[4:0] == 5'd31;
            block_low <= process_column[8:5];
        end
        if (process_b) begin
            start_high <= start_low;
            end_high <= end_low;
            block_high <= block_low;
        end
    end

    // per-block sums, candidates 0-23 and 24-47
    logic        low_clk;
    logic        high_clk;
    logic [12:0] sums_low [UNITS];
    logic [12:0] sums_high [UNITS];
    logic [12:0] unit_total [UNITS];

    always_comb begin
        for (int u = 0; u < UNITS; u++) begin
            if (process_c) begin
                unit_total[u] = (start_high ? 13'd0 : sums_high[u]) + {5'd0, differences[u]};
            end else begin
                unit_total[u] = (start_low ? 13'd0 : sums_low[u]) + {5'd0, differences[u]};
            end
        end
    end

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (process_b),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (process_c),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
        for (int u = 0; u < UNITS; u++) begin
            sums_low[u] <= unit_total[u];
        end
    end

    always_ff @(posedge high_clk) begin
        for (int u = 0; u < UNITS; u++) begin
            sums_high[u] <= unit_total[u];
        end
    end

    // texture of the block's left pixels
    logic [7:0]  texture_step;
    logic [12:0] texture;

    always_ff @(posedge difference_clk) begin
        if (process_a) begin
            texture_step <= distance(current_left, previous_left);
        end
        if (process_b) begin
            texture <= start_low ? 13'd0 : texture + {5'd0, texture_step};
        end
    end

    // holding copy of a finished block
    logic        hold_load;
    logic        hold_clk;
    logic [3:0]  done_block;
    logic [12:0] hold [CANDIDATES];
    logic [12:0] hold_texture;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_load <= 1'b0;
        end else begin
            hold_load <= process_c && end_high;
        end
    end

    always_ff @(posedge high_clk) begin
        if (end_high) begin
            done_block <= block_high;
        end
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        for (int u = 0; u < UNITS; u++) begin
            hold[u] <= sums_low[u];
            hold[u+UNITS] <= sums_high[u];
        end
        hold_texture <= texture;
    end

    // memory sequence
    // Pass 0 adds the holding copy into the 16 words of the block (the first
    // line of a block row writes without reading). On the last line a pass 1
    // reads the final sums back; it may follow at once because its word i is
    // read 13 clocks after pass 0 wrote it.
    logic       sequence_active;
    logic [4:0] sequence_count;
    logic [3:0] sequence_block;
    logic       sequence_first_line;
    logic       sequence_last_line;
    logic       issue_read;
    logic       sequence_end;

    assign issue_read = sequence_active && !(sequence_count[4] == 1'b0 && sequence_first_line);
    assign sequence_end = sequence_count == (sequence_last_line ? 5'd31 : 5'd15);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_active <= 1'b0;
            sequence_count <= 5'd0;
            sequence_block <= 4'd0;
            sequence_first_line <= 1'b0;
            sequence_last_line <= 1'b0;
        end else if (hold_load) begin
            sequence_active <= 1'b1;
            sequence_count <= 5'd0;
            sequence_block <= done_block;
            sequence_first_line <= current_row_line == 3'd0;
            sequence_last_line <= current_row_line == 3'd7;
        end else if (sequence_active) begin
            sequence_count <= sequence_count + 5'd1;
            if (sequence_end) begin
                sequence_active <= 1'b0;
            end
        end
    end

    // read data, registered before use
    logic        read_valid;
    logic        read_taken;
    logic        read_pass;
    logic [3:0]  read_index;
    logic        add_valid;
    logic        add_taken;
    logic        add_pass;
    logic [3:0]  add_index;
    logic [31:0] read_data0;
    logic [31:0] read_data1;
    logic [31:0] read_data2;
    logic [31:0] stored0;
    logic [15:0] stored1;
    logic [15:0] stored2;
    logic [31:0] unused_upper;
    logic        sequence_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            add_valid <= 1'b0;
        end else begin
            read_valid <= sequence_active;
            add_valid <= read_valid;
        end
    end

    clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (sequence_active || read_valid || add_valid),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
        if (sequence_active) begin
            read_taken <= issue_read;
            read_pass <= sequence_count[4];
            read_index <= sequence_count[3:0];
        end
        if (read_valid) begin
            add_taken <= read_taken;
            add_pass <= read_pass;
            add_index <= read_index;
        end
        if (read_valid && read_taken) begin
            stored0 <= read_data0;
            stored1 <= read_data1[15:0];
            stored2 <= read_data2[15:0];
        end
    end

    // addition
    // The holding copy's word is selected a clock ahead, in the read clock,
    // so that the add clock holds only the adder.
    logic [12:0] addend0;
    logic [12:0] addend1;
    logic [12:0] addend2;
    logic [12:0] addend_texture;
    logic [15:0] base0;
    logic [15:0] base1;
    logic [15:0] base2;
    logic [15:0] base_texture;
    logic        write_valid;

    always_ff @(posedge sequence_clk) begin
        if (read_valid) begin
            addend0 <= read_pass ? 13'd0 : hold[6'(read_index)];
            addend1 <= read_pass ? 13'd0 : hold[6'(LANE) + 6'(read_index)];
            addend2 <= read_pass ? 13'd0 : hold[6'(2*LANE) + 6'(read_index)];
            addend_texture <= (!read_pass && read_index == 4'd0) ? hold_texture : 13'd0;
        end
    end

    assign base0 = add_taken ? stored0[15:0] : 16'd0;
    assign base1 = add_taken ? stored1 : 16'd0;
    assign base2 = add_taken ? stored2 : 16'd0;
    assign base_texture = add_taken ? stored0[31:16] : 16'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            write_valid <= add_valid && !add_pass;
            sum_valid <= add_valid && sequence_last_line;
        end
    end

    always_ff @(posedge sequence_clk) begin
        if (add_valid) begin
            sum_pass <= add_pass;
            sum_index <= add_index;
            sum_sad0 <= base0 + {3'd0, addend0};
            sum_sad1 <= base1 + {3'd0, addend1};
            sum_sad2 <= base2 + {3'd0, addend2};
            sum_texture <= base_texture + {3'd0, addend_texture};
        end
    end

    assign sum_block = sequence_block;

    // partial-SAD memories, candidates 0-15, 16-31 and 32-47
    // The texture rides in the upper half of word 0 of a block in the first
    // memory; the other upper halves stay zero.
    logic       memory_rd_en;
    logic [8:0] memory_rd_addr;
    logic [8:0] memory_wr_addr;

    assign memory_rd_en = issue_read;
    assign memory_rd_addr = {1'b0, sequence_block, sequence_count[3:0]};
    assign memory_wr_addr = {1'b0, sequence_block, sum_index};

    assign unused_upper = {read_data1[31:16], read_data2[31:16]};

    sram_512x32 u_sad0 (
        .clk     (clk),
        .wr_en   (write_valid),
        .wr_addr (memory_wr_addr),
        .wr_data ({sum_texture, sum_sad0}),
        .rd_en   (memory_rd_en),
        .rd_addr (memory_rd_addr),
        .rd_data (read_data0)
    );

    sram_512x32 u_sad1 (
        .clk     (clk),
        .wr_en   (write_valid),
        .wr_addr (memory_wr_addr),
        .wr_data ({16'd0, sum_sad1}),
        .rd_en   (memory_rd_en),
        .rd_addr (memory_rd_addr),
        .rd_data (read_data1)
    );

    sram_512x32 u_sad2 (
        .clk     (clk),
        .wr_en   (write_valid),
        .wr_addr (memory_wr_addr),
        .wr_data ({16'd0, sum_sad2}),
        .rd_en   (memory_rd_en),
        .rd_addr (memory_rd_addr),
        .rd_data (read_data2)
    );

    assign busy = line_open || flush_left != 6'd0 || process_a || process_b || process_c || hold_load
        || sequence_active || read_valid || add_valid || write_valid || sum_valid;

    // hazards
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(pixel_valid && (step_previous || flush_left != 6'd0)))
                else $error("matcher: pixel while the previous step or the flush is in progress");
            assert (!(hold_load && (sequence_active || read_valid || add_valid)))
                else $error("matcher: block finished while the memories still use the holding copy");
            assert (!(write_valid && memory_rd_en && memory_wr_addr == memory_rd_addr))
                else $error("matcher: read and write of one partial-SAD word in one clock");
        end
    end

endmodule
