# Layout picture of a finished level, drawn from its DEF in OpenROAD's viewer (run with -gui and an
# offscreen display).
#   PICTURE_STYLE=cells  macro and block outlines with their instance names, placed logic cells
#                        shaded (fill, taps and other physical cells left out), no routing, no grid
#   PICTURE_STYLE=grid   the supply nets alone on every layer, with the macro and block outlines

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set style cells
if {[info exists ::env(PICTURE_STYLE)]} {
  set style $::env(PICTURE_STYLE)
}
if {![gui::enabled]} {
  puts "Error: the picture needs the viewer (openroad -gui)"
  exit 1
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
switch $style {
  cells {
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
  }
  grid {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
  }
  default {
    puts "Error: unknown PICTURE_STYLE $style"
    exit 1
  }
}

# Draw the die and nothing around it
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Save the picture, and fail where none was written
file delete -force $::env(PICTURE_FILE)
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)] || [file size $::env(PICTURE_FILE)] == 0} {
  puts "Error: no picture was written to $::env(PICTURE_FILE)"
  exit 1
}
puts "Wrote $::env(PICTURE_FILE) ($style)"
