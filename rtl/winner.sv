// Winner of each block. The first pass over the block's 48 final SADs
// (three a clock) finds the lowest one, and the second pass finds the
// runner-up away from it and picks up its two neighbours. A short pipeline
// then refines the winner to a quarter candidate, judges its confidence and
// places it in a histogram bin and region.
module winner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sum_valid,
    input  logic        sum_pass,
    input  logic [3:0]  sum_index,
    input  logic [3:0]  sum_block,
    input  logic [15:0] sum_sad0,
    input  logic [15:0] sum_sad1,
    input  logic [15:0] sum_sad2,
    input  logic [15:0] sum_texture,
    input  logic [10:0] line_width,
    input  logic [15:0] set_strip_blocks,
    input  logic [15:0] set_texture_min,
    input  logic [15:0] set_confidence_min,
    input  logic        field_started,
    output logic        bin_valid,
    output logic [1:0]  bin_region,
    output logic [5:0]  bin_index,
    output logic        busy
);

    // candidates of this clock
    logic [15:0] sad [3];
    logic [5:0]  candidate [3];

    assign sad[0] = sum_sad0;
    assign sad[1] = sum_sad1;
    assign sad[2] = sum_sad2;

    always_comb begin
        for (int lane = 0; lane < 3; lane++) begin
            candidate[lane] = {lane[1:0], sum_index};
        end
    end

    // first pass: lowest SAD, lowest candidate on a tie
    // SAD and candidate number form one key, so a plain minimum breaks ties.
    logic        first_pass;
    logic        second_pass;
    logic [21:0] best_key;
    logic [21:0] key_low;
    logic [21:0] key_high;
    logic [21:0] key_lowest;
    logic [21:0] running_key;
    logic [15:0] texture;
    logic [3:0]  block;

    assign first_pass = sum_valid && !sum_pass;
    assign second_pass = sum_valid && sum_pass;
    assign running_key = sum_index == 4'd0 ? 22'h3FFFFF : best_key;

    // pass clock, both passes
    logic pass_clk;

    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    always_comb begin
        key_low = {sad[0], candidate[0]} < {sad[1], candidate[1]}
            ? {sad[0], candidate[0]} : {sad[1], candidate[1]};
        key_high = {sad[2], candidate[2]} < running_key ? {sad[2], candidate[2]} : running_key;
        key_lowest = key_low < key_high ? key_low : key_high;
    end

    always_ff @(posedge pass_clk) begin
        if (first_pass) begin
            best_key <= key_lowest;
        end
        if (first_pass && sum_index == 4'd0) begin
            texture <= sum_texture;
            block <= sum_block;
        end
    end

    // second pass: runner-up at least two candidates away, and the neighbours
    logic [15:0] best;
    logic [5:0]  best_candidate;
    logic [15:0] second;
    logic [15:0] running_second;
    logic [15:0] second_low;
    logic [15:0] second_high;
    logic [15:0] eligible [3];
    logic [15:0] left_neighbour;
    logic [15:0] right_neighbour;

    assign best = best_key[21:6];
    assign best_candidate = best_key[5:0];
    assign running_second = sum_index == 4'd0 ? 16'hFFFF : second;

    always_comb begin
        for (int lane = 0; lane < 3; lane++) begin
            if (candidate[lane] == best_candidate || candidate[lane] == best_candidate + 6'd1
                    || candidate[lane] + 6'd1 == best_candidate) begin
                eligible[lane] = 16'hFFFF;
            end else begin
                eligible[lane] = sad[lane];
            end
        end
        second_low = eligible[0] < eligible[1] ? eligible[0] : eligible[1];
        second_high = eligible[2] < running_second ? eligible[2] : running_second;
    end

    always_ff @(posedge pass_clk) begin
        if (second_pass) begin
            second <= second_low < second_high ? second_low : second_high;
            for (int lane = 0; lane < 3; lane++) begin
                if (candidate[lane] + 6'd1 == best_candidate) begin
                    left_neighbour <= sad[lane];
                end
                if (candidate[lane] == best_candidate + 6'd1) begin
                    right_neighbour <= sad[lane];
                end
            end
        end
    end

    // refinement terms
    logic        passes_done;
    logic        terms_valid;
    logic [16:0] denominator;
    logic [15:0] magnitude;
    logic        negative;
    logic        edge_candidate;
    logic [15:0] margin;
    logic [5:0]  terms_candidate;
    logic [15:0] terms_texture;
    logic [3:0]  terms_block;
    logic [16:0] difference;
    logic        passes_done_q;

    assign passes_done = second_pass && sum_index == 4'd15;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            passes_done_q <= 1'b0;
            terms_valid <= 1'b0;
        end else begin
            passes_done_q <= passes_done;
            terms_valid <= passes_done_q;
        end
    end

    assign difference = {1'b0, left_neighbour} - {1'b0, right_neighbour};

    // result clock, refinement to bin
    logic result_clk;
    logic result_load;
    logic offset_valid;
    logic disparity_valid;

    assign result_load = passes_done_q || terms_valid || offset_valid || disparity_valid;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // The best SAD is the lowest of all, so the denominator is never negative.
    always_ff @(posedge result_clk) begin
        if (passes_done_q) begin
            denominator <= {1'b0, left_neighbour} + {1'b0, right_neighbour} - {best, 1'b0};
            negative <= difference[16];
            magnitude <= difference[16] ? 16'(-difference) : difference[15:0];
            edge_candidate <= best_candidate == 6'd0 || best_candidate == 6'd47;
            margin <= second - best;
            terms_candidate <= best_candidate;
            terms_texture <= texture;
            terms_block <= block;
        end
    end

    // quarter-candidate offset and confidence
    logic [1:0]  offset;
    logic        offset_negative;
    logic        confident;
    logic [5:0]  offset_candidate;
    logic [3:0]  offset_block;
    logic [17:0] four_magnitude;
    logic [18:0] three_denominator;

    assign four_magnitude = {magnitude, 2'b00};
    assign three_denominator = {1'b0, denominator, 1'b0} + {2'b00, denominator};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_valid <= 1'b0;
        end else begin
            offset_valid <= terms_valid;
        end
    end

    always_ff @(posedge result_clk) begin
        if (terms_valid) begin
            if (edge_candidate || denominator == 17'd0 || {1'b0, four_magnitude} < {2'b00, denominator}) begin
                offset <= 2'd0;
            end else if ({1'b0, four_magnitude} < three_denominator) begin
                offset <= 2'd1;
            end else begin
                offset <= 2'd2;
            end
            offset_negative <= negative;
            confident <= terms_texture >= set_texture_min && margin >= set_confidence_min;
            offset_candidate <= terms_candidate;
            offset_block <= terms_block;
        end
    end

    // refined disparity
    // Candidates 0 and 47 take no offset, so 4 kb + q stays within 0 .. 188
    // and the clamp to 0 .. 191 never acts.
    logic [7:0] disparity;
    logic       disparity_confident;
    logic [3:0] disparity_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disparity_valid <= 1'b0;
        end else begin
            disparity_valid <= offset_valid;
        end
    end

    always_ff @(posedge result_clk) begin
        if (offset_valid) begin
            disparity <= offset_negative
                ? {offset_candidate, 2'b00} - {6'd0, offset}
                : {offset_candidate, 2'b00} + {6'd0, offset};
            disparity_confident <= confident;
            disparity_block <= offset_block;
        end
    end

    // bin and region
    // d / 3 is taken as (d * 171) >> 9, exact for d up to 191.
    logic [3:0]  columns;
    logic [3:0]  strip;
    logic [15:0] bin_product;
    logic [1:0]  region;
    logic [16:0] unused_bits;

    assign columns = line_width[10:7];
    assign strip = set_strip_blocks > {13'd0, columns[3:1]} ? {1'b0, columns[3:1]} : set_strip_blocks[3:0];
    assign bin_product = {8'd0, disparity} * 16'd171;
    assign unused_bits = {line_width[6:0], bin_product[15], bin_product[8:0]};

    always_comb begin
        if (disparity_block < strip) begin
            region = 2'd0;
        end else if (disparity_block >= columns - strip) begin
            region = 2'd2;
        end else begin
            region = 2'd1;
        end
    end

    // The decimator takes its reset state for a field start, so the field in
    // which rst_n is released makes winners too. They are dropped here until
    // the capture unit has seen a field start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
        end else begin
            bin_valid <= disparity_valid && disparity_confident && field_started;
        end
    end

    always_ff @(posedge result_clk) begin
        if (disparity_valid) begin
            bin_region <= region;
            bin_index <= bin_product[14:9];
        end
    end

    assign busy = sum_valid || passes_done_q || terms_valid || offset_valid || disparity_valid || bin_valid;

endmodule
