# Shift reference probe (OpenROAD): which register at_mean_arrival picks as the port
# budgets' reference in shift, and the mean scan_clk arrival, at one corner of a database
# after the tree. Prints lines that start with "probe". Writes nothing in the build, except
# with PROBE_DUMP, a folder that receives the netlist and the corner's Liberty list for
# shift_reference_sta.tcl.
#
# Run from the checkout with the flow's environment of the top (FLOW_BLOCK=sbr_top,
# BUILD_DIR, BUILD_ROOT, FLOW_DIR, THREADS, CORNERS, FLOW_MACROS, FLOW_BLOCKS) and
#   PROBE_DB          database, e.g. build/sbr_top/4_1_cts.odb
#   PROBE_CORNER      corner (default FF)
#   PROBE_SDC         shift constraints to read, e.g. the file of an earlier commit
#                     (git show COMMIT:constraints/sbr_top.shift.sdc); one file a session,
#                     since a second read_sdc keeps the first one's case analysis
#   PROBE_ESTIMATE    1 for placement estimates of the wires, 0 for none (default 0)
#   PROBE_BLOCKS      1 to read the file again with the blocks' clock pins counted among
#                     the registers, as sdc.tcl counts them where it finds no database
# Run 41 read the constraints of 573d9b2, and the same with the scan_en case analysis line
# taken out ("scan_en free").

source [file dirname [info script]]/../lib/common.tcl

set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "FF"}]
::flow::read_libraries $corner
read_db $::env(PROBE_DB)
::flow::set_parasitics
if {[info exists ::env(PROBE_ESTIMATE)] && $::env(PROBE_ESTIMATE)} {
  estimate_parasitics -placement
}
if {[info exists ::env(PROBE_DUMP)]} {
  set libs [concat [::flow::std_libs $corner] [::flow::driver_libs $corner]]
  foreach macro $::env(FLOW_MACROS) {
    lappend libs [::flow::macro_lib $macro]
  }
  foreach block $::env(FLOW_BLOCKS) {
    lappend libs $::env(BUILD_ROOT)/$block/views/${block}_$corner.lib
  }
  set channel [open $::env(PROBE_DUMP)/libs_$corner.txt w]
  puts $channel $libs
  close $channel
  write_verilog $::env(PROBE_DUMP)/netlist.v
}

proc report_pick {label sdc} {
  read_sdc $sdc
  puts "probe $label $sdc: scan_clk mean [mean_clock_arrival scan_clk]"
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "probe $label $sdc: reference $key"
  }
  array unset ::clock_arrival::chosen
  report_checks -path_delay min -from [get_ports pkt_out_ready] -format end -group_path_count 3
}

set ::clock_tree_built 1
report_pick openroad $::env(PROBE_SDC)
if {[info exists ::env(PROBE_BLOCKS)] && $::env(PROBE_BLOCKS)} {
  proc ::clock_arrival::macros {} {
    return {}
  }
  report_pick openroad+blocks $::env(PROBE_SDC)
}
