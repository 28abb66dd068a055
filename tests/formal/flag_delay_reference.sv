// Flag delay of release 1.2, every stage clocked on every clock; the reference of
// flag_delay_equal.sv.
module flag_delay_reference (
    input  logic clk,
    input  logic rst_n,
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
`ifdef LUMA_LEVEL_STAGE
    // the luma level stage's taps, one stage earlier
    localparam int LOAD_STAGE = 167;
    localparam int READ_STAGE = 183;
`else
    localparam int LOAD_STAGE = 168;
    localparam int READ_STAGE = 184;
`endif
    localparam int OUT_STAGE = 192;

    logic [OUT_STAGE:2] de_stage;
    logic [OUT_STAGE:2] h_stage;
    logic [OUT_STAGE:2] v_stage;
    logic [OUT_STAGE:2] f_stage;

    // shift, reset to blanking
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            de_stage <= '0;
            h_stage <= '1;
            v_stage <= '1;
            f_stage <= '0;
        end else begin
            de_stage <= {de_stage[OUT_STAGE-1:2], in_de};
            h_stage <= {h_stage[OUT_STAGE-1:2], in_h};
            v_stage <= {v_stage[OUT_STAGE-1:2], in_v};
            f_stage <= {f_stage[OUT_STAGE-1:2], in_f};
        end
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
