# The router's check of a placed design
# check_routability routes a copy without timing and writes the crowded places, worst first,
# in the form of a DRC report. Its verdict and the tightest area go to the head of the report.
tee -variable verdict [list check_routability -allow_congestion -report_file $::routability_report.places]
if {![regexp {GRT-9041\] ([^\n]*)} $verdict -> summary]} {
  error "the routability check printed no verdict"
}
set places [read [set channel [open $::routability_report.places]]]
close $channel
set channel [open $::routability_report w]
puts $channel "placed design: $summary"
puts -nonewline $channel $places
close $channel
file delete $::routability_report.places
puts "routability: $summary"
