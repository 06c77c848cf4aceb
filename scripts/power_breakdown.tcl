# Power breakdown from the timer

set signoff [file normalize $::env(POWER_SIGNOFF)]
set out [file normalize $::env(POWER_OUT)]
file mkdir $out

# Take the inputs of sign-off's own power session
# Its script names the Liberty files, layout, parasitics and activity it read, so the timer here
# reads the same ones; any of them missing stops the run.
set script [file join $signoff power power.tcl]
if {![file exists $script]} { error "missing $script" }
namespace eval ::so {}
set handle [open $script]
foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} { eval $line }
}
close $handle
foreach name {libs odb spef annotate} {
    if {![info exists ::so::$name]} { error "$script sets no ::so::$name" }
}
foreach file [list {*}$::so::libs $::so::odb $::so::spef $::so::annotate \
                  [file join $signoff power ports.sdc] [file join $signoff power mode.sdc]] {
    if {![file exists $file]} { error "missing $file" }
}

# Read the level as sign-off's power session does
puts "Reading [llength $::so::libs] Liberty files, the layout and the parasitics of $signoff"
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd [file join $signoff power]
source ports.sdc
puts "Reading the workload activity"
source $::so::annotate
cd $out

proc plain {object} { string map {\\ {}} [get_full_name $object] }
set scene [sta::cmd_scene]

# Write each instance's power and kind
puts "Writing each instance's power"
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [plain $inst] 1 }
set table [open instances.tsv w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    set liberty [$inst liberty_cell]
    if {[dict exists $registers $name]} {
        set kind register
    } elseif {$liberty eq "NULL"} {
        set kind block
    } elseif {[$liberty is_buffer]} {
        set kind buffer
    } elseif {[$liberty is_inverter]} {
        set kind inverter
    } else {
        set kind other
    }
    puts $table [join [list $name $cell $kind {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# Write each pin's net, activity and slew
puts "Writing each pin's net, activity and slew"
set table [open pins.tsv w]
puts $table "instance\tpin\tdirection\tnet\tdensity\tduty\tslew_ns"
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        set direction [get_property $pin direction]
        lassign [get_property $pin activity] density duty
        set slew ""
        if {$direction ne "input"} { set slew [get_property $pin slew_max] }
        puts $table [join [list $name [get_property $pin lib_pin_name] $direction [plain $net] $density $duty $slew] \t]
    }
}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} continue
    lassign [get_property $port activity] density duty
    puts $table [join [list "" [plain $port] $direction [plain $net] $density $duty ""] \t]
}
close $table

# Write each net's load capacitance
puts "Writing each net's load capacitance"
set table [open nets.tsv w]
puts $table "net\tpin_cap_pf\twire_cap_pf\ttotal_cap_pf"
foreach net [get_nets *] {
    set pins [sta::Net_pin_capacitance $net $scene max]
    set wire [sta::Net_wire_capacitance $net $scene max]
    puts $table [join [list [plain $net] [expr {$pins * 1e12}] [expr {$wire * 1e12}] [expr {($pins + $wire) * 1e12}]] \t]
}
close $table

# Compute each register's power again with only its clock pin active
# Every other pin of the register keeps its duty, so the clock pin's state-dependent power stays
# as annotated, and its toggle density goes to 0; what remains is the clock pin's internal power
# and the leakage.
puts "Computing the registers' power with only their clock pins active"
# Read every duty before the first change, since each change makes the timer propagate the
# activity again at the next reading.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pins [plain $pin] 1 }
set held {}
foreach inst [all_registers -cells] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [dict exists $clock_pins [plain $pin]]} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held { sta::set_power_pin_activity $pin 0 $duty }
set table [open registers.tsv w]
puts $table "instance\tclock_pin\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [all_registers -cells] {
    set clock ""
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[dict exists $clock_pins [plain $pin]]} { set clock [get_property $pin lib_pin_name] }
    }
    puts $table [join [list [plain $inst] $clock {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# Find the clock network with the mode's clocks propagated
# The clocks come last, since an ideal clock would change the slews that the power above used.
puts "Tracing the clocks of sign-off's mode"
cd [file join $signoff power]
source mode.sdc
cd $out
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set table [open clock_pins.tsv w]
puts $table "instance\tpin\tclocks"
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} continue
        set names [lsort -unique [lmap clock $clocks { get_property $clock full_name }]]
        puts $table [join [list [plain $inst] [get_property $pin lib_pin_name] [join $names ,]] \t]
    }
}
close $table
puts "Timer tables written to $out"
