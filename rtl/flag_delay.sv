// Delays one eye's captured flags from the capture register (stage 1) to the output register
// (stage 192), with two taps for the resampler's read side.
//
// The stages are cut into segments of 16, each behind clock gates of its own, one for de and
// one for the timing flags. A segment's count is loaded when its input differs from its first
// stage and counts down the clocks until that value has reached its last stage. At zero every
// stage of the segment holds the input's value, so a closed gate leaves it as a shift would.
module flag_delay (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic in_de,
    input  logic in_h,
    input  logic in_v,
    input  logic in_f,
    output logic load_de,
    output logic load_h,
    output logic load_v,
    output logic load_f,
    output logic read_de,
    output logic read_h,
    output logic read_v,
    output logic read_f,
    output logic out_de,
    output logic out_h,
    output logic out_v,
    output logic out_f
);

    // The resampler runs 8 clocks from the read tap to its output register and preloads its
    // tap window from the load tap, 16 clocks ahead of the read tap. Moving a tap means
    // changing the resampler's pipeline to match.
    localparam int LOAD_STAGE = 168;
    localparam int READ_STAGE = 184;
    localparam int OUT_STAGE = 192;
    localparam int SEGMENT = 16;
    localparam int SEGMENTS = (OUT_STAGE - 1 + SEGMENT - 1) / SEGMENT;
    localparam int COUNT_BITS = $clog2(SEGMENT);

    logic [OUT_STAGE:2] de_stage;
    logic [OUT_STAGE:2] h_stage;
    logic [OUT_STAGE:2] v_stage;
    logic [OUT_STAGE:2] f_stage;
    logic [OUT_STAGE:1] de_chain;
    logic [OUT_STAGE:1] h_chain;
    logic [OUT_STAGE:1] v_chain;
    logic [OUT_STAGE:1] f_chain;

    assign de_chain = {de_stage, in_de};
    assign h_chain = {h_stage, in_h};
    assign v_chain = {v_stage, in_v};
    assign f_chain = {f_stage, in_f};

    // Both gates also open during reset, so that the reset value is clocked in as well as set
    // asynchronously; a simulator that starts with reset already low sees no reset edge.
    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : segments
        localparam int FIRST = 2 + segment * SEGMENT;
        localparam int LAST = FIRST + SEGMENT - 1 < OUT_STAGE ? FIRST + SEGMENT - 1 : OUT_STAGE;
        localparam logic [COUNT_BITS-1:0] LENGTH = COUNT_BITS'(LAST - FIRST);

        // data enable
        logic [LAST:FIRST]     de_segment;
        logic                  de_entering;
        logic [COUNT_BITS-1:0] de_count;
        logic                  de_enable;
        logic                  de_clk;

        assign de_entering = de_chain[FIRST-1] != de_stage[FIRST];
        assign de_enable = de_entering || de_count != '0 || !rst_n;

        clock_gate u_de_gate (
            .clk         (clk),
            .enable      (de_enable),
            .test_enable (scan_en),
            .gated_clk   (de_clk)
        );

        // shift, reset to blanking
        always_ff @(posedge de_clk or negedge rst_n) begin
            if (!rst_n) begin
                de_segment <= '0;
                de_count <= '0;
            end else begin
                de_segment <= de_chain[LAST-1:FIRST-1];
                de_count <= de_entering ? LENGTH : de_count - 1'b1;
            end
        end

        assign de_stage[LAST:FIRST] = de_segment;

        // timing flags
        logic [LAST:FIRST]     h_segment;
        logic [LAST:FIRST]     v_segment;
        logic [LAST:FIRST]     f_segment;
        logic                  timing_entering;
        logic [COUNT_BITS-1:0] timing_count;
        logic                  timing_enable;
        logic                  timing_clk;

        assign timing_entering = h_chain[FIRST-1] != h_stage[FIRST]
                              || v_chain[FIRST-1] != v_stage[FIRST]
                              || f_chain[FIRST-1] != f_stage[FIRST];
        assign timing_enable = timing_entering || timing_count != '0 || !rst_n;

        clock_gate u_timing_gate (
            .clk         (clk),
            .enable      (timing_enable),
            .test_enable (scan_en),
            .gated_clk   (timing_clk)
        );

        always_ff @(posedge timing_clk or negedge rst_n) begin
            if (!rst_n) begin
                h_segment <= '1;
                v_segment <= '1;
                f_segment <= '0;
                timing_count <= '0;
            end else begin
                h_segment <= h_chain[LAST-1:FIRST-1];
                v_segment <= v_chain[LAST-1:FIRST-1];
                f_segment <= f_chain[LAST-1:FIRST-1];
                timing_count <= timing_entering ? LENGTH : timing_count - 1'b1;
            end
        end

        assign h_stage[LAST:FIRST] = h_segment;
        assign v_stage[LAST:FIRST] = v_segment;
        assign f_stage[LAST:FIRST] = f_segment;
    end

    // taps
    assign load_de = de_stage[LOAD_STAGE];
    assign load_h = h_stage[LOAD_STAGE];
    assign load_v = v_stage[LOAD_STAGE];
    assign load_f = f_stage[LOAD_STAGE];
    assign read_de = de_stage[READ_STAGE];
    assign read_h = h_stage[READ_STAGE];
    assign read_v = v_stage[READ_STAGE];
    assign read_f = f_stage[READ_STAGE];
    assign out_de = de_stage[OUT_STAGE];
    assign out_h = h_stage[OUT_STAGE];
    assign out_v = v_stage[OUT_STAGE];
    assign out_f = f_stage[OUT_STAGE];

endmodule
