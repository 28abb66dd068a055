// Trial top of Sinopia-DBC: the hardened block with one register stage of the
// SDI receiver, the output formatter and the register host around it. The
// stages carry no reset, as the neighbours' own registers would not.
module sinopia_trial_top (
    input  logic        clk,
    input  logic        rst_n,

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

    output logic [9:0]  vout_l_y,
    output logic [9:0]  vout_l_c,
    output logic        vout_l_de,
    output logic        vout_l_h,
    output logic        vout_l_v,
    output logic        vout_l_f,
    output logic [9:0]  vout_r_y,
    output logic [9:0]  vout_r_c,
    output logic        vout_r_de,
    output logic        vout_r_h,
    output logic        vout_r_v,
    output logic        vout_r_f,

    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [10:0] scan_in,
    output logic [10:0] scan_out
);

    // receiver stage
    logic [9:0]  dbc_l_y;
    logic [9:0]  dbc_l_c;
    logic        dbc_l_de;
    logic        dbc_l_h;
    logic        dbc_l_v;
    logic        dbc_l_f;
    logic [9:0]  dbc_r_y;
    logic [9:0]  dbc_r_c;
    logic        dbc_r_de;
    logic        dbc_r_h;
    logic        dbc_r_v;
    logic        dbc_r_f;

    video_stage u_receiver (
        .clk      (clk),
        .l_y_in   (vin_l_y),
        .l_c_in   (vin_l_c),
        .l_de_in  (vin_l_de),
        .l_h_in   (vin_l_h),
        .l_v_in   (vin_l_v),
        .l_f_in   (vin_l_f),
        .r_y_in   (vin_r_y),
        .r_c_in   (vin_r_c),
        .r_de_in  (vin_r_de),
        .r_h_in   (vin_r_h),
        .r_v_in   (vin_r_v),
        .r_f_in   (vin_r_f),
        .l_y_out  (dbc_l_y),
        .l_c_out  (dbc_l_c),
        .l_de_out (dbc_l_de),
        .l_h_out  (dbc_l_h),
        .l_v_out  (dbc_l_v),
        .l_f_out  (dbc_l_f),
        .r_y_out  (dbc_r_y),
        .r_c_out  (dbc_r_c),
        .r_de_out (dbc_r_de),
        .r_h_out  (dbc_r_h),
        .r_v_out  (dbc_r_v),
        .r_f_out  (dbc_r_f)
    );

    // host stage
    logic        dbc_req;
    logic        dbc_we;
    logic [7:0]  dbc_addr;
    logic [15:0] dbc_wdata;
    logic        dbc_ack;
    logic [15:0] dbc_rdata;

    host_stage u_host (
        .reg_clk   (reg_clk),
        .req_in    (reg_req),
        .we_in     (reg_we),
        .addr_in   (reg_addr),
        .wdata_in  (reg_wdata),
        .req_out   (dbc_req),
        .we_out    (dbc_we),
        .addr_out  (dbc_addr),
        .wdata_out (dbc_wdata),
        .ack_in    (dbc_ack),
        .rdata_in  (dbc_rdata),
        .ack_out   (reg_ack),
        .rdata_out (reg_rdata)
    );

    // hardened block
    logic [9:0]  out_l_y;
    logic [9:0]  out_l_c;
    logic        out_l_de;
    logic        out_l_h;
    logic        out_l_v;
    logic        out_l_f;
    logic [9:0]  out_r_y;
    logic [9:0]  out_r_c;
    logic        out_r_de;
    logic        out_r_h;
    logic        out_r_v;
    logic        out_r_f;

    sinopia_dbc u_dbc (
        .clk       (clk),
        .rst_n     (rst_n),
        .vin_l_y   (dbc_l_y),
        .vin_l_c   (dbc_l_c),
        .vin_l_de  (dbc_l_de),
        .vin_l_h   (dbc_l_h),
        .vin_l_v   (dbc_l_v),
        .vin_l_f   (dbc_l_f),
        .vin_r_y   (dbc_r_y),
        .vin_r_c   (dbc_r_c),
        .vin_r_de  (dbc_r_de),
        .vin_r_h   (dbc_r_h),
        .vin_r_v   (dbc_r_v),
        .vin_r_f   (dbc_r_f),
        .vout_l_y  (out_l_y),
        .vout_l_c  (out_l_c),
        .vout_l_de (out_l_de),
        .vout_l_h  (out_l_h),
        .vout_l_v  (out_l_v),
        .vout_l_f  (out_l_f),
        .vout_r_y  (out_r_y),
        .vout_r_c  (out_r_c),
        .vout_r_de (out_r_de),
        .vout_r_h  (out_r_h),
        .vout_r_v  (out_r_v),
        .vout_r_f  (out_r_f),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .reg_req   (dbc_req),
        .reg_we    (dbc_we),
        .reg_addr  (dbc_addr),
        .reg_wdata (dbc_wdata),
        .reg_ack   (dbc_ack),
        .reg_rdata (dbc_rdata),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in[8:0]),
        .scan_out  (scan_out[8:0])
    );

    // formatter stage
    video_stage u_formatter (
        .clk      (clk),
        .l_y_in   (out_l_y),
        .l_c_in   (out_l_c),
        .l_de_in  (out_l_de),
        .l_h_in   (out_l_h),
        .l_v_in   (out_l_v),
        .l_f_in   (out_l_f),
        .r_y_in   (out_r_y),
        .r_c_in   (out_r_c),
        .r_de_in  (out_r_de),
        .r_h_in   (out_r_h),
        .r_v_in   (out_r_v),
        .r_f_in   (out_r_f),
        .l_y_out  (vout_l_y),
        .l_c_out  (vout_l_c),
        .l_de_out (vout_l_de),
        .l_h_out  (vout_l_h),
        .l_v_out  (vout_l_v),
        .l_f_out  (vout_l_f),
        .r_y_out  (vout_r_y),
        .r_c_out  (vout_r_c),
        .r_de_out (vout_r_de),
        .r_h_out  (vout_r_h),
        .r_v_out  (vout_r_v),
        .r_f_out  (vout_r_f)
    );

    // chains 9 (clk) and 10 (reg_clk) of the stages are stitched in the layout
    assign scan_out[10:9] = 2'd0;

endmodule
