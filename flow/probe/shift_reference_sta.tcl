# Shift reference probe (OpenSTA, as sign-off's timing runs): the same pick as
# shift_reference.tcl, on the netlist and Liberty list that it wrote with PROBE_DUMP, with no
# parasitics. Run with sta from the checkout, with PROBE_DUMP, PROBE_CORNER and PROBE_SDC
# (one file a session).

set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "FF"}]
set channel [open $::env(PROBE_DUMP)/libs_$corner.txt]
set libs [read $channel]
close $channel
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(PROBE_DUMP)/netlist.v
link_design sbr_top
set ::clock_tree_built 1
set sdc $::env(PROBE_SDC)
read_sdc $sdc
puts "probe sta $sdc: scan_clk mean [mean_clock_arrival scan_clk]"
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "probe sta $sdc: reference $key"
}
