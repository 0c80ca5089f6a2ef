# sbr_top setup

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set ::flow::macro_orients {fakeregfile_128x64 {R0 MX} sbr_link {R0 MX}}

# The top's clock trees are built of SLVT cells. With the LVT tree, the core_clk registers
# were reached at 370.8 ps at most at SS after the tree, over the 350 ps insertion limit.
set ::flow::clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# Hold guard at the crossbar's frame registers. They take the partitions' sample outputs
# straight from the ports and are clocked behind the link frame gates, on long clock wires
# that global routing estimates 13 to 21 ps fast at FF, while the partitions' clock chains
# come out faster once extracted. Run 40's routed top read them up to 38 ps worse at FF
# than its global route (+2.6 to -35.5 ps, 277 endpoints), and their repair after routing
# needed a three-hour ECO route in the crowded crossbar band. While global routing repairs
# hold, these clock pins take a hold uncertainty of 28 ps, 20 ps above the constraints' 8;
# it is taken off after the repair, so no report counts it, and the ECO round, on extracted
# wires, repairs what is left without it. A guard of 50 ps in the tree stage as well took
# 3,600 more delay cells into the crossbar band, and the first global route then overflowed
# (run 41).
set ::flow::hold_guard_ps 28
proc ::flow::guard_hold {} {
  set pins [get_pins -quiet {u_xbar.g_link*.frame_*/CLK}]
  if {[llength $pins] == 0} {
    error "hold guard: no crossbar frame register found"
  }
  set_clock_uncertainty -hold $::flow::hold_guard_ps $pins
  ::flow::log "hold guard: [llength $pins] crossbar frame registers at $::flow::hold_guard_ps ps of hold uncertainty"
  return $pins
}

# Wrap repair_timing for global routing: setup repair to a margin (ps), and hold repair with
# the guard above.
proc ::flow::wrap_repair_timing {setup_margin} {
  set ::flow::setup_margin_ps $setup_margin
  rename ::repair_timing ::flow::repair_timing_plain
  proc ::repair_timing {args} {
    if {"-setup" in $args} {
      set args [linsert $args 0 -setup_margin $::flow::setup_margin_ps]
    }
    if {"-hold" ni $args} {
      return [::flow::repair_timing_plain {*}$args]
    }
    set guarded [::flow::guard_hold]
    set code [catch {::flow::repair_timing_plain {*}$args} message]
    unset_clock_uncertainty -hold $guarded
    return -code $code $message
  }
}
