// Simulation model of the kit macro sky130_sram_1kbyte_1rw1r_8x1024_8, with its LEF's signal pins.
// Inputs are registered on the rising edge; a write lands and read data
// appear after the falling edge, as the macro's Liberty times them.
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
    input  logic              clk0,
    input  logic              csb0,
    input  logic              web0,
    input  logic [0:0]        wmask0,
    input  logic [9:0]        addr0,
    input  logic [7:0]       din0,
    output logic [7:0]       dout0,
    input  logic              clk1,
    input  logic              csb1,
    input  logic [9:0]        addr1,
    output logic [7:0]       dout1
);

    logic [7:0] memory [0:1023];

    logic              csb0_q;
    logic              web0_q;
    logic [0:0]        wmask0_q;
    logic [9:0]        addr0_q;
    logic [7:0]       din0_q;
    logic              csb1_q;
    logic [9:0]        addr1_q;

    // input registers
    always_ff @(posedge clk0) begin
        csb0_q <= csb0;
        web0_q <= web0;
        wmask0_q <= wmask0;
        addr0_q <= addr0;
        din0_q <= din0;
    end

    always_ff @(posedge clk1) begin
        csb1_q <= csb1;
        addr1_q <= addr1;
    end

    // port 0: write or read after the falling edge
    always_ff @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            for (int lane = 0; lane < 1; lane++) begin
                if (wmask0_q[lane]) begin
                    memory[addr0_q][lane*8 +: 8] <= din0_q[lane*8 +: 8];
                end
            end
        end
        if (!csb0_q && web0_q) begin
            dout0 <= memory[addr0_q];
        end
    end

    // port 1: read after the falling edge
    always_ff @(negedge clk1) begin
        if (!csb1_q) begin
            dout1 <= memory[addr1_q];
        end
    end

endmodule
