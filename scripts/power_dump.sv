// Switching activity of the design under test, for power analysis
module power_dump;
  string file;

  initial begin
    if (!$value$plusargs("saif=%s", file))
      file = "activity.saif";
    $dumpfile(file);
    $dumpvars(0, sinopia_dbc_tb.dut);
  end
endmodule

bind sinopia_dbc_tb power_dump u_power_dump ();
