// Checks one eye's outputs on every clock against the delayed input and the reference resampling
`ifndef VIDEO_MONITOR_SV
`define VIDEO_MONITOR_SV
module video_monitor
  import sinopia_dbc_tb_pkg::*;
(
  input logic       clk,
  input int         cycle,
  input int         eye,
  input logic [9:0] vout_y,
  input logic [9:0] vout_c,
  input logic       vout_de,
  input logic       vout_h,
  input logic       vout_v,
  input logic       vout_f
);

  localparam int STATE_BLANK = 0;
  localparam int STATE_EITHER = 1;
  localparam int STATE_NORMAL = 2;
  localparam int CAPTURE_WINDOW = 4;

  localparam int EDGE_END = 0;
  localparam int EDGE_START = 1;
  localparam int EDGE_PIXEL = 2;

  int output_de_rise_edge;
  int checked_field;
  int bound_field;
  bit previous_de;
  bit previous_v;
  bit previous_pixel;
  bit pixel_due;

  // latency of the last edge of the old raster and the first two of the new one, by field
  int change_latency [MAX_FIELDS + 1][3];

  initial begin
    output_de_rise_edge = -1;
    checked_field = -1;
    bound_field = -1;
    previous_de = 1'b0;
    previous_v = 1'b1;
    previous_pixel = 1'b0;
    pixel_due = 1'b0;
    for (int j = 0; j <= MAX_FIELDS; j++)
      for (int k = 0; k < 3; k++)
        change_latency[j][k] = -1;
  end

  // The latest input edge of the same kind at or before an output edge names its field. Fields last far
  // longer than the latency, so a wrong latency shows as a wrong figure, not as another field.
  function automatic void note_edge(int kind, int edge_now);
    int found = -1;
    int input_edge = -1;
    for (int j = 0; j < field_count; j++) begin
      int candidate = kind == EDGE_END ? input_field_end_edge[j]
                      : kind == EDGE_START ? input_field_start_edge[j] : input_first_pixel_edge[j];
      if (candidate >= 0 && candidate <= edge_now && candidate > input_edge) begin
        found = j;
        input_edge = candidate;
      end
    end
    if (found < 0)
      return;
    // v rises at the end of the field before the new raster
    if (kind == EDGE_END)
      found++;
    if (found < field_count && field_new_raster[found] && change_latency[found][kind] < 0)
      change_latency[found][kind] = edge_now - input_edge;
  endfunction

  // Blanking while a reset wipes the pipeline, either value while the capture restarts. The edges are the
  // block's own: the output edge before the formatter stage and the input sample after the receiver stage.
  // Neither stage has a reset, so the blanking after rst_n falls, and its end after the release, come one
  // clock later for each stage.
  function automatic int classify(int edge_now, int sample);
    int latest = -1;
    int assert_edge;
    int release_edge;
    for (int i = 0; i < reset_count; i++)
      if (reset_assert_edge[i] <= edge_now - 1)
        latest = i;
    if (latest < 0)
      return STATE_NORMAL;
    assert_edge = reset_assert_edge[latest];
    release_edge = reset_release_edge[latest];
    if (assert_edge >= sample)
      return STATE_BLANK;
    if (release_edge < 0 || release_edge > edge_now - 1)
      return STATE_BLANK;
    if (sample <= release_edge)
      return STATE_BLANK;
    if (sample <= release_edge + CAPTURE_WINDOW)
      return STATE_EITHER;
    return STATE_NORMAL;
  endfunction

  function automatic string where_text(int sample);
    int slot = sample % HISTORY;
    return $sformatf("eye %s field %0d line %0d pixel %0d", eye == 0 ? "l" : "r",
                     history_field[slot], history_line[slot], history_x[slot]);
  endfunction

  always @(posedge clk) begin
    int sample;
    int slot;
    int state;
    int expected_y;
    int expected_c;
    bit active;
    bit flags_normal;
    bit data_normal;
    bit flags_blank;
    bit data_blank;

    sample = cycle - LATENCY;
    slot = (sample >= 0) ? sample % HISTORY : 0;

    // the first edge applies the reset to flip-flops that saw no edge on it
    if (cycle >= 2) begin
      state = classify(cycle - REGISTER_STAGES, sample + REGISTER_STAGES);

      // expected pixel for the normal case
      active = 1'b0;
      expected_y = BLANK_Y;
      expected_c = BLANK_C;
      if (state != STATE_BLANK) begin
        active = history_de[slot][eye] && !history_h[slot][eye] && !history_v[slot][eye];
        if (active) begin
          automatic int field = history_field[slot];
          automatic int translation = field_translation[field];
          automatic int step = field_step[field];
          if (history_after_reset[slot] || state == STATE_EITHER) begin
            translation = 0;
            step = UNIT_STEP;
          end
          if (translation == 0 && step == UNIT_STEP) begin
            expected_y = clip_sample(history_y[slot][eye]);
            expected_c = clip_sample(history_c[slot][eye]);
          end else begin
            automatic int pixel = resample(eye, field, history_line[slot], history_x[slot], translation, step);
            automatic longint position = source_position(eye, translation, step, history_x[slot]);
            expected_y = pixel & 'h3FF;
            expected_c = (pixel >> 16) & 'h3FF;
            // The first field of a new raster is resampled with the values for the width before it, which
            // reach past the end only of a narrower line.
            if ((position < 0 || (position >>> 16) > field_width[field] - 1) && bound_field != field
                && !width_narrowed(field)) begin
              bound_field = field;
              assert (0)
              else fail($sformatf("%s: source position %0d/65536 lies outside the line (translation %0d, step %0d)",
                                  where_text(sample), position, translation, step), MESSAGE_RULE);
            end
          end
        end
      end

      flags_normal = vout_de === history_de[slot][eye] && vout_h === history_h[slot][eye]
                     && vout_v === history_v[slot][eye] && vout_f === history_f[slot][eye];
      data_normal = vout_y === expected_y[9:0] && vout_c === expected_c[9:0];
      flags_blank = vout_de === 1'b0 && vout_h === 1'b1 && vout_v === 1'b1 && vout_f === 1'b0;
      data_blank = vout_y === BLANK_Y[9:0] && vout_c === BLANK_C[9:0];

      if (state == STATE_BLANK) begin
        if (!(flags_blank && data_blank)) begin
          fail($sformatf("cycle %0d eye %s: blanking expected during and after rst_n, got de %b h %b v %b f %b y %h c %h",
                         cycle, eye == 0 ? "l" : "r", vout_de, vout_h, vout_v, vout_f, vout_y, vout_c));
        end
      end else if (state == STATE_EITHER) begin
        if (!(flags_blank && data_blank) && !(flags_normal && data_normal)) begin
          fail($sformatf("cycle %0d eye %s: neither blanking nor the input after the rst_n release", cycle,
                         eye == 0 ? "l" : "r"));
        end
      end else begin
        if (!flags_normal) begin
          fail($sformatf("cycle %0d eye %s: flags de %b h %b v %b f %b, expected the input's of cycle %0d: %b %b %b %b",
                         cycle, eye == 0 ? "l" : "r", vout_de, vout_h, vout_v, vout_f, sample,
                         history_de[slot][eye], history_h[slot][eye], history_v[slot][eye], history_f[slot][eye]));
        end else if (!data_normal) begin
          if (active) begin
            field_mismatches[history_field[slot]]++;
            fail($sformatf("cycle %0d %s: y %h c %h, expected y %h c %h (translation %0d, step %0d)",
                           cycle, where_text(sample), vout_y, vout_c, expected_y[9:0], expected_c[9:0],
                           history_after_reset[slot] ? 0 : field_translation[history_field[slot]],
                           history_after_reset[slot] ? UNIT_STEP : field_step[history_field[slot]]));
          end else
            fail($sformatf("cycle %0d eye %s: y %h c %h outside active pixels, expected 040 200",
                           cycle, eye == 0 ? "l" : "r", vout_y, vout_c));
        end

        // slew rule, once an output field shows its first pixel
        if (eye == 0 && active && history_field[slot] > checked_field) begin
          for (int j = checked_field + 1; j <= history_field[slot]; j++) begin
            check_field_values(j);
            if (j > 0)
              check_field_change(j);
          end
          checked_field = history_field[slot];
        end
      end

      // edges for the latency across raster changes
      if (vout_v === 1'b1 && !previous_v)
        note_edge(EDGE_END, cycle);
      if (vout_v === 1'b0 && previous_v) begin
        note_edge(EDGE_START, cycle);
        pixel_due = 1'b1;
      end
      if (vout_de === 1'b1 && vout_h === 1'b0 && vout_v === 1'b0 && !previous_pixel && pixel_due) begin
        note_edge(EDGE_PIXEL, cycle);
        pixel_due = 1'b0;
      end
      previous_v = vout_v !== 1'b0;
      previous_pixel = vout_de === 1'b1 && vout_h === 1'b0 && vout_v === 1'b0;

      // figures
      if (vout_de === 1'b1 && !previous_de && output_de_rise_edge < 0)
        output_de_rise_edge = cycle;
      previous_de = vout_de === 1'b1;
      if (eye == 0 && vout_de === 1'b1 && vout_h === 1'b0 && vout_v === 1'b0)
        output_active_pixels++;
    end
  end

endmodule

`endif
