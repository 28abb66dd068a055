// Proof wrapper: the loop unit's translation stays within 12 signed bits
module translation_range (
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

    loop_unit u_loop (.*);

    // right eye's view of the translation, as the resampler takes it
    function automatic logic [15:0] start_of(logic signed [15:0] own);
        return own > 0 ? {1'b0, own[14:0]} : 16'd0;
    endfunction

    logic signed [15:0] right;
    logic signed [15:0] right_bit_11_set;

    assign right = -next_translation;
    assign right_bit_11_set = -(next_translation | 16'sh0800);

    // rst_n is low at power-up
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // decided has no reset, but the loop computes it in TARGET (state 5) before any FINISH loads it
    logic decided_known;

    assign decided_known = (u_loop.decided >= -16'sd2048 && u_loop.decided <= 16'sd2047)
                         || u_loop.state <= 4'd5;

    always_comb begin
        if (first) begin
            reset_at_start : assume (!rst_n);
        end
        translation_in_range : assert (next_translation >= -16'sd2048 && next_translation <= 16'sd2047);
        decided_in_range : assert (decided_known);
        same_right_start : assert (start_of(right) == start_of(right_bit_11_set));
    end

endmodule
