// Four-phase register host on reg_clk, with the handshake rules checked on every edge
`ifndef REGISTER_HOST_SV
`define REGISTER_HOST_SV
module register_host
  import sinopia_dbc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  output logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [15:0] reg_rdata,
  output logic        idle
);

  // Each host stage delays reg_req toward the block and reg_ack back by one reg_clk edge, so the
  // limits and exact edges below move by one or two edges a stage.
  localparam int POWER_UP_CYCLES = 4;
  localparam int ACK_LIMIT = 13 + 2 * REGISTER_STAGES;
  localparam int ACK_LIMIT_AFTER_RESET = 20 + 2 * REGISTER_STAGES;
  localparam int SETTLE_CYCLES = 4 + REGISTER_STAGES;
  localparam int RELEASE_LIMIT = 16 + 2 * REGISTER_STAGES;
  localparam int CLK_RESET_ACK_CYCLES = 4 + REGISTER_STAGES;
  localparam int CLK_RESET_RISE_EDGES = 3 + REGISTER_STAGES;
  localparam int HELD_DONE_CLOCKS = 6;
  localparam int HELD_ACK_EDGES = 3 + REGISTER_STAGES;
  localparam int HELD_REQUEST_CYCLES = 3 + REGISTER_STAGES;

  localparam int HOST_IDLE = 0;
  localparam int HOST_WAIT_ACK = 1;
  localparam int HOST_WAIT_RELEASE = 2;
  localparam int HOST_WAIT_BOUNDARY = 3;
  localparam int HOST_WAIT_RESET = 4;

  // A request raised on a reg_clk edge is registered twice on reg_clk, then passes two clk flops, and
  // the access is made one clock later, so the write is taken on the fourth clk edge after the second
  // reg_clk edge. A host stage adds one reg_clk edge.
  localparam int REQUEST_REG_EDGES = 2 + REGISTER_STAGES;
  localparam int WRITE_CLK_EDGES = 4;

  int state;
  int current;
  int wait_cycles;
  int reset_cycles_left;
  int clk_reset_cycles;
  int reg_reset_cycles;
  int quiet_cycles;
  bit disturbed;
  bit ack_seen;
  bit previous_ack;
  bit previous_req;
  logic [15:0] first_rdata;
  int transfers;
  int longest_ack;
  int edges;
  int request_cycles;
  int release_clocks;
  bit held_request;
  realtime held_done_time;
  int held_edges;
  int clk_edges;
  longint clk_time_ps;
  longint clk_period_ps;
  longint reg_clk_time_ps;
  longint reg_clk_period_ps;
  int boundary_wait_from;
  int reset_wait_edges;

  initial begin
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    state = HOST_IDLE;
    current = -1;
    wait_cycles = 0;
    reset_cycles_left = 0;
    edges = 0;
    clk_reset_cycles = 0;
    reg_reset_cycles = 0;
    quiet_cycles = 0;
    idle = 1'b0;
    disturbed = 1'b0;
    ack_seen = 1'b0;
    previous_ack = 1'b0;
    previous_req = 1'b0;
    transfers = 0;
    longest_ack = 0;
    release_clocks = 0;
    held_request = 1'b0;
    held_done_time = 0;
    held_edges = -1;
    clk_edges = 0;
    clk_time_ps = -1;
    clk_period_ps = 0;
    reg_clk_time_ps = -1;
    reg_clk_period_ps = 0;
    boundary_wait_from = 0;
    reset_wait_edges = 0;
  end

  // clk edges, numbered as the bench's cycle count
  // Both clocks' times are taken through a realtime variable, because Verilator multiplies $realtime
  // itself in whole nanoseconds, which put a boundary write one clk edge off at the trial top.
  always @(posedge clk) begin
    realtime now_ns;
    longint now;
    now_ns = $realtime;
    now = longint'(now_ns * 1000.0);
    if (clk_time_ps >= 0)
      clk_period_ps = now - clk_time_ps;
    clk_time_ps = now;
    clk_edges++;
  end

  // clk edge on which a write requested on this reg_clk edge is taken
  function automatic int write_edge();
    longint request_time = reg_clk_time_ps + REQUEST_REG_EDGES * reg_clk_period_ps;
    int first = clk_edges - 1 + int'((request_time - clk_time_ps) / clk_period_ps) + 1;
    return first + WRITE_CLK_EDGES - 1;
  endfunction

  // reg_clk edges from this one to the first that sees a reset asserted on a given clk edge
  function automatic int edges_to_reset(int reset_edge);
    longint reset_time = clk_time_ps + longint'(reset_edge - (clk_edges - 1)) * clk_period_ps;
    if (reset_time < reg_clk_time_ps)
      return 0;
    return int'((reset_time - reg_clk_time_ps) / reg_clk_period_ps) + 1;
  endfunction

  task automatic raise_request();
    reg_addr <= command_address[current][7:0];
    reg_we <= command_kind[current] == COMMAND_WRITE;
    reg_wdata <= (command_kind[current] == COMMAND_WRITE) ? command_value[current][15:0] : 16'h0000;
    reg_req <= 1'b1;
    request_cycles = 0;
    state = HOST_WAIT_ACK;
    wait_cycles = 0;
    disturbed = quiet_cycles < SETTLE_CYCLES || reset_cycles_left == 0 && reg_rst_n === 1'b0;
    ack_seen = 1'b0;
  endtask

  function automatic string transfer_text(int index);
    if (index < 0)
      return "no transfer";
    if (command_kind[index] == COMMAND_WRITE)
      return $sformatf("'%s 0x%04h'", command_text[index], command_value[index]);
    return $sformatf("'%s'", command_text[index]);
  endfunction

  // place of an access in the train of its line, from 0
  function automatic int train_position(int index);
    int position = 0;
    for (int i = 0; i < index; i++)
      if (command_field[i] == command_field[index] && command_line[i] == command_line[index]
          && command_kind[i] != COMMAND_RESET_CLK && command_kind[i] != COMMAND_RESET_REG)
        position++;
    return position;
  endfunction

  function automatic string state_text();
    case (state)
      HOST_WAIT_ACK: return $sformatf("%s (access %0d of its line) %0d cycles after its request, waiting for reg_ack",
                                      transfer_text(current), train_position(current), request_cycles);
      HOST_WAIT_RELEASE: return $sformatf("%s (access %0d of its line) %0d cycles after its request, with reg_ack high",
                                          transfer_text(current), train_position(current), request_cycles);
      default: return "an idle port";
    endcase
  endfunction

  // read data of the current transfer
  function automatic void check_read_data(logic [15:0] data);
    bit matched = 0;
    string choices = "";
    if (command_kind[current] == COMMAND_WRITE) begin
      if (data !== 16'h0000)
        fail($sformatf("%s: reg_rdata %h during the acknowledge of a write, expected 0", transfer_text(current), data),
             MESSAGE_REGISTER);
      return;
    end
    for (int i = 0; i < expect_count[current]; i++) begin
      if (data === expect_value[current][i][15:0])
        matched = 1;
      choices = {choices, $sformatf(" %04h", expect_value[current][i][15:0])};
    end
    if (!matched)
      fail($sformatf("%s read %h, expected%s", transfer_text(current), data, choices), MESSAGE_REGISTER);
    else if (expect_count[current] > 1)
      $display("NOTE: %s read %h, one of%s", transfer_text(current), data, choices);
  endfunction

  // Request held through rst_n
  // Its access is made again after the release, and the done flag rises on the sixth clk edge that
  // samples rst_n high. reg_ack must then rise on exactly the third reg_clk edge after that flag, and
  // one edge later for each host stage.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      release_clocks = 0;
      held_request = 1'b0;
      held_edges = -1;
    end else if (release_clocks < HELD_DONE_CLOCKS) begin
      release_clocks++;
      if (release_clocks == 1)
        held_request = state == HOST_WAIT_ACK && request_cycles >= HELD_REQUEST_CYCLES && reg_req === 1'b1
                       && reg_rst_n === 1'b1 && reg_reset_cycles == 0 && !ack_seen;
      if (release_clocks == HELD_DONE_CLOCKS && held_request) begin
        held_done_time = $realtime;
        held_edges = 0;
      end
    end
  end

  task automatic check_held_request(bit ack);
    if (held_edges < 0)
      return;
    if (!held_request || state != HOST_WAIT_ACK || reg_rst_n !== 1'b1) begin
      held_edges = -1;
      return;
    end
    held_edges++;
    if (ack && held_edges <= HELD_ACK_EDGES)
      fail($sformatf("%s: reg_ack rose %0d reg_clk edges after the done flag of a request held through rst_n (%0.3f ns), expected %0d",
                     transfer_text(current), held_edges - 1, held_done_time, HELD_ACK_EDGES), MESSAGE_REGISTER);
    else if (!ack && held_edges == HELD_ACK_EDGES + 1)
      fail($sformatf("%s: reg_ack still low %0d reg_clk edges after the done flag of a request held through rst_n (%0.3f ns)",
                     transfer_text(current), HELD_ACK_EDGES, held_done_time), MESSAGE_REGISTER);
    else if (ack)
      $display("NOTE: %s held through rst_n, reg_ack on reg_clk edge %0d after the done flag at %0.3f ns",
               transfer_text(current), HELD_ACK_EDGES, held_done_time);
    if (ack || held_edges > HELD_ACK_EDGES)
      held_edges = -1;
  endtask

  // reg_rst_n falls just after time 0, as rst_n does
  initial #1 reg_rst_n = 1'b0;

  // the first edge applies the reset to flip-flops that saw no edge on it
  always @(posedge reg_clk) begin
    realtime now_ns;
    longint now;
    now_ns = $realtime;
    now = longint'(now_ns * 1000.0);
    if (reg_clk_time_ps >= 0)
      reg_clk_period_ps = now - reg_clk_time_ps;
    reg_clk_time_ps = now;
    edges++;
    if (edges == 1)
      reset_cycles_left = POWER_UP_CYCLES;
    else
      serve_edge();
  end

  // One reg_clk edge: rules, resets and the transfer in progress
  task automatic serve_edge();
    bit ack;
    bit rise;
    bit fall;
    bit start_next;

    request_cycles++;
    ack = reg_ack === 1'b1;
    rise = ack && !previous_ack;
    fall = !ack && previous_ack;
    check_held_request(ack);

    // how long each reset has been seen
    clk_reset_cycles = (rst_n === 1'b0) ? clk_reset_cycles + 1 : 0;
    reg_reset_cycles = (reg_rst_n === 1'b0) ? reg_reset_cycles + 1 : 0;
    if (rst_n === 1'b0 && clk_reset_cycles == 1 && reset_count > 1)
      $display("NOTE: rst_n asserted at %0.1f ns, meeting %s", $realtime, state_text());
    quiet_cycles = (clk_reset_cycles > 0 || reg_reset_cycles > 0) ? 0 : quiet_cycles + 1;
    if (quiet_cycles < SETTLE_CYCLES)
      disturbed = 1'b1;

    // handshake rules, once the first reset has reached reg_ack. Behind the
    // register stages the pre-reset value still shows for REGISTER_STAGES edges.
    if (edges > 1 + REGISTER_STAGES) begin
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack unknown at %0.1f ns", $realtime), MESSAGE_REGISTER);
      if (rise && !previous_req)
        fail($sformatf("reg_ack rose at %0.1f ns without a request", $realtime), MESSAGE_REGISTER);
      // An access made before rst_n asserted may still raise reg_ack on the first three edges after it,
      // while its done flag leaves the synchronizer.
      if (rise && (clk_reset_cycles > CLK_RESET_RISE_EDGES || reg_reset_cycles > REGISTER_STAGES))
        fail($sformatf("reg_ack rose at %0.1f ns while a domain is in reset", $realtime), MESSAGE_REGISTER);
      if (ack && reg_reset_cycles > 1 + REGISTER_STAGES)
        fail($sformatf("reg_ack high at %0.1f ns while reg_rst_n is low", $realtime), MESSAGE_REGISTER);
      if (ack && clk_reset_cycles > CLK_RESET_ACK_CYCLES)
        fail($sformatf("reg_ack still high at %0.1f ns, %0d cycles into rst_n", $realtime, clk_reset_cycles),
             MESSAGE_REGISTER);
      if (fall && previous_req && clk_reset_cycles == 0 && reg_reset_cycles == 0 && !disturbed)
        fail($sformatf("reg_ack fell at %0.1f ns while reg_req was still high", $realtime), MESSAGE_REGISTER);
      if (ack && (state == HOST_IDLE || state == HOST_WAIT_RESET) && reg_reset_cycles == 0 && clk_reset_cycles == 0
          && quiet_cycles > REGISTER_STAGES)
        fail($sformatf("reg_ack high at %0.1f ns with no transfer", $realtime), MESSAGE_REGISTER);
      if (ack && current >= 0 && ack_seen && reg_rdata !== first_rdata)
        fail($sformatf("%s: reg_rdata changed from %h to %h while reg_ack was high", transfer_text(current),
                       first_rdata, reg_rdata), MESSAGE_REGISTER);
    end
    previous_ack = ack;
    previous_req = reg_req;

    // reg_rst_n, from the case
    start_next = 1'b0;
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      if (reset_cycles_left == 0) begin
        reg_rst_n <= 1'b1;
        start_next = 1'b1;
      end
    end else if (register_reset_request > 0) begin
      $display("NOTE: %s asserts reg_rst_n at %0.1f ns, meeting %s", register_reset_place, $realtime, state_text());
      reg_rst_n <= 1'b0;
      reset_cycles_left = register_reset_request;
      register_reset_request = 0;
      if (state != HOST_IDLE && current >= 0)
        $display("NOTE: %s dropped by reg_rst_n", transfer_text(current));
      reg_req <= 1'b0;
      state = HOST_IDLE;
      current = -1;
      ack_seen = 1'b0;
    end else begin
      start_next = 1'b1;
    end

    // transfer in progress
    if (reset_cycles_left == 0 || start_next) begin
      case (state)
        HOST_WAIT_ACK: begin
          wait_cycles++;
          if (disturbed && (clk_reset_cycles > 0 || reg_reset_cycles > 0))
            wait_cycles = 0;
          if (ack) begin
            check_read_data(reg_rdata);
            first_rdata = reg_rdata;
            ack_seen = 1'b1;
            if (wait_cycles > longest_ack && !disturbed)
              longest_ack = wait_cycles;
            reg_req <= 1'b0;
            state = HOST_WAIT_RELEASE;
            wait_cycles = 0;
          end else if (wait_cycles > (disturbed ? ACK_LIMIT_AFTER_RESET : ACK_LIMIT)) begin
            fail($sformatf("%s: no reg_ack within %0d reg_clk cycles", transfer_text(current), wait_cycles - 1),
                 MESSAGE_REGISTER);
            reg_req <= 1'b0;
            state = HOST_WAIT_RELEASE;
            wait_cycles = 0;
          end
        end
        HOST_WAIT_RELEASE: begin
          wait_cycles++;
          if (!ack) begin
            state = HOST_IDLE;
            current = -1;
            ack_seen = 1'b0;
            transfers++;
          end else if (wait_cycles > RELEASE_LIMIT) begin
            fail($sformatf("%s: reg_ack still high %0d reg_clk cycles after reg_req fell", transfer_text(current),
                           wait_cycles), MESSAGE_REGISTER);
            state = HOST_IDLE;
            current = -1;
            ack_seen = 1'b0;
          end
        end
        default: ;
      endcase

      // next transfer, on the same edge that saw reg_ack low
      if (state == HOST_IDLE && register_queue.size() > 0 && start_next) begin
        current = register_queue.pop_front();
        if (command_on_boundary[current]) begin
          state = HOST_WAIT_BOUNDARY;
          boundary_wait_from = clk_edges;
        end else if (command_before_reset[current] >= 0) begin
          state = HOST_WAIT_RESET;
          reset_wait_edges = 0;
        end else begin
          raise_request();
        end
      end

      // An access timed against its train's reset is held back until that reset is at most its given
      // number of reg_clk edges away, so that the reset meets the same cycle of the handshake whatever
      // the clock ratio. It is requested at once when its train already runs that late.
      if (state == HOST_WAIT_RESET && start_next) begin
        int edges_left = edges_to_reset(command_reset_edge[current]);
        if (edges_left <= command_before_reset[current]) begin
          if (reset_wait_edges > 0)
            $display("NOTE: %s held back %0d reg_clk edges, requested %0d edges before its reset",
                     transfer_text(current), reset_wait_edges, edges_left);
          raise_request();
        end else begin
          reset_wait_edges++;
        end
      end

      // A boundary write waits for the one reg_clk edge from which it is taken on the boundary clock.
      if (state == HOST_WAIT_BOUNDARY && start_next && boundary_load_edge > boundary_wait_from) begin
        if (write_edge() == boundary_load_edge) begin
          $display("NOTE: %s requested at %0.1f ns for the boundary on clk edge %0d", transfer_text(current),
                   $realtime, boundary_load_edge);
          raise_request();
        end else if (write_edge() > boundary_load_edge) begin
          fail($sformatf("%s: no reg_clk edge places it on the boundary clock (clk edge %0d)",
                         transfer_text(current), boundary_load_edge), MESSAGE_REGISTER);
          raise_request();
        end
      end
    end
    idle = state == HOST_IDLE && register_queue.size() == 0 && reset_cycles_left == 0 && register_reset_request == 0;
  endtask

endmodule

`endif
