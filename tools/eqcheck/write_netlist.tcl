# Gate netlist of a layout database: laypnr tools/eqcheck/write_netlist.tcl (LAYOUT_DB, LAYOUT_NETLIST)
read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
