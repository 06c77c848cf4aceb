# Measure a level's scan hops: from each scan input's driver to the scan input
#
# Reads the level's ECO database and, for every flop's scan input (SCD), takes the distance along
# rows and columns from the pin that drives its net to the pin. Writes SCAN_HOPS_OUT, one line for
# each hop, tab-separated: scan input, driver pin, distance in um; and prints the count by 50 um
# class with the mean. Stops where the level has no scan input on a net.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(INPUT_DB)

set handle [open $::env(SCAN_HOPS_OUT) w]
set classes [dict create]
set total 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set input [$inst findITerm SCD]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  lassign [$input getAvgXY] found x y
  foreach iterm [[$input getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found driver_x driver_y
    set hop [expr {[ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]}]
    puts $handle [join [list [$inst getName]/SCD [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [format %.1f $hop]] \t]
    dict incr classes [expr {int($hop / 50) * 50}]
    set total [expr {$total + $hop}]
    incr count
  }
}
close $handle
if {$count == 0} {
  error "no scan input is on a net"
}
foreach class [lsort -integer [dict keys $classes]] {
  puts [format "Scan hops of %4d to %4d um: %d" $class [expr {$class + 50}] [dict get $classes $class]]
}
puts [format "Scan hops: %d, mean %.1f um" $count [expr {$total / $count}]]
