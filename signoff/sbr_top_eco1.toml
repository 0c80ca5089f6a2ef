include = ["signoff/sbr_top.limits.toml", "signoff/sbr_top_eco1.common.toml", "signoff/sbr_top_eco1.frozen.toml"]
design = "build/eco1/src/design.json"
patience = 2

# The ECO'd top: the released top's database with the patched RTL's changed cones
[files]
synth = "build/sbr_top_eco1/1_synth.v"
odb = "build/sbr_top_eco1/6_final.odb"
gds = "build/sbr_top_eco1/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/src/rtl/macro/fakeregfile_128x64.sv"]

# Only the changed cones may differ from the released top, which stays the partition's neighbour
# in the hub: ports, pin shapes and order, die and core, and every unchanged cell where it stood.
# The cells that the ECO removes or moves, with their reason, are in sbr_top_eco1.frozen.toml.
[frozen]
start = "build/sbr_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Goals on the size of the change (cells added and removed, nets routed again) follow from the routed patch,
# which does not exist yet: the plan adds 175 cells and removes 43, and its routing ends with three shorts (runs/35)

# Survivor 27 of the top's draw (one memory's write arbiter with a fixed order), which slips past a check of
# write-before-read order, so that the write-to-read margin at the memory pins is seen to catch it
[[fault]]
patch = "tests/faults/xbar_fixed_order.patch"
fails = "bench:run/test=delays"

# Release 1.0's resampler, which takes an output's port and carrier when it leaves (design review R21)
[[fault]]
patch = "tests/faults/resampler_destination.patch"
fails = "bench:run/test=resampler_grid"
