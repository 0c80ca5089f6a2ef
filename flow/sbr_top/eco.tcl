# sbr_top ECO settings

# The top's hold paths end at the partitions' pins and the memories, where the views
# carry the partition's own margin, so the top keeps a smaller one.
set ::env(ECO_HOLD_MARGIN_PS) 5

# Pad each partition's scan inputs with one delay cell. The partitions' views carry no hold
# check there, and flat timing read -2.3 ps in shift at FF from scan_in[1] into u_link1's
# first jlink_clk chain flop, whose clock arrives 11 ps after the other copies'.
set ::env(ECO_PAD_PINS) {}
foreach link {u_link0 u_link1 u_link2 u_link3} {
  lappend ::env(ECO_PAD_PINS) "$link/scan_in\[0\]" "$link/scan_in\[1\]"
}
set ::env(ECO_PAD_CELLS) 1

# Electrical repair on the extracted wires: drivers are sized to 290 ps at the loads, and
# a net that no size mends is split into groups of at most four loads, each behind a
# buffer at its centre. repair_design judges routed nets by its own wire estimate, which
# put most of run 38's 121 slew violators under the limit.
set ::env(ECO_ELECTRICAL) extracted
set ::env(ECO_SLEW_TARGET_PS) 290
set ::env(ECO_SPLIT_BUFFER) BUFx4f_ASAP7_75t_L
set ::env(ECO_SPLIT_LOADS) 4

# Split nets speed their far loads up, so hold is timed again after the repairs.
set ::env(ECO_HOLD_AGAIN) 1

# Route the changed nets, and the nets whose wires on M1 to M3 pass within 0.5 um of a
# changed cell, with every other wire held. Global routing repairs to margins, so the
# routed top should need few new cells; routing every net again took over three hours
# (runs 38 and 39).
set ::env(ECO_ROUTE) held
set ::env(ECO_RIPUP_UM) 0.5

# The router's passes end at 30. In run 40 the round's markers fell to 2 by the 27th pass and
# stayed there through the 46th, with passes of up to 18 minutes in the crossbar band; with
# the cap the round ends on those 2 M2 shorts after 3 h 05 min of routing. A routing repair
# stage around them (fix.tcl) did not converge, so the top has none.
set ::env(ECO_ROUTE_END_ITER) 30
