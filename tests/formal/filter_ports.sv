// The resampler's filters with their ports only. edge_copy_filter.sv proves that two
// filters agree whenever their pixels agree on every tap of nonzero coefficient.
module polyphase_filter #(
    parameter int TAPS = 8,
    parameter logic [32*TAPS*10-1:0] TABLE = '0,
    parameter logic [9:0] BLANK = 10'h040
`ifdef LUMA_LEVEL_STAGE
    ,
    parameter bit LEVEL_STAGE = 1'b0
`endif
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              input_changed,
    input  logic [4:0]        phase,
    input  logic [TAPS*10-1:0] pixels,
    input  logic              output_active,
    output logic [9:0]        result
);

    logic unused;

    assign unused = ^{scan_en, input_changed};
    assign result = BLANK;

endmodule
