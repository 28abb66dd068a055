# Copy of a DEF with the SCD pin of one flop of a chain left open, for the
# scan description to reject
source flow/settings/common.tcl
package require json

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach abstract $::env(FAULT_LEFS) {
    read_lef $abstract
}
read_def $::env(FAULT_DEF_IN)
set block [ord::get_db_block]

set file [open $::env(FAULT_DESCRIPTION)]
set description [json::json2dict [read $file]]
close $file
set chain [lindex [dict get $description chains] $::env(FAULT_CHAIN)]
set name [lindex [dict get $chain cells] $::env(FAULT_POSITION)]

# The description gives names without the DEF's escapes
set inst NULL
foreach candidate [$block getInsts] {
    if {[regsub -all {\\(.)} [$candidate getName] {\1}] eq $name} { set inst $candidate }
}
if {$inst eq "NULL"} { error "no instance $name" }
[$inst findITerm SCD] disconnect
write_def $::env(FAULT_DEF_OUT)
puts "chain $::env(FAULT_CHAIN): SCD of $name left open"
