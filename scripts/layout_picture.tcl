# Layout picture of a finished level, drawn from its DEF in OpenROAD's viewer (run with -gui and an
# offscreen display).
#   PICTURE_STYLE=cells  macro and block outlines with their instance names, placed logic cells
#                        shaded (fill, taps and other physical cells left out), no routing, no grid
#   PICTURE_STYLE=grid   the supply nets alone on every layer, with the macro and block outlines
#   PICTURE_STYLE=patch  the region of a metal-only patch (PICTURE_PATCH): its spares, the registers
#                        it rewires, the test access port's cells and the patched nets' wires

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
  patch {
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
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

# Highlight the patch and draw the region around it
# Groups: 0 the spares used, 1 the rewired registers, 2 the new nets, 3 the old nets that the patch
# connects, 4 the test access port's other cells.
if {$style eq "patch"} {
  set block [ord::get_db_block]
  set spares {}
  set registers {}
  set new_nets {}
  set old_nets {}
  set handle [open $::env(PICTURE_PATCH)]
  while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      net {lappend new_nets [lindex $fields 1]}
      untie {lappend spares [lindex $fields 1]}
      break {lappend registers [lindex $fields 1]}
      connect {lappend old_nets [lindex $fields 3]}
    }
  }
  close $handle
  set spares [lsort -unique $spares]
  set touched {}
  foreach name [lsort -unique $old_nets] {
    if {$name ni $new_nets} {
      lappend touched $name
    }
  }
  set old_nets $touched
  set boxes {}
  # Names read from a DEF keep the escapes of their brackets
  set registers [lmap name $registers {string map {[ \\[ ] \\]} $name}]
  set old_nets [lmap name $old_nets {string map {[ \\[ ] \\]} $name}]
  foreach name [concat $spares $registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "Error: the patch names $name, which the layout lacks"
      exit 1
    }
    lappend boxes [$inst getBBox]
  }
  foreach inst [$block getInsts] {
    if {[string match u_tap.* [$inst getName]] && [$inst getName] ni $registers} {
      gui::highlight_inst [$inst getName] 4
    }
  }
  foreach name $spares {
    gui::highlight_inst $name 0
  }
  foreach name $registers {
    gui::highlight_inst $name 1
  }
  foreach name $new_nets {
    gui::highlight_net $name 2
  }
  foreach name $old_nets {
    gui::highlight_net $name 3
  }
  set margin [ord::microns_to_dbu 25]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}]] {ord::dbu_to_microns $value}]
}

# Save the picture, and fail where none was written
file delete -force $::env(PICTURE_FILE)
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)] || [file size $::env(PICTURE_FILE)] == 0} {
  puts "Error: no picture was written to $::env(PICTURE_FILE)"
  exit 1
}
puts "Wrote $::env(PICTURE_FILE) ($style)"
