// Proof wrapper: after a release of rst_n, the loop unit's translation and step keep their
// reset values, 0 and 65536, until 200 clocks after the first line start that the release
// did not cut, whatever the video inputs, settings and statistics do. A line that the
// release cuts is never measured, and a width under 256 gives translation 0 and step 65536,
// so only a measured line of 256 pixels or more can move them. edge_copy.sv assumes this.
//
// The capture and loop units run as in the block, every other input is free. Every
// register clocks on every step, which for the loop's registers behind the status clock
// gate is exact: their process holds them unless the gate's enable is high.
module loop_reset (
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
    input  logic [15:0] set_control,
    input  logic [15:0] set_manual_translation,
    input  logic [15:0] set_search_min,
    input  logic [15:0] set_strip_blocks,
    input  logic [15:0] set_min_count,
    input  logic [15:0] set_near_pct,
    input  logic [15:0] set_far_pct,
    input  logic [15:0] set_budget_near,
    input  logic [15:0] set_budget_far,
    input  logic [15:0] set_edge_near,
    input  logic [15:0] set_cut_threshold,
    input  logic [31:0] loop_rd_new,
    input  logic [31:0] loop_rd_reference
);

    logic [9:0]  cap_l_y, cap_l_c, cap_r_y, cap_r_c;
    logic        cap_l_de, cap_l_h, cap_l_v, cap_l_f;
    logic        cap_r_de, cap_r_h, cap_r_v, cap_r_f;
    logic [10:0] line_width;
    logic [10:0] field_height;
    logic        field_boundary;
    logic        field_good;
    logic        field_parity;
    logic        field_started;
    logic        eye_mismatch;

    input_capture u_capture (.*);

    logic               loop_rd_en;
    logic [7:0]         loop_rd_addr;
    logic               loop_done;
    logic               loop_keep_new;
    logic signed [15:0] next_translation;
    logic [16:0]        next_step;
    logic [15:0]        stat_translation, stat_zoom, stat_winners, stat_near_field, stat_far_field;
    logic [15:0]        stat_near_left, stat_near_right, stat_field_count, stat_cut_count, stat_target;
    logic [7:0]         stat_flags;
    logic               clamp_event;

    loop_unit u_loop (.*);

    // rst_n is low on the first clock only, as in edge_copy.sv; registers without a reset
    // start free, which covers a later reset too
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

`ifndef NO_RESET
    always_comb begin
        reset_once : assume (rst_n == !first);
    end
`else
    // With rst_n held high the registers start free, and the proof must fail.
    always_comb begin
        no_reset : assume (rst_n);
    end
`endif

    // The capture register shows the pins from since_release 1 on; a line that is running
    // then is the line cut by the release. full_age counts from the first other line start
    // on, as in edge_copy.sv.
    logic [7:0] since_release;
    logic       in_line_q;
    logic       line_start;
    logic [7:0] full_age;

    assign line_start = !cap_l_h && !cap_l_v && !in_line_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_release <= 8'd0;
            in_line_q <= 1'b0;
            full_age <= 8'd0;
        end else begin
            since_release <= since_release == 8'd255 ? since_release : since_release + 8'd1;
            in_line_q <= !cap_l_h && !cap_l_v;
            if (full_age != 8'd0 || line_start && since_release != 8'd1) begin
                full_age <= full_age == 8'd255 ? full_age : full_age + 8'd1;
            end
        end
    end

    always_comb begin
        if (full_age < 8'd200) begin
            reset_translation : assert (next_translation == 16'sd0);
            reset_step : assert (next_step == 17'd65536);
        end
    end


`ifdef INVARIANTS
    // Supporting invariants for the k-induction task: a line that the capture unit
    // measures started after full_age began, a width of 256 or more is measured only
    // from such a line, and the loop's decided and held values are 0 while the latched
    // width is under 256.
    logic latched;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latched <= 1'b0;
        end else if (field_boundary && u_loop.state == 4'd0) begin
            latched <= 1'b1;
        end
    end

    always_comb begin
        if (rst_n) begin
            line_flags : assert (in_line_q == (!u_capture.last_h && !u_capture.last_v));
            complete_line_started : assert (!(u_capture.line_complete && in_line_q) || full_age != 8'd0);
            armed_after_release : assert (!u_capture.line_armed || since_release >= 8'd2);
            counted_after_start : assert (!(u_capture.line_complete && u_capture.pixel_count != 11'd0)
                                          || full_age != 8'd0
                                             && (full_age == 8'd255 || 12'(u_capture.pixel_count) <= 12'(full_age)));
            measured_after_start : assert (u_capture.line_width < 11'd256 || full_age == 8'd255);
            state_known : assert (u_loop.state <= 4'd7);
            latched_running : assert (u_loop.state == 4'd0 || latched);
            latched_provisional : assert (!u_loop.provisional || latched);
            width_after_start : assert (!latched || u_loop.width < 11'd256 || full_age == 8'd255);
            decided_zero : assert (!(u_loop.state == 4'd6 || u_loop.state == 4'd7) || u_loop.width >= 11'd256
                                   || u_loop.decided == 16'sd0 && u_loop.held == 12'sd0);
            held_zero : assert (!u_loop.provisional || full_age == 8'd255 || u_loop.held == 12'sd0);
        end
    end
`endif

endmodule
