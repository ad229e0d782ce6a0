# The router's check of a placed design
# check_routability routes a copy without timing and writes the crowded places, worst first,
# in the form of a DRC report. Its verdict (1 for a design that will route), with the tightest
# area, goes to the head of the report.
set routes [tee -variable verdict [list check_routability -allow_congestion -report_file $::routability_report.places]]
if {![regexp {GRT-9041\] ([^\n]*)} $verdict -> summary]} {
  error "the routability check printed no verdict"
}
set places [read [set channel [open $::routability_report.places]]]
close $channel
set channel [open $::routability_report w]
puts $channel "placed design, check returned $routes: $summary"
puts -nonewline $channel $places
close $channel
file delete $::routability_report.places
puts "routability: check returned $routes: $summary"
