// Proof wrapper: the gated flag delay against the one of release 1.2 (flag_delay_reference.sv),
// side by side from reset on the same flags and clock.
//
// The clock is a free input and the gates are the kit cell's model, so the proof covers the
// latch and the gated clocks. Every stage of the two copies is equal, each segment's stages
// from the first on are equal as far as its count allows, and a gate opens exactly when a
// shift would change its segment. With COMPARE_ONLY defined only the stages and outputs are
// compared, as in the bounded run on a copy whose counts are one short, which must fail.
module flag_delay_equal #(
    parameter int SEGMENT = 16
) (
    input logic clk,
    input logic rst_n,
    input logic in_de,
    input logic in_h,
    input logic in_v,
    input logic in_f
);

    localparam int OUT_STAGE = 192;
    localparam int SEGMENTS = (OUT_STAGE - 1 + SEGMENT - 1) / SEGMENT;

    logic [11:0] design_flags;
    logic [11:0] reference_flags;

    flag_delay u_design (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .in_de   (in_de),
        .in_h    (in_h),
        .in_v    (in_v),
        .in_f    (in_f),
        .load_de (design_flags[0]),
        .load_h  (design_flags[1]),
        .load_v  (design_flags[2]),
        .load_f  (design_flags[3]),
        .read_de (design_flags[4]),
        .read_h  (design_flags[5]),
        .read_v  (design_flags[6]),
        .read_f  (design_flags[7]),
        .out_de  (design_flags[8]),
        .out_h   (design_flags[9]),
        .out_v   (design_flags[10]),
        .out_f   (design_flags[11])
    );

    flag_delay_reference u_reference (
        .clk     (clk),
        .rst_n   (rst_n),
        .in_de   (in_de),
        .in_h    (in_h),
        .in_v    (in_v),
        .in_f    (in_f),
        .load_de (reference_flags[0]),
        .load_h  (reference_flags[1]),
        .load_v  (reference_flags[2]),
        .load_f  (reference_flags[3]),
        .read_de (reference_flags[4]),
        .read_h  (reference_flags[5]),
        .read_v  (reference_flags[6]),
        .read_f  (reference_flags[7]),
        .out_de  (reference_flags[8]),
        .out_h   (reference_flags[9]),
        .out_v   (reference_flags[10]),
        .out_f   (reference_flags[11])
    );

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

    always_comb begin
        outputs_equal : assert (design_flags == reference_flags);
    end

    always_comb begin
        stages_equal : assert (u_design.de_stage == u_reference.de_stage && u_design.h_stage == u_reference.h_stage
                               && u_design.v_stage == u_reference.v_stage && u_design.f_stage == u_reference.f_stage);
    end

`ifndef COMPARE_ONLY
    // A run of equal stages from the first one on, as long as the count allows
    function automatic logic held(input logic [SEGMENT-1:0] stages, input int length, input int count);
        held = 1'b1;
        for (int j = 1; j < SEGMENT; j++) begin
            if (j < length && j <= length - 1 - count && stages[j] != stages[0]) begin
                held = 1'b0;
            end
        end
    endfunction

    // While the count runs, the stage right behind the run holds the older value.
    function automatic logic behind(input logic [SEGMENT-1:0] stages, input int length, input int count);
        behind = 1'b0;
        for (int j = 1; j < SEGMENT; j++) begin
            if (j < length && j == length - count && stages[j] != stages[0]) begin
                behind = 1'b1;
            end
        end
    endfunction

    function automatic logic uniform(input logic [SEGMENT:0] chain, input int length);
        uniform = 1'b1;
        for (int j = 1; j <= SEGMENT; j++) begin
            if (j <= length && chain[j] != chain[0]) begin
                uniform = 1'b0;
            end
        end
    endfunction

    // the design's stages with its input as stage 1
    logic [OUT_STAGE:1] design_de;
    logic [OUT_STAGE:1] design_h;
    logic [OUT_STAGE:1] design_v;
    logic [OUT_STAGE:1] design_f;

    assign design_de = {u_design.de_stage, in_de};
    assign design_h = {u_design.h_stage, in_h};
    assign design_v = {u_design.v_stage, in_v};
    assign design_f = {u_design.f_stage, in_f};

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : segments
        localparam int FIRST = 2 + segment * SEGMENT;
        localparam int LAST = FIRST + SEGMENT - 1 < OUT_STAGE ? FIRST + SEGMENT - 1 : OUT_STAGE;
        localparam int LENGTH = LAST - FIRST + 1;

        logic [SEGMENT:0] de_chain;
        logic [SEGMENT:0] h_chain;
        logic [SEGMENT:0] v_chain;
        logic [SEGMENT:0] f_chain;
        int               de_count;
        int               timing_count;

        assign de_chain = (SEGMENT + 1)'(design_de[LAST:FIRST-1]);
        assign h_chain = (SEGMENT + 1)'(design_h[LAST:FIRST-1]);
        assign v_chain = (SEGMENT + 1)'(design_v[LAST:FIRST-1]);
        assign f_chain = (SEGMENT + 1)'(design_f[LAST:FIRST-1]);
        assign de_count = int'(u_design.segment_count[segment][3:0]);
        assign timing_count = int'(u_design.segment_count[segment][7:4]);

        always_comb begin
            de_held : assert (de_count < LENGTH && held(de_chain[SEGMENT:1], LENGTH, de_count)
                              && (de_count == 0 || behind(de_chain[SEGMENT:1], LENGTH, de_count)));
            timing_held : assert (timing_count < LENGTH && held(h_chain[SEGMENT:1], LENGTH, timing_count)
                                  && held(v_chain[SEGMENT:1], LENGTH, timing_count)
                                  && held(f_chain[SEGMENT:1], LENGTH, timing_count)
                                  && (timing_count == 0 || behind(h_chain[SEGMENT:1], LENGTH, timing_count)
                                      || behind(v_chain[SEGMENT:1], LENGTH, timing_count)
                                      || behind(f_chain[SEGMENT:1], LENGTH, timing_count)));
            if (rst_n) begin
                de_enable_exact : assert (u_design.segment_open[segment][0] == !uniform(de_chain, LENGTH));
                timing_enable_exact : assert (u_design.segment_open[segment][1]
                                              == !(uniform(h_chain, LENGTH) && uniform(v_chain, LENGTH)
                                                   && uniform(f_chain, LENGTH)));
            end
        end
    end
`endif

endmodule
