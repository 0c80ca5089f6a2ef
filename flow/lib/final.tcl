# Final stage: database, netlist, parasitics and reports

source [file dirname [info script]]/common.tcl

# The last ECO round's database: 5_3_eco, or 5_4_eco where the block has a second round.
# The constraints are read after the parasitics, since the port budgets pick their
# reference pins from the clock arrivals.
set corners $::env(CORNERS)
::flow::open_stage $::env(FINAL_INPUT).odb none $corners

# Write the layout before extraction, which drops the router's patches.
::flow::save_stage 6_final.odb
write_def $::flow::build/tmp/6_final.def
file rename -force $::flow::build/tmp/6_final.def $::flow::build/6_final.def
write_verilog -remove_cells [concat $::flow::fill_cells $::flow::tap_cell] $::flow::build/tmp/6_final.v
file rename -force $::flow::build/tmp/6_final.v $::flow::build/6_final.v

# Extract once, since the kit has one set of rules, and read the result into each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::flow::platform_dir/rcx_patterns.rules
write_spef $::flow::build/tmp/6_final.spef
file rename -force $::flow::build/tmp/6_final.spef $::flow::build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $::flow::build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
::flow::free_scan_enable

::flow::report_slack 6_final
::flow::report_hold 6_final $corners
::flow::report_clocks 6_final $corners
::flow::report_cells 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::flow::reports/6_final_electrical.txt
::flow::save_picture $::flow::build/6_final.odb $::flow::reports/6_final.png
