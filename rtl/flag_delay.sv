// Delays one eye's captured flags from the capture register (stage 1) to the output register
// (stage 192), with two taps for the resampler's read side.
//
// The stages are cut into segments of 16 (the last one 15), each with clock gates of its own
// that open only while a flag edge is in the segment or entering it (flag_segment.sv).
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
`ifdef LUMA_LEVEL_STAGE
    // The luma filter's level stage makes the resampler one clock longer, so both taps
    // come one stage earlier.
    localparam int LOAD_STAGE = 167;
    localparam int READ_STAGE = 183;
`else
    localparam int LOAD_STAGE = 168;
    localparam int READ_STAGE = 184;
`endif
    localparam int OUT_STAGE = 192;
    localparam int SEGMENTS = 12;

    logic [OUT_STAGE:2]       de_stage;
    logic [OUT_STAGE:2]       h_stage;
    logic [OUT_STAGE:2]       v_stage;
    logic [OUT_STAGE:2]       f_stage;
    logic [SEGMENTS-1:0][1:0] segment_open;
    logic [SEGMENTS-1:0][7:0] segment_count;

    // Each segment is written out, so that no clock gate sits in a generate scope: the clock
    // tree's buffers take the gate's name, and an index in it breaks the parasitics file.
    flag_segment #(
        .LENGTH (16)
    ) u_segment_0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (in_de),
        .h_before  (in_h),
        .v_before  (in_v),
        .f_before  (in_f),
        .de_stage  (de_stage[17:2]),
        .h_stage   (h_stage[17:2]),
        .v_stage   (v_stage[17:2]),
        .f_stage   (f_stage[17:2]),
        .open      (segment_open[0]),
        .count     (segment_count[0])
    );

    flag_segment #(
        .LENGTH (16)
    ) u_segment_1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[17]),
        .h_before  (h_stage[17]),
        .v_before  (v_stage[17]),
        .f_before  (f_stage[17]),
        .de_stage  (de_stage[33:18]),
        .h_stage   (h_stage[33:18]),
        .v_stage   (v_stage[33:18]),
        .f_stage   (f_stage[33:18]),
        .open      (segment_open[1]),
        .count     (segment_count[1])
    );

    flag_segment #(
        .LENGTH (16)
    ) u_segment_2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[33]),
        .h_before  (h_stage[33]),
        .v_before  (v_stage[33]),
        .f_before  (f_stage[33]),
        .de_stage  (de_stage[49:34]),
        .h_stage   (h_stage[49:34]),
        .v_stage   (v_stage[49:34]),
        .f_stage   (f_stage[49:34]),
        .open      (segment_open[2]),
        .count     (segment_count[2])
    );

    flag_segment #(
        .LENGTH (16)
    ) u_segment_3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[49]),
        .h_before  (h_stage[49]),
        .v_before  (v_stage[49]),
        .f_before  (f_stage[49]),
        .de_stage  (de_stage[65:50]),
        .h_stage   (h_stage[65:50]),
        .v_stage   (v_stage[65:50]),
        .f_stage   (f_stage[65:50]),
        .open      (segment_open[3]),
        .count     (segment_count[3])
    );

    flag_segment #(
        .LENGTH (16)
    ) u_segment_4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[65]),
        .h_before  (h_stage[65]),
        .v_before  (v_stage[65]),
        .f_before  (f_stage[65]),
        .de_stage  (de_stage[81:66]),
        .h_stage   (h_stage[81:66]),
        .v_stage   (v_stage[81:66]),
        .f_stage   (f_stage[81:66]),
        .open      (segment_open[4]),
        .count     (segment_count[4])
    );

    flag_segment #(
        .LENGTH (16)
    ) u_segment_5 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[81]),
        .h_before  (h_stage[81]),
        .v_before  (v_stage[81]),
        .f_before  (f_stage[81]),
        .de_stage  (de_stage[97:82]),
        .h_stage   (h_stage[97:82]),
        .v_stage   (v_stage[97:82]),
        .f_stage   (f_stage[97:82]),
        .open      (segment_open[5]),
        .count     (segment_count[5])
    );

    flag_segment #(
        .LENGTH (16)
    ) u_segment_6 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[97]),
        .h_before  (h_stage[97]),
        .v_before  (v_stage[97]),
        .f_before  (f_stage[97]),
        .de_stage  (de_stage[113:98]),
        .h_stage   (h_stage[113:98]),
        .v_stage   (v_stage[113:98]),
        .f_stage   (f_stage[113:98]),
        .open      (segment_open[6]),
        .count     (segment_count[6])
    );

    flag_segment #(
        .LENGTH (16)
    ) u_segment_7 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[113]),
        .h_before  (h_stage[113]),
        .v_before  (v_stage[113]),
        .f_before  (f_stage[113]),
        .de_stage  (de_stage[129:114]),
        .h_stage   (h_stage[129:114]),
        .v_stage   (v_stage[129:114]),
        .f_stage   (f_stage[129:114]),
        .open      (segment_open[7]),
        .count     (segment_count[7])
    );

    flag_segment #(
        .LENGTH (16)
    ) u_segment_8 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[129]),
        .h_before  (h_stage[129]),
        .v_before  (v_stage[129]),
        .f_before  (f_stage[129]),
        .de_stage  (de_stage[145:130]),
        .h_stage   (h_stage[145:130]),
        .v_stage   (v_stage[145:130]),
        .f_stage   (f_stage[145:130]),
        .open      (segment_open[8]),
        .count     (segment_count[8])
    );

    flag_segment #(
        .LENGTH (16)
    ) u_segment_9 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[145]),
        .h_before  (h_stage[145]),
        .v_before  (v_stage[145]),
        .f_before  (f_stage[145]),
        .de_stage  (de_stage[161:146]),
        .h_stage   (h_stage[161:146]),
        .v_stage   (v_stage[161:146]),
        .f_stage   (f_stage[161:146]),
        .open      (segment_open[9]),
        .count     (segment_count[9])
    );

    flag_segment #(
        .LENGTH (16)
    ) u_segment_10 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[161]),
        .h_before  (h_stage[161]),
        .v_before  (v_stage[161]),
        .f_before  (f_stage[161]),
        .de_stage  (de_stage[177:162]),
        .h_stage   (h_stage[177:162]),
        .v_stage   (v_stage[177:162]),
        .f_stage   (f_stage[177:162]),
        .open      (segment_open[10]),
        .count     (segment_count[10])
    );

    flag_segment #(
        .LENGTH (15)
    ) u_segment_11 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .de_before (de_stage[177]),
        .h_before  (h_stage[177]),
        .v_before  (v_stage[177]),
        .f_before  (f_stage[177]),
        .de_stage  (de_stage[192:178]),
        .h_stage   (h_stage[192:178]),
        .v_stage   (v_stage[192:178]),
        .f_stage   (f_stage[192:178]),
        .open      (segment_open[11]),
        .count     (segment_count[11])
    );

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

    // gate enables and counts, for the proofs and the unit bench
    logic unused;
    assign unused = ^{segment_open, segment_count};

endmodule
