// The clock gate cell with a free output: every load timing of the registers
// behind it is then allowed, which covers the real gate's
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
    (* anyseq *) wire free_clock;
    assign GCLK = free_clock;
endmodule
