# Netlists with a broken scan chain, for the shift simulation's self-test
# Usage: tclsh scan_faults.tcl NETLIST FOLDER

lassign $argv netlist folder
file mkdir $folder
set handle [open $netlist]
set text [read $handle]
close $handle

# Scan inputs in file order, each as {start end net}
set matches [regexp -all -inline -indices {\.SCD\(([^()]*)\)} $text]
set connections [lmap {whole net} [lrange $matches 0 79] {
  list {*}$whole [string trim [string range $text {*}$net]]
}]
if {[llength $connections] < 40} {
  error "$netlist has fewer than 40 scan inputs"
}

proc write_netlist {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# Two flops exchange their scan inputs
lassign [lindex $connections 10] first_start first_end first_net
lassign [lindex $connections 30] second_start second_end second_net
set swapped [string replace $text $second_start $second_end ".SCD($first_net )"]
set swapped [string replace $swapped $first_start $first_end ".SCD($second_net )"]
write_netlist $folder/swapped.v $swapped
puts "swapped: scan inputs $first_net and $second_net exchanged"

# One flop's scan input tied low, which cuts its chain
lassign [lindex $connections 20] start end net
write_netlist $folder/cut.v [string replace $text $start $end ".SCD(1'b0)"]
puts "cut: scan input $net tied low"
