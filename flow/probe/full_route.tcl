# Full global route in place of each incremental one (a trial of run 41, outside the flow).
# Appended to flow/sbr_top/route.tcl in a checkout at 687b9eb, it makes global routing's
# "global_route -start_incremental" do nothing and "global_route -end_incremental" route every
# net again. On the top of run 41 the full route after the electrical repair went through, and
# the one after the hold repair ended with GRT-0116 (congestion) after 25 minutes.

rename global_route ::flow::global_route_plain
proc global_route {args} {
  if {"-start_incremental" in $args} {
    return
  }
  if {"-end_incremental" in $args} {
    set args [lsearch -all -inline -not -exact $args -end_incremental]
    ::flow::log "full global route in place of the incremental one"
  }
  ::flow::global_route_plain {*}$args
}
