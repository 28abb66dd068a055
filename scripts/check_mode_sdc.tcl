# A mode's SDC read alone against the block's netlist, run by OpenSTA from mk/views.mk

set design sinopia_dbc
set sdc $::env(VIEW_SDC)

foreach file $::env(REFERENCE_LIBERTY) {
    read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design

# Every object that the file names must exist in this netlist
if {[catch {with_output_to_variable messages [list read_sdc $sdc]} message]} {
    puts "FAIL $sdc: $message"
    exit 1
}
puts $messages
set missing [regexp -all -line {not found} $messages]
if {$missing} {
    puts "FAIL $sdc: $missing objects not found"
    exit 1
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk reg_clk}} {
    puts "FAIL $sdc: clocks $clocks, expected clk and reg_clk"
    exit 1
}
puts "$sdc: read alone, clocks [join $clocks {, }]"
