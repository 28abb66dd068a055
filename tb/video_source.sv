// Both eyes' raster and pictures, with the case's resets and register commands
`ifndef VIDEO_SOURCE_SV
`define VIDEO_SOURCE_SV
module video_source
  import sinopia_dbc_tb_pkg::*;
(
  input  logic       clk,
  input  int         cycle,
  input  logic       start,
  output logic       rst_n,
  output logic [9:0] vin_l_y,
  output logic [9:0] vin_l_c,
  output logic       vin_l_de,
  output logic       vin_l_h,
  output logic       vin_l_v,
  output logic       vin_l_f,
  output logic [9:0] vin_r_y,
  output logic [9:0] vin_r_c,
  output logic       vin_r_de,
  output logic       vin_r_h,
  output logic       vin_r_v,
  output logic       vin_r_f,
  output logic       done
);

  localparam int RESET_RELEASE_EDGE = 20;

  int field;
  int line;
  int position;
  int gaps_sent;
  int reset_clocks_left;
  bit field_reset_seen;
  bit running;
  bit previous_de;
  bit previous_v;

  // rst_n falls just after time 0, so that an asynchronous reset sees an edge in every start state
  initial begin
    rst_n = 1'b1;
    done = 1'b0;
    running = 1'b0;
    field = 0;
    line = 0;
    position = 0;
    gaps_sent = 0;
    reset_clocks_left = 0;
    field_reset_seen = 1'b0;
    previous_de = 1'b0;
    previous_v = 1'b0;
    {vin_l_de, vin_l_h, vin_l_v, vin_l_f} = 4'b0110;
    {vin_r_de, vin_r_h, vin_r_v, vin_r_f} = 4'b0110;
    vin_l_y = BLANK_Y[9:0];
    vin_l_c = BLANK_C[9:0];
    vin_r_y = BLANK_Y[9:0];
    vin_r_c = BLANK_C[9:0];
    #1 rst_n = 1'b0;
  end

  always @(posedge clk) begin
    int sample;
    bit de;
    bit h;
    bit v;
    bit f;
    bit right_f;
    bit gap;
    int x;
    int pixel [2];

    sample = cycle + 1;

    // power-up reset
    if (cycle == 0) begin
      reset_count = 1;
      reset_assert_edge[0] = -1;
      reset_release_edge[0] = RESET_RELEASE_EDGE;
    end
    if (cycle == RESET_RELEASE_EDGE)
      rst_n <= 1'b1;
    if (cycle == FIRST_FIELD_EDGE && start)
      running = 1'b1;

    // new field
    if (running && line == 0 && position == 0)
      field_reset_seen = 1'b0;

    // rst_n commands in progress
    if (reset_clocks_left > 0) begin
      reset_clocks_left--;
      if (reset_clocks_left == 0) begin
        rst_n <= 1'b1;
        reset_release_edge[reset_count - 1] = cycle;
        field_reset_seen = 1'b1;
      end
    end

    // commands of this line
    if (running && position == 0 && !done) begin
      for (int i = 0; i < command_count; i++) begin
        if (command_field[i] != field || command_line[i] != line)
          continue;
        case (command_kind[i])
          COMMAND_RESET_CLK: begin
            if (reset_clocks_left > 0 || reset_count >= MAX_RESETS) begin
              fail($sformatf("'%s' overlaps another clk reset", command_text[i]));
            end else begin
              rst_n <= 1'b0;
              reset_clocks_left = (command_value[i] > 0) ? command_value[i] : 1;
              reset_assert_edge[reset_count] = cycle;
              reset_release_edge[reset_count] = -1;
              reset_count++;
              $display("NOTE: cycle %0d: %s asserts rst_n", cycle, command_text[i]);
            end
          end
          COMMAND_RESET_REG: begin
            register_reset_request = (command_value[i] > 0) ? command_value[i] : 1;
            register_reset_place = command_text[i];
          end
          default:
            register_queue.push_back(i);
        endcase
      end
    end

    // flags and pixels of the next sample
    de = 1'b0;
    h = 1'b1;
    v = 1'b1;
    f = 1'b0;
    right_f = 1'b0;
    gap = 1'b0;
    x = 0;
    if (running && !done) begin
      h = position >= active_clocks;
      v = field >= field_count || line < vblank;
      if (early_v && field < field_count && line == vblank - 1 && h)
        v = 1'b0;
      f = interlaced && field[0];
      right_f = f;
      if (field < field_count && field_mismatch[field] && line == vblank - 1)
        right_f = !f;
      // The gaps run on into horizontal blanking, where x only picks the data under de_in_blanking.
      if (position == 0)
        gaps_sent = 0;
      x = position - gaps_sent;
      gap = gaps_due(x, gaps) > gaps_sent;
      if (gap)
        gaps_sent++;
      de = !h && !v && !gap;

      // Data under de in horizontal blanking is no pixel, so it carries texture that must not show.
      if (de_in_blanking && h && !v)
        de = 1'b1;
    end
    pixel[0] = (BLANK_C << 16) | BLANK_Y;
    pixel[1] = pixel[0];
    if (de) begin
      pixel[0] = picture(0, field, line - vblank, x);
      pixel[1] = picture(1, field, line - vblank, x);
    end

    vin_l_de <= de;
    vin_l_h <= h;
    vin_l_v <= v;
    vin_l_f <= f;
    vin_l_y <= pixel[0][9:0];
    vin_l_c <= pixel[0][25:16];
    vin_r_de <= de;
    vin_r_h <= h;
    vin_r_v <= v;
    vin_r_f <= right_f;
    vin_r_y <= pixel[1][9:0];
    vin_r_c <= pixel[1][25:16];

    // history for the output checks
    begin
      automatic int slot = sample % HISTORY;
      history_de[slot][0] = de;
      history_h[slot][0] = h;
      history_v[slot][0] = v;
      history_f[slot][0] = f;
      history_de[slot][1] = de;
      history_h[slot][1] = h;
      history_v[slot][1] = v;
      history_f[slot][1] = right_f;
      history_y[slot][0] = pixel[0] & 'h3FF;
      history_c[slot][0] = (pixel[0] >> 16) & 'h3FF;
      history_y[slot][1] = pixel[1] & 'h3FF;
      history_c[slot][1] = (pixel[1] >> 16) & 'h3FF;
      history_active[slot] = de;
      history_field[slot] = (running && !done) ? field : -1;
      history_line[slot] = line - vblank;
      history_x[slot] = x;
      history_after_reset[slot] = field_reset_seen;
    end

    // figures
    if (de && !previous_de && input_de_rise_edge < 0)
      input_de_rise_edge = sample;
    previous_de = de;

    // edges around each field, for the latency across raster changes
    if (running && !done) begin
      if (v && !previous_v && field > 0)
        input_field_end_edge[field - 1] = sample;
      if (!v && previous_v && field < field_count && input_field_start_edge[field] < 0)
        input_field_start_edge[field] = sample;
      if (de && !h && !v && field < field_count && input_first_pixel_edge[field] < 0)
        input_first_pixel_edge[field] = sample;
    end

    // The capture registers v and its boundary timer starts on the next clock, so the boundary
    // loads the active settings 258 edges after this one, and one edge later for each receiver stage.
    if (running && !done && v && !previous_v)
      boundary_load_edge = cycle + BOUNDARY_LOAD_EDGES + REGISTER_STAGES;
    previous_v = v;
    if (!h && !v)
      input_active_clocks++;

    // advance the raster
    if (running && !done) begin
      position++;
      if (position == line_clocks) begin
        position = 0;
        line++;
        if (field == field_count && line == vblank) begin
          done <= 1'b1;
        end else if (line == field_lines) begin
          line = 0;
          field++;
          select_raster(field);
        end
      end
    end
  end

endmodule

`endif
