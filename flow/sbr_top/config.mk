# sbr_top settings

DESIGN_JSON = design.json

# synthesis
export SYNTH_BLACKBOXES = sbr_link
export SYNTH_MACROS = fakeregfile_128x64
# ABC's target is a core stage's logic budget: 941 ps less uncertainty, derates and flop.
export SYNTH_DELAY_PS = 760
export SYNTH_LOAD_FF = 3.9

# views and neighbours
export FLOW_MACROS = fakeregfile_128x64
export FLOW_BLOCKS = sbr_link

# floorplan
# The partition's frozen height sets the 2:1 outline, a 286.2 x 143.1 um die.
export CORE_UTILIZATION = 56
export TOP_MARGIN = 1.08
export WEST_CHANNEL = 4.0
export LINK_CHANNEL = 1.08
export MACRO_HALO = 1.0
export MEMORY_COLUMNS = 3 3 2
export MEMORY_CHANNEL = 9.5
FLOORPLAN_SETTINGS = TOP_MARGIN WEST_CHANNEL LINK_CHANNEL MACRO_HALO MEMORY_COLUMNS MEMORY_CHANNEL

# placement
export PLACE_DENSITY = 0.70
export PLACE_PADDING = 1

# clock tree and repair
# Hold is repaired 5 ps beyond zero for the change from estimated to extracted wires; the
# ECO round repairs what routing leaves. A margin of 10 ps took 10,451 hold buffers at the
# tree stage against 5,196, and the incremental global routes around the later repairs then
# took 25 minutes to over an hour each (run 40). Hold buffers stop at 20% of the instances,
# about 7% of the standard-cell area at 0.06 um2 a buffer.
export HOLD_MARGIN_PS = 5
export HOLD_BUFFER_PCT = 20
