# Interface timing of a level, arc by arc as a timing view states it
#
# Run by OpenSTA (sta -no_init -exit) with:
#   VIEW_TOP       the module to time: the level itself, or a wrapper that holds the level's timing
#                  view as its one cell, ports to pins
#   VIEW_LIBS      Liberty files of the cells, macros and hardened blocks, of one corner
#   VIEW_NETLISTS  Verilog netlists
#   VIEW_SPEF      the level's extracted wires; empty for a wrapper of the timing view
#   VIEW_SDC       the level's functional constraints as the block reads them
#   VIEW_OUT       folder for the arcs (arcs.csv) and the constraints as read here
#
# Both the netlist and the wrapped timing view are timed by this same script, so that the view is
# read as the chip's timer reads it: with its pin capacitances, its early and late arcs, the
# constraints' derates on its delays and the constraints' loads on its outputs.
#
# For each clock in turn every data input gets an input delay of 0 and every output an output delay
# of 0 against the clock's rising edge, so that an arc comes out as the views define it:
#   setup  = data delay from the input - capture clock delay + library setup (or recovery)
#   hold   = capture clock delay + library hold (or removal) - data delay from the input
#   clock-to-output, late and early = launch clock delay + data delay to the output
# with the constraints' derates and loads and without clock uncertainty. A check arc is the worst
# over the registers that the input reaches, at each edge of the input. The constraints are read
# without their port delays, which this script sets, and without exceptions that name -to or
# -through, which the views leave out.

proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach name {VIEW_TOP VIEW_LIBS VIEW_NETLISTS VIEW_SPEF VIEW_SDC VIEW_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_NETLISTS) $::env(VIEW_SDC) $::env(VIEW_SPEF)] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}
set out $::env(VIEW_OUT)
file mkdir $out

# Read the level
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(VIEW_TOP)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)

  # Stop where a driver with loads has no extracted wires
  # Drivers left without wires are the outputs of macros and cells that drive nothing.
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $report "\n"] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      fail "unread line of the wire annotation report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      # The timer finds no net of a port; its net bears its name
      set pin [get_ports $name]
      set net [get_nets -quiet $name]
      if {$net eq "" || [lsearch -exact [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}] $name] < 0} {
        fail "the wire annotation report names port $name, whose net is not found"
      }
    } else {
      fail "the wire annotation report names $name, which is no pin"
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne [get_full_name $pin] && [get_property $other direction] in {input inout}} {
          incr loads
        }
      }
      foreach other [get_ports -quiet -of_objects $net] {
        if {[get_full_name $other] ne [get_full_name $pin]} {
          incr loads
        }
      }
    }
    if {$loads > 0} {
      fail "driver $name has $loads loads and no extracted wires"
    }
    incr bare
  }
  puts "Wires: every driver with loads is annotated; $bare drivers without loads have none"
}

# Read the constraints without port delays and without exceptions with -to or -through, and
# without the design's name, which a wrapper does not have
set stream [open $::env(VIEW_SDC)]
set text [read $stream]
close $stream
set kept {}
set dropped [dict create]
foreach command [split [string map {"\\\n" " "} $text] "\n"] {
  set word [lindex [split [string trim $command]] 0]
  if {$word in {set_input_delay set_output_delay current_design}} {
    dict incr dropped $word
    continue
  }
  if {$word in {set_max_delay set_min_delay set_false_path set_multicycle_path}
      && [regexp {\s-(to|through|rise_to|fall_to|rise_through|fall_through)\s} "$command "]} {
    dict incr dropped $word
    continue
  }
  lappend kept $command
}
set stream [open $out/read.sdc w]
puts $stream [join $kept "\n"]
close $stream
with_output_to_variable messages [list read_sdc $out/read.sdc]
if {[string trim $messages] ne ""} {
  puts $messages
  fail "constraints $::env(VIEW_SDC) did not read cleanly"
}
puts "Constraints: left out [join [lmap {word count} $dropped {format "%d %s" $count $word}] {, }]"

if {[llength [all_clocks]] == 0} {
  fail "constraints $::env(VIEW_SDC) define no clock"
}

# Drop clock uncertainty, which the views leave to the chip
foreach clock [all_clocks] {
  unset_clock_uncertainty -setup -hold $clock
}

# Take the data inputs: every input that is no clock source
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]

# Measure every arc against each clock in turn
set stream [open $out/arcs.csv w]
puts $stream "kind,port,clock,clock_edge,port_edge,value_ns,through"
set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port $data_inputs {
    unset_input_delay $port
  }
  foreach port $outputs {
    unset_output_delay $port
  }
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock $outputs

  # Setup and hold at each input, at each of its edges
  foreach port $data_inputs {
    foreach port_edge {rise fall} {
      foreach {delay kind roles} {max setup {setup recovery} min hold {hold removal}} {
        set worst ""
        foreach path_end [find_timing_paths -${port_edge}_from $port -to $clock -path_delay $delay \
                            -group_path_count 1 -endpoint_path_count 1] {
          if {![$path_end is_check] || [$path_end check_role] ni $roles} {
            continue
          }
          set arrival [$path_end data_arrival_time]
          set clock_delay [$path_end target_clk_delay]
          set margin [$path_end margin]
          if {$kind eq "setup"} {
            set value [expr {$arrival - $clock_delay + $margin}]
          } else {
            set value [expr {$clock_delay + $margin - $arrival}]
          }
          if {$worst eq "" || $value > [lindex $worst 0]} {
            set edge [[$path_end target_clk_edge] transition]
            set worst [list $value [get_full_name [$path_end pin]] [$path_end check_role] \
              [dict get {^ rise v fall rise rise fall fall} $edge]]
          }
        }
        if {$worst ne ""} {
          lassign $worst value through role clock_edge
          puts $stream [format "%s,%s,%s,%s,%s,%.6f,%s" $kind [get_full_name $port] $name $clock_edge $port_edge \
            [expr {$value * 1e9}] "$role at $through"]
          incr count
        }
      }
    }
  }

  # Clock to each output, late and early, at each edge of the output and of the launching clock
  set waveform [$clock waveform]
  foreach port $outputs {
    foreach port_edge {rise fall} {
      foreach {clock_edge edge_time} [list rise [lindex $waveform 0] fall [lindex $waveform 1]] {
        foreach {delay kind} {max clock_to_output_late min clock_to_output_early} {
          set path_end [lindex [find_timing_paths -${clock_edge}_from $clock -${port_edge}_to $port -path_delay $delay \
                                  -group_path_count 1 -endpoint_path_count 1] 0]
          if {$path_end eq ""} {
            continue
          }
          set value [expr {[$path_end data_arrival_time] - $edge_time}]
          puts $stream [format "%s,%s,%s,%s,%s,%.6f,%s" $kind [get_full_name $port] $name $clock_edge $port_edge \
            [expr {$value * 1e9}] "from [get_full_name [sta::path_end_property $path_end startpoint]]"]
          incr count
        }
      }
    }
  }
}
close $stream
puts "Arcs: $count measured into $out/arcs.csv"
