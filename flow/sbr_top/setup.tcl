# sbr_top setup

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set ::flow::macro_orients {fakeregfile_128x64 {R0 MX} sbr_link {R0 MX}}

# The top's clock trees are built of SLVT cells. With the LVT tree, the core_clk registers
# were reached at 370.8 ps at most at SS after the tree, over the 350 ps insertion limit.
set ::flow::clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# Setup repair to a margin (ps) for a stage, by wrapping repair_timing. Run 41 also
# repaired hold at global routing with a guard of 28 ps at the crossbar's frame registers:
# its delay cells and their legalization in the crowded crossbar band stalled the routes
# after the repair, so the flow has no guard (runs/41-top-guard.rst).
proc ::flow::wrap_repair_timing {setup_margin} {
  set ::flow::setup_margin_ps $setup_margin
  rename ::repair_timing ::flow::repair_timing_plain
  proc ::repair_timing {args} {
    if {"-setup" in $args} {
      set args [linsert $args 0 -setup_margin $::flow::setup_margin_ps]
    }
    return [::flow::repair_timing_plain {*}$args]
  }
}
