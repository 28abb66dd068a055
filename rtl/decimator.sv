// Luma decimator of both eyes. Four active pixels of a line are summed and
// shifted down to an 8-bit decimated pixel; the even field line of each pair
// is parked in the line memory (left eye at 0..511, right eye at 512..1023)
// and read back while the odd line arrives, so that the averaged pixel pair
// leaves for the matcher once per group of four on every odd line.
module decimator (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic [9:0] cap_l_y,
    input  logic [9:0] cap_r_y,
    input  logic       cap_de,
    input  logic       cap_h,
    input  logic       cap_v,
    output logic       pixel_valid,
    output logic       pixel_first,
    output logic [7:0] pixel_left,
    output logic [7:0] pixel_right,
    output logic [2:0] row_line,
    output logic       line_end,
    output logic       busy
);

    // line and field timing
    logic       h_previous;
    logic       v_previous;
    logic       in_line;
    logic       field_fresh;
    logic [3:0] field_line;
    logic [3:0] line_now;
    logic       line_start;
    logic       field_start;
    logic       line_stop;
    logic       active;

    assign line_start = h_previous && !cap_h && !cap_v;
    assign field_start = v_previous && !cap_v;
    assign line_stop = in_line && (cap_h || cap_v);
    assign active = cap_de && !cap_h && !cap_v && (in_line || line_start);

    always_comb begin
        line_now = field_line;
        if (line_start) begin
            line_now = (field_fresh || field_start) ? 4'd0 : field_line + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_previous <= 1'b1;
            v_previous <= 1'b1;
            in_line <= 1'b0;
            field_fresh <= 1'b0;
            field_line <= 4'd0;
        end else begin
            h_previous <= cap_h;
            v_previous <= cap_v;
            field_line <= line_now;
            if (line_start) begin
                in_line <= 1'b1;
            end else if (line_stop) begin
                in_line <= 1'b0;
            end
            if (line_start) begin
                field_fresh <= 1'b0;
            end else if (field_start) begin
                field_fresh <= 1'b1;
            end
        end
    end

    // pixel position
    logic [10:0] pixel_count;
    logic [10:0] pixel_index;
    logic [1:0]  phase;
    logic [8:0]  column;

    assign pixel_index = line_start ? 11'd0 : pixel_count;
    assign phase = pixel_index[1:0];
    assign column = pixel_index[10:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_count <= 11'd0;
        end else if (active) begin
            pixel_count <= pixel_index + 11'd1;
        end else if (line_start) begin
            pixel_count <= 11'd0;
        end
    end

    // sums of four
    logic [11:0] sum_left;
    logic [11:0] sum_right;
    logic [11:0] group_left;
    logic [11:0] group_right;
    logic        group_done;

    assign group_left = (phase == 2'd0 ? 12'd0 : sum_left) + {2'b00, cap_l_y};
    assign group_right = (phase == 2'd0 ? 12'd0 : sum_right) + {2'b00, cap_r_y};
    assign group_done = active && phase == 2'd3;

    always_ff @(posedge clk) begin
        if (active) begin
            sum_left <= group_left;
            sum_right <= group_right;
        end
    end

    // decimated pixels of the current line
    logic       across_valid;
    logic       across_odd;
    logic       across_first;
    logic [2:0] across_row_line;
    logic [8:0] across_column;
    logic [7:0] across_left;
    logic [7:0] across_right;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            across_valid <= 1'b0;
        end else begin
            across_valid <= group_done;
        end
    end

    logic group_clk;

    clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_done),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
        across_odd <= line_now[0];
        across_first <= column == 9'd0;
        across_row_line <= line_now[3:1];
        across_column <= column;
        across_left <= group_left[11:4];
        across_right <= group_right[11:4];
    end

    // line memory
    // The right eye's even pixel is written one clock after the left one;
    // groups are at least four clocks apart, so the port is always free.
    logic       write_right;
    logic       read_left;
    logic       read_right;
    logic       capture_left;
    logic       capture_right;
    logic       memory_wr_en;
    logic [9:0] memory_wr_addr;
    logic [7:0] memory_wr_data;
    logic       memory_rd_en;
    logic [9:0] memory_rd_addr;
    logic [7:0] memory_rd_data;
    logic [7:0] even_left;
    logic [7:0] even_right;

    assign read_left = active && line_now[0] && phase == 2'd0;
    assign read_right = active && line_now[0] && phase == 2'd1;

    assign memory_wr_en = (across_valid && !across_odd) || write_right;
    assign memory_wr_addr = {write_right, across_column};
    assign memory_wr_data = write_right ? across_right : across_left;
    assign memory_rd_en = read_left || read_right;
    assign memory_rd_addr = {read_right, column};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_right <= 1'b0;
            capture_left <= 1'b0;
            capture_right <= 1'b0;
        end else begin
            write_right <= across_valid && !across_odd;
            capture_left <= read_left;
            capture_right <= read_right;
        end
    end

    sram_1024x8 u_line_memory (
        .clk     (clk),
        .wr_en   (memory_wr_en),
        .wr_addr (memory_wr_addr),
        .wr_data (memory_wr_data),
        .rd_en   (memory_rd_en),
        .rd_addr (memory_rd_addr),
        .rd_data (memory_rd_data)
    );

    logic even_clk;

    clock_gate u_even_gate (
        .clk         (clk),
        .enable      (capture_left || capture_right),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
        if (capture_left) begin
            even_left <= memory_rd_data;
        end
        if (capture_right) begin
            even_right <= memory_rd_data;
        end
    end

    // averaged pair
    logic [8:0] average_left;
    logic [8:0] average_right;
    logic       average_valid;
    logic [1:0] unused_rounding;

    assign average_left = {1'b0, across_left} + {1'b0, even_left} + 9'd1;
    assign average_right = {1'b0, across_right} + {1'b0, even_right} + 9'd1;
    assign average_valid = across_valid && across_odd;
    assign unused_rounding = {average_left[0], average_right[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
        end else begin
            pixel_valid <= average_valid;
        end
    end

    logic pixel_clk;

    clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (average_valid),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
        pixel_first <= across_first;
        pixel_left <= average_left[8:1];
        pixel_right <= average_right[8:1];
        row_line <= across_row_line;
    end

    // end of an odd line, two clocks behind the flags like the pixels
    logic stop_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_odd <= 1'b0;
            line_end <= 1'b0;
        end else begin
            stop_odd <= line_stop && field_line[0];
            line_end <= stop_odd;
        end
    end

    assign busy = in_line || across_valid || pixel_valid || stop_odd || line_end;

    // hazards
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(memory_wr_en && memory_rd_en && memory_wr_addr == memory_rd_addr))
                else $error("decimator: read and write of one line memory word in one clock");
        end
    end

endmodule
