// Bad input for the cell-list audit: a netlist with no cell instances.
module audit_no_cells (a, y);
  input a;
  output y;

  assign y = a;
endmodule
