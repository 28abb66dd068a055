// Disparity histograms in two ping-pong banks of 256 words, one word per
// region and bin (64 * region + bin). Confident winners increment the fill
// bank by read-modify-write, forwarding the two writes still in flight so that
// back-to-back winners on one word count correctly. At the field boundary the
// fill bank becomes the loop unit's new bank and the other its reference, and
// when the loop is done the bank to be filled next is cleared.
module statistics (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        bin_valid,
    input  logic [1:0]  bin_region,
    input  logic [5:0]  bin_index,

    input  logic        field_boundary,

    input  logic        loop_rd_en,
    input  logic [7:0]  loop_rd_addr,
    output logic [31:0] loop_rd_new,
    output logic [31:0] loop_rd_reference,
    input  logic        loop_done,
    input  logic        loop_keep_new
);

    typedef enum logic [1:0] {
        CLEAR_BOTH,
        FILL,
        LOOP,
        CLEAR_FILL
    } state_t;

    state_t     state;
    logic       fill_bank;
    logic [7:0] clear_addr;
    logic       clear_last;
    logic       fill_open;

    // bank control
    assign fill_open = (state == FILL) && !field_boundary;
    assign clear_last = (clear_addr == 8'd255);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= CLEAR_BOTH;
            fill_bank <= 1'b0;
            clear_addr <= 8'd0;
        end else begin
            case (state)
                CLEAR_BOTH,
                CLEAR_FILL: begin
                    clear_addr <= clear_addr + 8'd1;
                    if (clear_last) begin
                        state <= FILL;
                    end
                end
                FILL: begin
                    if (field_boundary) begin
                        state <= LOOP;
                    end
                end
                LOOP: begin
                    if (loop_done) begin
                        state <= CLEAR_FILL;
                        if (loop_keep_new) begin
                            fill_bank <= ~fill_bank;
                        end
                    end
                end
                default: begin
                    state <= CLEAR_BOTH;
                end
            endcase
        end
    end

    // increment pipeline: accept and read, fetch, add and write
    logic        accept_valid;
    logic [7:0]  accept_addr;
    logic        fetch_valid;
    logic [7:0]  fetch_addr;
    logic        add_valid;
    logic [7:0]  add_addr;
    logic        write_valid;
    logic [7:0]  write_addr;
    logic [15:0] write_count;
    logic        last_valid;
    logic [7:0]  last_addr;
    logic [15:0] last_count;
    logic [15:0] older_count;
    logic        forward_last;
    logic        forward_older;
    logic [15:0] read_count;
    logic [15:0] base_count;
    logic        read_collides;
    logic        fill_rd_en;
    logic        increment_clk;
    logic        incrementing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_valid <= 1'b0;
            fetch_valid <= 1'b0;
            add_valid <= 1'b0;
            last_valid <= 1'b0;
        end else begin
            accept_valid <= bin_valid && fill_open;
            fetch_valid <= accept_valid;
            add_valid <= fetch_valid;
            last_valid <= write_valid;
        end
    end

    // The stage registers below are read only while a winner is in the
    // fetch or add stage, so they need a clock only while one is on its way
    // there. The older count is taken while the winner that reads it is in
    // the fetch stage.
    assign incrementing = bin_valid || accept_valid || fetch_valid || add_valid;

    clock_gate u_increment_gate (
        .clk         (clk),
        .enable      (incrementing),
        .test_enable (scan_en),
        .gated_clk   (increment_clk)
    );

    always_ff @(posedge increment_clk) begin
        accept_addr <= {bin_region, bin_index};
        fetch_addr <= accept_addr;
        add_addr <= fetch_addr;
        last_addr <= write_addr;
        last_count <= write_count;
        older_count <= last_count;
    end

    // The two forward flags stay on the free clock, so that they still
    // follow the write and last stages on every clock.
    always_ff @(posedge clk) begin
        forward_last <= write_valid && (write_addr == fetch_addr);
        forward_older <= last_valid && (last_addr == fetch_addr);
    end

    // The two writes issued just before this word's add were not yet in the
    // macro when it was read, so their counts are taken instead of the read.
    // The address matches are found one clock ahead to keep the compare off
    // the path into the macro.
    assign write_valid = add_valid;
    assign write_addr = add_addr;

    always_comb begin
        if (forward_last) begin
            base_count = last_count;
        end else if (forward_older) begin
            base_count = older_count;
        end else begin
            base_count = read_count;
        end
    end

    assign write_count = base_count + 16'd1;

    // A read of the word being written in the same cycle is dropped, because
    // its data would come from the forwarding path anyway.
    assign read_collides = write_valid && (write_addr == accept_addr);
    assign fill_rd_en = accept_valid && !read_collides;

    // banks
    logic [1:0]  bank_wr_en;
    logic [7:0]  bank_wr_addr;
    logic [31:0] bank_wr_data;
    logic [1:0]  bank_rd_en;
    logic [7:0]  bank_rd_addr;
    logic [31:0] bank0_rd_data;
    logic [31:0] bank1_rd_data;
    logic        clearing;

    assign clearing = (state == CLEAR_BOTH) || (state == CLEAR_FILL);

    always_comb begin
        bank_wr_en = 2'b00;
        bank_wr_addr = write_addr;
        bank_wr_data = {16'd0, write_count};
        if (clearing) begin
            bank_wr_addr = clear_addr;
            bank_wr_data = 32'd0;
            if (state == CLEAR_BOTH) begin
                bank_wr_en = 2'b11;
            end else begin
                bank_wr_en[fill_bank] = 1'b1;
            end
        end else if (write_valid) begin
            bank_wr_en[fill_bank] = 1'b1;
        end
    end

    always_comb begin
        bank_rd_en = {2{loop_rd_en}};
        bank_rd_addr = loop_rd_addr;
        if (!loop_rd_en) begin
            bank_rd_addr = accept_addr;
            bank_rd_en[fill_bank] = fill_rd_en;
        end
    end

    sram_256x32 u_bank0 (
        .clk     (clk),
        .wr_en   (bank_wr_en[0]),
        .wr_addr (bank_wr_addr),
        .wr_data (bank_wr_data),
        .rd_en   (bank_rd_en[0]),
        .rd_addr (bank_rd_addr),
        .rd_data (bank0_rd_data)
    );

    sram_256x32 u_bank1 (
        .clk     (clk),
        .wr_en   (bank_wr_en[1]),
        .wr_addr (bank_wr_addr),
        .wr_data (bank_wr_data),
        .rd_en   (bank_rd_en[1]),
        .rd_addr (bank_rd_addr),
        .rd_data (bank1_rd_data)
    );

    // Counts never exceed the 1,005 blocks of a field, so the upper half of
    // every word stays zero and only the lower half is added.
    logic [15:0] fill_rd_data;

    assign fill_rd_data = fill_bank ? bank1_rd_data[15:0] : bank0_rd_data[15:0];
    always_ff @(posedge increment_clk) begin
        read_count <= fill_rd_data;
    end

    // loop unit view
    assign loop_rd_new = fill_bank ? bank1_rd_data : bank0_rd_data;
    assign loop_rd_reference = fill_bank ? bank0_rd_data : bank1_rd_data;

    // checks, out of reset only
    always @(posedge clk) begin
        if (rst_n) begin
            no_winner_while_closed: assert (!bin_valid || fill_open);
            boundary_while_filling: assert (!field_boundary || (state == FILL));
            loop_reads_in_loop: assert (!loop_rd_en || ((state == LOOP) && !accept_valid && !fetch_valid && !add_valid));
            clear_without_increment: assert (!clearing || !write_valid);
        end
    end

endmodule
