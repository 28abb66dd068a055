// The scan clock gate with its clock passed on every edge. Exact for a register whose
// process holds its value whenever the gate's enable is low, as every register behind
// the loop unit's gates does (the status registers load only when finishing or
// withdrawing, the loop's own only in a boundary or a loop state, and the divider's
// only on a start or while busy) and the resampler's tap window does (it loads only
// when it shifts).
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
    assign GCLK = CLK;
endmodule
