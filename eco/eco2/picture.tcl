# Picture of the supply metal at the foot of the clock channel
# Only the supply nets on met4, via4 and met5 are drawn, with the cells' outlines, so that the
# repair straps and their vias to met5 stand out between the banks' halos.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow queries.tcl]
read_layout $::env(PICTURE_DEF)

set options {}
foreach layer {li1 mcon met1 via met2 via2 met3 via3} {
  lappend options -display_option [list Layers/$layer false]
}
foreach nets {Signal Clock Reset Scan Analog} {
  lappend options -display_option [list Nets/$nets false]
}
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
