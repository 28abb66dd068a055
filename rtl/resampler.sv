// Line buffer and polyphase resampler of one eye.
//
// Every active input pixel is written into a circular 512-word line buffer. The read side runs
// from the delayed flags: at each line start seen on the load tap it preloads a tap window with
// the pixels around the line's first source position, and for every output pixel seen on the
// read tap a phase accumulator adds the step, shifts the window by the carry and fetches the
// one new pixel that enters it. Luma and chroma filters turn the window into the output
// register, which stays aligned with the flag delay's output stage.
module resampler
    import resampler_coefficients::*;
#(
    parameter int LUMA_TAPS = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [9:0]         wr_y,
    input  logic [9:0]         wr_c,
    input  logic               wr_de,
    input  logic               wr_h,
    input  logic               wr_v,
    input  logic               load_de,
    input  logic               load_h,
    input  logic               load_v,
    input  logic               load_f,
    input  logic               read_de,
    input  logic               read_h,
    input  logic               read_v,
    input  logic               read_f,
    input  logic signed [15:0] next_translation,
    input  logic [16:0]        next_step,
    output logic [9:0]         out_y,
    output logic [9:0]         out_c,
    output logic               underrun
);

    // Window of positions n - LEFT .. n + RIGHT around the source position n. Eight entries
    // cover the chroma taps (n - 3 .. n + 4) and the luma taps of up to 8; 10 taps need 10.
    localparam int WINDOW = LUMA_TAPS > 8 ? LUMA_TAPS : 8;
    localparam int LEFT = LUMA_TAPS / 2 - 1 > 3 ? LUMA_TAPS / 2 - 1 : 3;
    localparam int RIGHT = WINDOW - 1 - LEFT;
    localparam int LUMA_FIRST = LEFT - (LUMA_TAPS / 2 - 1);
    localparam int LUMA_BITS = 32 * LUMA_TAPS * 10;
    localparam logic [LUMA_BITS-1:0] LUMA_TABLE =
        LUMA_TAPS == 6 ? LUMA_BITS'(LUMA_6) :
        LUMA_TAPS == 10 ? LUMA_BITS'(LUMA_10) : LUMA_BITS'(LUMA_8);

    // Write side
    logic        write_in_line;
    logic        write_start;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [29:0] write_data;
    logic [1:0]  write_line;
    logic [11:0] write_count;
    logic [11:0] write_previous;
    logic        write_done;
    logic        capture_in_line;
    logic        capture_active;

    assign capture_in_line = !wr_h && !wr_v;
    assign capture_active = wr_de && capture_in_line;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_in_line <= 1'b0;
            write_start <= 1'b0;
            write_enable <= 1'b0;
            write_address <= '0;
        end else begin
            write_in_line <= capture_in_line;
            write_start <= capture_in_line && !write_in_line;
            write_enable <= capture_active;
            write_address <= write_address + 9'(write_enable);
        end
    end

    // Bits 29:20 carry the luma of the pixel written before, so that word 1 of a line also
    // holds the luma of pixel 0, which the left edge needs beside the chroma of pixel 1.
    always_ff @(posedge clk) begin
        if (capture_active) begin
            write_data <= {write_data[9:0], wr_c, wr_y};
        end
    end

    // lines in the buffer, counted as the writes reach the memory
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_line <= '0;
            write_count <= '0;
            write_previous <= '0;
            write_done <= 1'b1;
        end else if (write_start) begin
            write_line <= write_line + 2'd1;
            write_count <= 12'(write_enable);
            write_previous <= write_count;
            write_done <= 1'b0;
        end else begin
            write_count <= write_count + 12'(write_enable);
            if (!write_in_line) begin
                write_done <= 1'b1;
            end
        end
    end

    // Load tap: line starts, buffer address of each line, field start
    logic       load_in_line;
    logic       load_active;
    logic       load_in_line_q;
    logic       load_start;
    logic [8:0] load_address;
    logic       field_pending;
    logic       field_start;
    logic [8:0] line_base;
    logic [1:0] line_number;

    assign load_in_line = !load_h && !load_v;
    assign load_active = load_de && load_in_line;
    assign load_start = load_in_line && !load_in_line_q;
    assign field_start = load_start && field_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_in_line_q <= 1'b0;
            load_address <= '0;
            field_pending <= 1'b1;
            line_base <= '0;
            line_number <= '0;
        end else begin
            load_in_line_q <= load_in_line;
            load_address <= load_address + 9'(load_active);
            if (load_v) begin
                field_pending <= 1'b1;
            end else if (load_start) begin
                field_pending <= 1'b0;
            end
            if (load_start) begin
                line_base <= load_address;
                line_number <= line_number + 2'd1;
            end
        end
    end

    // Field settings, loaded once a field through a clock gate
    logic        field_clk;
    logic [10:0] start_position;
    logic [3:0]  start_phase;
    logic [16:0] step;
    logic        positive;

    assign positive = next_translation > 0;

    // The gate also opens during reset, so the reset value is clocked in as
    // well as set asynchronously; a simulator that starts with reset already
    // low sees no reset edge.
    logic field_enable;

    assign field_enable = field_start | ~rst_n;

    clock_gate u_field_gate (
        .clk         (clk),
        .enable      (field_enable),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    // p0 = 2048 * (t + |t|) is t * 2^12 for a positive t and 0 otherwise
    always_ff @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_position <= '0;
            start_phase <= '0;
            step <= 17'd65536;
        end else begin
            start_position <= positive ? next_translation[14:4] : 11'd0;
            start_phase <= positive ? next_translation[3:0] : 4'd0;
            step <= next_step > 17'd65536 ? 17'd65536 : next_step;
        end
    end

    // Read tap: output pixels and their parity
    logic read_in_line;
    logic read_active;
    logic read_in_line_q;
    logic read_start;
    logic pixel_odd_q;
    logic pixel_odd;

    assign read_in_line = !read_h && !read_v;
    assign read_active = read_de && read_in_line;
    assign read_start = read_in_line && !read_in_line_q;
    assign pixel_odd = read_start ? 1'b0 : pixel_odd_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_in_line_q <= 1'b0;
            pixel_odd_q <= 1'b0;
        end else begin
            read_in_line_q <= read_in_line;
            pixel_odd_q <= pixel_odd ^ read_active;
        end
    end

    // Phase accumulator and preload sequencer
    // right_position is the position of the window's newest entry; fetch asks the next stage
    // to bring that position in. The loop itself is the 17-bit add and its carry.
    logic               preload_first;
    logic [3:0]         preload_count;
    logic [15:0]        fraction;
    logic signed [12:0] right_position;
    logic               fetch;
    logic [16:0]        fraction_sum;
    logic signed [12:0] right_next;
    logic               advance;
    logic               preload_more;

    // the increment is ready before the carry, which only selects it
    assign fraction_sum = {1'b0, fraction} + step;
    assign right_next = right_position + 13'sd1;
    assign preload_more = preload_count != '0;
    assign advance = preload_more || (read_active && fraction_sum[16]);

    // Preload start
    // Past the end of a line the window repeats its own entries, so the line's last two pixels
    // must be fetched first. A window that starts at or past the last pixel of a complete line
    // starts instead at W - 3 or W - 2, with the parity of its first position, and takes two
    // more entries. Every position from W - 1 on reads the same pixels as any other of its
    // parity, so the window ends with the same contents.
    logic               same_line;
    logic               previous_line;
    logic [11:0]        available;
    logic               complete;
    logic signed [12:0] first_position;
    logic signed [12:0] tail_position;
    logic               past_tail;
    logic signed [12:0] preload_position;
    logic [3:0]         preload_length;

    assign same_line = line_number == write_line;
    assign previous_line = line_number == write_line - 2'd1;
    assign available = same_line ? write_count : previous_line ? write_previous : 12'd0;
    assign complete = same_line ? write_done : 1'b1;
    assign first_position = 13'(start_position) - 13'(LEFT);
    assign tail_position = 13'(available) - 13'sd1;
    assign past_tail = complete && first_position >= tail_position;

    always_comb begin
        if (past_tail) begin
            preload_position = tail_position - 13'sd2 + 13'(first_position[0] ^ tail_position[0]);
            preload_length = 4'(WINDOW + 1);
        end else begin
            preload_position = first_position;
            preload_length = 4'(WINDOW - 1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preload_first <= 1'b0;
            preload_count <= '0;
            fraction <= '0;
            right_position <= '0;
            fetch <= 1'b0;
        end else begin
            preload_first <= load_start;
            if (preload_first) begin
                preload_count <= preload_length;
                fraction <= {start_phase, 12'd0};
                right_position <= preload_position;
                fetch <= 1'b1;
            end else begin
                if (preload_more) begin
                    preload_count <= preload_count - 4'd1;
                end else if (read_active) begin
                    fraction <= fraction_sum[15:0];
                end
                if (advance) begin
                    right_position <= right_next;
                end
                fetch <= advance;
            end
        end
    end

    // Fetch: read the new position from the buffer, or repeat the window's edge
    // A position left of the line reads pixel 0 or 1 (the chroma keeps its type and the luma
    // is pixel 0's). A position that is not in the buffer repeats the window's newest luma
    // and the chroma of two positions back: past the end of a finished line that is the clamp
    // to pixel W - 1 and to chroma W - 2 + (p & 1), and before the write side has reached the
    // position, an underrun. An odd width (a line cut by a reset) swaps the chroma of the
    // first two positions past the end, so those take the newest and the third newest.
    logic        left_of_line;
    logic [11:0] needed;
    logic        present;
    logic        odd_width;
    logic        edge_first;
    logic        edge_second;

    assign left_of_line = right_position < 0;
    assign needed = left_of_line ? {11'd0, right_position[0]} : right_position[11:0];
    assign present = needed < available;
    assign odd_width = complete && available[0];
    assign edge_first = odd_width && needed == available;
    assign edge_second = odd_width && needed == available + 12'd1;

    logic       read_enable;
    logic [8:0] read_address;
    logic [3:1] shift_stage;
    logic [3:1] copy_stage;
    logic [3:1] left_odd_stage;
    logic [3:1] first_stage;
    logic [3:1] second_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            underrun <= 1'b0;
            shift_stage <= '0;
            copy_stage <= '0;
            left_odd_stage <= '0;
            first_stage <= '0;
            second_stage <= '0;
        end else begin
            read_enable <= fetch && present;
            underrun <= fetch && !present && !complete;
            shift_stage <= {shift_stage[2:1], fetch};
            copy_stage <= {copy_stage[2:1], !present};
            left_odd_stage <= {left_odd_stage[2:1], left_of_line && right_position[0]};
            first_stage <= {first_stage[2:1], edge_first};
            second_stage <= {second_stage[2:1], edge_second};
        end
    end

    always_ff @(posedge clk) begin
        read_address <= line_base + needed[8:0];
    end

    // Line buffer
    logic [31:0] read_data;
    logic [29:0] read_word;

    sram_512x32 u_line_buffer (
        .clk     (clk),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data ({2'b00, write_data}),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_data)
    );

    // The memory's read data settle late in the cycle, so they are registered as they are.
    always_ff @(posedge clk) begin
        read_word <= read_data[29:0];
    end

    // Tap window, clocked only when it shifts
    logic       window_clk;
    logic [9:0] window_y [WINDOW];
    logic [9:0] window_c [WINDOW];

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (shift_stage[3]),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (shift_stage[3]) begin
            for (int entry = 0; entry < WINDOW - 1; entry++) begin
                window_y[entry] <= window_y[entry+1];
                window_c[entry] <= window_c[entry+1];
            end
            if (copy_stage[3]) begin
                window_y[WINDOW-1] <= window_y[WINDOW-1];
                if (first_stage[3]) begin
                    window_c[WINDOW-1] <= window_c[WINDOW-1];
                end else if (second_stage[3]) begin
                    window_c[WINDOW-1] <= window_c[WINDOW-3];
                end else begin
                    window_c[WINDOW-1] <= window_c[WINDOW-2];
                end
            end else begin
                window_y[WINDOW-1] <= left_odd_stage[3] ? read_word[29:20] : read_word[9:0];
                window_c[WINDOW-1] <= read_word[19:10];
            end
        end
    end

    // Phase and chroma type of each output pixel for its window, activity for the output
    logic [4:0] phase_stage [3];
    logic [4:1] odd_stage;
    logic [7:1] active_stage;

    always_ff @(posedge clk) begin
        phase_stage[0] <= fraction[15:11];
        phase_stage[1] <= phase_stage[0];
        phase_stage[2] <= phase_stage[1];
        odd_stage <= {odd_stage[3:1], right_position[0] ^ 1'(RIGHT) ^ pixel_odd};
    end

    // The filters' inputs move when the window shifts or a phase or chroma type moves on.
    // Reset sets the flag, so that the filters settle after every reset.
    logic filter_changed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_stage <= '0;
            filter_changed <= 1'b1;
        end else begin
            active_stage <= {active_stage[6:1], read_active};
            filter_changed <= shift_stage[3] || phase_stage[1] != phase_stage[2]
                           || odd_stage[2] != odd_stage[3] || odd_stage[3] != odd_stage[4];
        end
    end

    // Filters
    logic [LUMA_TAPS*10-1:0] luma_pixels;
    logic [39:0]             chroma_pixels;

    always_comb begin
        for (int tap = 0; tap < LUMA_TAPS; tap++) begin
            luma_pixels[tap*10 +: 10] = window_y[LUMA_FIRST+tap];
        end
        for (int tap = 0; tap < 4; tap++) begin
            chroma_pixels[tap*10 +: 10] = odd_stage[4] ? window_c[LEFT-3+2*tap] : window_c[LEFT-2+2*tap];
        end
    end

`ifdef LUMA_LEVEL_STAGE
    // The luma filter's level stage delays its result by a clock, so its activity comes from
    // one stage later and the chroma result passes one more register.
    logic       active_late;
    logic [9:0] chroma_result;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_late <= 1'b0;
            out_c <= 10'h200;
        end else begin
            active_late <= active_stage[7];
            out_c <= chroma_result;
        end
    end

    polyphase_filter #(
        .TAPS        (LUMA_TAPS),
        .TABLE       (LUMA_TABLE),
        .BLANK       (10'h040),
        .LEVEL_STAGE (1'b1)
    ) u_luma (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .input_changed (filter_changed),
        .phase         (phase_stage[2]),
        .pixels        (luma_pixels),
        .output_active (active_late),
        .result        (out_y)
    );

    polyphase_filter #(
        .TAPS  (4),
        .TABLE (CHROMA_4),
        .BLANK (10'h200)
    ) u_chroma (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .input_changed (filter_changed),
        .phase         ({odd_stage[3], phase_stage[2][4:1]}),
        .pixels        (chroma_pixels),
        .output_active (active_stage[7]),
        .result        (chroma_result)
    );
`else
    polyphase_filter #(
        .TAPS  (LUMA_TAPS),
        .TABLE (LUMA_TABLE),
        .BLANK (10'h040)
    ) u_luma (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .input_changed (filter_changed),
        .phase         (phase_stage[2]),
        .pixels        (luma_pixels),
        .output_active (active_stage[7]),
        .result        (out_y)
    );

    polyphase_filter #(
        .TAPS  (4),
        .TABLE (CHROMA_4),
        .BLANK (10'h200)
    ) u_chroma (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .input_changed (filter_changed),
        .phase         ({odd_stage[3], phase_stage[2][4:1]}),
        .pixels        (chroma_pixels),
        .output_active (active_stage[7]),
        .result        (out_c)
    );
`endif

    // unused inputs and memory bits
    logic unused;
    assign unused = ^{load_f, read_f, read_data[31:30]};

    // Hazards
    // The memory must never read and write one address in the same cycle.
    assert property (@(posedge clk) disable iff (!rst_n)
        !(read_enable && write_enable && read_address == write_address));

    // The preload is over before the line's first output pixel.
    assert property (@(posedge clk) disable iff (!rst_n)
        read_start |-> !preload_first && preload_count == '0);

    // The write side is never more than one line ahead of the read side.
    assert property (@(posedge clk) disable iff (!rst_n)
        fetch |-> same_line || previous_line);

endmodule
