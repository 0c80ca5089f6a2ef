# Picture of a routed ECO database with the nets of its router markers
#
# openroad -gui -exit flow/probe/eco_markers_picture.tcl, with ECO_DB, ECO_DRC, ECO_ADDED, PICTURE_FILE, PICTURE_AREA
# (x1 y1 x2 y2 in um) and PICTURE_RESOLUTION (um a pixel) set; QT_QPA_PLATFORM=offscreen runs it without a display.

read_db $::env(ECO_DB)
gui::fit
gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false

# Highlight the cells that the patch added, listed one a line in ECO_ADDED.
set added 0
set channel [open $::env(ECO_ADDED)]
foreach line [split [read $channel] "\n"] {
  set name [lindex $line 0]
  if {$name ne "" && [[ord::get_db_block] findInst $name] ne "NULL"} {
    gui::highlight_inst $name 0
    incr added
  }
}
close $channel
puts "picture: $added added cells highlighted"

# Highlight the signal nets that the router's markers name.
set marked [dict create]
set channel [open $::env(ECO_DRC)]
foreach line [split [read $channel] "\n"] {
  if {![string match "*srcs:*" $line]} {
    continue
  }
  foreach source [lrange [string trim $line] 1 end] {
    if {[string match net:* $source] && $source ni {net:VDD net:VSS}} {
      dict set marked [string range $source 4 end] 1
    }
  }
}
close $channel
foreach name [dict keys $marked] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    gui::highlight_net $name 1
  }
}
puts "picture: [dict size $marked] nets named by markers highlighted"

save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
