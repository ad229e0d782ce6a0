# Layout picture from a DEF
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_layout $::env(PICTURE_DEF)

# Cells, macros and signal wires
# The grid, the rails and the lowest layers would cover the rest.
set options {}
foreach layer {li1 mcon met1 via met5 via4} {
  lappend options -display_option [list Layers/$layer false]
}
foreach nets {Power Ground} {
  lappend options -display_option [list Nets/$nets false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options -display_option {Misc/Instances/Pins false} $::env(PICTURE)
