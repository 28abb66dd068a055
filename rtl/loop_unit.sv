// Depth-budget loop, run once in vertical blanking after every field boundary.
// We read the new and reference histogram banks side by side twice: the first
// pass gives the region totals and the cut test sums, the second the running
// sums for the percentiles. A short sequence of steps then turns the
// percentiles into a target, decides between hold, slew and jump, and divides
// out the step, and every result is written together when the loop finishes.
module loop_unit (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               field_boundary,
    input  logic               field_good,
    input  logic               field_parity,
    input  logic               field_started,
    input  logic [10:0]        line_width,

    input  logic [15:0]        set_control,
    input  logic [15:0]        set_manual_translation,
    input  logic [15:0]        set_search_min,
    input  logic [15:0]        set_strip_blocks,
    input  logic [15:0]        set_min_count,
    input  logic [15:0]        set_near_pct,
    input  logic [15:0]        set_far_pct,
    input  logic [15:0]        set_budget_near,
    input  logic [15:0]        set_budget_far,
    input  logic [15:0]        set_edge_near,
    input  logic [15:0]        set_cut_threshold,

    output logic               loop_rd_en,
    output logic [7:0]         loop_rd_addr,
    input  logic [31:0]        loop_rd_new,
    input  logic [31:0]        loop_rd_reference,
    output logic               loop_done,
    output logic               loop_keep_new,

    output logic signed [15:0] next_translation,
    output logic [16:0]        next_step,
    output logic [15:0]        stat_translation,
    output logic [15:0]        stat_zoom,
    output logic [15:0]        stat_winners,
    output logic [15:0]        stat_near_field,
    output logic [15:0]        stat_far_field,
    output logic [15:0]        stat_near_left,
    output logic [15:0]        stat_near_right,
    output logic [15:0]        stat_field_count,
    output logic [15:0]        stat_cut_count,
    output logic [15:0]        stat_target,
    output logic [7:0]         stat_flags,
    output logic               clamp_event
);

    typedef enum logic [3:0] {
        IDLE,
        DRAIN,
        PASS_TOTALS,
        PRODUCTS,
        PASS_PERCENTILES,
        TARGET,
        DIVIDE,
        FINISH
    } state_t;

    // The first read waits 4 clocks, until the statistics unit has written
    // the increment of a winner binned on the clock before the boundary.
    localparam logic [7:0] DRAIN_CYCLES = 8'd3;
    localparam logic [7:0] TARGET_STEPS = 8'd8;
    localparam logic [2:0] PRODUCT_COUNT = 3'd5;
    localparam logic [7:0] PRODUCT_STEPS = 8'd8;

    state_t     state;
    logic [7:0] step;
    logic       issuing;
    logic [5:0] issue_bin;
    logic [1:0] issue_region;
    logic       issue_last;
    logic       pipe_empty;
    logic [2:0] product_index;
    logic       product_last;
    logic       divider_start;
    logic       divider_busy;
    logic [22:0] divider_quotient;

    // sequence
    assign issue_last = (issue_bin == 6'd63) && (issue_region == 2'd2);
    assign product_last = (product_index == PRODUCT_COUNT - 3'd1) && (step == PRODUCT_STEPS);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 8'd0;
            issuing <= 1'b0;
            issue_bin <= 6'd0;
            issue_region <= 2'd0;
            product_index <= 3'd0;
        end else begin
            case (state)
                IDLE: begin
                    step <= 8'd0;
                    if (field_boundary) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    step <= step + 8'd1;
                    if (step == DRAIN_CYCLES - 8'd1) begin
                        state <= PASS_TOTALS;
                        issuing <= 1'b1;
                    end
                end
                // Both passes read in bin order with the three regions of a
                // bin together, as the field percentile needs.
                PASS_TOTALS,
                PASS_PERCENTILES: begin
                    if (issuing) begin
                        if (issue_region == 2'd2) begin
                            issue_region <= 2'd0;
                            issue_bin <= issue_bin + 6'd1;
                        end else begin
                            issue_region <= issue_region + 2'd1;
                        end
                        if (issue_last) begin
                            issuing <= 1'b0;
                        end
                    end else if (pipe_empty) begin
                        step <= 8'd0;
                        if (state == PASS_TOTALS) begin
                            state <= PRODUCTS;
                            product_index <= 3'd0;
                        end else begin
                            state <= TARGET;
                        end
                    end
                end
                PRODUCTS: begin
                    step <= step + 8'd1;
                    if (step == PRODUCT_STEPS) begin
                        step <= 8'd0;
                        product_index <= product_index + 3'd1;
                    end
                    if (product_last) begin
                        state <= PASS_PERCENTILES;
                        issuing <= 1'b1;
                    end
                end
                TARGET: begin
                    step <= step + 8'd1;
                    if (step == TARGET_STEPS - 8'd1) begin
                        state <= DIVIDE;
                    end
                end
                DIVIDE: begin
                    step <= step + 8'd1;
                    if (!divider_busy && !divider_start) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign loop_rd_en = issuing;
    assign loop_rd_addr = {issue_region, issue_bin};

    // loop clock
    // Every register below loads only at a boundary or while the loop runs,
    // so the gate is closed in the rest of the field.
    logic loop_clk;
    logic loop_active;

    assign loop_active = (state != IDLE) || field_boundary;

    clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (loop_active),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    // boundary snapshot: the settings still active here are the new bank's tags
    logic              good;
    logic              parity;
    logic              parity_known;
    logic [10:0]       width;
    logic signed [6:0] new_search;
    logic [2:0]        new_strip;
    logic signed [6:0] search_clamped;
    logic [2:0]        strip_clamped;

    always_comb begin
        if ($signed(set_search_min) > 16'sd0) begin
            search_clamped = 7'sd0;
        end else if ($signed(set_search_min) < -16'sd47) begin
            search_clamped = -7'sd47;
        end else begin
            search_clamped = set_search_min[6:0];
        end
        if (set_strip_blocks > {13'd0, line_width[10:8]}) begin
            strip_clamped = line_width[10:8];
        end else begin
            strip_clamped = set_strip_blocks[2:0];
        end
    end

    always_ff @(posedge loop_clk) begin
        if (field_boundary && (state == IDLE)) begin
            good <= field_good;
            parity <= field_parity;
            parity_known <= field_started;
            width <= line_width;
            new_search <= search_clamped;
            new_strip <= strip_clamped;
        end
    end

    // read pipeline: issue, wait, data, sum, compare
    logic        wait_valid;
    logic [1:0]  wait_region;
    logic [5:0]  wait_bin;
    logic        data_valid;
    logic [1:0]  data_region;
    logic [5:0]  data_bin;
    logic [15:0] data_new;
    logic [15:0] data_reference;
    logic        sum_valid;
    logic [1:0]  sum_region;
    logic [5:0]  sum_bin;
    logic [15:0] sum_difference;
    logic [16:0] sum_pair;
    logic        reading;
    logic        unused_upper;

    assign unused_upper = ^{loop_rd_new[31:16], loop_rd_reference[31:16], set_control[15:1],
                            set_near_pct[15:8], set_far_pct[15:8], set_cut_threshold[15:8],
                            divider_quotient[22:16]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid <= 1'b0;
            data_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            wait_valid <= issuing;
            data_valid <= wait_valid;
            sum_valid <= data_valid;
        end
    end

    assign pipe_empty = !wait_valid && !data_valid && !sum_valid;
    assign reading = issuing || !pipe_empty;

    // The stages hold between passes instead of following the read port,
    // whose data is used only under data_valid.
    always_ff @(posedge loop_clk) begin
        if (reading) begin
            wait_region <= issue_region;
            wait_bin <= issue_bin;
            data_region <= wait_region;
            data_bin <= wait_bin;
            data_new <= loop_rd_new[15:0];
            data_reference <= loop_rd_reference[15:0];
            sum_region <= data_region;
            sum_bin <= data_bin;
            if (data_new > data_reference) begin
                sum_difference <= data_new - data_reference;
            end else begin
                sum_difference <= data_reference - data_new;
            end
            sum_pair <= {1'b0, data_new} + {1'b0, data_reference};
        end
    end

    // first pass: field and strip totals and the cut test sums
    logic [15:0] winners;
    logic [15:0] left_total;
    logic [15:0] right_total;
    logic [16:0] difference_total;
    logic [16:0] pair_total;
    logic        starting;

    assign starting = (state == DRAIN) && (step == 8'd0);

    always_ff @(posedge loop_clk) begin
        if (starting) begin
            winners <= 16'd0;
            left_total <= 16'd0;
            right_total <= 16'd0;
            difference_total <= 17'd0;
            pair_total <= 17'd0;
        end else if (state == PASS_TOTALS) begin
            if (data_valid) begin
                winners <= winners + data_new;
                if (data_region == 2'd0) begin
                    left_total <= left_total + data_new;
                end
                if (data_region == 2'd2) begin
                    right_total <= right_total + data_new;
                end
            end
            if (sum_valid) begin
                difference_total <= difference_total + {1'b0, sum_difference};
                pair_total <= pair_total + sum_pair;
            end
        end
    end

    // validity
    logic [15:0] min_count;
    logic        field_valid;
    logic        left_valid;
    logic        right_valid;

    assign min_count = (set_min_count == 16'd0) ? 16'd1 : set_min_count;

    always_ff @(posedge loop_clk) begin
        if (state == PRODUCTS) begin
            field_valid <= good && (winners >= min_count);
            left_valid <= (left_total >= min_count);
            right_valid <= (right_total >= min_count);
        end
    end

    // Percentile and cut limits by shift and add, one multiplier bit per
    // clock after a clock that loads the operands. Since 256 * sum > n * p
    // holds exactly when sum > floor(n * p / 256), only the product shifted
    // right by 8 is kept.
    logic [16:0] multiplicand_select;
    logic [7:0]  multiplier_select;
    logic [16:0] multiplicand;
    logic [7:0]  multiplier;
    logic [23:0] product;
    logic [24:0] product_next;
    logic [15:0] limit_near;
    logic [15:0] limit_far;
    logic [15:0] limit_left;
    logic [15:0] limit_right;
    logic [16:0] limit_cut;

    always_comb begin
        case (product_index)
            3'd0: begin
                multiplicand_select = {1'b0, winners};
                multiplier_select = set_near_pct[7:0];
            end
            3'd1: begin
                multiplicand_select = {1'b0, winners};
                multiplier_select = set_far_pct[7:0];
            end
            3'd2: begin
                multiplicand_select = {1'b0, left_total};
                multiplier_select = set_near_pct[7:0];
            end
            3'd3: begin
                multiplicand_select = {1'b0, right_total};
                multiplier_select = set_near_pct[7:0];
            end
            default: begin
                multiplicand_select = pair_total;
                multiplier_select = set_cut_threshold[7:0];
            end
        endcase
    end

    always_comb begin
        product_next = {product, 1'b0};
        if (multiplier[7]) begin
            product_next = product_next + {8'd0, multiplicand};
        end
    end

    always_ff @(posedge loop_clk) begin
        if (state == PRODUCTS) begin
            if (step == 8'd0) begin
                multiplicand <= multiplicand_select;
                multiplier <= multiplier_select;
                product <= 24'd0;
            end else begin
                multiplier <= {multiplier[6:0], 1'b0};
                product <= product_next[23:0];
            end
        end
    end

    always_ff @(posedge loop_clk) begin
        if ((state == PRODUCTS) && (step == PRODUCT_STEPS)) begin
            case (product_index)
                3'd0: limit_near <= product_next[23:8];
                3'd1: limit_far <= product_next[23:8];
                3'd2: limit_left <= product_next[23:8];
                3'd3: limit_right <= product_next[23:8];
                default: limit_cut <= product_next[24:8];
            endcase
        end
    end

    // second pass: running sums and the disparity of the first bin over each limit
    logic [15:0] running_field;
    logic [15:0] running_left;
    logic [15:0] running_right;
    logic        found_near;
    logic        found_far;
    logic        found_left;
    logic        found_right;
    logic signed [9:0] disparity_near;
    logic signed [9:0] disparity_far;
    logic signed [9:0] disparity_left;
    logic signed [9:0] disparity_right;
    logic signed [9:0] sum_disparity;

    function automatic logic signed [9:0] bin_disparity(input logic signed [6:0] search, input logic [5:0] bin);
        logic [9:0] base;
        logic [9:0] offset;
        base = {search[6], search, 2'b00};
        offset = {3'd0, bin, 1'b0} + {4'd0, bin} + 10'd1;
        return $signed(base + offset);
    endfunction

    assign sum_disparity = bin_disparity(new_search, sum_bin);

    always_ff @(posedge loop_clk) begin
        if (starting) begin
            running_field <= 16'd0;
            running_left <= 16'd0;
            running_right <= 16'd0;
            found_near <= 1'b0;
            found_far <= 1'b0;
            found_left <= 1'b0;
            found_right <= 1'b0;
            disparity_near <= 10'sd0;
            disparity_far <= 10'sd0;
            disparity_left <= 10'sd0;
            disparity_right <= 10'sd0;
        end else if (state == PASS_PERCENTILES) begin
            if (data_valid) begin
                running_field <= running_field + data_new;
                if (data_region == 2'd0) begin
                    running_left <= running_left + data_new;
                end
                if (data_region == 2'd2) begin
                    running_right <= running_right + data_new;
                end
            end
            if (sum_valid && (sum_region == 2'd0)) begin
                if (!found_left && (running_left > limit_left)) begin
                    found_left <= 1'b1;
                    disparity_left <= sum_disparity;
                end
            end
            if (sum_valid && (sum_region == 2'd2)) begin
                if (!found_near && (running_field > limit_near)) begin
                    found_near <= 1'b1;
                    disparity_near <= sum_disparity;
                end
                if (!found_far && (running_field > limit_far)) begin
                    found_far <= 1'b1;
                    disparity_far <= sum_disparity;
                end
                if (!found_right && (running_right > limit_right)) begin
                    found_right <= 1'b1;
                    disparity_right <= sum_disparity;
                end
            end
        end
    end

    // persistent loop state, loaded only when the loop finishes
    logic              status_clk;
    logic              status_load;
    logic              finishing;
    logic signed [15:0] translation;
    logic [15:0]       zoom;
    logic [15:0]       zoom_next;
    logic [16:0]       step_value;
    logic              reference_valid;
    logic signed [6:0] reference_search;
    logic [2:0]        reference_strip;
    logic              last_parity;
    logic              last_parity_known;
    logic              pending;
    logic              provisional;
    logic              withdraw;

    assign finishing = (state == FINISH);

    // The gate also opens during reset, so that these registers take their
    // reset values on a clock edge too. A simulator in which the synchronized
    // reset starts low never shows them its falling edge.
    assign status_load = finishing || withdraw || !rst_n;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_load),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    // target, steps 0 to 4
    logic signed [17:0] margin;
    logic signed [17:0] low;
    logic signed [17:0] high;
    logic signed [17:0] midpoint;
    logic signed [17:0] delta;
    logic signed [21:0] target_wide;
    logic signed [11:0] target;
    logic               target_clamped;
    logic signed [11:0] limit;
    logic signed [11:0] limit_negative;
    logic               width_small;
    logic               automatic_mode;

    // The divider still holds floor(8 W / 13) from the start of the loop until
    // the step division starts after the last target step.
    assign limit = $signed({1'b0, divider_quotient[10:0]});
    assign width_small = (width < 11'd256);
    assign automatic_mode = set_control[0];
    assign midpoint = 18'((19'(low) + 19'(high)) >>> 1);

    always_comb begin
        if (automatic_mode) begin
            target_wide = 22'(delta) <<< 4;
        end else begin
            target_wide = 22'($signed(set_manual_translation));
        end
    end

    // Each step takes one subtraction or one comparison, so that no step is
    // deeper than two carry chains.
    always_ff @(posedge loop_clk) begin
        if (state == TARGET) begin
            case (step)
                8'd0: begin
                    low <= 18'($signed(set_budget_near)) - 18'(disparity_near);
                    high <= 18'($signed(set_budget_far)) - 18'(disparity_far);
                    margin <= 18'($signed(set_edge_near)) - 18'(disparity_left);
                    limit_negative <= -limit;
                end
                8'd1: begin
                    if (left_valid && (margin > low)) begin
                        low <= margin;
                    end
                    margin <= 18'($signed(set_edge_near)) - 18'(disparity_right);
                end
                8'd2: begin
                    if (right_valid && (margin > low)) begin
                        low <= margin;
                    end
                end
                8'd3: begin
                    if (low > high) begin
                        delta <= midpoint;
                    end else if (low > 18'sd0) begin
                        delta <= low;
                    end else if (high < 18'sd0) begin
                        delta <= high;
                    end else begin
                        delta <= 18'sd0;
                    end
                end
                8'd4: begin
                    target_clamped <= 1'b1;
                    if (target_wide > 22'(limit)) begin
                        target <= limit;
                    end else if (target_wide < 22'(limit_negative)) begin
                        target <= limit_negative;
                    end else begin
                        target <= target_wide[11:0];
                        target_clamped <= 1'b0;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // decision, steps 4 to 7
    logic        tags_match;
    logic        cut_detected;
    logic        cut;
    logic        jump_wanted;
    logic        defer;
    logic        interlaced;
    logic        target_known;
    logic signed [16:0] gap;
    logic signed [16:0] slewed;
    logic signed [16:0] chosen;
    logic signed [15:0] decided;
    logic signed [11:0] held;
    logic        pending_next;
    logic        jump_taken;
    logic        provisional_next;

    assign tags_match = (new_search == reference_search) && (new_strip == reference_strip);
    assign cut_detected = (difference_total > limit_cut);

    // A field's f is known when its start was seen since reset. A start once
    // seen stays seen until the next reset, so a known last f implies a known
    // current one and defer needs no term of its own for it.
    assign defer = !parity && last_parity && last_parity_known;
    assign interlaced = parity_known && last_parity_known && (parity != last_parity);
    assign target_known = !automatic_mode || field_valid;

    // After two fields with f = 0 the next field may still be the second one
    // of the first interlaced frame. Such a jump is taken at once but keeps the
    // value a deferral would give (held), and is withdrawn when v falls for a
    // field with f = 1, at least 294 clocks after the loop finishes and over
    // 160 clocks before the resamplers take the translation.
    assign provisional_next = jump_taken && !parity && !last_parity && last_parity_known;
    assign withdraw = provisional && field_parity;

    // Without a cut the translation moves by at most 3/32 pixel a field.
    always_ff @(posedge loop_clk) begin
        if (state == TARGET) begin
            case (step)
                8'd4: begin
                    cut <= automatic_mode && field_valid && (!reference_valid || (tags_match && cut_detected));
                end
                8'd5: begin
                    jump_wanted <= automatic_mode && field_valid && (cut || pending);
                    gap <= 17'(target) - 17'(translation);
                end
                8'd6: begin
                    if (gap > 17'sd3) begin
                        slewed <= 17'(translation) + 17'sd3;
                    end else if (gap < -17'sd3) begin
                        slewed <= 17'(translation) - 17'sd3;
                    end else begin
                        slewed <= 17'(target);
                    end
                end
                8'd7: begin
                    if (width_small) begin
                        decided <= 16'sd0;
                    end else if (chosen > 17'(limit)) begin
                        decided <= 16'(limit);
                    end else if (chosen < 17'(limit_negative)) begin
                        decided <= 16'(limit_negative);
                    end else begin
                        decided <= chosen[15:0];
                    end
                    if (width_small) begin
                        held <= 12'sd0;
                    end else if (17'(translation) > 17'(limit)) begin
                        held <= limit;
                    end else if (17'(translation) < 17'(limit_negative)) begin
                        held <= limit_negative;
                    end else begin
                        held <= translation[11:0];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always_comb begin
        chosen = 17'(translation);
        pending_next = pending;
        jump_taken = 1'b0;
        if (!automatic_mode) begin
            chosen = 17'(target);
            pending_next = 1'b0;
        end else if (jump_wanted) begin
            if (defer) begin
                pending_next = 1'b1;
            end else begin
                chosen = 17'(target);
                pending_next = 1'b0;
                jump_taken = 1'b1;
            end
        end else if (field_valid && tags_match) begin
            chosen = slewed;
        end
    end

    // step division
    logic [22:0] dividend;
    logic [10:0] divisor;
    logic [10:0] magnitude;
    logic [10:0] held_magnitude;

    // The division after the loop gives the zoom of the held translation,
    // which stays in the divider until the next boundary.
    assign magnitude = 11'(decided[15] ? -decided : decided);
    assign held_magnitude = 11'(held[11] ? -held : held);
    assign zoom_next = width_small ? 16'd0 : divider_quotient[15:0];
    assign divider_start = starting || ((state == DIVIDE) && (step == TARGET_STEPS)) || finishing;

    always_comb begin
        if (starting) begin
            dividend = {9'd0, width, 3'd0};
            divisor = 11'd13;
        end else if (finishing) begin
            dividend = {held_magnitude, 12'd0};
            divisor = width;
        end else begin
            dividend = {magnitude, 12'd0};
            divisor = width;
        end
    end

    serial_divider #(
        .DIVIDEND_WIDTH (23),
        .DIVISOR_WIDTH  (11)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .start    (divider_start),
        .dividend (dividend),
        .divisor  (divisor),
        .busy     (divider_busy),
        .quotient (divider_quotient)
    );

    // results
    logic [15:0] field_count;
    logic [15:0] cut_count;
    logic [15:0] near_field;
    logic [15:0] far_field;
    logic [15:0] near_left;
    logic [15:0] near_right;
    logic [15:0] target_status;
    logic [15:0] winners_status;
    logic [3:0]  live_flags;

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            translation <= 16'sd0;
            zoom <= 16'd0;
            step_value <= 17'h10000;
            reference_valid <= 1'b0;
            reference_search <= 7'sd0;
            reference_strip <= 3'd0;
            last_parity <= 1'b0;
            last_parity_known <= 1'b0;
            pending <= 1'b0;
            provisional <= 1'b0;
            field_count <= 16'd0;
            cut_count <= 16'd0;
            near_field <= 16'h8000;
            far_field <= 16'h8000;
            near_left <= 16'h8000;
            near_right <= 16'h8000;
            target_status <= 16'd0;
            winners_status <= 16'd0;
            live_flags <= 4'd0;
        end else if (finishing) begin
            translation <= decided;
            zoom <= zoom_next;
            step_value <= 17'h10000 - {1'b0, zoom_next};
            last_parity <= parity;
            last_parity_known <= parity_known;
            pending <= pending_next;
            provisional <= provisional_next;
            field_count <= field_count + 16'd1;
            winners_status <= winners;
            live_flags <= {pending_next, cut, field_valid, interlaced};
            if (jump_taken) begin
                cut_count <= cut_count + 16'd1;
            end
            if (target_known) begin
                target_status <= 16'(target);
            end
            if (field_valid) begin
                reference_valid <= 1'b1;
                reference_search <= new_search;
                reference_strip <= new_strip;
                near_field <= 16'(disparity_near);
                far_field <= 16'(disparity_far);
                near_left <= left_valid ? 16'(disparity_left) : 16'h8000;
                near_right <= right_valid ? 16'(disparity_right) : 16'h8000;
            end
        end else if (withdraw) begin
            translation <= 16'(held);
            zoom <= zoom_next;
            step_value <= 17'h10000 - {1'b0, zoom_next};
            pending <= 1'b1;
            provisional <= 1'b0;
            cut_count <= cut_count - 16'd1;
            live_flags[3] <= 1'b1;
        end
    end

    assign loop_done = finishing;
    assign loop_keep_new = field_valid;
    assign clamp_event = finishing && target_known && target_clamped;

    assign next_translation = translation;
    assign next_step = step_value;
    assign stat_translation = translation;
    assign stat_zoom = zoom;
    assign stat_winners = winners_status;
    assign stat_near_field = near_field;
    assign stat_far_field = far_field;
    assign stat_near_left = near_left;
    assign stat_near_right = near_right;
    assign stat_field_count = field_count;
    assign stat_cut_count = cut_count;
    assign stat_target = target_status;
    assign stat_flags = {4'd0, live_flags};

    // checks, out of reset only
    always @(posedge clk) begin
        if (rst_n) begin
            boundary_while_idle: assert (!field_boundary || (state == IDLE));
            good_field_started: assert (!field_boundary || !field_good || field_started);
            withdraw_after_division: assert (!withdraw || !divider_busy);
            reading_while_running: assert (!reading || loop_active);
        end
    end

endmodule
