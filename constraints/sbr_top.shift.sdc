# sbr_top scan shift constraints

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Select scan_clk at every root mux.
set_case_analysis 1 [get_ports scan_mode]
# Hold the scan enable high for the whole shift. A clock gate whose test enable is held at 1
# passes no rising edge in OpenSTA, so with the enable held at the port the flow's sessions
# left every register behind a clock gate unclocked when at_mean_arrival picked the port
# budgets' reference register below, and took a reference 116 ps later at FF than sign-off,
# which times those registers (run 40). A flow session (one with flow/lib/common.tcl loaded)
# holds the enable at the scan flops and partitions that it reaches instead, and leaves the
# clock gates' test enables free, since they only force a gate open. Before the chains are
# stitched, scan_en reaches no scan flop and is held at the port.
set scan_enable_pins {}
if {[info exists ::flow::block]} {
  foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enable_pins $pin
    }
  }
}
if {[llength $scan_enable_pins]} {
  set_case_analysis 1 $scan_enable_pins
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memory twice as much, since its Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
# Set sbr_abstract to 1 when the views are written, because a driving cell would enter every arc of the view.
if {![info exists ::sbr_abstract] || !$::sbr_abstract} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan ports
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# The functional budgets stay in force against scan_clk, so that shift adds no hold work at the ports.
set_input_delay {*}$outside -max 2400 [get_ports lane*_data*]
set_input_delay {*}$outside -min 200 [get_ports lane*_data*]
set_input_delay {*}$outside -max 2700 [get_ports sysref*]
set_input_delay {*}$outside -min 300 [get_ports sysref*]
set_output_delay {*}$outside -max 1100 [get_ports cpri*_data*]
set_output_delay {*}$outside -min 0 [get_ports cpri*_data*]
set_input_delay {*}$outside -max 1200 [get_ports cpri_hfp]
set_input_delay {*}$outside -min 0 [get_ports cpri_hfp]
set packet_inputs [get_ports {pkt_in_valid pkt_in_data* pkt_in_last pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data* pkt_out_last}]
set_input_delay {*}$outside -max 380 $packet_inputs
set_input_delay {*}$outside -min 0 $packet_inputs
set_output_delay {*}$outside -max 380 $packet_outputs
set_output_delay {*}$outside -min 0 $packet_outputs

# Resets
# The raw resets stay asynchronous in shift, with the bounds of the functional mode.
foreach link {0 1 2 3} {
  set_max_delay -ignore_clock_latency 5425 -from [get_ports jlink_rst_n$link]
  set_false_path -hold -from [get_ports jlink_rst_n$link]
}
set_max_delay -ignore_clock_latency 941 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2712 -from [get_ports cpri_rst_n]
set_false_path -hold -from [get_ports cpri_rst_n]
