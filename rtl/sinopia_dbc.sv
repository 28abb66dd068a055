// Stereo convergence and depth-budget controller. Both eyes pass through in
// exactly 192 clocks; each eye is shifted horizontally and zoomed slightly so
// that the measured near and far disparities stay inside the depth budget.
module sinopia_dbc #(
    parameter int LUMA_TAPS = 10
) (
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
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // resets
    logic rst_clk_n;
    logic rst_reg_n;

    reset_sync u_reset_clk (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_clk_n)
    );

    reset_sync u_reset_reg (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_reg_n)
    );

    // input capture and field timing
    logic [9:0]  cap_l_y;
    logic [9:0]  cap_l_c;
    logic        cap_l_de;
    logic        cap_l_h;
    logic        cap_l_v;
    logic        cap_l_f;
    logic [9:0]  cap_r_y;
    logic [9:0]  cap_r_c;
    logic        cap_r_de;
    logic        cap_r_h;
    logic        cap_r_v;
    logic        cap_r_f;
    logic [10:0] line_width;
    logic [10:0] field_height;
    logic        field_boundary;
    logic        field_good;
    logic        field_parity;
    logic        field_started;
    logic        eye_mismatch;

    input_capture u_capture (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .vin_l_y        (vin_l_y),
        .vin_l_c        (vin_l_c),
        .vin_l_de       (vin_l_de),
        .vin_l_h        (vin_l_h),
        .vin_l_v        (vin_l_v),
        .vin_l_f        (vin_l_f),
        .vin_r_y        (vin_r_y),
        .vin_r_c        (vin_r_c),
        .vin_r_de       (vin_r_de),
        .vin_r_h        (vin_r_h),
        .vin_r_v        (vin_r_v),
        .vin_r_f        (vin_r_f),
        .cap_l_y        (cap_l_y),
        .cap_l_c        (cap_l_c),
        .cap_l_de       (cap_l_de),
        .cap_l_h        (cap_l_h),
        .cap_l_v        (cap_l_v),
        .cap_l_f        (cap_l_f),
        .cap_r_y        (cap_r_y),
        .cap_r_c        (cap_r_c),
        .cap_r_de       (cap_r_de),
        .cap_r_h        (cap_r_h),
        .cap_r_v        (cap_r_v),
        .cap_r_f        (cap_r_f),
        .line_width     (line_width),
        .field_height   (field_height),
        .field_boundary (field_boundary),
        .field_good     (field_good),
        .field_parity   (field_parity),
        .field_started  (field_started),
        .eye_mismatch   (eye_mismatch)
    );

    // settings
    logic [15:0] set_control;
    logic [15:0] set_manual_translation;
    logic [15:0] set_search_min;
    logic [15:0] set_strip_blocks;
    logic [15:0] set_min_count;
    logic [15:0] set_texture_min;
    logic [15:0] set_confidence_min;
    logic [15:0] set_near_pct;
    logic [15:0] set_far_pct;
    logic [15:0] set_budget_near;
    logic [15:0] set_budget_far;
    logic [15:0] set_edge_near;
    logic [15:0] set_cut_threshold;

    // loop results
    logic signed [15:0] next_translation;
    logic [16:0] next_step;
    logic [15:0] stat_translation;
    logic [15:0] stat_zoom;
    logic [15:0] stat_winners;
    logic [15:0] stat_near_field;
    logic [15:0] stat_far_field;
    logic [15:0] stat_near_left;
    logic [15:0] stat_near_right;
    logic [15:0] stat_field_count;
    logic [15:0] stat_cut_count;
    logic [15:0] stat_target;
    logic [7:0]  stat_flags;
    logic        clamp_event;
    logic        underrun_l;
    logic        underrun_r;

    // video path, left eye
    logic load_l_de;
    logic load_l_h;
    logic load_l_v;
    logic load_l_f;
    logic read_l_de;
    logic read_l_h;
    logic read_l_v;
    logic read_l_f;

    flag_delay u_flags_l (
        .clk     (clk),
        .rst_n   (rst_clk_n),
        .scan_en (scan_en),
        .in_de   (cap_l_de),
        .in_h    (cap_l_h),
        .in_v    (cap_l_v),
        .in_f    (cap_l_f),
        .load_de (load_l_de),
        .load_h  (load_l_h),
        .load_v  (load_l_v),
        .load_f  (load_l_f),
        .read_de (read_l_de),
        .read_h  (read_l_h),
        .read_v  (read_l_v),
        .read_f  (read_l_f),
        .out_de  (vout_l_de),
        .out_h   (vout_l_h),
        .out_v   (vout_l_v),
        .out_f   (vout_l_f)
    );

    resampler #(
        .LUMA_TAPS (LUMA_TAPS)
    ) u_resampler_l (
        .clk              (clk),
        .rst_n            (rst_clk_n),
        .scan_en          (scan_en),
        .wr_y             (cap_l_y),
        .wr_c             (cap_l_c),
        .wr_de            (cap_l_de),
        .wr_h             (cap_l_h),
        .wr_v             (cap_l_v),
        .load_de          (load_l_de),
        .load_h           (load_l_h),
        .load_v           (load_l_v),
        .load_f           (load_l_f),
        .read_de          (read_l_de),
        .read_h           (read_l_h),
        .read_v           (read_l_v),
        .read_f           (read_l_f),
        .next_translation (next_translation),
        .next_step        (next_step),
        .out_y            (vout_l_y),
        .out_c            (vout_l_c),
        .underrun         (underrun_l)
    );

    // video path, right eye (opposite translation)
    logic load_r_de;
    logic load_r_h;
    logic load_r_v;
    logic load_r_f;
    logic read_r_de;
    logic read_r_h;
    logic read_r_v;
    logic read_r_f;
    logic signed [15:0] next_translation_r;

    assign next_translation_r = -next_translation;

    flag_delay u_flags_r (
        .clk     (clk),
        .rst_n   (rst_clk_n),
        .scan_en (scan_en),
        .in_de   (cap_r_de),
        .in_h    (cap_r_h),
        .in_v    (cap_r_v),
        .in_f    (cap_r_f),
        .load_de (load_r_de),
        .load_h  (load_r_h),
        .load_v  (load_r_v),
        .load_f  (load_r_f),
        .read_de (read_r_de),
        .read_h  (read_r_h),
        .read_v  (read_r_v),
        .read_f  (read_r_f),
        .out_de  (vout_r_de),
        .out_h   (vout_r_h),
        .out_v   (vout_r_v),
        .out_f   (vout_r_f)
    );

    resampler #(
        .LUMA_TAPS (LUMA_TAPS)
    ) u_resampler_r (
        .clk              (clk),
        .rst_n            (rst_clk_n),
        .scan_en          (scan_en),
        .wr_y             (cap_r_y),
        .wr_c             (cap_r_c),
        .wr_de            (cap_r_de),
        .wr_h             (cap_r_h),
        .wr_v             (cap_r_v),
        .load_de          (load_r_de),
        .load_h           (load_r_h),
        .load_v           (load_r_v),
        .load_f           (load_r_f),
        .read_de          (read_r_de),
        .read_h           (read_r_h),
        .read_v           (read_r_v),
        .read_f           (read_r_f),
        .next_translation (next_translation_r),
        .next_step        (next_step),
        .out_y            (vout_r_y),
        .out_c            (vout_r_c),
        .underrun         (underrun_r)
    );

    // disparity estimator
    logic       bin_valid;
    logic [1:0] bin_region;
    logic [5:0] bin_index;

    estimator u_estimator (
        .clk               (clk),
        .rst_n             (rst_clk_n),
        .scan_en           (scan_en),
        .cap_l_y           (cap_l_y),
        .cap_r_y           (cap_r_y),
        .cap_de            (cap_l_de),
        .cap_h             (cap_l_h),
        .cap_v             (cap_l_v),
        .line_width        (line_width),
        .set_search_min    (set_search_min),
        .set_strip_blocks  (set_strip_blocks),
        .set_texture_min   (set_texture_min),
        .set_confidence_min(set_confidence_min),
        .field_started     (field_started),
        .bin_valid         (bin_valid),
        .bin_region        (bin_region),
        .bin_index         (bin_index)
    );

    // statistics and loop unit
    logic        loop_rd_en;
    logic [7:0]  loop_rd_addr;
    logic [31:0] loop_rd_new;
    logic [31:0] loop_rd_reference;
    logic        loop_done;
    logic        loop_keep_new;

    statistics u_statistics (
        .clk               (clk),
        .rst_n             (rst_clk_n),
        .scan_en           (scan_en),
        .bin_valid         (bin_valid),
        .bin_region        (bin_region),
        .bin_index         (bin_index),
        .field_boundary    (field_boundary),
        .loop_rd_en        (loop_rd_en),
        .loop_rd_addr      (loop_rd_addr),
        .loop_rd_new       (loop_rd_new),
        .loop_rd_reference (loop_rd_reference),
        .loop_done         (loop_done),
        .loop_keep_new     (loop_keep_new)
    );

    loop_unit u_loop (
        .clk                    (clk),
        .rst_n                  (rst_clk_n),
        .scan_en                (scan_en),
        .field_boundary         (field_boundary),
        .field_good             (field_good),
        .field_parity           (field_parity),
        .field_started          (field_started),
        .line_width             (line_width),
        .set_control            (set_control),
        .set_manual_translation (set_manual_translation),
        .set_search_min         (set_search_min),
        .set_strip_blocks       (set_strip_blocks),
        .set_min_count          (set_min_count),
        .set_near_pct           (set_near_pct),
        .set_far_pct            (set_far_pct),
        .set_budget_near        (set_budget_near),
        .set_budget_far         (set_budget_far),
        .set_edge_near          (set_edge_near),
        .set_cut_threshold      (set_cut_threshold),
        .loop_rd_en             (loop_rd_en),
        .loop_rd_addr           (loop_rd_addr),
        .loop_rd_new            (loop_rd_new),
        .loop_rd_reference      (loop_rd_reference),
        .loop_done              (loop_done),
        .loop_keep_new          (loop_keep_new),
        .next_translation       (next_translation),
        .next_step              (next_step),
        .stat_translation       (stat_translation),
        .stat_zoom              (stat_zoom),
        .stat_winners           (stat_winners),
        .stat_near_field        (stat_near_field),
        .stat_far_field         (stat_far_field),
        .stat_near_left         (stat_near_left),
        .stat_near_right        (stat_near_right),
        .stat_field_count       (stat_field_count),
        .stat_cut_count         (stat_cut_count),
        .stat_target            (stat_target),
        .stat_flags             (stat_flags),
        .clamp_event            (clamp_event)
    );

    // settings and register port
    logic        acc_valid;
    logic        acc_we;
    logic [7:0]  acc_addr;
    logic [15:0] acc_wdata;
    logic [15:0] acc_rdata;

    register_port u_register_port (
        .reg_clk   (reg_clk),
        .rst_reg_n (rst_reg_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .clk       (clk),
        .rst_clk_n (rst_clk_n),
        .acc_valid (acc_valid),
        .acc_we    (acc_we),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_rdata (acc_rdata)
    );

    settings u_settings (
        .clk                    (clk),
        .rst_n                  (rst_clk_n),
        .scan_en                (scan_en),
        .acc_valid              (acc_valid),
        .acc_we                 (acc_we),
        .acc_addr               (acc_addr),
        .acc_wdata              (acc_wdata),
        .acc_rdata              (acc_rdata),
        .field_boundary         (field_boundary),
        .line_width             (line_width),
        .field_height           (field_height),
        .eye_mismatch           (eye_mismatch),
        .underrun_l             (underrun_l),
        .underrun_r             (underrun_r),
        .clamp_event            (clamp_event),
        .stat_translation       (stat_translation),
        .stat_zoom              (stat_zoom),
        .stat_winners           (stat_winners),
        .stat_near_field        (stat_near_field),
        .stat_far_field         (stat_far_field),
        .stat_near_left         (stat_near_left),
        .stat_near_right        (stat_near_right),
        .stat_field_count       (stat_field_count),
        .stat_cut_count         (stat_cut_count),
        .stat_target            (stat_target),
        .stat_flags             (stat_flags),
        .set_control            (set_control),
        .set_manual_translation (set_manual_translation),
        .set_search_min         (set_search_min),
        .set_strip_blocks       (set_strip_blocks),
        .set_min_count          (set_min_count),
        .set_texture_min        (set_texture_min),
        .set_confidence_min     (set_confidence_min),
        .set_near_pct           (set_near_pct),
        .set_far_pct            (set_far_pct),
        .set_budget_near        (set_budget_near),
        .set_budget_far         (set_budget_far),
        .set_edge_near          (set_edge_near),
        .set_cut_threshold      (set_cut_threshold)
    );

    // scan chains are stitched in the layout
    assign scan_out = 9'd0;

endmodule
