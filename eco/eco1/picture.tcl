# Picture of the ECO's cells and wires on the routed layout
# The other standard cells and their wires are taken out of the session, so that the ECO's
# few cells stand out between the macros.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow queries.tcl]
read_layout $::env(PICTURE_DEF)

set names [split [string trim [exec cat $::env(PICTURE_CELLS)]] "\n"]
set eco_cells [dict create]
set eco_nets [dict create]
foreach name $names {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no ECO cell $name in $::env(PICTURE_DEF)"
  }
  dict set eco_cells $name [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco_nets [$net getName] 1
    }
  }
}
foreach net [[block] getNets] {
  if {![dict exists $eco_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [[block] getInsts] {
  if {![dict exists $eco_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}

# Window over the new cells
set boxes [dict values $eco_cells]
set margin [dbu 30]
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area [list [um [expr {$x0 - $margin}]] [um [expr {$y0 - $margin}]] [um [expr {$x1 + $margin}]] [um [expr {$y1 + $margin}]]]
puts "ECO cells: [llength $names] with [dict size $eco_nets] nets, area $area um"

set options {}
foreach layer {li1 mcon met5 via4} {
  lappend options -display_option [list Layers/$layer false]
}
foreach nets {Power Ground} {
  lappend options -display_option [list Nets/$nets false]
}
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
