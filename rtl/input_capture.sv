// Input capture: registers both eyes at the west pins and derives the field
// timing from the captured left-eye flags. It measures the width of the last
// line and the height of the last field, checks that the two eyes' flags agree,
// and raises field_boundary 256 clocks after the left eye's v rises, together
// with field_good, the parity of the field that ended and whether its start
// was seen since the release of reset.
module input_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [9:0]  vin_l_y,
    input  logic [9:0]  vin_l_c,
    input  logic        vin_l_de,
    input  logic        vin_l_h,
    input  logic        vin_l_v,
    input  logic        vin_l_f,
    input  logic [9:0]  vin_r_y,
    input  logic [9:0]  vin_r_c,
    input  logic        vin_r_de,
    input  logic        vin_r_h,
    input  logic        vin_r_v,
    input  logic        vin_r_f,

    output logic [9:0]  cap_l_y,
    output logic [9:0]  cap_l_c,
    output logic        cap_l_de,
    output logic        cap_l_h,
    output logic        cap_l_v,
    output logic        cap_l_f,
    output logic [9:0]  cap_r_y,
    output logic [9:0]  cap_r_c,
    output logic        cap_r_de,
    output logic        cap_r_h,
    output logic        cap_r_v,
    output logic        cap_r_f,

    output logic [10:0] line_width,
    output logic [10:0] field_height,
    output logic        field_boundary,
    output logic        field_good,
    output logic        field_parity,
    output logic        field_started,
    output logic        eye_mismatch
);

    // pin registers
    always_ff @(posedge clk) begin
        cap_l_y <= vin_l_y;
        cap_l_c <= vin_l_c;
        cap_r_y <= vin_r_y;
        cap_r_c <= vin_r_c;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_l_de <= 1'b0;
            cap_l_h <= 1'b1;
            cap_l_v <= 1'b1;
            cap_l_f <= 1'b0;
            cap_r_de <= 1'b0;
            cap_r_h <= 1'b1;
            cap_r_v <= 1'b1;
            cap_r_f <= 1'b0;
        end else begin
            cap_l_de <= vin_l_de;
            cap_l_h <= vin_l_h;
            cap_l_v <= vin_l_v;
            cap_l_f <= vin_l_f;
            cap_r_de <= vin_r_de;
            cap_r_h <= vin_r_h;
            cap_r_v <= vin_r_v;
            cap_r_f <= vin_r_f;
        end
    end

    assign eye_mismatch = (cap_l_de != cap_r_de)
                        | (cap_l_h != cap_r_h)
                        | (cap_l_v != cap_r_v)
                        | (cap_l_f != cap_r_f);

    // flag edges of the left eye
    logic last_h;
    logic last_v;
    logic h_fall;
    logic h_rise;
    logic v_fall;
    logic v_rise;
    logic active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_h <= 1'b1;
            last_v <= 1'b1;
        end else begin
            last_h <= cap_l_h;
            last_v <= cap_l_v;
        end
    end

    assign h_fall = last_h & ~cap_l_h;
    assign h_rise = ~last_h & cap_l_h;
    assign v_fall = last_v & ~cap_l_v;
    assign v_rise = ~last_v & cap_l_v;
    assign active = cap_l_de & ~cap_l_h & ~cap_l_v;

    // measure clock
    // The width, height, line count and boundary timer change only on a flag
    // edge, a line's first pixel or while the timer runs. The gate also opens
    // during reset, so that they take their reset values on a clock edge in a
    // simulator that never shows the reset fall.
    logic measure_clk;
    logic measuring;
    logic first_pixel;
    logic timing;

    assign measuring = h_rise || v_fall || v_rise || first_pixel || timing || !rst_n;

    clock_gate u_measure_gate (
        .clk         (clk),
        .enable      (measuring),
        .test_enable (scan_en),
        .gated_clk   (measure_clk)
    );

    // state since the release of reset
    logic running;
    logic armed;
    logic start_seen;

    // line width
    logic [10:0] pixel_count;
    logic        pixel_count_full;

    assign pixel_count_full = &pixel_count;
    assign first_pixel = active & (h_fall | (pixel_count == 11'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_count <= 11'd0;
        end else if (h_fall) begin
            pixel_count <= {10'd0, active};
        end else if (active && !pixel_count_full) begin
            pixel_count <= pixel_count + 11'd1;
        end
    end

    // A line counts only if its h fall came from the pins after the release,
    // not from the capture registers' reset value; a line without active
    // pixels leaves the width as it was.
    logic line_armed;
    logic line_complete;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_armed <= 1'b0;
            line_complete <= 1'b0;
        end else begin
            if (running && cap_l_h) begin
                line_armed <= 1'b1;
            end
            if (h_fall) begin
                line_complete <= line_armed;
            end
        end
    end

    always_ff @(posedge measure_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_width <= 11'd0;
        end else if (h_rise && line_complete && pixel_count != 11'd0) begin
            line_width <= pixel_count;
        end
    end

    // field height
    logic [10:0] line_count;
    logic        line_count_full;

    assign line_count_full = &line_count;

    always_ff @(posedge measure_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_count <= 11'd0;
        end else if (v_fall) begin
            line_count <= {10'd0, first_pixel};
        end else if (first_pixel && !line_count_full) begin
            line_count <= line_count + 11'd1;
        end
    end

    always_ff @(posedge measure_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_height <= 11'd0;
        end else if (v_rise && start_seen && line_count != 11'd0) begin
            field_height <= line_count;
        end
    end

    // field start and parity
    // The capture registers hold the reset value until the first edge after
    // release, so a v of 1 counts only once running is set.

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            armed <= 1'b0;
            start_seen <= 1'b0;
            field_parity <= 1'b0;
        end else begin
            running <= 1'b1;
            if (running && cap_l_v) begin
                armed <= 1'b1;
            end
            if (v_fall) begin
                start_seen <= armed;
                field_parity <= cap_l_f;
            end
        end
    end

    // Vertical blanking is longer than the boundary delay, so v cannot fall
    // again before the boundary and start_seen still describes the field
    // that ended, like field_parity.
    assign field_started = start_seen;

    // boundary timer
    logic [7:0] delay_count;
    logic       delay_done;
    logic       mismatch_seen;

    assign delay_done = timing & (&delay_count);

    always_ff @(posedge measure_clk or negedge rst_n) begin
        if (!rst_n) begin
            timing <= 1'b0;
            delay_count <= 8'd0;
        end else if (v_rise) begin
            timing <= 1'b1;
            delay_count <= 8'd1;
        end else if (timing) begin
            timing <= ~delay_done;
            delay_count <= delay_count + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_boundary <= 1'b0;
            field_good <= 1'b0;
        end else begin
            field_boundary <= delay_done;
            if (delay_done) begin
                field_good <= start_seen & ~mismatch_seen & ~eye_mismatch;
            end
        end
    end

    // A mismatch on the boundary clock itself counts for the next field.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_seen <= 1'b0;
        end else if (delay_done) begin
            mismatch_seen <= 1'b0;
        end else if (eye_mismatch) begin
            mismatch_seen <= 1'b1;
        end
    end

endmodule
