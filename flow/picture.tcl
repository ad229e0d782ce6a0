# Layout picture from a DEF
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_layout $::env(PICTURE_DEF)

# Cells and macros without the grid and rails, which would cover them
set options {}
foreach layer {li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options -display_option {Misc/Instances/Pins false} $::env(PICTURE)
