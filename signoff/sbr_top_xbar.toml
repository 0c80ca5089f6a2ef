include = ["signoff/sbr_top.limits.toml", "signoff/sbr_top_eco1.common.toml"]
design = "build/xbar/src/design.json"
patience = 2

# The crossbar fix (eco/xbar/) on top of ECO 1's sources: the RTL of a new implementation of the top, which
# no ECO on the released floorplan can carry. Only its functional groups are run, with --only
# lock,design,bench,coverage,mutants,faults; there is no layout of it, so a full run fails.
[files]
synth = "build/sbr_top_xbar/1_synth.v"
odb = "build/sbr_top_xbar/6_final.odb"
gds = "build/sbr_top_xbar/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/xbar/src/rtl/macro/fakeregfile_128x64.sv"]

# The crossbar as released, whose serializer stalls a whole link while one request waits
[[fault]]
patch = "tests/faults/xbar_serializer.patch"
fails = "bench:run/test=stall"

# A select that reads the route table two cycles after the pick, as before the picked-route fix, writes one
# sample of the direct route that test=resampler_grid moves into its old memory at the new carrier's ring
[[fault]]
patch = "tests/faults/xbar_select_route.patch"
fails = "bench:run/test=resampler_grid"
