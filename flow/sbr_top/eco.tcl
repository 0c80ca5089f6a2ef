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

# Route every signal net again on its guides after the repair, since the ECO's new cells
# are many (757 in run 36) and holding the untouched wires did not converge.
set ::env(ECO_ROUTE) all
