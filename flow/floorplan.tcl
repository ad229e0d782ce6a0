# Outline, macros, keep-outs, pins and taps
source [file join [file dirname [info script]] setup.tcl]
read_stage 1_synth

# Outline
# Margins are whole sites and rows, so that rows, tracks and the die share one grid.
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x0 [expr {$margin_sites * $site_width}]
set core_y0 [expr {$margin_rows * $row_height}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [um $die_x1] [um $die_y1]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
make_tracks
puts [format "die %.2f x %.2f um, aspect %.4f; core %.2f x %.2f um" \
  [um $die_x1] [um $die_y1] [expr {double($die_x1) / $die_y1}] \
  [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]]]

# Macro top edges on the SRAM routing grid
proc snap_top {top direction {offset_um ""}} {
  set grid [dbu $::macro_top_grid]
  set offset [dbu [expr {$offset_um eq "" ? $::macro_top_offset : $offset_um}]]
  set steps [expr {double($top - $offset) / $grid}]
  switch $direction {
    up {set steps [expr {ceil($steps)}]}
    down {set steps [expr {floor($steps)}]}
    nearest {set steps [expr {round($steps)}]}
  }
  return [expr {int($steps) * $grid + $offset}]
}

# Macro x with the fewest met4 pins on reserved tracks
# We try every manufacturing-grid step within a few microns of the planned x.
set reserved [reserved_tracks]
set grid [[ord::get_db_tech] getManufacturingGrid]

proc met4_pins {master} {
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $::reserved_track_layer} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

proc reserved_hits {spans x} {
  set hits 0
  foreach span $spans {
    lassign $span x0 x1
    incr hits [on_reserved_track [expr {$x0 + $x}] [expr {$x1 + $x}] $::reserved]
  }
  return $hits
}

set macro_report [open $results/reports/2_floorplan.macros.rpt w]
proc place_at {inst planned_x y orient} {
  set spans [met4_pins [$inst getMaster]]
  set planned_x [expr {$planned_x / $::grid * $::grid}]
  set planned_hits [reserved_hits $spans $planned_x]
  set best [list $planned_hits $planned_x]
  set window [expr {[dbu $::macro_x_search] / $::grid}]
  for {set step 1} {$step <= $window} {incr step} {
    foreach x [list [expr {$planned_x - $step * $::grid}] [expr {$planned_x + $step * $::grid}]] {
      set hits [reserved_hits $spans $x]
      if {$hits < [lindex $best 0]} {
        set best [list $hits $x]
      }
    }
  }
  lassign $best hits x

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set line [format "%-45s %-3s x %8.3f (planned %8.3f) y %8.3f top %8.3f, met4 pins on reserved tracks %2d (planned %2d)" \
    [$inst getName] $orient [um [$box xMin]] [um $planned_x] [um [$box yMin]] [um [$box yMax]] $hits $planned_hits]
  puts $line
  puts $::macro_report $line
}

# History rows
# Banks 0 and 1 sit on the south edge, mirrored so that port 0 faces north; banks 2 and 3
# sit on the north edge in R0. Both rows are centred on the clock channel.
set history [find_macros $history_master $history_pattern $history_keys]
if {[llength $history] != 4} {
  error "expected 4 history banks, found [llength $history]"
}
set history_width [[[lindex $history 0] getMaster] getWidth]
set history_height [[[lindex $history 0] getMaster] getHeight]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set channel [dbu $history_channel]
set west_x [expr {$centre_x - $channel / 2 - $history_width}]
set east_x [expr {$centre_x + $channel / 2}]
set south_y [expr {[snap_top [expr {$core_y0 + $history_height}] up] - $history_height}]
set north_y [expr {[snap_top $core_y1 down] - $history_height}]
foreach inst $history x [list $west_x $east_x $west_x $east_x] y [list $south_y $south_y $north_y $north_y] \
  orient {MX MX R0 R0} {
  place_at $inst $x $y $orient
}

# Coefficient row
# Lane 0 to 2 from west to east, read port (top edge) facing north, centred between the rows.
set coefficient [find_macros $coefficient_master $coefficient_pattern $coefficient_keys]
if {[llength $coefficient] != 3} {
  error "the floorplan has three lane tiles, found [llength $coefficient] coefficient macros"
}
set coefficient_width [[[lindex $coefficient 0] getMaster] getWidth]
set coefficient_height [[[lindex $coefficient 0] getMaster] getHeight]
set band_y0 [expr {$south_y + $history_height}]
set band_y1 $north_y
set coefficient_top [snap_top [expr {($band_y0 + $band_y1 + $coefficient_height) / 2}] nearest $coefficient_top_offset]
set coefficient_top [expr {$coefficient_top + $coefficient_row_steps * [dbu $macro_top_grid]}]
set coefficient_y [expr {$coefficient_top - $coefficient_height}]
set lane_x [list [expr {$core_x0 + [dbu $coefficient_inset_west]}] [expr {$centre_x - $coefficient_width / 2}] \
  [expr {$core_x1 - [dbu $coefficient_inset_east] - $coefficient_width}]]
foreach inst $coefficient x $lane_x {
  place_at $inst $x $coefficient_y R0
}
close $macro_report

# Gaps to the core edge
foreach inst $history {
  set box [$inst getBBox]
  set gap [expr {min([$box yMin] - $core_y0, $core_y1 - [$box yMax])}]
  if {$gap >= $row_height} {
    puts "warning: [$inst getName] leaves [um $gap] um of rows to the core edge"
  }
}

# Hard halos and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master

# Channels between macros
# Only buffers should use the channels, so global placement keeps out of them.
set macros [concat $history $coefficient]
foreach left $macros {
  foreach right $macros {
    set a [$left getBBox]
    set b [$right getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap <= [dbu $channel_max_width] && $y1 > $y0} {
      set blockage [odb::dbBlockage_create [block] [$a xMax] $y0 [$b xMin] $y1]
      $blockage setSoft
      puts "soft blockage [um [$a xMax]] [um $y0] [um [$b xMin]] [um $y1]"
    }
  }
}

# Routing strips
# The strips above and below the coefficient row carry every horizontal wire across the
# middle of the die. Global placement keeps out of their middle rows, over the span of the
# history rows, which leaves rows along each macro edge for the logic at its pins.
set strip_west [[[lindex $history 0] getBBox] xMin]
set strip_east [[[lindex $history 1] getBBox] xMax]
set strip_edges [list [[[lindex $history 0] getBBox] yMax] $coefficient_y $coefficient_top \
  [[[lindex $history 2] getBBox] yMin]]
foreach {bottom top} $strip_edges {
  set rows_y0 [expr {$bottom + [dbu $macro_halo]}]
  set rows_y1 [expr {$top - [dbu $macro_halo]}]
  set kept [expr {int(($rows_y1 - $rows_y0) * (1.0 - $strip_blocked_share) / 2)}]
  set blockage [odb::dbBlockage_create [block] $strip_west [expr {$rows_y0 + $kept}] \
    $strip_east [expr {$rows_y1 - $kept}]]
  $blockage setSoft
  puts "strip blockage [um $strip_west] [um [expr {$rows_y0 + $kept}]] [um $strip_east] [um [expr {$rows_y1 - $kept}]]"
}

# Reserved met4 tracks
# Each reserved track is an obstruction over the whole die except inside the macros and in
# the escape windows of macro pins that stand on or beside it.
lassign $reserved reserved_start reserved_period track_half
set layer [[ord::get_db_tech] findLayer $reserved_track_layer]
set windows [dict create]
foreach window [escape_windows] {
  lassign $window x y0 y1
  dict lappend windows $x [list $y0 $y1]
}
set obstructions 0
for {set x $reserved_start} {$x + $track_half <= $die_x1} {incr x $reserved_period} {
  set open {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $x + $track_half && [$box xMax] > $x - $track_half} {
      lappend open [list [$box yMin] [$box yMax]]
    }
  }
  if {[dict exists $windows $x]} {
    lappend open {*}[dict get $windows $x]
  }
  set y 0
  foreach span [lsort -integer -index 0 $open] {
    lassign $span bottom top
    if {$bottom > $y} {
      odb::dbObstruction_create [block] $layer [expr {$x - $track_half}] $y [expr {$x + $track_half}] $bottom
      incr obstructions
    }
    set y [expr {max($y, $top)}]
  }
  if {$y < $die_y1} {
    odb::dbObstruction_create [block] $layer [expr {$x - $track_half}] $y [expr {$x + $track_half}] $die_y1
    incr obstructions
  }
}
puts "reserved $reserved_track_layer tracks from [um $reserved_start] um every [um $reserved_period] um:\
  $obstructions obstructions, [llength [escape_windows]] pin escape windows of $reserved_escape_depth um"

# Pins
# Each interface sits on its plan edge, next to the logic that serves it, in bus order.
proc ports {args} {
  set names {}
  foreach base $args {
    set bits {}
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      set index 0
      if {$name eq $base || ([regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base)} {
        lappend bits [list $index $name]
      }
    }
    if {$bits eq {}} {
      error "no port $base"
    }
    lappend names {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  }
  return $names
}

proc place_edge_pins {names edge centre} {
  set vertical [expr {$edge in {top bottom}}]
  set layer [lindex $::pin_layers [expr {$vertical ? 0 : 1}]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track [$tech_layer getPitch]
  set offset [$tech_layer getOffset]
  set pitch [expr {$track * $::pin_pitch_tracks}]
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
  set first [expr {($first - $offset) / $track * $track + $offset}]
  set width [expr {2 * [$tech_layer getWidth]}]
  set length [dbu 1.0]
  set size [lmap value [expr {$vertical ? [list $width $length] : [list $length $width]}] {um $value}]
  foreach name $names {
    switch $edge {
      left {set location [list [expr {$length / 2}] $first]}
      right {set location [list [expr {$::die_x1 - $length / 2}] $first]}
      bottom {set location [list $first [expr {$length / 2}]]}
      top {set location [list $first [expr {$::die_y1 - $length / 2}]]}
    }
    place_pin -pin_name $name -layer $layer -location [lmap value $location {um $value}] -pin_size $size
    set first [expr {$first + $pitch}]
  }
}

set south_west [[lindex $history 0] getBBox]
set south_east [[lindex $history 1] getBBox]
set north_east [[lindex $history 3] getBBox]
set band_centre [expr {($coefficient_y + $coefficient_top) / 2}]

place_edge_pins [ports rst_n gnss_valid gnss_i gnss_q ref_valid ref_txon ref_channel ref_i ref_q] \
  left [expr {($core_y0 + [$south_west yMax]) / 2}]
place_edge_pins [ports clean_valid clean_i clean_q] right $band_centre
place_edge_pins [ports hclk hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr \
  ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp ahb_irq] top [expr {([$north_east xMax] + $core_x1) / 2}]
place_edge_pins [ports scan_en {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} \
  {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}] bottom [expr {($core_x0 + [$south_west xMin]) / 2}]
place_edge_pins [ports test_mode {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} \
  {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]}] bottom [expr {([$south_east xMax] + $core_x1) / 2}]

# The clock enters at the mouth of the channel between the south history macros, where
# the trunk starts.
place_edge_pins clk bottom [expr {([$south_west xMax] + [$south_east xMin]) / 2}]

set unplaced [lmap bterm [[block] getBTerms] {
  if {[llength [$bterm getBPins]] > 0} continue
  $bterm getName
}]
if {$unplaced ne {}} {
  error "ports without a pin: $unplaced"
}

write_stage 2_floorplan
