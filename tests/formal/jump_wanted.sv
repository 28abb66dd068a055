// Proof wrapper: the loop unit with the trial top's survivor 101, whose jump_wanted register is
// inverted at its output, hold path included, gives the design's jump_wanted on every clock
// that reads it.
//
// The register loads at step 5 of TARGET and, with its hold path inverted, toggles on every
// other clock of the loop. The decision logic is loaded from it at step 7 and at FINISH only,
// and the divider keeps DIVIDE at 25 clocks, so both reads see an even number of toggles.
// jump_design is the design's register, which loads on the same clock and holds otherwise.
module jump_wanted_equal (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        field_boundary,
    input  logic        field_good,
    input  logic        field_parity,
    input  logic        field_started,
    input  logic [10:0] line_width,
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

    localparam logic [3:0] TARGET = 4'd5;
    localparam logic [3:0] DIVIDE = 4'd6;
    localparam logic [3:0] FINISH = 4'd7;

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

    logic jump_design;

    always_ff @(posedge clk) begin
        if (u_loop.state == TARGET && u_loop.step == 8'd5) begin
            jump_design <= u_loop.automatic_mode && u_loop.field_valid && (u_loop.cut || u_loop.pending);
        end
    end

    logic reading;

    assign reading = u_loop.state == TARGET && u_loop.step == 8'd7 || u_loop.state == FINISH;

`ifndef START_IN_TARGET
    // rst_n is low until the first clock edge; later resets are free
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            reset_first : assume (!rst_n);
        end
    end
`else
    // A bounded run from step 5 of TARGET, with every other register free
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            target_first : assume (rst_n && u_loop.state == TARGET && u_loop.step == 8'd5);
        end
        if (started) begin
            no_reset : assume (rst_n);
        end
    end
`endif

    always_comb begin
        if (rst_n && reading) begin
            same_when_read : assert (u_loop.jump_wanted == jump_design);
        end
    end

`ifdef INVARIANTS
    // From step 6 on the register toggles once a clock, so it holds the design's value on odd
    // steps. DIVIDE starts the divider at step 8 and leaves at step 32, when its count is out.
    always_comb begin
        if (rst_n) begin
            state_known : assert (u_loop.state <= FINISH);
            target_steps : assert (u_loop.state != TARGET || u_loop.step <= 8'd7);
            divide_steps : assert (u_loop.state != DIVIDE || u_loop.step >= 8'd8 && u_loop.step <= 8'd32);
            divide_count : assert (u_loop.state != DIVIDE || u_loop.step < 8'd9
                                   || 8'(u_loop.u_divider.steps_left) == 8'd32 - u_loop.step);
            finish_step : assert (u_loop.state != FINISH || u_loop.step == 8'd33);
            if (u_loop.state == TARGET && u_loop.step >= 8'd6 || u_loop.state == DIVIDE || u_loop.state == FINISH) begin
                toggled : assert (u_loop.jump_wanted == (jump_design ^ !u_loop.step[0]));
            end
        end
    end
`endif

endmodule
