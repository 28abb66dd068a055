// Scan shift through all eleven chains of the trial top's gate netlist, with
// the block's gate netlist under u_dbc
`timescale 1ns/1ps
module top_scan_shift_tb;

    localparam int CHAINS = 11;
    localparam int PATTERN_BITS = 64;
    localparam real HALF_PERIOD_NS = 20.0;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic [10:0] scan_in = '0;
    logic [10:0] scan_out;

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

    string lengths_text;
    string inverting_text;
    int length [CHAINS];
    int inverting [CHAINS];
    int matched [CHAINS];
    int errors = 0;
    int longest = 0;

    // Both clocks shift at 40 ns and in phase; no chain crosses a clock domain.
    always #(HALF_PERIOD_NS) clk = ~clk;
    always #(HALF_PERIOD_NS) reg_clk = ~reg_clk;

    // The port resets stay released: scan_mode passes them straight through
    // the block's synchronizers, and the top's stages have none.
    sinopia_trial_top dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .vin_l_y   (10'd0),
        .vin_l_c   (10'd0),
        .vin_l_de  (1'b0),
        .vin_l_h   (1'b1),
        .vin_l_v   (1'b1),
        .vin_l_f   (1'b0),
        .vin_r_y   (10'd0),
        .vin_r_c   (10'd0),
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
        .reg_rst_n (1'b1),
        .reg_req   (1'b0),
        .reg_we    (1'b0),
        .reg_addr  (8'd0),
        .reg_wdata (16'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b1),
        .scan_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Comma-separated list of exactly CHAINS integers
    function automatic bit read_list(string text, output int values [CHAINS]);
        int count = 0;
        int start = 0;
        for (int k = 0; k <= text.len(); k++) begin
            if (k == text.len() || text[k] == ",") begin
                if (count == CHAINS || k == start) return 0;
                values[count] = text.substr(start, k - 1).atoi();
                count++;
                start = k + 1;
            end
        end
        return count == CHAINS;
    endfunction

    // Bit n of the stream into a chain: alternating bits, a walking one and a
    // walking zero whose places depend on the chain, so that a chain one flop
    // too long or short, or fed from another chain, shows.
    function automatic logic stream_bit(int chain, int n);
        if (n < 0 || n >= PATTERN_BITS) return 1'b0;
        if (n < 16) return n % 2 == 0;
        if (n < 48) return n == 16 + 3 * chain;
        return n != 48 + chain;
    endfunction

    // scan_in changes and scan_out is sampled at the falling edge; before
    // rising edge m the chain's last flop holds the bit that went in L edges
    // earlier.
    task automatic shift_cycle(int m);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (m >= length[chain] && m < length[chain] + PATTERN_BITS) begin
                logic expected;
                expected = stream_bit(chain, m - length[chain]) ^ (inverting[chain] != 0);
                if (scan_out[chain] === expected) begin
                    matched[chain]++;
                end else begin
                    errors++;
                    if (errors <= 20) begin
                        $display("SCAN chain %0d: bit %0d out at shift %0d is %b, expected %b",
                                 chain, m - length[chain], m, scan_out[chain], expected);
                    end
                end
            end
            scan_in[chain] = stream_bit(chain, m);
        end
    endtask

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_text) || !$value$plusargs("inverting=%s", inverting_text)
            || !read_list(lengths_text, length) || !read_list(inverting_text, inverting)) begin
            $display("SCAN FAIL: +lengths=L0,..,L10 and +inverting=I0,..,I10 are needed for the %0d chains", CHAINS);
            $fatal(1);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] <= 0) begin
                $display("SCAN FAIL: chain %0d has no length", chain);
                $fatal(1);
            end
            matched[chain] = 0;
            if (length[chain] > longest) longest = length[chain];
        end

        for (int m = 0; m < longest + PATTERN_BITS; m++) begin
            @(negedge clk);
            shift_cycle(m);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN chain %0d: length %0d, %0d of %0d pattern bits out unchanged",
                     chain, length[chain], matched[chain], PATTERN_BITS);
            if (matched[chain] != PATTERN_BITS) errors++;
        end
        if (errors != 0) begin
            $display("SCAN FAIL: %0d mismatches", errors);
            $fatal(1);
        end
        $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, longest + PATTERN_BITS);
        $finish;
    end

endmodule
