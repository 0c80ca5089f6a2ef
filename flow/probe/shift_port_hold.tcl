# Shift-mode hold probe: times one endpoint of the final top at one corner, in one
# session, with the shift constraints as a flow session reads them and sign-off's
# extraction of that corner. Run 40 ran it when the constraints held scan_en at the port;
# since run 41 they hold it at the scan flops and partitions in a flow session. It prints the register that the constraints' at_mean_arrival
# took as the ports' reference, the worst hold path to the endpoint and the worst from an
# input port. Writes nothing.
#
# Run from the checkout, with the flow's environment of the top (FLOW_BLOCK=sbr_top,
# BUILD_DIR, BUILD_ROOT, FLOW_DIR, THREADS, CORNERS, FLOW_MACROS, FLOW_BLOCKS) and
#   PROBE_CORNER    corner (default FF)
#   PROBE_ENDPOINT  endpoint pin (default u_cfg.pkt_out_data[2]$_DFFE_PP_/D)
# after a sign-off run of the top has written build/signoff/sbr_top/parasitics.

source [file dirname [info script]]/../lib/common.tcl

set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "FF"}]
set endpoint [expr {[info exists ::env(PROBE_ENDPOINT)] ? $::env(PROBE_ENDPOINT) : {u_cfg.pkt_out_data[2]$_DFFE_PP_/D}}]
::flow::read_libraries $corner
read_db $::flow::build/6_final.odb
read_spef $::env(BUILD_ROOT)/signoff/sbr_top/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/sbr_top.shift.sdc
set_propagated_clock [all_clocks]
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "probe: reference of [lindex [split $key ,] 0]: [lindex [split $key ,] 1]"
}
report_checks -path_delay min -to [get_pins $endpoint] -format end
report_checks -path_delay min -to [get_pins $endpoint]
report_checks -path_delay min -from [all_inputs] -to [get_pins $endpoint] -format end
