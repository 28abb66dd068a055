// Four-state reset check of the trial top: every flip-flop and memory starts
// unknown and the data inputs stay unknown.
//
// The receiver, formatter and host stages have no reset, so a stage output is
// known only once a clock edge has loaded it from a known input. The control
// flags at the stage inputs are therefore known from time 0 (de low, h and v
// high, f low, reg_req low), and the block's outputs are cleared by its resets.
// The check opens once both resets have been held for two rising edges of clk
// and two of reg_clk, and from then on, in reset and for 2,000 clocks after
// the release, no control output (vout_*_de, _h, _v, _f, reg_ack) may be
// unknown. Two edges leave one edge of margin over the stage's first load.
`timescale 1ns/1ps
module top_reset_x_tb;

    parameter int STAGE_EDGES = 2;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n;
    logic        reg_rst_n;

    logic [9:0]  vout_l_y;
    logic [9:0]  vout_l_c;
    logic        vout_l_de;
    logic        vout_l_h;
    logic        vout_l_v;
    logic        vout_l_f;
    logic [9:0]  vout_r_y;
    logic [9:0]  vout_r_c;
    logic        vout_r_de;
    logic        vout_r_h;
    logic        vout_r_v;
    logic        vout_r_f;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic [10:0] scan_out;

    int clk_edges = 0;
    int reg_clk_edges = 0;
    int errors = 0;
    int checked_in_reset = 0;
    int checked_after_reset = 0;

    always #6.1218 clk = ~clk;
    always #20.0 reg_clk = ~reg_clk;

    sinopia_trial_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .vin_l_y   (10'bx),
        .vin_l_c   (10'bx),
        .vin_l_de  (1'b0),
        .vin_l_h   (1'b1),
        .vin_l_v   (1'b1),
        .vin_l_f   (1'b0),
        .vin_r_y   (10'bx),
        .vin_r_c   (10'bx),
        .vin_r_de  (1'b0),
        .vin_r_h   (1'b1),
        .vin_r_v   (1'b1),
        .vin_r_f   (1'b0),
        .vout_l_y  (vout_l_y),
        .vout_l_c  (vout_l_c),
        .vout_l_de (vout_l_de),
        .vout_l_h  (vout_l_h),
        .vout_l_v  (vout_l_v),
        .vout_l_f  (vout_l_f),
        .vout_r_y  (vout_r_y),
        .vout_r_c  (vout_r_c),
        .vout_r_de (vout_r_de),
        .vout_r_h  (vout_r_h),
        .vout_r_v  (vout_r_v),
        .vout_r_f  (vout_r_f),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .reg_req   (1'b0),
        .reg_we    (1'bx),
        .reg_addr  (8'bx),
        .reg_wdata (16'bx),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (11'bx),
        .scan_out  (scan_out)
    );

    // stage loads since time 0
    always @(posedge clk) clk_edges++;
    always @(posedge reg_clk) reg_clk_edges++;

    // control outputs
    always @(negedge clk) begin
        if (clk_edges >= STAGE_EDGES && reg_clk_edges >= STAGE_EDGES) begin
            if (rst_n && reg_rst_n) checked_after_reset++;
            else checked_in_reset++;
            if ($isunknown({vout_l_de, vout_l_h, vout_l_v, vout_l_f,
                            vout_r_de, vout_r_h, vout_r_v, vout_r_f, reg_ack})) begin
                errors++;
                if (errors <= 5) begin
                    $display("RESET_X unknown control output at %0t%s: l %b%b%b%b r %b%b%b%b ack %b",
                             $time, rst_n && reg_rst_n ? "" : " in reset",
                             vout_l_de, vout_l_h, vout_l_v, vout_l_f,
                             vout_r_de, vout_r_h, vout_r_v, vout_r_f, reg_ack);
                end
            end
        end
    end

    // The resets fall from unknown at time 0, ahead of the first clock edge,
    // so that the asynchronous resets act before any register is clocked.
    // +skip_reset holds them high instead, a run that must fail.
    initial begin
        rst_n = $test$plusargs("skip_reset");
        reg_rst_n = $test$plusargs("skip_reset");
        repeat (8) @(posedge reg_clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (2000) @(posedge clk);
        if (checked_after_reset == 0 || errors != 0) begin
            $display("RESET_X FAIL: %0d unknown control outputs in %0d checked clocks",
                     errors, checked_in_reset + checked_after_reset);
            $error("unknown control output after reset");
        end else begin
            $display("RESET_X PASS: no unknown control output in %0d clocks in reset after %0d stage edges and %0d after reset",
                     checked_in_reset, STAGE_EDGES, checked_after_reset);
        end
        $finish;
    end

endmodule
