// Bad input for the cell-list audit: a full adder from the removal list.
module audit_listed_cell (a, b, carry_in, sum, carry_out);
  input a;
  input b;
  input carry_in;
  output sum;
  output carry_out;

  sky130_fd_sc_hd__fa_1 u_adder (.A(a), .B(b), .CIN(carry_in), .SUM(sum), .COUT(carry_out));
endmodule
