// Unit bench of the register port: every request acknowledged exactly once across resets of either domain.
`timescale 1ns/100fs
module register_port_reset_tb;

    // +reg_period=NS and +clk_period=NS set the clocks, +seed=N the draw (and the
    // phase of reg_clk), and +trials=N the number of random resets.
    realtime clk_period = 12.2436;
    realtime reg_period = 40.0;
    realtime reg_phase;
    int      seed = 1;
    int      trials = 1500;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    function automatic real fraction();
        return real'($urandom) / 4294967296.0;
    endfunction

    initial begin
        void'($value$plusargs("clk_period=%f", clk_period));
        void'($value$plusargs("reg_period=%f", reg_period));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trials=%d", trials));
        void'($urandom(seed));
        reg_phase = fraction() * reg_period;

        // clocks
        fork
            forever #(clk_period / 2) clk = ~clk;
            begin
                #(reg_phase);
                forever #(reg_period / 2) reg_clk = ~reg_clk;
            end
        join_none
    end

    logic        rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        rst_clk_n;
    logic        rst_reg_n;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic        acc_valid;
    logic        acc_we;
    logic [7:0]  acc_addr;
    logic [15:0] acc_wdata;
    logic [15:0] acc_rdata;

    reset_sync u_reset_clk (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_clk_n)
    );

    reset_sync u_reset_reg (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .scan_mode (1'b0),
        .rst_out_n (rst_reg_n)
    );

    register_port dut (.*);

    int errors = 0;
    int checks = 0;

    // Only the first 200 errors are printed, to keep a log of a broken port short.
    function automatic void report(input string message);
        errors++;
        if (errors <= 200) begin
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
    endfunction

    // requests, in the order the host raised them
    logic        request_we [$];
    logic [7:0]  request_address [$];
    logic [15:0] request_data [$];
    int          request_hold [$];
    realtime     request_raised [$];
    realtime     request_acked [$];
    int          request_made [$];
    realtime     request_first_made [$];
    logic [15:0] request_result [$];

    function automatic string request_text(input int index);
        if (request_we[index]) begin
            return $sformatf("request %0d (write 0x%04h to 0x%02h)", index, request_data[index], request_address[index]);
        end
        return $sformatf("request %0d (read of 0x%02h)", index, request_address[index]);
    endfunction

    // clk side: register file with distinct read values
    // ID and CONTROL read as the settings do. Every other address reads its
    // own address in the high byte, and so does every value written, so a
    // read answered with another request's data is seen.
    localparam logic [15:0] ID_VALUE = 16'h5DBC;
    localparam logic [15:0] CONTROL_RESET = 16'h0001;

    function automatic logic [15:0] reset_value(input int address);
        if (address == 0) begin
            return ID_VALUE;
        end
        if (address == 1) begin
            return CONTROL_RESET;
        end
        return {8'(address) ^ 8'h5A, 8'(address) ^ 8'h3C};
    endfunction

    logic [15:0] memory [256];
    logic [15:0] read_data = '0;
    int          accesses = 0;
    int          repeated = 0;
    int          last_access_request = -1;
    event        access_event;

    assign acc_rdata = read_data;

    // Each access belongs to the request raised last, and only while the host
    // has not yet sampled its reg_ack high.
    task automatic take_access();
        int          index;
        realtime     now;
        logic [15:0] result;
        now = $realtime;
        accesses++;
        checks++;
        result = acc_we ? 16'd0 : memory[acc_addr];
        index = request_we.size() - 1;
        while (index >= 0 && request_raised[index] >= now) begin
            index--;
        end
        if (index < 0) begin
            report($sformatf("access we %b 0x%02h 0x%04h with no request raised", acc_we, acc_addr, acc_wdata));
            return;
        end
        if (acc_we !== request_we[index] || acc_addr !== request_address[index]
            || (acc_we && acc_wdata !== request_data[index])) begin
            if (index > 0 && acc_we === request_we[index - 1] && acc_addr === request_address[index - 1]
                && (!acc_we || acc_wdata === request_data[index - 1])) begin
                report($sformatf("%s made again while the host holds %s", request_text(index - 1),
                                 request_text(index)));
            end else begin
                report($sformatf("access we %b 0x%02h 0x%04h made while the host holds %s", acc_we, acc_addr,
                                 acc_wdata, request_text(index)));
            end
        end else if (request_acked[index] >= 0.0 && request_acked[index] < now) begin
            report($sformatf("%s made again after the host sampled its reg_ack high at %0.3f ns",
                             request_text(index), request_acked[index]));
        end
        if (request_made[index] == 0) begin
            request_first_made[index] = now;
        end else begin
            repeated++;
        end
        request_made[index]++;
        request_result[index] = result;
        last_access_request = index;
        -> access_event;
    endtask

    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            for (int i = 0; i < 256; i++) memory[i] <= reset_value(i);
        end else if (acc_valid) begin
            take_access();
            if (acc_we) begin
                memory[acc_addr] <= acc_wdata;
                read_data <= 16'd0;
            end else begin
                read_data <= memory[acc_addr];
            end
        end
    end

    // reset rules kept from the port's handshake
    realtime clk_reset_fall = -1.0e9;
    realtime last_reset_fall = -1.0e9;
    bit      ack_at_clk_reset = 1'b0;
    int      clk_resets = 0;
    int      reg_resets = 0;

    always @(negedge rst_n) begin
        clk_reset_fall = $realtime;
        last_reset_fall = $realtime;
    end

    always @(negedge reg_rst_n) last_reset_fall = $realtime;

    always @(posedge reg_ack) begin
        checks++;
        if (!rst_clk_n && $realtime - clk_reset_fall > 3 * reg_period + 0.1) begin
            report("reg_ack rose on the fourth reg_clk edge after rst_n or later, with the clk side in reset");
        end
    end

    always @(negedge reg_clk) begin
        if (!rst_reg_n && reg_ack) begin
            report("reg_ack high in reg_rst_n");
        end
    end

    always @(negedge reg_ack) ack_at_clk_reset = 1'b0;

    always @(negedge rst_n) begin
        if (reg_ack) begin
            checks++;
            ack_at_clk_reset = 1'b1;
            #(4 * reg_period);
            if (ack_at_clk_reset) begin
                report("reg_ack still high four reg_clk cycles after rst_n");
            end
        end
    end

    // host
    // The host samples reg_ack on each reg_clk edge and drives the port on the
    // same edge. After an acknowledge it holds reg_req for a number of cycles
    // drawn per request, or until hold_release is set, and drives random
    // address and data once reg_req is low. It keeps its request through
    // either reset and never withdraws one that has not been acknowledged.
    localparam int HOST_IDLE = 0;
    localparam int HOST_WAIT_ACK = 1;
    localparam int HOST_HOLD = 2;
    localparam int HOST_RELEASE = 3;
    localparam int HOST_GAP = 4;
    localparam int HOLD_UNTIL_RELEASED = -1;
    localparam int WAIT_LIMIT = 24;

    int   host_state = HOST_IDLE;
    int   current = -1;
    int   host_cycles = 0;
    int   hold_left = 0;
    int   gap_left = 0;
    bit   ack_fell = 1'b0;
    bit   random_traffic = 1'b0;
    bit   hold_release = 1'b0;
    int   transfers = 0;
    int   acks = 0;
    event raise_event;
    event ack_seen_event;
    event request_fall_event;

    logic        plan_we [$];
    logic [7:0]  plan_address [$];
    logic [15:0] plan_data [$];
    int          plan_hold [$];

    wire quiet = rst_n && reg_rst_n && rst_clk_n && rst_reg_n;

    task automatic plan(input logic we, input logic [7:0] address, input logic [15:0] data, input int hold);
        plan_we.push_back(we);
        plan_address.push_back(address);
        plan_data.push_back(data);
        plan_hold.push_back(hold);
    endtask

    task automatic raise(input logic we, input logic [7:0] address, input logic [15:0] data, input int hold);
        reg_we <= we;
        reg_addr <= address;
        reg_wdata <= data;
        reg_req <= 1'b1;
        request_we.push_back(we);
        request_address.push_back(address);
        request_data.push_back(data);
        request_hold.push_back(hold);
        request_raised.push_back($realtime);
        request_acked.push_back(-1.0);
        request_made.push_back(0);
        request_first_made.push_back(-1.0);
        request_result.push_back(16'd0);
        current = request_we.size() - 1;
        host_state = HOST_WAIT_ACK;
        host_cycles = 0;
        -> raise_event;
    endtask

    // Writes go to 0x02 to 0x7F with the address in the high byte, and no
    // request repeats the address of the one before.
    task automatic random_request();
        logic        we;
        logic [7:0]  address;
        logic [15:0] data;
        int          hold;
        we = 1'($urandom);
        do begin
            address = we ? 8'($urandom_range(2, 127)) : 8'($urandom);
        end while (current >= 0 && address == request_address[current]);
        do begin
            data = {address ^ 8'h5A, 8'($urandom)};
        end while (data == 16'd0 || data == ID_VALUE || data == CONTROL_RESET);
        hold = $urandom_range(0, 1) == 1 ? $urandom_range(0, 3) : $urandom_range(0, 60);
        raise(we, address, we ? data : 16'($urandom), hold);
    endtask

    task automatic next_request();
        if (plan_we.size() > 0) begin
            raise(plan_we.pop_front(), plan_address.pop_front(), plan_data.pop_front(), plan_hold.pop_front());
        end else if (random_traffic) begin
            random_request();
        end else begin
            host_state = HOST_IDLE;
        end
    endtask

    task automatic lower();
        reg_req <= 1'b0;
        reg_we <= 1'($urandom);
        reg_addr <= 8'($urandom);
        reg_wdata <= 16'($urandom);
        host_state = HOST_RELEASE;
        host_cycles = 0;
        -> request_fall_event;
    endtask

    // An acknowledge belongs to the current request when an access of it was
    // made at least one reg_clk period earlier, with the data of its last access.
    task automatic check_ack(input logic [15:0] data);
        checks++;
        if (request_made[current] == 0 || request_first_made[current] > $realtime - reg_period) begin
            report($sformatf("reg_ack for %s, of which no access was made, reg_rdata 0x%04h (its own would be 0x%04h)",
                             request_text(current), data, request_we[current] ? 16'd0 : memory[request_address[current]]));
        end else if (data !== request_result[current]) begin
            report($sformatf("%s returned 0x%04h, expected 0x%04h", request_text(current), data,
                             request_result[current]));
        end
    endtask

    always @(posedge reg_clk) begin
        logic        ack;
        logic [15:0] data;
        ack = reg_ack;
        data = reg_rdata;
        case (host_state)
            HOST_IDLE, HOST_GAP: begin
                gap_left--;
                if (ack) begin
                    report("reg_ack high with no request");
                end else if (gap_left <= 0) begin
                    next_request();
                end
            end

            HOST_WAIT_ACK: begin
                host_cycles = quiet ? host_cycles + 1 : 0;
                if (ack) begin
                    check_ack(data);
                    acks++;
                    request_acked[current] = $realtime;
                    ack_fell = 1'b0;
                    hold_left = request_hold[current];
                    -> ack_seen_event;
                    if (hold_left == 0) begin
                        lower();
                    end else begin
                        host_state = HOST_HOLD;
                    end
                end else if (host_cycles > WAIT_LIMIT) begin
                    report($sformatf("no reg_ack for %s %0d reg_clk cycles after both domains left reset",
                                     request_text(current), WAIT_LIMIT));
                    request_acked[current] = $realtime;
                    -> ack_seen_event;
                    lower();
                end
            end

            // reg_ack may fall only after a reset, and may not rise again
            HOST_HOLD: begin
                checks++;
                if (!ack && !ack_fell) begin
                    ack_fell = 1'b1;
                    if (last_reset_fall < request_acked[current] - 5 * reg_period) begin
                        report($sformatf("reg_ack fell with reg_req held for %s and no reset", request_text(current)));
                    end
                end else if (ack && ack_fell) begin
                    ack_fell = 1'b0;
                    report($sformatf("%s acknowledged again, after its reg_ack was sampled high at %0.3f ns",
                                     request_text(current), request_acked[current]));
                end
                if (hold_left == HOLD_UNTIL_RELEASED) begin
                    if (hold_release) begin
                        hold_release = 1'b0;
                        lower();
                    end
                end else begin
                    hold_left--;
                    if (hold_left == 0) begin
                        lower();
                    end
                end
            end

            HOST_RELEASE: begin
                host_cycles = quiet ? host_cycles + 1 : 0;
                if (!ack) begin
                    transfers++;
                    gap_left = (random_traffic && $urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
                    if (gap_left == 0) begin
                        next_request();
                    end else begin
                        host_state = HOST_GAP;
                    end
                end else if (host_cycles > WAIT_LIMIT) begin
                    report($sformatf("reg_ack of %s still high %0d reg_clk cycles after reg_req fell",
                                     request_text(current), WAIT_LIMIT));
                    host_state = HOST_IDLE;
                end
            end

            default: ;
        endcase
    end

    task automatic wait_idle();
        while (host_state != HOST_IDLE || plan_we.size() > 0) begin
            @(posedge reg_clk);
        end
    endtask

    task automatic wait_transfers(input int count);
        int target;
        target = transfers + count;
        while (transfers < target) begin
            @(posedge reg_clk);
        end
    endtask

    task automatic wait_ack_of(input int index);
        @(ack_seen_event);
        while (current != index) begin
            @(ack_seen_event);
        end
    endtask

    task automatic pulse(input bit clk_side, input realtime length);
        if (clk_side) begin
            clk_resets++;
            rst_n = 1'b0;
            #(length);
            rst_n = 1'b1;
        end else begin
            reg_resets++;
            reg_rst_n = 1'b0;
            #(length);
            reg_rst_n = 1'b1;
        end
    endtask

    // Case A: rst_n falls just after the reg_clk edge that takes the done flag of
    // a write into its synchronizer, so reg_ack still rises during the reset. The
    // host lowers reg_req at once and raises a read of ID as soon as reg_ack is low.
    task automatic done_crossing_case(input realtime delay, input realtime length);
        int index;
        index = request_we.size();
        plan(1'b1, 8'h08, 16'h0093, 0);
        plan(1'b0, 8'h00, 16'h0000, 0);
        forever begin
            @(access_event or ack_seen_event);
            if (last_access_request == index || current == index && request_acked[index] >= 0.0) begin
                break;
            end
        end
        @(posedge reg_clk);
        #(delay);
        pulse(1'b1, length);
        wait_idle();
    endtask

    // Cases B and C: the host keeps an acknowledged read of ID high through a
    // reset of one domain and lowers it well after the release, then reads CONTROL.
    task automatic held_ack_case(input bit clk_side, input realtime delay, input realtime length);
        int index;
        index = request_we.size();
        hold_release = 1'b0;
        plan(1'b0, 8'h00, 16'h0000, HOLD_UNTIL_RELEASED);
        plan(1'b0, 8'h01, 16'h0000, 0);
        wait_ack_of(index);
        #(delay);
        pulse(clk_side, length);
        wait (rst_clk_n && rst_reg_n);
        repeat (30) @(posedge reg_clk);
        hold_release = 1'b1;
        wait_idle();
    endtask

    // One random reset, placed after an event of the handshake: the request
    // raised, an access (also within 2 ns after one of the next reg_clk edges),
    // reg_ack sampled high (also within 2 ns after the sampling edge), or
    // reg_req lowered (also within 2 ns after one of the next reg_clk edges).
    int anchors [7];

    task automatic random_trial();
        bit      clk_side;
        int      anchor;
        realtime length;
        clk_side = 1'($urandom);
        anchor = $urandom_range(0, 6);
        anchors[anchor]++;
        length = clk_side ? clk_period * (8.0 + 52.0 * fraction()) : reg_period * (1.0 + 2.0 * fraction());
        case (anchor)
            0: begin
                @(raise_event);
                #(14 * reg_period * fraction());
            end
            1: begin
                @(access_event);
                #(5 * reg_period * fraction());
            end
            2: begin
                @(access_event);
                repeat ($urandom_range(1, 4)) @(posedge reg_clk);
                #(2.0 * fraction());
            end
            3: begin
                @(ack_seen_event);
                #(4 * reg_period * fraction());
            end
            4: begin
                @(ack_seen_event);
                repeat ($urandom_range(0, 2)) @(posedge reg_clk);
                #(2.0 * fraction());
            end
            5: begin
                @(request_fall_event);
                #(8 * reg_period * fraction());
            end
            default: begin
                @(request_fall_event);
                repeat ($urandom_range(0, 5)) @(posedge reg_clk);
                #(2.0 * fraction());
            end
        endcase
        pulse(clk_side, length);
        wait (rst_clk_n && rst_reg_n);
        wait_transfers(2);
    endtask

    // A run that stops short of its end fails.
    initial begin
        #((20000.0 + 400.0 * trials) * reg_period);
        report("time-out");
        $display("FAIL register_port_reset_tb: %0d errors", errors);
        $finish;
    end

    int errors_before;
    int failed [4];

    initial begin
        #1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait (rst_clk_n && rst_reg_n);

        // traffic without resets
        random_traffic = 1'b1;
        wait_transfers(50);
        random_traffic = 1'b0;
        wait_idle();

        // case A, first as found and then with 8 to 10 clk cycle pulses
        for (int i = 0; i < 40; i++) begin
            errors_before = errors;
            done_crossing_case(0.3, i == 0 ? 9 * clk_period : clk_period * (8.0 + 2.0 * fraction()));
            failed[0] += int'(errors > errors_before);
        end

        // case B, rst_n of 8 to 60 clk cycles from 0.3 ns to three cycles after the acknowledge
        for (int i = 0; i < 28; i++) begin
            errors_before = errors;
            if (i == 0) begin
                held_ack_case(1'b1, reg_period, 28 * clk_period);
            end else begin
                held_ack_case(1'b1, 0.3 + (i % 9) * reg_period / 3.0, clk_period * (6 + 2 * i + fraction()));
            end
            failed[1] += int'(errors > errors_before);
        end

        // case C, reg_rst_n of one to three reg_clk periods
        for (int i = 0; i < 25; i++) begin
            errors_before = errors;
            if (i == 0) begin
                held_ack_case(1'b0, 0.3, 2 * reg_period);
            end else begin
                held_ack_case(1'b0, 0.3 + (i % 8) * reg_period / 4.0, reg_period * (1.0 + 2.0 * fraction()));
            end
            failed[2] += int'(errors > errors_before);
        end

        // random resets
        errors_before = errors;
        random_traffic = 1'b1;
        for (int i = 0; i < trials; i++) begin
            random_trial();
        end
        random_traffic = 1'b0;
        wait_idle();
        failed[3] = errors - errors_before;

        if (errors == 0) begin
            $display("PASS register_port_reset_tb: reg_clk %0.1f ns, clk %0.4f ns, seed %0d: %0d checks, %0d transfers, %0d accesses",
                     reg_period, clk_period, seed, checks, transfers, accesses);
        end else begin
            $display("FAIL register_port_reset_tb: %0d errors", errors);
        end
        $display("runs with errors: %0d of 40 in case A, %0d of 28 in case B, %0d of 25 in case C, %0d errors in %0d random resets",
                 failed[0], failed[1], failed[2], failed[3], trials);
        $display("resets: %0d rst_n and %0d reg_rst_n, %0d accesses made afresh", clk_resets, reg_resets, repeated);
        $display("random resets after the request, access, access edge, acknowledge, acknowledge edge, fall, fall edge: %0d %0d %0d %0d %0d %0d %0d",
                 anchors[0], anchors[1], anchors[2], anchors[3], anchors[4], anchors[5], anchors[6]);
        $display("reg_clk %0.3f ns from %0.3f ns, clk %0.4f ns, seed %0d, %0d acknowledges", reg_period, reg_phase,
                 clk_period, seed, acks);
        $finish;
    end

endmodule
