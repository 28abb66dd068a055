// Shared state and reference functions of the Sinopia-DBC testbench
`ifndef SINOPIA_DBC_TB_PKG_SV
`define SINOPIA_DBC_TB_PKG_SV

// register stages on each side of the block: none for the block, one for the trial top
`ifndef REGISTER_STAGES
`ifdef TRIAL_TOP
`define REGISTER_STAGES 1
`else
`define REGISTER_STAGES 0
`endif
`endif

package sinopia_dbc_tb_pkg;

  localparam int MAX_FIELDS = 64;
  localparam int MAX_COMMANDS = 512;
  localparam int MAX_CHOICES = 8;
  localparam int HISTORY = 512;
  localparam int REGISTER_STAGES = `REGISTER_STAGES;
  localparam int LATENCY = 192 + 2 * REGISTER_STAGES;
  localparam int MAX_RESETS = 32;
  localparam int MESSAGE_LIMIT = 40;

  // source timing, as clk edges: the source starts field 0 on FIRST_FIELD_EDGE, and a boundary loads the
  // active settings BOUNDARY_LOAD_EDGES after the edge that drives the v rise before it, plus one edge a stage
  localparam int FIRST_FIELD_EDGE = 52;
  localparam int BOUNDARY_LOAD_EDGES = 258;

  // gap cadence when a run gives none
  localparam int DEFAULT_GAP_CYCLE = 11;
  localparam int DEFAULT_GAP_FIRST = 10;

  localparam int COMMAND_WRITE = 0;
  localparam int COMMAND_READ = 1;
  localparam int COMMAND_READ_ANY = 2;
  localparam int COMMAND_RESET_CLK = 3;
  localparam int COMMAND_RESET_REG = 4;

  localparam int BLANK_Y = 'h040;
  localparam int BLANK_C = 'h200;
  localparam int UNIT_STEP = 65536;

  // run
  string test_name;
  int error_count;
  int message_count [4];
  bit loaded;

  // gap cadence of the run: a gap after every gap_cycle - 1 pixels, the first after gap_first pixels
  int gap_cycle = DEFAULT_GAP_CYCLE;
  int gap_first = DEFAULT_GAP_FIRST;

  // raster of the field being driven
  int width;
  int height;
  int hblank;
  int vblank;
  bit interlaced;
  bit gaps;
  bit de_in_blanking;
  bit early_v;
  int active_clocks;
  int line_clocks;
  int field_lines;

  // fields, and the raster of each (index field_count is the closing blanking)
  int field_count;
  int field_seed [MAX_FIELDS];
  int field_disparity [MAX_FIELDS][3];
  bit field_flat [MAX_FIELDS];
  bit field_mismatch [MAX_FIELDS];
  int field_width [MAX_FIELDS + 1];
  int field_height [MAX_FIELDS + 1];
  int field_hblank [MAX_FIELDS + 1];
  int field_vblank [MAX_FIELDS + 1];
  bit field_interlaced [MAX_FIELDS + 1];
  bit field_gaps [MAX_FIELDS + 1];
  bit field_de_in_blanking [MAX_FIELDS + 1];
  bit field_early_v [MAX_FIELDS + 1];
  bit field_new_raster [MAX_FIELDS + 1];

  // commands, in file order
  int command_count;
  int command_kind [MAX_COMMANDS];
  int command_field [MAX_COMMANDS];
  int command_line [MAX_COMMANDS];
  int command_address [MAX_COMMANDS];
  int command_value [MAX_COMMANDS];
  string command_text [MAX_COMMANDS];
  bit command_on_boundary [MAX_COMMANDS];
  int command_before_reset [MAX_COMMANDS];
  int command_reset_edge [MAX_COMMANDS];
  int expect_count [MAX_COMMANDS];
  int expect_value [MAX_COMMANDS][MAX_CHOICES];

  // expected translation and step of each output field
  bit field_listed [MAX_FIELDS + 1];
  bit field_marked_jump [MAX_FIELDS + 1];
  int field_translation [MAX_FIELDS + 1];
  int field_step [MAX_FIELDS + 1];

  // coefficients
  int luma_taps;
  int luma_coefficient [32][16];
  int chroma_coefficient [32][4];

  // input history, indexed by the clk edge that samples it
  bit history_de [HISTORY][2];
  bit history_h [HISTORY][2];
  bit history_v [HISTORY][2];
  bit history_f [HISTORY][2];
  int history_y [HISTORY][2];
  int history_c [HISTORY][2];
  bit history_active [HISTORY];
  int history_field [HISTORY];
  int history_line [HISTORY];
  int history_x [HISTORY];
  bit history_after_reset [HISTORY];

  // rst_n events, as the clk edges after which rst_n fell and rose
  int reset_count;
  int reset_assert_edge [MAX_RESETS];
  int reset_release_edge [MAX_RESETS];

  // work handed from the video source to the register host
  // boundary_load_edge is the clk edge on which the next boundary loads the active settings.
  int boundary_load_edge = -1;
  int register_queue [$];
  int register_reset_request;
  string register_reset_place;

  // input edges of each field, as the clk edges that sample them
  int input_field_start_edge [MAX_FIELDS + 1];
  int input_first_pixel_edge [MAX_FIELDS + 1];
  int input_field_end_edge [MAX_FIELDS + 1];

  // figures
  int input_de_rise_edge;
  int input_active_clocks;
  int output_active_pixels;
  int field_mismatches [MAX_FIELDS + 1];

  // Each kind of message has its own limit, so that a flood of pixel errors hides no register error.
  // Rules are printed every time.
  localparam int MESSAGE_VIDEO = 0;
  localparam int MESSAGE_REGISTER = 1;
  localparam int MESSAGE_RULE = 2;
  localparam int MESSAGE_INPUT = 3;

  function automatic void fail(string message, int kind = MESSAGE_VIDEO);
    string names [4] = '{"video", "register", "rule", "input"};
    error_count++;
    if (kind == MESSAGE_RULE || message_count[kind] < MESSAGE_LIMIT)
      $display("ERROR: %s", message);
    else if (message_count[kind] == MESSAGE_LIMIT)
      $display("ERROR: further %s errors are counted but not printed", names[kind]);
    message_count[kind]++;
  endfunction

  // Gap cadence
  // A line of width pixels has a gap after each pixel count first + j (cycle - 1) up to the width, a gap after
  // its last pixel included. The source, the input check, the raster timing and the reference model all
  // count gaps this way.
  function automatic int gaps_after(int pixels, int cycle, int first);
    if (pixels < first)
      return 0;
    return (pixels - first) / (cycle - 1) + 1;
  endfunction

  function automatic int gaps_due(int pixels, bit gaps);
    return gaps ? gaps_after(pixels, gap_cycle, gap_first) : 0;
  endfunction

  function automatic bit read_cadence();
    int value;
    bit given = 0;
    if ($value$plusargs("gap_cycle=%d", value)) begin
      gap_cycle = value;
      given = 1;
    end
    if ($value$plusargs("gap_first=%d", value)) begin
      gap_first = value;
      given = 1;
    end
    if (gap_cycle < 2 || gap_first < 1 || gap_first > gap_cycle - 1) begin
      fail($sformatf("gap cadence %0d, first gap after %0d pixels: the first gap must come after 1 to %0d pixels",
                     gap_cycle, gap_first, gap_cycle - 1));
      gap_cycle = DEFAULT_GAP_CYCLE;
      gap_first = DEFAULT_GAP_FIRST;
    end
    return given;
  endfunction

  // text
  function automatic int split_words(string text, output string words [16]);
    int count = 0;
    int start = -1;
    int stop = text.len();
    for (int i = 0; i < 16; i++)
      words[i] = "";
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "#") begin
        stop = i;
        break;
      end
    for (int i = 0; i <= stop; i++) begin
      bit blank = i == stop || text[i] <= 8'd32;
      if (!blank && start < 0)
        start = i;
      if (blank && start >= 0) begin
        if (count < 16)
          words[count] = text.substr(start, i - 1);
        count++;
        start = -1;
      end
    end
    return count;
  endfunction

  function automatic bit parse_number(string text, output int value);
    longint result = 0;
    bit negative = 0;
    int start = 0;
    int base = 10;
    value = 0;
    if (text.len() == 0)
      return 0;
    if (text[0] == "-") begin
      negative = 1;
      start = 1;
    end
    if (text.len() > start + 2 && text[start] == "0" && (text[start + 1] == "x" || text[start + 1] == "X")) begin
      base = 16;
      start += 2;
    end
    if (start >= text.len())
      return 0;
    for (int i = start; i < text.len(); i++) begin
      byte character = text[i];
      int digit;
      if (character >= "0" && character <= "9")
        digit = character - "0";
      else if (base == 16 && character >= "a" && character <= "f")
        digit = character - "a" + 10;
      else if (base == 16 && character >= "A" && character <= "F")
        digit = character - "A" + 10;
      else
        return 0;
      result = result * base + digit;
    end
    value = negative ? int'(-result) : int'(result);
    return 1;
  endfunction

  function automatic bit parse_numbers(string words [16], int first, int count, output int values [8]);
    for (int i = 0; i < 8; i++)
      values[i] = 0;
    for (int i = 0; i < count; i++)
      if (!parse_number(words[first + i], values[i]))
        return 0;
    return 1;
  endfunction

  // case file
  task automatic load_case(string path);
    int handle;
    string text;
    string words [16];
    int values [8];
    int count;
    int line_number = 0;
    bit have_raster = 0;
    bit field_since_raster = 0;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    field_count = 0;
    command_count = 0;
    for (int j = 0; j <= MAX_FIELDS; j++) begin
      field_new_raster[j] = 0;
      input_field_start_edge[j] = -1;
      input_first_pixel_edge[j] = -1;
      input_field_end_edge[j] = -1;
    end
    while ($fgets(text, handle) != 0) begin
      line_number++;
      count = split_words(text, words);
      if (count == 0)
        continue;
      if (words[0] == "raster") begin
        if (count < 7 || !parse_numbers(words, 1, 6, values) || (have_raster && !field_since_raster)
            || (!have_raster && (field_count > 0 || command_count > 0))) begin
          fail($sformatf("%s:%0d: bad raster line", path, line_number));
          continue;
        end
        width = values[0];
        height = values[1];
        hblank = values[2];
        vblank = values[3];
        interlaced = values[4] != 0;
        gaps = values[5] != 0;
        de_in_blanking = 0;
        early_v = 0;
        for (int i = 7; i < count; i++) begin
          if (words[i] == "de_in_blanking")
            de_in_blanking = 1;
          else if (words[i] == "early_v")
            early_v = 1;
          else
            fail($sformatf("%s:%0d: unknown raster option %s", path, line_number, words[i]));
        end
        have_raster = 1;
        field_since_raster = 0;
        check_raster(path);
      end else if (words[0] == "field") begin
        if (count < 5 || !parse_numbers(words, 1, 4, values) || field_count >= MAX_FIELDS) begin
          fail($sformatf("%s:%0d: bad field line", path, line_number));
          continue;
        end
        keep_raster(field_count);
        field_new_raster[field_count] = have_raster && !field_since_raster && field_count > 0;
        field_since_raster = 1;
        field_seed[field_count] = values[0] & 'hFFFF;
        for (int i = 0; i < 3; i++)
          field_disparity[field_count][i] = values[1 + i];
        field_flat[field_count] = 0;
        field_mismatch[field_count] = 0;
        for (int i = 5; i < count; i++) begin
          if (words[i] == "flat")
            field_flat[field_count] = 1;
          else if (words[i] == "mismatch")
            field_mismatch[field_count] = 1;
          else
            fail($sformatf("%s:%0d: unknown field option %s", path, line_number, words[i]));
        end
        field_count++;
      end else begin
        int kind;
        int numbers;
        bit on_boundary = 0;
        int before_reset = -1;
        if (words[0] == "write") begin
          kind = COMMAND_WRITE;
          numbers = 4;
        end else if (words[0] == "write_boundary") begin
          kind = COMMAND_WRITE;
          numbers = 4;
          on_boundary = 1;
        end else if (words[0] == "read") begin
          kind = COMMAND_READ;
          numbers = 3;
        end else if (words[0] == "read_any") begin
          kind = COMMAND_READ_ANY;
          numbers = 3;
        end else if (words[0] == "reset_clk") begin
          kind = COMMAND_RESET_CLK;
          numbers = 3;
        end else if (words[0] == "reset_reg") begin
          kind = COMMAND_RESET_REG;
          numbers = 3;
        end else begin
          fail($sformatf("%s:%0d: unknown command %s", path, line_number, words[0]));
          continue;
        end
        if (count == numbers + 2 && kind <= COMMAND_READ_ANY && !on_boundary && words[count - 1].len() > 13
            && words[count - 1].substr(0, 12) == "before_reset=") begin
          if (!parse_number(words[count - 1].substr(13, words[count - 1].len() - 1), before_reset)
              || before_reset < 1) begin
            fail($sformatf("%s:%0d: bad %s line", path, line_number, words[0]));
            continue;
          end
          count--;
        end
        if (count != numbers + 1 || !parse_numbers(words, 1, numbers, values) || command_count >= MAX_COMMANDS) begin
          fail($sformatf("%s:%0d: bad %s line", path, line_number, words[0]));
          continue;
        end
        command_kind[command_count] = kind;
        command_on_boundary[command_count] = on_boundary;
        command_before_reset[command_count] = before_reset;
        command_reset_edge[command_count] = -1;
        command_field[command_count] = values[0];
        command_line[command_count] = values[1];
        command_address[command_count] = (kind == COMMAND_RESET_CLK || kind == COMMAND_RESET_REG) ? 0 : values[2] & 'hFF;
        command_value[command_count] = (kind == COMMAND_WRITE) ? values[3] & 'hFFFF :
                                       (kind == COMMAND_RESET_CLK || kind == COMMAND_RESET_REG) ? values[2] : 0;
        command_text[command_count] = $sformatf("%s %0d %0d 0x%02h", words[0], values[0], values[1], values[2] & 'hFF);
        if (kind == COMMAND_RESET_CLK || kind == COMMAND_RESET_REG)
          command_text[command_count] = $sformatf("%s %0d %0d %0d", words[0], values[0], values[1], values[2]);
        expect_count[command_count] = 0;
        command_count++;
      end
    end
    $fclose(handle);

    if (!have_raster)
      fail($sformatf("%s: no raster line", path));
    if (field_count == 0 || !field_since_raster)
      fail($sformatf("%s: no fields after the last raster line", path));
    keep_raster(field_count);
    for (int i = 0; i < command_count; i++) begin
      int limit;
      if (command_field[i] < 0 || command_field[i] > field_count) begin
        fail($sformatf("%s: '%s' lies outside the test", path, command_text[i]));
        continue;
      end
      select_raster(command_field[i]);
      limit = (command_field[i] == field_count) ? vblank : field_lines;
      if (command_line[i] < 0 || command_line[i] >= limit)
        fail($sformatf("%s: '%s' lies outside the test", path, command_text[i]));
    end
    for (int i = 0; i < command_count; i++)
      if (command_before_reset[i] >= 0) begin
        command_reset_edge[i] = next_reset_edge(i);
        if (command_reset_edge[i] < 0)
          fail($sformatf("%s: '%s' has no reset after it", path, command_text[i]));
      end
    select_raster(0);
  endtask

  // A line and the next blanking must last 182 clocks, or the line buffer write runs two lines ahead of the read.
  function automatic void check_raster(string path);
    active_clocks = width + gaps_due(width, gaps);
    line_clocks = active_clocks + hblank;
    field_lines = vblank + height;
    if (width < 32 || width > 1920 || width % 32 != 0 || height < 32 || height > 1080 || hblank < 64
        || active_clocks + 2 * hblank < 182)
      fail($sformatf("%s: raster %0dx%0d outside the supported range", path, width, height));
    if (vblank * line_clocks < 1024)
      fail($sformatf("%s: vertical blanking below 1024 clocks", path));
  endfunction

  function automatic void keep_raster(int field);
    field_width[field] = width;
    field_height[field] = height;
    field_hblank[field] = hblank;
    field_vblank[field] = vblank;
    field_interlaced[field] = interlaced;
    field_gaps[field] = gaps;
    field_de_in_blanking[field] = de_in_blanking;
    field_early_v[field] = early_v;
  endfunction

  function automatic void select_raster(int field);
    width = field_width[field];
    height = field_height[field];
    hblank = field_hblank[field];
    vblank = field_vblank[field];
    interlaced = field_interlaced[field];
    gaps = field_gaps[field];
    de_in_blanking = field_de_in_blanking[field];
    early_v = field_early_v[field];
    active_clocks = width + gaps_due(width, gaps);
    line_clocks = active_clocks + hblank;
    field_lines = vblank + height;
  endfunction

  // clocks from the start of field 0 to the end of the closing blanking
  function automatic int case_clocks();
    return clocks_before(field_count + 1, gap_cycle, gap_first);
  endfunction

  // clocks from the start of field 0 to the start of field last, at a given cadence
  function automatic int clocks_before(int last, int cycle, int first);
    int total = 0;
    for (int field = 0; field < last; field++) begin
      int lines = field_vblank[field] + (field < field_count ? field_height[field] : 0);
      int gaps = field_gaps[field] ? gaps_after(field_width[field], cycle, first) : 0;
      total += lines * (field_width[field] + gaps + field_hblank[field]);
    end
    return total;
  endfunction

  // clk edge on which the boundary of a field loads the active settings, at a given cadence
  function automatic int boundary_edge(int field, int cycle, int first, int stages);
    return FIRST_FIELD_EDGE + clocks_before(field + 1, cycle, first) + BOUNDARY_LOAD_EDGES + stages;
  endfunction

  // clk edge on which the source starts a line, at the run's cadence
  function automatic int line_start_edge(int field, int line);
    int clocks = field_width[field] + gaps_due(field_width[field], field_gaps[field]) + field_hblank[field];
    return FIRST_FIELD_EDGE + clocks_before(field, gap_cycle, gap_first) + line * clocks;
  endfunction

  // clk edge of the first reset, of either domain, that starts after the line of command index
  function automatic int next_reset_edge(int index);
    int start = line_start_edge(command_field[index], command_line[index]);
    int found = -1;
    for (int i = 0; i < command_count; i++)
      if (command_kind[i] == COMMAND_RESET_CLK || command_kind[i] == COMMAND_RESET_REG) begin
        int edge_number = line_start_edge(command_field[i], command_line[i]);
        if (edge_number > start && (found < 0 || edge_number < found))
          found = edge_number;
      end
    return found;
  endfunction

  // field whose boundary the first boundary write of the case waits for, else field 0
  function automatic int write_boundary_field();
    for (int i = 0; i < command_count; i++)
      if (command_on_boundary[i]) begin
        int field = command_field[i];
        int start = line_start_edge(field, command_line[i]);
        if (field > 0 && boundary_edge(field - 1, gap_cycle, gap_first, 0) > start)
          return field - 1;
        return field;
      end
    return 0;
  endfunction

  function automatic bit width_changed(int field);
    return field > 0 && field <= field_count && field_width[field] != field_width[field - 1];
  endfunction

  function automatic bit width_narrowed(int field);
    return field > 0 && field <= field_count && field_width[field] < field_width[field - 1];
  endfunction

  // expected results from the reference model
  task automatic load_expect(string path);
    int handle;
    string text;
    string words [16];
    int values [8];
    int count;
    int line_number = 0;

    for (int j = 0; j <= MAX_FIELDS; j++) begin
      field_listed[j] = 0;
      field_marked_jump[j] = 0;
      field_translation[j] = 0;
      field_step[j] = UNIT_STEP;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, handle) != 0) begin
      line_number++;
      count = split_words(text, words);
      if (count == 0)
        continue;
      if (words[0] == "field") begin
        if (count < 4 || !parse_numbers(words, 1, 3, values) || values[0] < 0 || values[0] > MAX_FIELDS) begin
          fail($sformatf("%s:%0d: bad field line", path, line_number));
          continue;
        end
        field_listed[values[0]] = 1;
        field_translation[values[0]] = values[1];
        field_step[values[0]] = values[2];
        for (int i = 4; i < count; i++)
          if (words[i] == "jump" || words[i] == "cut")
            field_marked_jump[values[0]] = 1;
      end else if (words[0] == "read" || words[0] == "read_any") begin
        int kind = (words[0] == "read") ? COMMAND_READ : COMMAND_READ_ANY;
        int found = -1;
        int choices = count - 4;
        if (count < 5 || choices > MAX_CHOICES || (kind == COMMAND_READ && choices != 1)) begin
          fail($sformatf("%s:%0d: bad %s line", path, line_number, words[0]));
          continue;
        end
        if (!parse_numbers(words, 1, 3, values)) begin
          fail($sformatf("%s:%0d: bad %s line", path, line_number, words[0]));
          continue;
        end
        for (int i = 0; i < command_count && found < 0; i++)
          if (command_kind[i] == kind && expect_count[i] == 0 && command_field[i] == values[0]
              && command_line[i] == values[1] && command_address[i] == (values[2] & 'hFF))
            found = i;
        if (found < 0) begin
          fail($sformatf("%s:%0d: no such command in the case", path, line_number));
          continue;
        end
        for (int i = 0; i < choices; i++) begin
          int choice;
          if (!parse_number(words[4 + i], choice))
            fail($sformatf("%s:%0d: bad value %s", path, line_number, words[4 + i]));
          expect_value[found][i] = choice & 'hFFFF;
        end
        expect_count[found] = choices;
      end else begin
        fail($sformatf("%s:%0d: unknown line %s", path, line_number, words[0]));
      end
    end
    $fclose(handle);

    for (int j = 0; j < field_count; j++)
      if (!field_listed[j])
        fail($sformatf("%s: output field %0d is not listed", path, j));
    for (int i = 0; i < command_count; i++)
      if ((command_kind[i] == COMMAND_READ || command_kind[i] == COMMAND_READ_ANY) && expect_count[i] == 0)
        fail($sformatf("%s: no expected value for '%s'", path, command_text[i]));
  endtask

  task automatic load_coefficients(string luma_path, string chroma_path);
    logic [9:0] luma_words [0:512];
    logic [9:0] chroma_words [0:256];
    for (int i = 0; i <= 512; i++)
      luma_words[i] = 'x;
    for (int i = 0; i <= 256; i++)
      chroma_words[i] = 'x;
    $readmemh(luma_path, luma_words);
    $readmemh(chroma_path, chroma_words);
    luma_taps = int'(luma_words[0]);
    if ($isunknown(luma_words[0]) || luma_taps < 6 || luma_taps > 10 || luma_taps % 2 != 0) begin
      fail($sformatf("%s: bad tap count", luma_path));
      luma_taps = 8;
      return;
    end
    if ($isunknown(chroma_words[0]) || chroma_words[0] != 4) begin
      fail($sformatf("%s: bad tap count", chroma_path));
      return;
    end
    for (int phase = 0; phase < 32; phase++) begin
      int sum = 0;
      for (int tap = 0; tap < luma_taps; tap++) begin
        logic [9:0] word = luma_words[1 + phase * luma_taps + tap];
        if ($isunknown(word))
          fail($sformatf("%s: table too short", luma_path));
        luma_coefficient[phase][tap] = int'($signed(word));
        sum += luma_coefficient[phase][tap];
      end
      if (sum != 256)
        fail($sformatf("%s: phase %0d sums to %0d", luma_path, phase, sum));
      sum = 0;
      for (int tap = 0; tap < 4; tap++) begin
        logic [9:0] word = chroma_words[1 + phase * 4 + tap];
        if ($isunknown(word))
          fail($sformatf("%s: table too short", chroma_path));
        chroma_coefficient[phase][tap] = int'($signed(word));
        sum += chroma_coefficient[phase][tap];
      end
      if (sum != 256)
        fail($sformatf("%s: phase %0d sums to %0d", chroma_path, phase, sum));
    end
  endtask

  // test pictures
  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7FEB352D;
    value ^= value >> 15;
    value *= 32'h846CA68B;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic int unsigned texture(int seed, int line, int position);
    int unsigned key;
    key = (seed << 20) ^ (line << 11) ^ (position & 'h7FF);
    return mix(key);
  endfunction

  function automatic int disparity_at(int field, int position);
    if (3 * position < field_width[field])
      return field_disparity[field][0];
    if (3 * position < 2 * field_width[field])
      return field_disparity[field][1];
    return field_disparity[field][2];
  endfunction

  // luma in bits 9:0 and chroma in bits 25:16 of pixel x of an active line
  function automatic int picture(int eye, int field, int line, int position);
    int unsigned code;
    int luma;
    int chroma;
    if (field_flat[field])
      return (512 << 16) | 512;
    if (eye == 0)
      code = texture(field_seed[field], line, position);
    else
      code = texture(field_seed[field], line, position - disparity_at(field, position));
    luma = 64 + int'(code & 'h3FF) * 7 / 8;
    chroma = 448 + int'((code >> 16) & 'h7F);
    return (chroma << 16) | luma;
  endfunction

  // reference resampling
  function automatic int clip_sample(int value);
    if (value < 4)
      return 4;
    if (value > 1019)
      return 1019;
    return value;
  endfunction

  function automatic longint start_position(int eye, int translation);
    int own = (eye == 0) ? translation : -translation;
    int magnitude = (own < 0) ? -own : own;
    return longint'(2048) * longint'(own + magnitude);
  endfunction

  function automatic longint source_position(int eye, int translation, int step, int x);
    return start_position(eye, translation) + longint'(x) * longint'(step);
  endfunction

  // luma in bits 9:0 and chroma in bits 25:16 of output pixel x
  function automatic int resample(int eye, int field, int line, int x, int translation, int step);
    int width = field_width[field];
    longint position = source_position(eye, translation, step, x);
    int whole = int'(position >>> 16);
    int luma_phase = int'((position >>> 11) & 31);
    int odd = (whole ^ x) & 1;
    int base = whole - odd;
    int chroma_phase = (odd << 4) | int'((position >>> 12) & 15);
    int luma_sum = 0;
    int chroma_sum = 0;
    for (int tap = 0; tap < luma_taps; tap++) begin
      int where = whole - luma_taps / 2 + 1 + tap;
      if (where < 0)
        where = 0;
      if (where > width - 1)
        where = width - 1;
      luma_sum += luma_coefficient[luma_phase][tap] * (picture(eye, field, line, where) & 'h3FF);
    end
    for (int tap = 0; tap < 4; tap++) begin
      int where = base - 2 + 2 * tap;
      if (where < 0)
        where = where & 1;
      if (where > width - 1)
        where = width - 2 + (where & 1);
      chroma_sum += chroma_coefficient[chroma_phase][tap] * ((picture(eye, field, line, where) >> 16) & 'h3FF);
    end
    return (clip_sample((chroma_sum + 128) >>> 8) << 16) | clip_sample((luma_sum + 128) >>> 8);
  endfunction

  // jump rules
  function automatic bit clock_reset_near(int first, int last);
    for (int i = 0; i < command_count; i++)
      if (command_kind[i] == COMMAND_RESET_CLK && command_field[i] >= first && command_field[i] <= last)
        return 1;
    return 0;
  endfunction

  // auto bit of CONTROL after every command of fields up to and including field, in the order of their lines
  function automatic bit auto_after(int field);
    bit auto_mode = 1;
    int latest = -1;
    for (int i = 0; i < command_count; i++) begin
      int place = command_field[i] * 65536 + command_line[i];
      if (command_field[i] > field || place < latest)
        continue;
      if (command_kind[i] == COMMAND_WRITE && command_address[i] == 'h01) begin
        auto_mode = command_value[i][0];
        latest = place;
      end
      if (command_kind[i] == COMMAND_RESET_CLK) begin
        auto_mode = 1;
        latest = place;
      end
    end
    return auto_mode;
  endfunction

  // manual mode may have decided the boundary of this field (writes on line 0 can race it)
  function automatic bit manual_possible(int field);
    if (field < 0)
      return 0;
    return !auto_after(field - 1) || !auto_after(field) || !auto_after(field + 1);
  endfunction

  // May output field j differ from field j - 1 by more than the slew allows? Only a jump that the .expect marks,
  // a manual translation, the return to zero after an rst_n reset, or the clamp and step for a new width, which
  // the loop unit computes at the boundary of the first field of that width.
  function automatic bit jump_allowed(int j);
    return field_marked_jump[j] || manual_possible(j - 1) || manual_possible(j - 2) || clock_reset_near(j - 3, j)
           || width_changed(j - 1);
  endfunction

  // The clamp that a zoom of 1.04 hides, and the step that goes with the translation. Both belong to the
  // width that the loop unit measured, which is that of the input field before the output field.
  function automatic void check_field_values(int j);
    int width = field_width[j > 0 ? j - 1 : 0];
    int limit = 8 * width / 13;
    int magnitude = (field_translation[j] < 0) ? -field_translation[j] : field_translation[j];
    assert (magnitude <= limit)
    else fail($sformatf("output field %0d: translation %0d beyond the clamp of %0d at width %0d", j,
                        field_translation[j], limit, width), MESSAGE_RULE);
    assert (field_step[j] == UNIT_STEP - 4096 * magnitude / width)
    else fail($sformatf("output field %0d: step %0d does not belong to translation %0d at width %0d", j,
                        field_step[j], field_translation[j], width), MESSAGE_RULE);
  endfunction

  // The slew rule: within a shot p(0) and p(W-1) move at most a quarter pixel a field. Across a width change
  // W is the narrower width, the last pixel that both fields have.
  function automatic void check_field_change(int j);
    int width = field_width[j] < field_width[j - 1] ? field_width[j] : field_width[j - 1];
    longint limit = UNIT_STEP / 4;
    bit jumped = 0;
    for (int eye = 0; eye < 2; eye++) begin
      longint first_before = source_position(eye, field_translation[j - 1], field_step[j - 1], 0);
      longint first_after = source_position(eye, field_translation[j], field_step[j], 0);
      longint last_before = source_position(eye, field_translation[j - 1], field_step[j - 1], width - 1);
      longint last_after = source_position(eye, field_translation[j], field_step[j], width - 1);
      longint first_move = first_after - first_before;
      longint last_move = last_after - last_before;
      if (first_move < 0)
        first_move = -first_move;
      if (last_move < 0)
        last_move = -last_move;
      if (first_move > limit || last_move > limit)
        jumped = 1;
    end
    if (!jumped)
      return;
    assert (jump_allowed(j))
    else fail($sformatf("output field %0d: translation %0d -> %0d moves a source position by more than a quarter pixel within a shot",
                        j, field_translation[j - 1], field_translation[j]), MESSAGE_RULE);
    if (field_interlaced[j] && (j & 1) && !clock_reset_near(j - 3, j) && !manual_possible(j - 1) && j > 1)
      assert (0)
      else fail($sformatf("output field %0d: translation jumps between the two fields of a frame", j), MESSAGE_RULE);
  endfunction

endpackage

`endif
