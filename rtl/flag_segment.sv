// Stages of the flag delay behind two clock gates, one for de and one for the timing flags.
// Each gate's count is loaded when the stage before differs from the first stage and runs
// down the clocks until that value has reached the last stage. At zero every stage holds the
// value of the stage before, so a closed gate leaves the segment as a shift would.
module flag_segment #(
    parameter int LENGTH = 16
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              de_before,
    input  logic              h_before,
    input  logic              v_before,
    input  logic              f_before,
    output logic [LENGTH-1:0] de_stage,
    output logic [LENGTH-1:0] h_stage,
    output logic [LENGTH-1:0] v_stage,
    output logic [LENGTH-1:0] f_stage,
    output logic [1:0]        open,
    output logic [7:0]        count
);

    localparam logic [3:0] LOAD = 4'(LENGTH - 1);

    // Both gates also open during reset, so that the reset value is clocked in as well as set
    // asynchronously; a simulator that starts with reset already low sees no reset edge.
    logic       de_entering;
    logic [3:0] de_count;
    logic       de_enable;
    logic       de_clk;
    logic       timing_entering;
    logic [3:0] timing_count;
    logic       timing_enable;
    logic       timing_clk;

    assign de_entering = de_before != de_stage[0];
    assign de_enable = de_entering || de_count != '0 || !rst_n;
    assign timing_entering = h_before != h_stage[0] || v_before != v_stage[0] || f_before != f_stage[0];
    assign timing_enable = timing_entering || timing_count != '0 || !rst_n;
    assign open = {timing_enable, de_enable};
    assign count = {timing_count, de_count};

    // data enable
    clock_gate u_de_gate (
        .clk         (clk),
        .enable      (de_enable),
        .test_enable (scan_en),
        .gated_clk   (de_clk)
    );

    always_ff @(posedge de_clk or negedge rst_n) begin
        if (!rst_n) begin
            de_stage <= '0;
            de_count <= '0;
        end else begin
            de_stage <= {de_stage[LENGTH-2:0], de_before};
            de_count <= de_entering ? LOAD : de_count - 4'd1;
        end
    end

    // timing flags, reset to blanking
    clock_gate u_timing_gate (
        .clk         (clk),
        .enable      (timing_enable),
        .test_enable (scan_en),
        .gated_clk   (timing_clk)
    );

    always_ff @(posedge timing_clk or negedge rst_n) begin
        if (!rst_n) begin
            h_stage <= '1;
            v_stage <= '1;
            f_stage <= '0;
            timing_count <= '0;
        end else begin
            h_stage <= {h_stage[LENGTH-2:0], h_before};
            v_stage <= {v_stage[LENGTH-2:0], v_before};
            f_stage <= {f_stage[LENGTH-2:0], f_before};
            timing_count <= timing_entering ? LOAD : timing_count - 4'd1;
        end
    end

endmodule
