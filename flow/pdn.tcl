# Power grid
source [file join [file dirname [info script]] setup.tcl]
read_stage 2_floorplan

connect_supplies
set_voltage_domain -power VPWR -ground VGND

# Core grid
# Met4 straps sit halfway between two reserved tracks, so each strap keeps clear of both.
lassign [reserved_tracks] reserved_start reserved_period
set core_x0 [[[block] getCoreArea] xMin]
set strap_centre [expr {$reserved_start + $reserved_period / 2}]
while {$strap_centre - [dbu $strap_width] / 2 < $core_x0} {
  incr strap_centre $reserved_period
}
set strap_offset [um [expr {$strap_centre - [dbu $strap_width] / 2 - $core_x0}]]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
  -offset $strap_offset
add_pdn_stripe -grid core -layer met5 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
  -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# The met5 straps of the core grid cross the macros and land on their met4 rings.
define_pdn_grid -name sram -macro -cells [list $history_master $coefficient_master] -starts_with POWER
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Feed points
# The met5 straps run out to the die edge, where pdngen makes pins of their ends. The chip's
# ring feeds the grid there, on the west and east edges only.
set die [[block] getDieArea]
foreach name {VPWR VGND} {
  set west 0
  set east 0
  foreach bterm [[[block] findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          error "$name has a pin on [[$box getTechLayer] getName]"
        }
        if {[$box xMin] == [$die xMin]} {
          incr west
        } elseif {[$box xMax] == [$die xMax]} {
          incr east
        } else {
          error "$name has a pin away from the west and east edges"
        }
      }
    }
  }
  puts "$name: $west feed pins on the west edge, $east on the east edge"
  if {$west == 0 || $east == 0} {
    error "$name is not fed from both edges"
  }
}

write_stage 2_pdn
