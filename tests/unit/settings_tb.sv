// Unit bench of the settings: reset values, reads of every address, pending
// and active copies across field boundaries, and the sticky status bits.
`timescale 1ns/1ps
module settings_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        acc_valid = 1'b0;
    logic        acc_we = 1'b0;
    logic [7:0]  acc_addr = '0;
    logic [15:0] acc_wdata = '0;
    logic [15:0] acc_rdata;
    logic        field_boundary = 1'b0;
    logic [10:0] line_width = '0;
    logic [10:0] field_height = '0;
    logic        eye_mismatch = 1'b0;
    logic        underrun_l = 1'b0;
    logic        underrun_r = 1'b0;
    logic        clamp_event = 1'b0;
    logic [15:0] stat_translation = '0;
    logic [15:0] stat_zoom = '0;
    logic [15:0] stat_winners = '0;
    logic [15:0] stat_near_field = '0;
    logic [15:0] stat_far_field = '0;
    logic [15:0] stat_near_left = '0;
    logic [15:0] stat_near_right = '0;
    logic [15:0] stat_field_count = '0;
    logic [15:0] stat_cut_count = '0;
    logic [15:0] stat_target = '0;
    logic [7:0]  stat_flags = '0;
    logic [15:0] set_control;
    logic [15:0] set_manual_translation;
    logic [15:0] set_search_min;
    logic [15:0] set_strip_blocks;
    logic [15:0] set_min_count;
    logic [15:0] set_texture_min;
    logic [15:0] set_confidence_min;
    logic [15:0] set_near_pct;
    logic [15:0] set_far_pct;
    logic [15:0] set_budget_near;
    logic [15:0] set_budget_far;
    logic [15:0] set_edge_near;
    logic [15:0] set_cut_threshold;

    int errors = 0;
    int checks = 0;

    always #6.1218 clk = ~clk;

    settings dut (.*);

    // expected register file
    logic [15:0] reset_value [1:13];
    logic [15:0] kept_bits [1:13];
    logic [15:0] pending [1:13];
    logic [15:0] active [1:13];
    logic [3:0]  sticky;

    initial begin
        reset_value = '{16'h0001, 16'h0000, 16'hFFE8, 16'd2, 16'd8, 16'd512, 16'd64,
                        16'd5, 16'd250, 16'hFFD8, 16'd60, 16'h0000, 16'd96};
        kept_bits = '{16'h0001, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
                      16'h00FF, 16'h00FF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h00FF};
    end

    // +block_id=N sets the ID the bench expects; the run script uses a wrong
    // one to see the checks fail.
    logic [15:0] block_id = 16'h5DBC;

    initial void'($value$plusargs("block_id=%h", block_id));

    function automatic logic [15:0] expected(input logic [7:0] address);
        if (address == 8'h00) return block_id;
        if (address >= 8'h01 && address <= 8'h0D) return pending[address];
        if (address >= 8'h41 && address <= 8'h4D) return active[address - 8'h40];
        case (address)
            8'h20: return {4'd0, stat_flags[3:0], 4'd0, sticky};
            8'h21: return {5'd0, line_width};
            8'h22: return {5'd0, field_height};
            8'h23: return stat_translation;
            8'h24: return stat_zoom;
            8'h25: return stat_winners;
            8'h26: return stat_near_field;
            8'h27: return stat_far_field;
            8'h28: return stat_near_left;
            8'h29: return stat_near_right;
            8'h2A: return stat_field_count;
            8'h2B: return stat_cut_count;
            8'h2C: return stat_target;
            default: return 16'd0;
        endcase
    endfunction

    task automatic model_reset();
        for (int i = 1; i <= 13; i++) begin
            pending[i] = reset_value[i];
            active[i] = reset_value[i];
        end
        sticky = 4'd0;
    endtask

    // One access; the read data is checked on the clock after acc_valid and
    // again one clock later, since it must hold.
    task automatic access(input logic we, input logic [7:0] address, input logic [15:0] data,
                          input logic boundary);
        logic [15:0] want;
        @(negedge clk);
        acc_valid = 1'b1;
        acc_we = we;
        acc_addr = address;
        acc_wdata = data;
        field_boundary = boundary;
        want = we ? 16'd0 : expected(address);
        @(negedge clk);
        acc_valid = 1'b0;
        acc_addr = 8'($urandom);
        acc_we = 1'($urandom);
        acc_wdata = 16'($urandom);
        field_boundary = 1'b0;
        if (boundary) begin
            for (int i = 1; i <= 13; i++) active[i] = pending[i];
        end
        if (we && address >= 8'h01 && address <= 8'h0D) begin
            pending[address] = data & kept_bits[address];
        end
        if (we && address == 8'h20) begin
            sticky = sticky & ~data[3:0];
        end
        checks++;
        if (acc_rdata !== want) begin
            errors++;
            $display("ERROR %s 0x%02h: acc_rdata 0x%04h, expected 0x%04h", we ? "write" : "read", address,
                     acc_rdata, want);
        end
        @(negedge clk);
        checks++;
        if (acc_rdata !== want) begin
            errors++;
            $display("ERROR 0x%02h: acc_rdata did not hold", address);
        end
    endtask

    task automatic read_all();
        for (int address = 0; address < 256; address++) begin
            access(1'b0, 8'(address), 16'($urandom), 1'b0);
        end
    endtask

    task automatic boundary();
        @(negedge clk);
        field_boundary = 1'b1;
        @(negedge clk);
        field_boundary = 1'b0;
        for (int i = 1; i <= 13; i++) active[i] = pending[i];
    endtask

    task automatic check_outputs();
        logic [15:0] outputs [1:13];
        outputs = '{set_control, set_manual_translation, set_search_min, set_strip_blocks, set_min_count,
                    set_texture_min, set_confidence_min, set_near_pct, set_far_pct, set_budget_near,
                    set_budget_far, set_edge_near, set_cut_threshold};
        for (int i = 1; i <= 13; i++) begin
            checks++;
            if (outputs[i] !== active[i]) begin
                errors++;
                $display("ERROR active output of 0x%02h is 0x%04h, expected 0x%04h", i, outputs[i], active[i]);
            end
        end
    endtask

    task automatic randomize_status();
        line_width = 11'($urandom);
        field_height = 11'($urandom);
        stat_translation = 16'($urandom);
        stat_zoom = 16'($urandom);
        stat_winners = 16'($urandom);
        stat_near_field = 16'($urandom);
        stat_far_field = 16'($urandom);
        stat_near_left = 16'($urandom);
        stat_near_right = 16'($urandom);
        stat_field_count = 16'($urandom);
        stat_cut_count = 16'($urandom);
        stat_target = 16'($urandom);
        stat_flags = 8'($urandom);
    endtask

    // A one-clock event pulse on a status input.
    task automatic event_pulse(input int bit_index, input logic clear_too);
        @(negedge clk);
        case (bit_index)
            0: eye_mismatch = 1'b1;
            1: underrun_l = 1'b1;
            2: underrun_r = 1'b1;
            default: clamp_event = 1'b1;
        endcase
        if (clear_too) begin
            acc_valid = 1'b1;
            acc_we = 1'b1;
            acc_addr = 8'h20;
            acc_wdata = 16'hFFFF;
        end
        @(negedge clk);
        {clamp_event, underrun_r, underrun_l, eye_mismatch} = 4'd0;
        acc_valid = 1'b0;
        sticky[bit_index] = 1'b1;
    endtask

    initial begin
        model_reset();
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // reset values, then every address with random status inputs
        check_outputs();
        read_all();
        randomize_status();
        read_all();

        // writes reach the pending copy only until the boundary
        for (int i = 1; i <= 13; i++) begin
            access(1'b1, 8'(i), 16'($urandom), 1'b0);
        end
        read_all();
        check_outputs();
        boundary();
        check_outputs();
        read_all();

        // a write on the boundary clock takes effect one field later
        access(1'b1, 8'h03, 16'h1234, 1'b0);
        access(1'b1, 8'h03, 16'hABCD, 1'b1);
        check_outputs();
        access(1'b0, 8'h03, 16'h0, 1'b0);
        access(1'b0, 8'h43, 16'h0, 1'b0);
        boundary();
        check_outputs();
        access(1'b0, 8'h43, 16'h0, 1'b0);

        // two writes in one field: the second is taken
        access(1'b1, 8'h0A, 16'h1111, 1'b0);
        access(1'b1, 8'h0A, 16'h2222, 1'b0);
        access(1'b1, 8'h0D, 16'hFF7F, 1'b0);
        access(1'b1, 8'h0D, 16'h1281, 1'b0);
        boundary();
        check_outputs();
        access(1'b0, 8'h4A, 16'h0, 1'b0);
        access(1'b0, 8'h4D, 16'h0, 1'b0);

        // writes to read-only and unlisted addresses change nothing
        access(1'b1, 8'h00, 16'hFFFF, 1'b0);
        access(1'b1, 8'h21, 16'hFFFF, 1'b0);
        access(1'b1, 8'h43, 16'hFFFF, 1'b0);
        access(1'b1, 8'h7F, 16'hFFFF, 1'b0);
        read_all();

        // sticky bits: set, clear by 1, no clear by 0, set wins over clear
        for (int b = 0; b < 4; b++) begin
            event_pulse(b, 1'b0);
            access(1'b0, 8'h20, 16'h0, 1'b0);
            access(1'b1, 8'h20, 16'hFFFF & ~(16'd1 << b), 1'b0);
            access(1'b0, 8'h20, 16'h0, 1'b0);
            access(1'b1, 8'h20, 16'd1 << b, 1'b0);
            access(1'b0, 8'h20, 16'h0, 1'b0);
            event_pulse(b, 1'b1);
            access(1'b0, 8'h20, 16'h0, 1'b0);
            access(1'b1, 8'h20, 16'h000F, 1'b0);
            access(1'b0, 8'h20, 16'h0, 1'b0);
        end

        // a field boundary without writes keeps the active copies
        boundary();
        check_outputs();

        // reset in the middle: every copy back to its reset value
        access(1'b1, 8'h02, 16'h0777, 1'b0);
        boundary();
        event_pulse(3, 1'b0);
        @(negedge clk);
        rst_n = 1'b0;
        model_reset();
        @(negedge clk);
        rst_n = 1'b1;
        check_outputs();
        read_all();

        if (errors == 0) begin
            $display("PASS settings_tb: %0d checks", checks);
        end else begin
            $display("FAIL settings_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
