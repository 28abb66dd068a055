// The scan clock gate with its clock passed on every edge. Exact for a register whose
// process holds its value whenever the gate's enable is low, as the loop unit's status
// registers do (they load only when finishing or withdrawing, the gate's enable) and the
// resampler's tap window does (it loads only when it shifts).
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
    assign GCLK = CLK;
endmodule
