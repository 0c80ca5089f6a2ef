# sbr_top ECO 1 setup

source $::env(FLOW_DIR)/sbr_top/setup.tcl
