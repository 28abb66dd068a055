// Settings and status registers on the clk side of the register port. Every
// setting has a pending copy that the register port writes and an active copy
// that takes the pending value on the field_boundary clock. A read returns the
// addressed register in acc_rdata on the clock after acc_valid, and holds it
// until the next access.
module settings (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        acc_valid,
    input  logic        acc_we,
    input  logic [7:0]  acc_addr,
    input  logic [15:0] acc_wdata,
    output logic [15:0] acc_rdata,

    input  logic        field_boundary,
    input  logic [10:0] line_width,
    input  logic [10:0] field_height,
    input  logic        eye_mismatch,
    input  logic        underrun_l,
    input  logic        underrun_r,
    input  logic        clamp_event,
    input  logic [15:0] stat_translation,
    input  logic [15:0] stat_zoom,
    input  logic [15:0] stat_winners,
    input  logic [15:0] stat_near_field,
    input  logic [15:0] stat_far_field,
    input  logic [15:0] stat_near_left,
    input  logic [15:0] stat_near_right,
    input  logic [15:0] stat_field_count,
    input  logic [15:0] stat_cut_count,
    input  logic [15:0] stat_target,
    input  logic [7:0]  stat_flags,

    output logic [15:0] set_control,
    output logic [15:0] set_manual_translation,
    output logic [15:0] set_search_min,
    output logic [15:0] set_strip_blocks,
    output logic [15:0] set_min_count,
    output logic [15:0] set_texture_min,
    output logic [15:0] set_confidence_min,
    output logic [15:0] set_near_pct,
    output logic [15:0] set_far_pct,
    output logic [15:0] set_budget_near,
    output logic [15:0] set_budget_far,
    output logic [15:0] set_edge_near,
    output logic [15:0] set_cut_threshold
);

    // register map
    localparam logic [7:0] ADDR_ID                 = 8'h00;
    localparam logic [7:0] ADDR_CONTROL            = 8'h01;
    localparam logic [7:0] ADDR_MANUAL_TRANSLATION = 8'h02;
    localparam logic [7:0] ADDR_SEARCH_MIN         = 8'h03;
    localparam logic [7:0] ADDR_STRIP_BLOCKS       = 8'h04;
    localparam logic [7:0] ADDR_MIN_COUNT          = 8'h05;
    localparam logic [7:0] ADDR_TEXTURE_MIN        = 8'h06;
    localparam logic [7:0] ADDR_CONFIDENCE_MIN     = 8'h07;
    localparam logic [7:0] ADDR_NEAR_PCT           = 8'h08;
    localparam logic [7:0] ADDR_FAR_PCT            = 8'h09;
    localparam logic [7:0] ADDR_BUDGET_NEAR        = 8'h0A;
    localparam logic [7:0] ADDR_BUDGET_FAR         = 8'h0B;
    localparam logic [7:0] ADDR_EDGE_NEAR          = 8'h0C;
    localparam logic [7:0] ADDR_CUT_THRESHOLD      = 8'h0D;
    localparam logic [7:0] ADDR_STATUS             = 8'h20;
    localparam logic [7:0] ADDR_WIDTH              = 8'h21;
    localparam logic [7:0] ADDR_HEIGHT             = 8'h22;
    localparam logic [7:0] ADDR_TRANSLATION        = 8'h23;
    localparam logic [7:0] ADDR_ZOOM               = 8'h24;
    localparam logic [7:0] ADDR_WINNERS            = 8'h25;
    localparam logic [7:0] ADDR_NEAR               = 8'h26;
    localparam logic [7:0] ADDR_FAR                = 8'h27;
    localparam logic [7:0] ADDR_NEAR_LEFT          = 8'h28;
    localparam logic [7:0] ADDR_NEAR_RIGHT         = 8'h29;
    localparam logic [7:0] ADDR_FIELDS             = 8'h2A;
    localparam logic [7:0] ADDR_CUTS               = 8'h2B;
    localparam logic [7:0] ADDR_TARGET             = 8'h2C;
    localparam logic [7:0] ACTIVE_OFFSET           = 8'h40;
    localparam logic [15:0] BLOCK_ID               = 16'h5DBC;

    // write strobes
    logic write;
    logic write_control;
    logic write_manual_translation;
    logic write_search_min;
    logic write_strip_blocks;
    logic write_min_count;
    logic write_texture_min;
    logic write_confidence_min;
    logic write_near_pct;
    logic write_far_pct;
    logic write_budget_near;
    logic write_budget_far;
    logic write_edge_near;
    logic write_cut_threshold;
    logic write_status;

    assign write = acc_valid & acc_we;
    assign write_control = write & (acc_addr == ADDR_CONTROL);
    assign write_manual_translation = write & (acc_addr == ADDR_MANUAL_TRANSLATION);
    assign write_search_min = write & (acc_addr == ADDR_SEARCH_MIN);
    assign write_strip_blocks = write & (acc_addr == ADDR_STRIP_BLOCKS);
    assign write_min_count = write & (acc_addr == ADDR_MIN_COUNT);
    assign write_texture_min = write & (acc_addr == ADDR_TEXTURE_MIN);
    assign write_confidence_min = write & (acc_addr == ADDR_CONFIDENCE_MIN);
    assign write_near_pct = write & (acc_addr == ADDR_NEAR_PCT);
    assign write_far_pct = write & (acc_addr == ADDR_FAR_PCT);
    assign write_budget_near = write & (acc_addr == ADDR_BUDGET_NEAR);
    assign write_budget_far = write & (acc_addr == ADDR_BUDGET_FAR);
    assign write_edge_near = write & (acc_addr == ADDR_EDGE_NEAR);
    assign write_cut_threshold = write & (acc_addr == ADDR_CUT_THRESHOLD);
    assign write_status = write & (acc_addr == ADDR_STATUS);

    // pending copies
    // CONTROL keeps bit 0 and the percentages and the cut threshold keep bits
    // 7:0; the bits that are not kept read as 0.
    logic        pending_control;
    logic [15:0] pending_manual_translation;
    logic [15:0] pending_search_min;
    logic [15:0] pending_strip_blocks;
    logic [15:0] pending_min_count;
    logic [15:0] pending_texture_min;
    logic [15:0] pending_confidence_min;
    logic [7:0]  pending_near_pct;
    logic [7:0]  pending_far_pct;
    logic [15:0] pending_budget_near;
    logic [15:0] pending_budget_far;
    logic [15:0] pending_edge_near;
    logic [7:0]  pending_cut_threshold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_control <= 1'b1;
        end else if (write_control) begin
            pending_control <= acc_wdata[0];
        end
    end

    setting_register #(
        .WIDTH (16),
        .RESET (16'h0000)
    ) u_pending_manual_translation (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_manual_translation),
        .d       (acc_wdata),
        .q       (pending_manual_translation)
    );

    setting_register #(
        .WIDTH (16),
        .RESET (16'hFFE8)
    ) u_pending_search_min (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_search_min),
        .d       (acc_wdata),
        .q       (pending_search_min)
    );

    setting_register #(
        .WIDTH (16),
        .RESET (16'd2)
    ) u_pending_strip_blocks (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_strip_blocks),
        .d       (acc_wdata),
        .q       (pending_strip_blocks)
    );

    setting_register #(
        .WIDTH (16),
        .RESET (16'd8)
    ) u_pending_min_count (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_min_count),
        .d       (acc_wdata),
        .q       (pending_min_count)
    );

    setting_register #(
        .WIDTH (16),
        .RESET (16'd512)
    ) u_pending_texture_min (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_texture_min),
        .d       (acc_wdata),
        .q       (pending_texture_min)
    );

    setting_register #(
        .WIDTH (16),
        .RESET (16'd64)
    ) u_pending_confidence_min (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_confidence_min),
        .d       (acc_wdata),
        .q       (pending_confidence_min)
    );

    setting_register #(
        .WIDTH (8),
        .RESET (8'd5)
    ) u_pending_near_pct (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_near_pct),
        .d       (acc_wdata[7:0]),
        .q       (pending_near_pct)
    );

    setting_register #(
        .WIDTH (8),
        .RESET (8'd250)
    ) u_pending_far_pct (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_far_pct),
        .d       (acc_wdata[7:0]),
        .q       (pending_far_pct)
    );

    setting_register #(
        .WIDTH (16),
        .RESET (16'hFFD8)
    ) u_pending_budget_near (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_budget_near),
        .d       (acc_wdata),
        .q       (pending_budget_near)
    );

    setting_register #(
        .WIDTH (16),
        .RESET (16'd60)
    ) u_pending_budget_far (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_budget_far),
        .d       (acc_wdata),
        .q       (pending_budget_far)
    );

    setting_register #(
        .WIDTH (16),
        .RESET (16'h0000)
    ) u_pending_edge_near (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_edge_near),
        .d       (acc_wdata),
        .q       (pending_edge_near)
    );

    setting_register #(
        .WIDTH (8),
        .RESET (8'd96)
    ) u_pending_cut_threshold (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_cut_threshold),
        .d       (acc_wdata[7:0]),
        .q       (pending_cut_threshold)
    );

    // active copies
    // One clock gate opens the whole bank on the boundary clock. A write on
    // that clock reaches the pending copy only.
    localparam int ACTIVE_BITS = 1 + 16 * 9 + 8 * 3;

    logic [ACTIVE_BITS-1:0] pending_all;
    logic [ACTIVE_BITS-1:0] active_all;
    logic                   active_control;
    logic [7:0]             active_near_pct;
    logic [7:0]             active_far_pct;
    logic [7:0]             active_cut_threshold;

    assign pending_all = {
        pending_control,
        pending_manual_translation,
        pending_search_min,
        pending_strip_blocks,
        pending_min_count,
        pending_texture_min,
        pending_confidence_min,
        pending_near_pct,
        pending_far_pct,
        pending_budget_near,
        pending_budget_far,
        pending_edge_near,
        pending_cut_threshold
    };

    setting_register #(
        .WIDTH (ACTIVE_BITS),
        .RESET ({1'b1, 16'h0000, 16'hFFE8, 16'd2, 16'd8, 16'd512, 16'd64,
                 8'd5, 8'd250, 16'hFFD8, 16'd60, 16'h0000, 8'd96})
    ) u_active (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (field_boundary),
        .d       (pending_all),
        .q       (active_all)
    );

    assign {
        active_control,
        set_manual_translation,
        set_search_min,
        set_strip_blocks,
        set_min_count,
        set_texture_min,
        set_confidence_min,
        active_near_pct,
        active_far_pct,
        set_budget_near,
        set_budget_far,
        set_edge_near,
        active_cut_threshold
    } = active_all;

    assign set_control = {15'd0, active_control};
    assign set_near_pct = {8'd0, active_near_pct};
    assign set_far_pct = {8'd0, active_far_pct};
    assign set_cut_threshold = {8'd0, active_cut_threshold};

    // sticky status
    // A set on the clock of a clearing write wins, so no event is lost.
    logic [3:0] status_events;
    logic [3:0] status_sticky;
    logic [3:0] status_clear;

    assign status_events = {clamp_event, underrun_r, underrun_l, eye_mismatch};
    assign status_clear = write_status ? acc_wdata[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_sticky <= 4'd0;
        end else begin
            status_sticky <= status_events | (status_sticky & ~status_clear);
        end
    end

    // read multiplexer
    logic [15:0] read_value;

    always_comb begin
        case (acc_addr)
            ADDR_ID:                                 read_value = BLOCK_ID;
            ADDR_CONTROL:                            read_value = {15'd0, pending_control};
            ADDR_MANUAL_TRANSLATION:                 read_value = pending_manual_translation;
            ADDR_SEARCH_MIN:                         read_value = pending_search_min;
            ADDR_STRIP_BLOCKS:                       read_value = pending_strip_blocks;
            ADDR_MIN_COUNT:                          read_value = pending_min_count;
            ADDR_TEXTURE_MIN:                        read_value = pending_texture_min;
            ADDR_CONFIDENCE_MIN:                     read_value = pending_confidence_min;
            ADDR_NEAR_PCT:                           read_value = {8'd0, pending_near_pct};
            ADDR_FAR_PCT:                            read_value = {8'd0, pending_far_pct};
            ADDR_BUDGET_NEAR:                        read_value = pending_budget_near;
            ADDR_BUDGET_FAR:                         read_value = pending_budget_far;
            ADDR_EDGE_NEAR:                          read_value = pending_edge_near;
            ADDR_CUT_THRESHOLD:                      read_value = {8'd0, pending_cut_threshold};
            ADDR_CONTROL + ACTIVE_OFFSET:            read_value = set_control;
            ADDR_MANUAL_TRANSLATION + ACTIVE_OFFSET: read_value = set_manual_translation;
            ADDR_SEARCH_MIN + ACTIVE_OFFSET:         read_value = set_search_min;
            ADDR_STRIP_BLOCKS + ACTIVE_OFFSET:       read_value = set_strip_blocks;
            ADDR_MIN_COUNT + ACTIVE_OFFSET:          read_value = set_min_count;
            ADDR_TEXTURE_MIN + ACTIVE_OFFSET:        read_value = set_texture_min;
            ADDR_CONFIDENCE_MIN + ACTIVE_OFFSET:     read_value = set_confidence_min;
            ADDR_NEAR_PCT + ACTIVE_OFFSET:           read_value = set_near_pct;
            ADDR_FAR_PCT + ACTIVE_OFFSET:            read_value = set_far_pct;
            ADDR_BUDGET_NEAR + ACTIVE_OFFSET:        read_value = set_budget_near;
            ADDR_BUDGET_FAR + ACTIVE_OFFSET:         read_value = set_budget_far;
            ADDR_EDGE_NEAR + ACTIVE_OFFSET:          read_value = set_edge_near;
            ADDR_CUT_THRESHOLD + ACTIVE_OFFSET:      read_value = set_cut_threshold;
            ADDR_STATUS:                             read_value = {4'd0, stat_flags[3:0], 4'd0, status_sticky};
            ADDR_WIDTH:                              read_value = {5'd0, line_width};
            ADDR_HEIGHT:                             read_value = {5'd0, field_height};
            ADDR_TRANSLATION:                        read_value = stat_translation;
            ADDR_ZOOM:                               read_value = stat_zoom;
            ADDR_WINNERS:                            read_value = stat_winners;
            ADDR_NEAR:                               read_value = stat_near_field;
            ADDR_FAR:                                read_value = stat_far_field;
            ADDR_NEAR_LEFT:                          read_value = stat_near_left;
            ADDR_NEAR_RIGHT:                         read_value = stat_near_right;
            ADDR_FIELDS:                             read_value = stat_field_count;
            ADDR_CUTS:                               read_value = stat_cut_count;
            ADDR_TARGET:                             read_value = stat_target;
            default:                                 read_value = 16'd0;
        endcase
    end

    // read data register
    // It loads on every access, 0 for a write, and holds until the next one, so
    // the register port can carry it across to reg_clk.
    logic [15:0] read_data;

    assign read_data = acc_we ? 16'd0 : read_value;

    data_register #(.WIDTH(16)) u_read_data (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (acc_valid),
        .d       (read_data),
        .q       (acc_rdata)
    );

    // stat_flags[7:4] are not part of STATUS
    logic unused_flags;

    assign unused_flags = ^stat_flags[7:4];

endmodule
