// Disparity estimator: decimator, block matcher and winner in a chain. It
// emits one bin_valid pulse, with the region and the bin, for every
// confident block winner of a field.
module estimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [9:0]  cap_l_y,
    input  logic [9:0]  cap_r_y,
    input  logic        cap_de,
    input  logic        cap_h,
    input  logic        cap_v,
    input  logic [10:0] line_width,
    input  logic [15:0] set_search_min,
    input  logic [15:0] set_strip_blocks,
    input  logic [15:0] set_texture_min,
    input  logic [15:0] set_confidence_min,
    input  logic        field_started,
    output logic        bin_valid,
    output logic [1:0]  bin_region,
    output logic [5:0]  bin_index
);

    // decimation
    logic       pixel_valid;
    logic       pixel_first;
    logic [7:0] pixel_left;
    logic [7:0] pixel_right;
    logic [2:0] row_line;
    logic       line_end;
    logic       decimator_busy;

    decimator u_decimator (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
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
        .busy        (decimator_busy)
    );

    // block matching
    logic        sum_valid;
    logic        sum_pass;
    logic [3:0]  sum_index;
    logic [3:0]  sum_block;
    logic [15:0] sum_sad0;
    logic [15:0] sum_sad1;
    logic [15:0] sum_sad2;
    logic [15:0] sum_texture;
    logic        matcher_busy;

    matcher u_matcher (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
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
        .busy           (matcher_busy)
    );

    // winners
    logic winner_busy;

    winner u_winner (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .sum_valid          (sum_valid),
        .sum_pass           (sum_pass),
        .sum_index          (sum_index),
        .sum_block          (sum_block),
        .sum_sad0           (sum_sad0),
        .sum_sad1           (sum_sad1),
        .sum_sad2           (sum_sad2),
        .sum_texture        (sum_texture),
        .line_width         (line_width),
        .set_strip_blocks   (set_strip_blocks),
        .set_texture_min    (set_texture_min),
        .set_confidence_min (set_confidence_min),
        .field_started      (field_started),
        .bin_valid          (bin_valid),
        .bin_region         (bin_region),
        .bin_index          (bin_index),
        .busy               (winner_busy)
    );

    // drain check
    // The field boundary comes 256 clocks after v rises, so all work of the
    // field must be over by then. The counter feeds only the assertion.
    logic       busy;
    logic [8:0] blanking_clocks;

    assign busy = decimator_busy || matcher_busy || winner_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blanking_clocks <= 9'd0;
        end else if (!cap_v) begin
            blanking_clocks <= 9'd0;
        end else if (!blanking_clocks[8]) begin
            blanking_clocks <= blanking_clocks + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(busy && blanking_clocks[8]))
                else $error("estimator: still busy 256 clocks after v rose");
        end
    end

endmodule
