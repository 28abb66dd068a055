// One register stage of both eyes' video and timing flags, without reset.
module video_stage (
    input  logic       clk,

    input  logic [9:0] l_y_in,
    input  logic [9:0] l_c_in,
    input  logic       l_de_in,
    input  logic       l_h_in,
    input  logic       l_v_in,
    input  logic       l_f_in,
    input  logic [9:0] r_y_in,
    input  logic [9:0] r_c_in,
    input  logic       r_de_in,
    input  logic       r_h_in,
    input  logic       r_v_in,
    input  logic       r_f_in,

    output logic [9:0] l_y_out,
    output logic [9:0] l_c_out,
    output logic       l_de_out,
    output logic       l_h_out,
    output logic       l_v_out,
    output logic       l_f_out,
    output logic [9:0] r_y_out,
    output logic [9:0] r_c_out,
    output logic       r_de_out,
    output logic       r_h_out,
    output logic       r_v_out,
    output logic       r_f_out
);

    always_ff @(posedge clk) begin
        l_y_out <= l_y_in;
        l_c_out <= l_c_in;
        l_de_out <= l_de_in;
        l_h_out <= l_h_in;
        l_v_out <= l_v_in;
        l_f_out <= l_f_in;
        r_y_out <= r_y_in;
        r_c_out <= r_c_in;
        r_de_out <= r_de_in;
        r_h_out <= r_h_in;
        r_v_out <= r_v_in;
        r_f_out <= r_f_in;
    end

endmodule
