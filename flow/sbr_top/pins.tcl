# sbr_top pins

set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_height [expr {double([$die yMax]) / $unit}]

# Give each link's lanes, SYSREF, clock and reset the west edge beside its partition,
# lane 2k in the north half and lane 2k+1 in the south half.
set index 0
foreach link [::flow::block_instances sbr_link] {
  set box [$link getBBox]
  set bottom [expr {double([$box yMin]) / $unit}]
  set top [expr {double([$box yMax]) / $unit}]
  set middle [expr {($bottom + $top) / 2}]
  set_io_pin_constraint -region left:$middle-$top -pin_names [::flow::port_names lane[expr {2 * $index}]_data*]
  set_io_pin_constraint -region left:$bottom-$middle -pin_names [::flow::port_names lane[expr {2 * $index + 1}]_data*]
  set_io_pin_constraint -region left:$bottom-$top -pin_names [::flow::port_names "sysref$index jlink_clk$index jlink_rst_n$index"]
  incr index
}

# CPRI ports on the east edge, port 0 to the north, with their clock in the middle
set ports [llength [get_ports cpri*_data*]]
set ports [expr {$ports / 66}]
set band [expr {$die_height / $ports}]
for {set port 0} {$port < $ports} {incr port} {
  set top [expr {$die_height - $port * $band}]
  set bottom [expr {$top - $band}]
  set_io_pin_constraint -region right:$bottom-$top -pin_names [::flow::port_names cpri${port}_data*]
}
set_io_pin_constraint -region right:* -pin_names [::flow::port_names {cpri_clk cpri_rst_n cpri_hfp}]

# Packets and scan on the north edge above the band east of the partitions, and the core
# clock there above the band's middle, where its tree starts. Left free on the north edge,
# the pin placer put scan ports above the north partition while their chains end in the
# band, and the router could only cross the partitions in the channels on M2: the wire to
# scan_out broke the buffers' 320 ps input slew limit, and repair put a buffer over the
# partition, where no row is.
set band_west 0.0
foreach link [::flow::block_instances sbr_link] {
  set band_west [expr {max($band_west, double([[$link getBBox] xMax]) / $unit)}]
}
set band_middle [expr {($band_west + double([$die xMax]) / $unit) / 2}]
set_io_pin_constraint -region top:[expr {$band_middle - 4.0}]-[expr {$band_middle + 4.0}] -pin_names core_clk
set_io_pin_constraint -region top:[expr {$band_west + 2.0}]-[expr {double([$die xMax]) / $unit - 2.0}] \
  -pin_names [::flow::port_names {pkt_* core_rst_n scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
