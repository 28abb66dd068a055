// Good input for the cell-list audit: only approved cells.
module audit_clean (a, b, clk, q);
  input a;
  input b;
  input clk;
  output q;
  wire sum;

  sky130_fd_sc_hd__xor2_1 u_xor (.A(a), .B(b), .X(sum));
  sky130_fd_sc_hd__dfxtp_1 \u_reg.q_reg (.CLK(clk), .D(sum), .Q(q));
endmodule
