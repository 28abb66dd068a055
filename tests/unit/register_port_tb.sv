// Unit bench of the register port: random traffic, each reset alone asserted
// at every phase of a read and of a write, requests raised in the first cycles
// after each reset ends, and requests held through rst_n, whose reg_ack must
// come on an exact edge. The clk side is a register file that answers as the
// settings do, with the read data on the clock after acc_valid.
`timescale 1ns/100fs
module register_port_tb;

    localparam realtime HOST_DELAY = 5.0;

    // The port runs at 40 ns, and the handshake holds down to 25 ns, where
    // races between the handshake and the resets come closest. rst_n pulses
    // last at least eight clk cycles. +ack_limit=N and +clk_reset_min=NS
    // change the ack latency the bench accepts and the shortest rst_n pulse.
    // +clk_period=NS and +reg_phase=NS set the clk period and the delay before
    // reg_clk starts to toggle, so that the speed grade's clocks can be given
    // as its testbench runs them (10.7744 ns and 30.907 ns).
    realtime clk_period = 12.2436;
    realtime reg_period = 40.0;
    realtime reg_phase = 0.0;
    int      ack_limit = 12;
    realtime clk_reset_min;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    initial begin
        void'($value$plusargs("clk_period=%f", clk_period));
        void'($value$plusargs("reg_period=%f", reg_period));
        void'($value$plusargs("reg_phase=%f", reg_phase));
        clk_reset_min = 8 * clk_period;
        if (reg_period < 40.0) begin
            ack_limit = 6 + int'($ceil(80.0 / reg_period));
        end
        void'($value$plusargs("ack_limit=%d", ack_limit));
        void'($value$plusargs("clk_reset_min=%f", clk_reset_min));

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

    int errors = 0;
    int checks = 0;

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

    // clk side: register file with its own reset, logging every access
    logic [15:0] memory [256];
    logic [15:0] read_data;
    int          accesses = 0;
    logic        log_we [$];
    logic [7:0]  log_addr [$];
    logic [15:0] log_data [$];
    realtime     log_time [$];

    function automatic logic [15:0] reset_pattern(input int address);
        return 16'(address * 16'h0101) ^ 16'h5A3C;
    endfunction

    assign acc_rdata = read_data;

    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            for (int i = 0; i < 256; i++) memory[i] <= reset_pattern(i);
        end else if (acc_valid) begin
            accesses++;
            log_we.push_back(acc_we);
            log_addr.push_back(acc_addr);
            log_data.push_back(acc_wdata);
            log_time.push_back($realtime);
            if ($isunknown({acc_we, acc_addr}) || (acc_we && $isunknown(acc_wdata))) begin
                errors++;
                $display("ERROR %0t: access with unknown address or data", $realtime);
            end
            if (acc_we) begin
                memory[acc_addr] <= acc_wdata;
                read_data <= 16'd0;
            end else begin
                read_data <= memory[acc_addr];
            end
        end
    end

    // reset bookkeeping
    realtime clk_reset_fall = -1.0e9;
    realtime clk_release = -1.0e9;
    realtime reg_release = -1.0e9;
    logic    last_ack = 1'b0;
    int      ack_rises = 0;

    always @(negedge rst_n) clk_reset_fall = $realtime;
    always @(posedge rst_clk_n) clk_release = $realtime;
    always @(posedge rst_reg_n) reg_release = $realtime;

    // An ack decided before rst_n fell may still rise on the next three reg_clk
    // edges; after that none may rise until the clk side is out of reset.
    always @(posedge reg_clk) begin
        #0.01;
        if (reg_ack && !last_ack) begin
            ack_rises++;
            checks++;
            if (!rst_clk_n && $realtime - clk_reset_fall > 3 * reg_period + 0.1) begin
                errors++;
                $display("ERROR %0t: reg_ack rose while the clk side is in reset", $realtime);
            end
        end
        last_ack = reg_ack;
    end

    always @(negedge reg_clk) begin
        if (!rst_reg_n) begin
            checks++;
            if (reg_ack !== 1'b0) begin
                errors++;
                $display("ERROR %0t: reg_ack high in reg_rst_n reset", $realtime);
            end
        end
    end

    // Qualified crossings: the held request must not change while the clk
    // side may take it over, nor the read data while reg_rdata may load it.
    always @(dut.hold_we or dut.hold_addr or dut.hold_wdata) begin
        if (dut.request_seen || dut.start) begin
            errors++;
            $display("ERROR %0t: held request changed while the clk side takes it over", $realtime);
        end
    end

    always @(posedge clk) begin
        if (acc_valid && dut.done_seen && !reg_ack) begin
            errors++;
            $display("ERROR %0t: read data reloaded while reg_rdata loads it", $realtime);
        end
    end

    // reg_ack falls within four reg_clk cycles of rst_n
    always @(negedge rst_n) begin
        if (reg_ack) begin
            checks++;
            fork : ack_fall
                begin
                    wait (!reg_ack);
                    disable ack_fall;
                end
                begin
                    #(4 * reg_period);
                    errors++;
                    $display("ERROR %0t: reg_ack still high four cycles after rst_n", $realtime);
                    disable ack_fall;
                end
            join
        end
    end

    // host
    bit reg_reset_seen = 1'b0;

    always @(negedge reg_rst_n) reg_reset_seen = 1'b1;

    logic [15:0] host_rdata;
    bit          host_acked;
    int          host_ack_cycles;
    int          longest_ack = 0;
    int          shortest_transfer = 1000;
    int          longest_transfer = 0;

    task automatic host_raise(input logic we, input logic [7:0] address, input logic [15:0] data);
        reg_we = we;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
    endtask

    // Waits for the ack from the next edge on, then lowers the request. Gives
    // up after the limit, or when reg_rst_n falls and drop_on_reset is set.
    task automatic host_finish(input int limit, input bit drop_on_reset);
        host_acked = 1'b0;
        host_ack_cycles = 0;
        while (host_ack_cycles < limit) begin
            @(posedge reg_clk);
            host_ack_cycles++;
            if (drop_on_reset && reg_reset_seen) begin
                break;
            end
            if (reg_ack) begin
                host_acked = 1'b1;
                host_rdata = reg_rdata;
                break;
            end
        end
        #(HOST_DELAY);
        reg_req = 1'b0;
        reg_we = 1'bx;
        reg_addr = 8'bx;
        reg_wdata = 16'bx;
    endtask

    task automatic host_idle(input int limit);
        int cycles;
        cycles = 0;
        while ((reg_ack || !rst_reg_n) && cycles < limit) begin
            @(posedge reg_clk);
            cycles++;
        end
        checks++;
        if (reg_ack) begin
            errors++;
            $display("ERROR %0t: reg_ack did not fall", $realtime);
        end
    endtask

    function automatic logic [15:0] expected_read(input logic [7:0] address);
        return memory[address];
    endfunction

    // One transfer under the protocol, checked for data and ack latency.
    task automatic transfer(input logic we, input logic [7:0] address, input logic [15:0] data);
        logic [15:0] want;
        int          accesses_before;
        int          cycles;
        realtime     raised;
        @(posedge reg_clk);
        #(HOST_DELAY);
        accesses_before = accesses;
        want = we ? 16'd0 : expected_read(address);
        raised = $realtime;
        host_raise(we, address, data);
        host_finish(ack_limit, 1'b0);
        if (host_ack_cycles > longest_ack) begin
            longest_ack = host_ack_cycles;
        end
        checks++;
        if (!host_acked) begin
            errors++;
            $display("ERROR %0t: no reg_ack within %0d cycles", $realtime, ack_limit);
        end else if (host_rdata !== want) begin
            errors++;
            $display("ERROR %0t: %s 0x%02h returned 0x%04h, expected 0x%04h", $realtime, we ? "write" : "read",
                     address, host_rdata, want);
        end
        host_idle(20);
        cycles = int'(($realtime - raised) / reg_period);
        shortest_transfer = cycles < shortest_transfer ? cycles : shortest_transfer;
        longest_transfer = cycles > longest_transfer ? cycles : longest_transfer;
        checks++;
        if (accesses != accesses_before + 1) begin
            errors++;
            $display("ERROR %0t: %0d accesses for one transfer", $realtime, accesses - accesses_before);
        end
    endtask

    // A host that raises the next request one cycle after lowering the last,
    // before reg_ack has fallen: the request is served once reg_ack is low.
    task automatic eager_transfer();
        logic [7:0]  address;
        logic [15:0] want;
        int          accesses_before;
        int          cycles;
        address = 8'($urandom);
        want = expected_read(address);
        @(posedge reg_clk);
        #(HOST_DELAY);
        accesses_before = accesses;
        host_raise(1'b0, address, 16'($urandom));
        cycles = 0;
        while (reg_ack && cycles < 20) begin
            @(posedge reg_clk);
            cycles++;
        end
        host_finish(ack_limit + 20, 1'b0);
        checks++;
        if (!host_acked || host_rdata !== want || accesses != accesses_before + 1) begin
            errors++;
            $display("ERROR %0t: early request acked %b data 0x%04h, expected 0x%04h, %0d accesses", $realtime,
                     host_acked, host_rdata, want, accesses - accesses_before);
        end
    endtask

    // Writes stay below 0x80 so that the reset cases can read known values.
    task automatic random_transfer();
        logic we;
        we = 1'($urandom);
        transfer(we, we ? 8'($urandom_range(0, 127)) : 8'($urandom), 16'($urandom));
    endtask

    // Every access made since index must be exactly the transfer's own, or a
    // read of the second address when one was raised.
    task automatic check_log(input int from, input logic we, input logic [7:0] address, input logic [15:0] data,
                             input bit second, input logic [7:0] second_address,
                             output int count, output realtime last, output int second_count);
        count = 0;
        second_count = 0;
        last = -1.0;
        for (int i = from; i < log_we.size(); i++) begin
            checks++;
            if (log_we[i] === we && log_addr[i] === address && (!we || log_data[i] === data)) begin
                count++;
                last = log_time[i];
            end else if (second && log_we[i] === 1'b0 && log_addr[i] === second_address) begin
                second_count++;
            end else begin
                errors++;
                $display("ERROR %0t: torn access we %b 0x%02h 0x%04h, sent we %b 0x%02h 0x%04h", log_time[i],
                         log_we[i], log_addr[i], log_data[i], we, address, data);
            end
        end
    endtask

    // One reset alone, asserted offset ns after the request is raised. A host
    // that drops its request in reg_rst_n raises a read of another address
    // while the reset is still low, with the bus changed under the holding
    // registers. Reads use addresses 0x80 and up, which are never written.
    task automatic reset_case(input bit clk_side, input logic we, input realtime offset, input realtime length,
                              input bit keep_request);
        logic [7:0]  address;
        logic [15:0] data;
        logic [15:0] want;
        logic [7:0]  second_address;
        bit          second;
        bit          first_acked;
        logic [15:0] first_rdata;
        int          from;
        int          count;
        int          second_count;
        int          after_release;
        realtime     last;

        address = we ? 8'($urandom_range(0, 127)) : 8'($urandom_range(128, 255));
        second_address = 8'($urandom_range(128, 255));
        if (second_address == address) begin
            second_address = second_address ^ 8'h01;
        end
        data = 16'($urandom);
        want = we ? 16'd0 : reset_pattern(address);
        second = 1'b0;
        from = log_we.size();
        @(posedge reg_clk);
        #(HOST_DELAY - 4.0);
        reg_reset_seen = 1'b0;
        fork
            begin
                #(offset + 4.0);
                if (clk_side) begin
                    rst_n = 1'b0;
                    #(length);
                    rst_n = 1'b1;
                end else begin
                    reg_rst_n = 1'b0;
                    #(length);
                    reg_rst_n = 1'b1;
                end
            end
            begin
                #4.0;
                host_raise(we, address, data);
                host_finish(200, clk_side ? 1'b0 : !keep_request);
                first_acked = host_acked;
                first_rdata = host_rdata;
                if (!clk_side && !keep_request && reg_reset_seen) begin
                    second = 1'b1;
                    // a request that was acknowledged ends with reg_req low on an edge
                    if (first_acked) begin
                        @(posedge reg_clk);
                        #(HOST_DELAY);
                    end
                    host_raise(1'b0, second_address, ~data);
                    host_finish(200, 1'b0);
                    checks++;
                    if (!host_acked || host_rdata !== reset_pattern(second_address)) begin
                        errors++;
                        $display("ERROR reg reset at +%0.1f ns: request raised in reset acked %b data 0x%04h",
                                 offset, host_acked, host_rdata);
                    end
                end
            end
        join
        host_idle(40);
        wait (rst_clk_n && rst_reg_n);
        repeat (30) @(posedge reg_clk);

        check_log(from, we, address, data, second, second_address, count, last, second_count);
        after_release = 0;
        for (int i = from; i < log_we.size(); i++) begin
            if (clk_side && log_time[i] > clk_release) begin
                after_release++;
            end
        end

        checks++;
        if (clk_side || keep_request) begin
            // the request stays until acknowledged
            if (!first_acked || first_rdata !== want) begin
                errors++;
                $display("ERROR %s reset at +%0.1f ns, %s: acked %b data 0x%04h, expected 0x%04h",
                         clk_side ? "clk" : "reg", offset, we ? "write" : "read", first_acked, first_rdata, want);
            end
        end else if (first_acked && (count != 1 || first_rdata !== want)) begin
            errors++;
            $display("ERROR reg reset at +%0.1f ns: acked with %0d accesses", offset, count);
        end

        checks++;
        if (clk_side && after_release > 1) begin
            errors++;
            $display("ERROR clk reset at +%0.1f ns: %0d accesses after the release", offset, after_release);
        end else if (!clk_side && !keep_request && (count > 1 || second_count != int'(second))) begin
            errors++;
            $display("ERROR reg reset at +%0.1f ns: %0d and %0d accesses", offset, count, second_count);
        end

        if (we) begin
            checks++;
            if ((count > 0 && last > clk_release) != (memory[address] === data)) begin
                errors++;
                $display("ERROR %s reset at +%0.1f ns: write state 0x%04h after %0d accesses",
                         clk_side ? "clk" : "reg", offset, memory[address], count);
            end
        end
    endtask

    // A request raised offset ns after a reset is released is served normally.
    task automatic after_reset_case(input bit clk_side, input realtime offset);
        logic [7:0] address;
        address = 8'($urandom_range(128, 255));
        @(posedge reg_clk);
        #(HOST_DELAY);
        fork
            begin
                if (clk_side) begin
                    rst_n = 1'b0;
                    #(100.0);
                    rst_n = 1'b1;
                end else begin
                    reg_rst_n = 1'b0;
                    #(60.0);
                    reg_rst_n = 1'b1;
                end
            end
            begin
                #(offset + (clk_side ? 100.0 : 60.0));
                host_raise(1'b0, address, 16'($urandom));
                host_finish(ack_limit + 3 + int'($ceil((offset < 0.0 ? -offset : 0.0) / reg_period)), 1'b0);
            end
        join
        checks++;
        if (!host_acked || host_rdata !== reset_pattern(address)) begin
            errors++;
            $display("ERROR request %0.1f ns after the %s reset: acked %b data 0x%04h", offset,
                     clk_side ? "clk" : "reg", host_acked, host_rdata);
        end
        host_idle(20);
    endtask

    // Requests held through rst_n
    // Counting clk edges from the first that samples rst_n high, the access is
    // made after edge 5, the done flag rises on edge 6 and reg_ack on the third
    // reg_clk edge after it (interface.rst). A request synchronizer whose first
    // stage samples the request during the reset takes it one clk cycle
    // earlier, which shows only when a reg_clk edge falls between edges 5 and
    // 6, so the release is swept over both clocks' phases. A case whose release
    // lies within SETTLE_WINDOW of a clk edge, or with a reg_clk edge that close
    // to edge 6, is made but not timed, since the order of the two is then a
    // simulation race.
    localparam realtime SETTLE_WINDOW = 0.05;
    localparam int HELD_ACK_EDGES = 3;
    localparam int HELD_CASES = 240;
    localparam int HELD_WINDOW_MIN = 20;

    realtime last_clk_edge = -1.0e9;
    realtime last_reg_edge = -1.0e9;
    int      held_timed = 0;
    int      held_window = 0;
    int      held_untimed = 0;

    always @(posedge clk) last_clk_edge = $realtime;
    always @(posedge reg_clk) last_reg_edge = $realtime;

    task automatic held_case(input logic we, input realtime offset);
        logic [7:0]  address;
        logic [15:0] data;
        logic [15:0] want;
        realtime     release_time;
        realtime     clk_before;
        realtime     edge_1;
        realtime     edge_5;
        realtime     edge_6;
        realtime     reg_before;
        realtime     reg_after;
        bit          timed;
        bit          acked;
        int          ack_edge;
        int          from;
        int          count;
        int          second_count;
        realtime     last;

        address = we ? 8'($urandom_range(0, 127)) : 8'($urandom_range(128, 255));
        data = 16'($urandom);
        want = we ? 16'd0 : reset_pattern(address);
        from = log_we.size();

        // request raised during rst_n, sampled high on four reg_clk edges before the release
        @(posedge reg_clk);
        #(HOST_DELAY);
        rst_n = 1'b0;
        @(posedge reg_clk);
        #(HOST_DELAY);
        host_raise(we, address, data);
        repeat (4) @(posedge reg_clk);
        #(offset);
        rst_n = 1'b1;
        release_time = $realtime;
        clk_before = last_clk_edge;

        @(posedge clk);
        edge_1 = $realtime;
        repeat (4) @(posedge clk);
        edge_5 = $realtime;
        @(posedge clk);
        edge_6 = $realtime;
        reg_before = last_reg_edge;

        // reg_clk edges after edge 6, up to the one on which reg_ack rises
        acked = 1'b0;
        ack_edge = 0;
        reg_after = -1.0;
        while (!acked && ack_edge < 2 * HELD_ACK_EDGES) begin
            @(posedge reg_clk);
            ack_edge++;
            if (reg_after < 0.0) begin
                reg_after = $realtime;
            end
            #0.01;
            acked = reg_ack;
        end
        host_rdata = reg_rdata;
        #(HOST_DELAY - 0.01);
        reg_req = 1'b0;
        reg_we = 1'bx;
        reg_addr = 8'bx;
        reg_wdata = 16'bx;
        host_idle(20);
        repeat (4) @(posedge reg_clk);

        timed = release_time - clk_before > SETTLE_WINDOW && edge_1 - release_time > SETTLE_WINDOW
                && edge_6 - reg_before > SETTLE_WINDOW && reg_after - edge_6 > SETTLE_WINDOW;
        if (timed) begin
            held_timed++;
            if (reg_before > edge_5) begin
                held_window++;
            end
            checks++;
            if (acked && ack_edge != HELD_ACK_EDGES) begin
                errors++;
                $display(
                    "ERROR %0t: held request: reg_ack rose on reg_clk edge %0d after the done flag (%0.3f ns), expected %0d",
                    $realtime, ack_edge, edge_6, HELD_ACK_EDGES);
            end
        end else begin
            held_untimed++;
        end

        checks++;
        if (!acked) begin
            errors++;
            $display("ERROR %0t: held request: no reg_ack within %0d reg_clk edges of the done flag", $realtime,
                     2 * HELD_ACK_EDGES);
        end else if (host_rdata !== want) begin
            errors++;
            $display("ERROR %0t: held request: %0s 0x%02h returned 0x%04h, expected 0x%04h", $realtime,
                     we ? "write" : "read", address, host_rdata, want);
        end
        check_log(from, we, address, data, 1'b0, 8'h00, count, last, second_count);
        checks++;
        if (count != 1 || last < clk_release) begin
            errors++;
            $display("ERROR %0t: held request: %0d accesses, the last at %0.3f ns, release at %0.3f ns", $realtime,
                     count, last, clk_release);
        end
        if (we) begin
            checks++;
            if (memory[address] !== data) begin
                errors++;
                $display("ERROR %0t: held request: 0x%02h holds 0x%04h after the write of 0x%04h", $realtime,
                         address, memory[address], data);
            end
        end
    endtask

    initial begin
        #1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait (rst_clk_n && rst_reg_n);

        // random traffic, reads checked against the register file
        for (int i = 0; i < 300; i++) begin
            random_transfer();
        end

        // requests raised before the last ack fell
        for (int i = 0; i < 20; i++) begin
            @(posedge reg_clk);
            #(HOST_DELAY);
            host_raise(1'b1, 8'($urandom_range(0, 127)), 16'($urandom));
            host_finish(ack_limit, 1'b0);
            eager_transfer();
            eager_transfer();
            host_idle(20);
        end

        // each reset alone at every phase of a read and of a write
        for (int kind = 0; kind < 3; kind++) begin
            for (int we = 0; we < 2; we++) begin
                for (int i = 0; i < 195; i++) begin
                    // reset lengths from a few ns to several cycles of either clock
                    reset_case(kind == 0, 1'(we), -3.0 + 3.7 * i,
                               kind == 0 ? clk_reset_min + real'((i * 27) % 180) : 2.0 + real'((i * 27) % 70),
                               kind == 2);
                end
            end
        end

        // the shortest rst_n pulses around the time the done flag rises
        for (int we = 0; we < 2; we++) begin
            for (int i = 0; i < 160; i++) begin
                reset_case(1'b1, 1'(we), 40.0 + 1.1 * i, clk_reset_min + 1.3 * (i % 9), 1'b0);
            end
        end

        // requests raised around the end of each reset
        for (int i = 0; i < 116; i++) begin
            after_reset_case(1'b1, -50.0 + 1.3 * i);
            after_reset_case(1'b0, -50.0 + 1.3 * i);
        end

        // traffic again
        for (int i = 0; i < 50; i++) begin
            random_transfer();
        end

        // requests held through rst_n, released at every phase of the two clocks
        for (int i = 0; i < HELD_CASES; i++) begin
            held_case(1'(i % 2), real'((i * 29) % 400) / 10.0);
        end
        checks++;
        if (held_window < HELD_WINDOW_MIN) begin
            errors++;
            $display("ERROR: only %0d held requests with a reg_clk edge between clk edges 5 and 6, %0d needed",
                     held_window, HELD_WINDOW_MIN);
        end
        $display("held requests: %0d timed, %0d with a reg_clk edge between clk edges 5 and 6, %0d not timed",
                 held_timed, held_window, held_untimed);

        if (errors == 0) begin
            $display("PASS register_port_tb: %0d checks, %0d acks, reg_ack after at most %0d reg_clk edges",
                     checks, ack_rises, longest_ack);
            $display("transfers from request to reg_ack low: %0d to %0d reg_clk cycles", shortest_transfer,
                     longest_transfer);
        end else begin
            $display("FAIL register_port_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
