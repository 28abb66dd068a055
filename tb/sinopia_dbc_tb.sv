// Self-checking top-level testbench of Sinopia-DBC
`timescale 1ns / 1ps

`include "sinopia_dbc_tb_pkg.sv"
`include "video_source.sv"
`include "video_monitor.sv"
`include "register_host.sv"

module sinopia_dbc_tb;
  import sinopia_dbc_tb_pkg::*;

  localparam real REG_CLK_PERIOD_NS = 40.0;
  localparam real REG_CLK_PHASE_NS = 7.3;
  localparam int DRAIN_CYCLES = 400;

  logic clk;
  logic reg_clk;
  int cycle;
  logic start;
  real period_ns;

  logic        rst_n;
  logic [9:0]  vin_l_y;
  logic [9:0]  vin_l_c;
  logic        vin_l_de;
  logic        vin_l_h;
  logic        vin_l_v;
  logic        vin_l_f;
  logic [9:0]  vin_r_y;
  logic [9:0]  vin_r_c;
  logic        vin_r_de;
  logic        vin_r_h;
  logic        vin_r_v;
  logic        vin_r_f;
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
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [8:0]  scan_out;
  logic        source_done;
  logic        host_idle;

  sinopia_dbc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .vin_l_y   (vin_l_y),
    .vin_l_c   (vin_l_c),
    .vin_l_de  (vin_l_de),
    .vin_l_h   (vin_l_h),
    .vin_l_v   (vin_l_v),
    .vin_l_f   (vin_l_f),
    .vin_r_y   (vin_r_y),
    .vin_r_c   (vin_r_c),
    .vin_r_de  (vin_r_de),
    .vin_r_h   (vin_r_h),
    .vin_r_v   (vin_r_v),
    .vin_r_f   (vin_r_f),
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
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  video_source u_source (
    .clk      (clk),
    .cycle    (cycle),
    .start    (start),
    .rst_n    (rst_n),
    .vin_l_y  (vin_l_y),
    .vin_l_c  (vin_l_c),
    .vin_l_de (vin_l_de),
    .vin_l_h  (vin_l_h),
    .vin_l_v  (vin_l_v),
    .vin_l_f  (vin_l_f),
    .vin_r_y  (vin_r_y),
    .vin_r_c  (vin_r_c),
    .vin_r_de (vin_r_de),
    .vin_r_h  (vin_r_h),
    .vin_r_v  (vin_r_v),
    .vin_r_f  (vin_r_f),
    .done     (source_done)
  );

  video_monitor u_monitor_l (
    .clk     (clk),
    .cycle   (cycle),
    .eye     (0),
    .vout_y  (vout_l_y),
    .vout_c  (vout_l_c),
    .vout_de (vout_l_de),
    .vout_h  (vout_l_h),
    .vout_v  (vout_l_v),
    .vout_f  (vout_l_f)
  );

  video_monitor u_monitor_r (
    .clk     (clk),
    .cycle   (cycle),
    .eye     (1),
    .vout_y  (vout_r_y),
    .vout_c  (vout_r_c),
    .vout_de (vout_r_de),
    .vout_h  (vout_r_h),
    .vout_v  (vout_r_v),
    .vout_f  (vout_r_f)
  );

  register_host u_host (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .idle      (host_idle)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.2436;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_PHASE_NS);
    forever #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // case, expected results and coefficients
  initial begin
    start = 1'b0;
    error_count = 0;
    message_count = '{default: 0};
    reset_count = 0;
    register_reset_request = 0;
    input_de_rise_edge = -1;
    input_active_clocks = 0;
    output_active_pixels = 0;
    for (int j = 0; j <= MAX_FIELDS; j++)
      field_mismatches[j] = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      test_name = "";
    end else begin
      load_case({"tests/cases/", test_name, ".case"});
      load_expect({"tests/cases/", test_name, ".expect"});
      load_coefficients("tests/cases/coefficients_luma.hex", "tests/cases/coefficients_chroma.hex");
    end
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors reading the case", error_count);
      $finish;
    end else begin
      $display("NOTE: test %s, %0dx%0d, %0d fields, %0d commands, %0d luma taps", test_name, width, height,
               field_count, command_count, luma_taps);
      start = 1'b1;
    end
  end

  // end of the run
  int limit_cycles;
  initial begin
    wait (start === 1'b1);
    @(posedge clk);
    limit_cycles = 200 + case_clocks() + DRAIN_CYCLES + 20000;
    wait (source_done === 1'b1);
    repeat (DRAIN_CYCLES) @(posedge clk);
    wait (host_idle === 1'b1);
    repeat (2) @(posedge reg_clk);
    finish_run();
  end

  // watchdog
  always @(posedge clk) begin
    if (start && cycle > limit_cycles && limit_cycles > 0) begin
      fail($sformatf("watchdog: the run did not end within %0d clk cycles (%0d register transfers still queued)",
                     limit_cycles, register_queue.size()), MESSAGE_RULE);
      finish_run();
    end
  end

  // Across every raster change, the last v rise of the old raster and the first v fall and pixel of the new
  // one must reach both eyes' outputs after exactly the latency.
  function automatic void check_change_latency();
    string names [3] = '{"v rise", "v fall", "first pixel"};
    for (int j = 1; j < field_count; j++) begin
      if (!field_new_raster[j])
        continue;
      for (int eye = 0; eye < 2; eye++) begin
        int measured [3];
        string text = "";
        for (int k = 0; k < 3; k++) begin
          measured[k] = eye == 0 ? u_monitor_l.change_latency[j][k] : u_monitor_r.change_latency[j][k];
          text = {text, $sformatf(", %s %0d", names[k], measured[k])};
          if (measured[k] != LATENCY)
            fail($sformatf("raster change at field %0d, eye %s: %s latency %0d clocks, expected %0d", j,
                           eye == 0 ? "l" : "r", names[k], measured[k], LATENCY), MESSAGE_RULE);
        end
        $display("NOTE: raster change at field %0d (%0dx%0d%s to %0dx%0d%s), eye %s latency%s", j,
                 field_width[j - 1], field_height[j - 1], field_interlaced[j - 1] ? "i" : "p",
                 field_width[j], field_height[j], field_interlaced[j] ? "i" : "p", eye == 0 ? "l" : "r",
                 text.substr(1, text.len() - 1));
      end
    end
  endfunction

  task automatic finish_run();
    int latency = u_monitor_l.output_de_rise_edge - input_de_rise_edge;
    if (input_de_rise_edge < 0 || u_monitor_l.output_de_rise_edge < 0) begin
      fail("no data-enable edge reached the outputs", MESSAGE_RULE);
    end else begin
      $display("FIGURE latency_cycles %0d", latency);
      if (latency != LATENCY)
        fail($sformatf("latency %0d clocks, expected %0d", latency, LATENCY), MESSAGE_RULE);
      if (u_monitor_r.output_de_rise_edge - input_de_rise_edge != latency)
        fail("the eyes' latencies differ", MESSAGE_RULE);
    end
    check_change_latency();
    if (test_name == "workload") begin
      if (input_active_clocks == 0)
        fail("no active input video", MESSAGE_RULE);
      else
        $display("FIGURE pixels_per_clock %0.3f", real'(output_active_pixels) / real'(input_active_clocks));
      if (output_active_pixels != input_active_clocks)
        fail($sformatf("%0d output pixels for %0d clocks of active input video", output_active_pixels,
                       input_active_clocks), MESSAGE_RULE);
    end
    for (int j = 0; j <= field_count; j++)
      if (field_mismatches[j] > 0)
        $display("NOTE: output field %0d (translation %0d, step %0d): %0d pixels differ", j, field_translation[j],
                 field_step[j], field_mismatches[j]);
    $display("NOTE: %0d clk cycles, %0d register transfers, slowest reg_ack after %0d reg_clk cycles",
             cycle, u_host.transfers, u_host.longest_ack);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

endmodule
