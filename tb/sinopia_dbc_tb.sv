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
  localparam real BLOCK_PERIOD_NS = 12.2436;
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
  logic        source_done;
  logic        host_idle;

  // the block alone, or the trial top with its register stages
`ifdef TRIAL_TOP
  logic [10:0] scan_out;

  sinopia_trial_top dut (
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
    .scan_in   (11'd0),
    .scan_out  (scan_out)
  );
`else
  logic [8:0]  scan_out;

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
`endif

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
  function automatic real clk_period_ns();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 12.2436;
    return value;
  endfunction

  initial begin
    period_ns = clk_period_ns();
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A boundary write lands only from the one reg_clk edge, if any, that falls in the right clk period
  // before its boundary clock. reg_clk is therefore moved by as much as that boundary clock moves against
  // the block's runs at the default cadence and 12.2436 ns, so that it keeps the reg_clk phase that it has
  // there. A receiver stage moves it by one clk period, and the cadence and period by the clocks and
  // nanoseconds of the fields before it.
  function automatic real reg_clk_phase_ns();
    int field = write_boundary_field();
    int now = boundary_edge(field, gap_cycle, gap_first, REGISTER_STAGES);
    int block = boundary_edge(field, DEFAULT_GAP_CYCLE, DEFAULT_GAP_FIRST, 0);
    real phase = REG_CLK_PHASE_NS + (now + 0.5) * clk_period_ns() - (block + 0.5) * BLOCK_PERIOD_NS;
    return phase - REG_CLK_PERIOD_NS * $floor(phase / REG_CLK_PERIOD_NS);
  endfunction

  initial begin
    reg_clk = 1'b0;
    wait (loaded === 1'b1);
    #(reg_clk_phase_ns());
    forever #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // case, expected results and coefficients
  initial begin
    string case_folder;
    string expect_folder;
    bit cadence_given;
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
    cadence_given = read_cadence();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      test_name = "";
    end else begin
      if (!$value$plusargs("cases=%s", case_folder)) begin
        case_folder = "tests/cases";
      end
      if (!$value$plusargs("expect_folder=%s", expect_folder)) begin
        expect_folder = case_folder;
      end
      load_case({case_folder, "/", test_name, ".case"});
      load_expect({expect_folder, "/", test_name, ".expect"});
      load_coefficients({case_folder, "/coefficients_luma.hex"}, {case_folder, "/coefficients_chroma.hex"});
    end
    loaded = 1'b1;
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors reading the case", error_count);
      $finish;
    end else begin
      $display("NOTE: test %s, %0dx%0d, %0d fields, %0d commands, %0d luma taps", test_name, width, height,
               field_count, command_count, luma_taps);
      if (cadence_given)
        $display("NOTE: gaps after every %0d pixels of a line, the first after %0d", gap_cycle - 1, gap_first);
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

  // Gap cadence at the inputs
  // Every active line must carry its width in pixels with a gap after exactly the pixel counts that the
  // cadence names, and de may be low at most once in any 5 clocks of active video. The first misplaced
  // gap or pixel of a line is reported, and the line's counts at its end.
  localparam int RULE_CLOCKS = 5;

  int line_pixels;
  int line_gap_count;
  int clocks_since_gap;
  int line_field;
  int line_number;
  bit in_line;
  bit line_misplaced;

  initial in_line = 1'b0;

  function automatic void check_line_end();
    int width = field_width[line_field];
    int expected = gaps_due(width, field_gaps[line_field]);
    if (line_pixels != width || line_gap_count != expected)
      fail($sformatf("input field %0d line %0d: %0d pixels and %0d gaps, expected %0d and %0d", line_field,
                     line_number, line_pixels, line_gap_count, width, expected), MESSAGE_INPUT);
    in_line = 1'b0;
  endfunction

  always @(posedge clk) begin
    int slot;
    bit active_video;
    bit gap_due;
    slot = cycle % HISTORY;
    active_video = vin_l_h === 1'b0 && vin_l_v === 1'b0;
    if (in_line && !active_video)
      check_line_end();
    if (active_video) begin
      if (!in_line) begin
        in_line = 1'b1;
        line_field = history_field[slot];
        line_number = history_line[slot];
        line_pixels = 0;
        line_gap_count = 0;
        clocks_since_gap = RULE_CLOCKS;
        line_misplaced = 1'b0;
      end
      clocks_since_gap++;
      gap_due = gaps_due(line_pixels, field_gaps[line_field]) > line_gap_count;
      if (vin_l_de === 1'b1) begin
        if (gap_due && !line_misplaced)
          fail($sformatf("input field %0d line %0d: pixel %0d sent where a gap is due", line_field, line_number,
                         line_pixels), MESSAGE_INPUT);
        line_misplaced |= gap_due;
        line_pixels++;
      end else begin
        if (!gap_due && !line_misplaced)
          fail($sformatf("input field %0d line %0d: a gap after %0d pixels, where none is due", line_field,
                         line_number, line_pixels), MESSAGE_INPUT);
        line_misplaced |= !gap_due;
        if (clocks_since_gap < RULE_CLOCKS)
          fail($sformatf("input field %0d line %0d: de low twice within %0d clocks of active video", line_field,
                         line_number, RULE_CLOCKS), MESSAGE_INPUT);
        line_gap_count++;
        clocks_since_gap = 0;
      end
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
