# Layout picture of a finished level, drawn from its DEF in OpenROAD's viewer (run with -gui and an
# offscreen display).
#   PICTURE_STYLE=cells  macro and block outlines with their instance names, placed logic cells
#                        shaded (fill, taps and other physical cells left out), no routing, no grid
#   PICTURE_STYLE=grid   the supply nets alone on every layer, with the macro and block outlines
#   PICTURE_STYLE=path   the cells style over the whole die with a timing path (PICTURE_PATH, from
#                        worst_path.py): its logic cells, its launch and capture registers and the
#                        wires of its nets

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
  path {
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Labels" visible true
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

# Highlight the path's instances and the nets that join them, the nets' wires showing the route
# Groups: 0 the logic cells on the path, 1 the launch and capture registers, 2 the nets of the path
# (whole nets, with their branches to other loads). Straight rulers from centre to centre would
# carry their lengths as text, which crowds the short stages at this scale.
if {$style eq "path"} {
  set block [ord::get_db_block]
  set path_file [expr {[info exists ::env(PICTURE_PATH)] ? $::env(PICTURE_PATH) : ""}]
  if {![file isfile $path_file]} {
    puts "Error: the path file '$path_file' (PICTURE_PATH) is missing"
    exit 1
  }
  set ends {}
  set stages {}
  set handle [open $path_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^# (startpoint|endpoint): (\S+)$} $line -> kind name]} {
      lappend ends $name
    } elseif {![string match "#*" $line] && [regexp {^(\S+) (\S+) (\S+) \S+$} $line -> name cell pin]} {
      lappend stages [list $name $cell $pin]
    }
  }
  close $handle
  if {[llength $stages] == 0} {
    puts "Error: the path file $path_file lists no instance"
    exit 1
  }
  set centres {}
  foreach stage $stages {
    lassign $stage name cell pin
    # Names read from a DEF keep the escapes of their brackets
    set def_name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $def_name]
    if {$inst eq "NULL"} {
      puts "Error: the path names $name, which the layout lacks"
      exit 1
    }
    set master [[$inst getMaster] getName]
    set iterm [$inst findITerm $pin]
    if {$master ne $cell || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "Error: the path's $name $cell $pin does not match the layout's $name $master"
      exit 1
    }
    gui::highlight_inst $def_name [expr {$name in $ends ? 1 : 0}]
    gui::highlight_net [[$iterm getNet] getName] 2
    set box [$inst getBBox]
    lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  gui::add_label {*}[lindex $centres 0] "launch" "top right" white 14
  gui::add_label {*}[lindex $centres end] "capture" "bottom left" white 14
}

# Save the picture, and fail where none was written
file delete -force $::env(PICTURE_FILE)
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)] || [file size $::env(PICTURE_FILE)] == 0} {
  puts "Error: no picture was written to $::env(PICTURE_FILE)"
  exit 1
}
puts "Wrote $::env(PICTURE_FILE) ($style)"
