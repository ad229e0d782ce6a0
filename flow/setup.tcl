# Libraries, constraints and wire model shared by the stages
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
source [file join [file dirname [info script]] trunk_access.tcl]

set_thread_count $::env(FLOW_THREADS)
set results $::env(FLOW_RESULTS)
file mkdir $results/reports

# Corners
# The Makefile gives every stage the fast corner too, where hold is tightest. Without
# FAST_LIBS a stage times the slow corner alone.
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Supplies
# The SRAMs bring their own supply names, vccd1 and vssd1, which join the core grid.
proc connect_supplies {} {
  add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
  add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
  global_connect
}

# Constraints
# A constraint that matches nothing is an error here, not a warning, so that a renamed
# register or port stops the flow instead of dropping an exception.
proc read_constraints {{free_test 1}} {
  set sdc $::env(SDC_FILE)
  if {$sdc eq ""} {
    puts "no SDC given: plain clocks only"
    create_clock -name clk -period 12.218 [get_ports clk]
    create_clock -name hclk -period 20.0 [get_ports hclk]
    return
  }
  tee -variable messages [list read_sdc $sdc]
  set missing [regexp -all -line {STA-[0-9]+.*not found} $messages]
  if {$missing > 0} {
    error "$missing constraint(s) in $sdc match nothing"
  }
  if {$free_test} {
    free_test_ports
  }
}

proc read_stage {name {free_test 1}} {
  read_db $::results/$name.odb
  read_constraints $free_test
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Test ports left free
# The functional constraints hold scan_en and test_mode low, and a constant net gets no
# repair, so the scan enable tree to 6,200 scan flops kept slews over 2 ns and the reset
# bypass selects 0.9 ns. The layout stages time both as live inputs, which also brings the
# shift paths into hold repair.
proc free_test_ports {} {
  foreach port $::test_ports {
    unset_case_analysis [get_ports $port]
  }
}

# Extracted parasitics at each corner
# Each corner gets the kit's own extraction rules, maximum at the slow corner and minimum
# at the fast one, as sign-off extracts them.
proc extract_corners {stage} {
  foreach corner {slow fast} rules [list $::env(RC_RULES_SLOW) $::env(RC_RULES_FAST)] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $::results/$stage.$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/$stage.$corner.spef
  }
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Timing summary over the loaded corners
proc report_slack {stage {parasitics placement}} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set file $::results/reports/$stage.timing.rpt
  file delete $file
  foreach command {
    {report_worst_slack -max -digits 3}
    {report_tns -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_tns -min -digits 3}
    {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3}
  } {
    tee -file $file -append $command
  }
}

# Placement padding
# The cells that break the npc.2 rule beside some neighbours get the same padding.
proc set_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
  set_placement_padding -masters $::npc_padded_masters -left $::padding_sites -right $::padding_sites
  puts "[llength $masters] masters padded by $::padding_sites site(s), and $::npc_padded_masters"

  # Clock trunk buffers
  # Their pins need a met3 track with a free track on each side for the double spacing, and
  # in the full strip the router reached many of them only by 1 to 2 um of met2.
  set trunk {}
  foreach inst [[block] getInsts] {
    if {[regexp $::clock_trunk_cells [$inst getName]]} {
      lappend trunk [$inst getName]
    }
  }
  if {$trunk ne {}} {
    set_placement_padding -instances $trunk -left $::clock_trunk_padding -right $::clock_trunk_padding
    puts "[llength $trunk] clock trunk buffers padded by $::clock_trunk_padding site(s)"
  }
  set leaves {}
  foreach inst [[block] getInsts] {
    if {[regexp $::clock_leaf_cells [$inst getName]]} {
      lappend leaves [$inst getName]
    }
  }
  if {$leaves ne {}} {
    set_placement_padding -instances $leaves -left $::clock_leaf_padding -right $::clock_leaf_padding
    puts "[llength $leaves] clock leaf drivers padded by $::clock_leaf_padding site(s)"
  }
}

# Clock arrival at every register and macro clock pin
# Late rising arrivals with the derates in force: the latest is the insertion delay and
# the spread the skew. Macro clock pins are listed one by one.
proc report_clock_tree {stage} {
  set report [open $::results/reports/$stage.clock.rpt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    foreach pin [get_pins -of_objects [all_registers -clock $name] -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > -1e6} {
        lappend sinks [list $arrival [get_full_name $pin]]
      }
    }
    if {$sinks eq {}} {
      continue
    }
    set sinks [lsort -real -index 0 $sinks]
    lassign [lindex $sinks 0] early early_pin
    lassign [lindex $sinks end] late late_pin
    set line [format "%-5s %5d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $name [llength $sinks] $early $late \
      [expr {$late - $early}]]
    puts $line
    puts $report $line
    puts $report "  earliest $early_pin"
    puts $report "  latest   $late_pin"
    foreach sink $sinks {
      lassign $sink arrival pin
      if {[string match *u_sram/clk* $pin]} {
        puts $report [format "  %.3f %s" $arrival $pin]
      }
    }
  }
  close $report
}

# Buffers at shared SRAM pins
# Every SRAM input pin whose net reaches another SRAM pin gets a buffer of its own just
# outside the halo. On the first layout with banks 1 and 2 further west, repair hung two
# SRAM pins on one net again at 50 nets, which the sign-off antenna check failed. The
# buffers and their nets are now kept from repair, but in one trial repair still did so at
# four nets, so the stages run this again after repair.
proc buffer_shared_sram_pins {} {
  set master [[ord::get_db] findMaster $::sram_pin_buffer]
  set shared {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] > 1} {
      lappend shared {*}$pins
    }
  }
  set index 0
  set added 0
  foreach iterm $shared {
    while {[[ord::get_db_block] findInst "sram_pin_buffer_$index"] ne "NULL"} {
      incr index
    }
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set step [ord::microns_to_dbu [expr {$::macro_halo + 2.0}]]
    set x [expr {[$pin xMin] == [$macro xMin] ? [$pin xMin] - $step : [$pin xMax] + $step}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set buffer [odb::dbInst_create [ord::get_db_block] $master "sram_pin_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create [ord::get_db_block] "sram_pin_buffer_${index}_net"]
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setDoNotTouch 1
    $out setDoNotTouch 1
    incr added
  }
  return $added
}

# Every net into an SRAM input pin reaches no other SRAM pin
proc check_sram_pin_nets {} {
  set shared {}
  foreach net [[ord::get_db_block] getNets] {
    set pins 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        incr pins
      }
    }
    if {$pins > 1} {
      lappend shared "[$net getName] ($pins SRAM pins)"
    }
  }
  if {$shared ne {}} {
    error "nets into more than one SRAM input pin: $shared"
  }
  puts "every net into an SRAM input pin reaches one SRAM pin"
}

# Global route overflow
# The figure is the total of the final congestion table that global_route prints. It goes
# to a report of its own with the plan's limit, which the sign-off target holds it to, and
# the stage stops only far above that.
proc check_overflow {messages} {
  set table_total {GRT-0096[^\n]*\n(?:[^\n]*\n)*?Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)}
  if {![regexp $table_total $messages -> overflow]} {
    error "global route printed no final congestion table"
  }
  set report [open $::results/reports/5_global_route.overflow.rpt w]
  puts $report "global route overflow: $overflow tracks (limit $::route_overflow_limit), first route"
  close $report
  puts "global route overflow: $overflow tracks"
  if {$overflow > $::route_overflow_stop} {
    error "global route overflows by $overflow tracks"
  }
}

# Detailed routing starts from the incremental route after the repairs, so its figure goes
# into the report too. It prints its congestion table only when run verbose, and a route
# that printed no figure leaves a line that the check fails.
proc check_final_overflow {messages} {
  set report [open $::results/reports/5_global_route.overflow.rpt a]
  set table_total {GRT-0096[^\n]*\n(?:[^\n]*\n)*?Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)}
  if {[regexp $table_total $messages -> overflow]} {
    puts $report "global route overflow: $overflow tracks (limit $::route_overflow_limit), after the repairs"
    puts "global route overflow after the repairs: $overflow tracks"
  } else {
    puts $report "global route overflow after the repairs: no figure printed"
    puts "global route overflow after the repairs: no figure printed"
  }
  close $report
}

# Congestion report of the last route under a name of its own
# The router writes no report for a route without overflow, so an empty file stands for
# one, and a missing report of a route with overflow is an error.
proc keep_congestion_report {name} {
  set report $::results/reports/5_global_route.congestion.rpt
  if {![file exists $report]} {
    set handle [open $::results/reports/5_global_route.overflow.rpt]
    set last [lindex [split [string trim [read $handle]] "\n"] end]
    close $handle
    if {![regexp {overflow: 0 tracks} $last]} {
      error "no congestion report of a route with overflow: $last"
    }
    close [open $report w]
  }
  if {$name ne $report} {
    file copy -force $report $name
  }
}

# Clock trunk layers
# set_routing_layers holds trunks to the clock layers in global routing only, and the
# detailed router then took up to 500 um of a trunk net onto met1 and met2. A hook of the
# router's own holds each net with the trunk rule to the clock layers in every routing step.
proc confine_trunks {} {
  set ::trunk_nets {}
  foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ::trunk_nets [$net getName]
    }
  }
  if {![info exists ::env(TRUNK_LAYERS_HOOK)] || ![file exists $::env(TRUNK_LAYERS_HOOK)]} {
    error "no hook holds the [llength $::trunk_nets] trunk nets to $::clock_layers"
  }
  source $::env(TRUNK_LAYERS_HOOK)
  puts "[llength $::trunk_nets] trunk nets held to $::clock_layers"
}

# Detailed routing with padded cells kept clear
# The router's own antenna cure and repair_antennas place diodes and buffers without the
# padding, so each route is followed by a legalization and a route of what moved. The trunk
# pin plates are set again after each legalization, in case a trunk cell moved.
proc route_clean {name} {
  set bottom [lindex [split $::signal_layers -] 0]
  set top [lindex [split $::signal_layers -] 1]
  hold_trunk_access
  foreach round {1 2 3} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $::results/reports/$name.drc.rpt -verbose 1
    if {$round == 1} {
      repair_antennas $::antenna_diode
    }
    detailed_placement
    free_trunk_access
    hold_trunk_access
  }
  route_held $name
  # The spacing rounds route other nets again, and now and then a trunk that they move
  # leaves a long access run, so both kinds of round take turns while either leaves any.
  foreach turn {1 2 3} {
    clear_trunk_access $name
    lassign [clear_trunk_spacing $name] pairs runs
    if {$pairs == 0 && $runs == 0} {
      break
    }
  }
  check_placement -verbose
  check_antennas
  connect_supplies
}

# Last held route, then the mending route
# With the plates gone, the met3 that they covered at each via stack is left short of the
# area and width rules until the next route mends it.
proc route_held {name {first {}}} {
  set bottom [lindex [split $::signal_layers -] 0]
  set top [lindex [split $::signal_layers -] 1]
  set options [expr {$first eq {} ? {} : [list -first_nets $first]}]
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$options \
    -output_drc $::results/reports/$name.drc.rpt -verbose 1
  lassign [plate_intruders] intruders names
  set named [expr {$names eq {} ? "" : " ([join $names {, }])"}]
  puts "trunk access: [llength [long_trunk_access]] long run(s) with the plates, $intruders met3 shape(s) of other nets\
    within spacing of a plate$named, [free_trunk_access] plate wire(s) taken away"
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$options \
    -output_drc $::results/reports/$name.drc.rpt -verbose 1
}

# Wire segments of a net on some layers
# Each item is {x0 y0 x1 y1} in DBU, the segment's footprint with its width.
proc wire_segments {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $previous ne $point && [$layer getName] in $layers} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set half [expr {[$layer getWidth] / 2}]
        lappend segments [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set previous $point
    }
  }
  return $segments
}

proc boxes_near {boxes others reach} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach other $others {
      lassign $other a0 b0 a1 b1
      if {$x1 + $reach >= $a0 && $x0 - $reach <= $a1 && $y1 + $reach >= $b0 && $y0 - $reach <= $b1} {
        return 1
      }
    }
  }
  return 0
}

# Trunk pin access rounds
# The mending route moves a few stacks off their track again. Each round routes the long
# trunks, and the nets whose met3 passes within 1.5 um of their runs, with the plates held
# and the runs' own layer barred, while the rounds gain.
proc clear_trunk_access {name} {
  set reach [dbu 1.5]
  set layers met3
  set previous {}
  set widened 0
  foreach round {1 2 3 4 5 6} {
    set long {}
    set runs {}
    set runs_with_layers {}
    foreach run [long_trunk_access] {
      lassign $run net_name layer box
      lappend runs $box
      lappend runs_with_layers [list $layer $box]
      if {$net_name ni $long} {
        lappend long $net_name
      }
    }
    puts "trunk pin access, round $round: [llength $long] trunk net(s) with met1 or met2 over $::trunk_access_allowance um"
    if {$long eq {}} {
      break
    }
    if {[lsort $long] eq [lsort $previous]} {
      if {$widened} {
        break
      }
      # A round that gains nothing is tried once more with every net that has metal on
      # met1 to met3 within 3 um of the runs routed again.
      set widened 1
      set reach [dbu 3.0]
      set layers {met1 met2 met3}
      puts "trunk pin access, round $round: the same nets again; every net with met1 to met3 within [um $reach] um is routed again"
    }
    set previous $long

    # Nets whose pins lie far from every long segment are skipped before their wires are read.
    set ripped $long
    foreach net [[block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $long} {
        continue
      }
      set pins [$net getTermBBox]
      if {[boxes_near [list [list [$pins xMin] [$pins yMin] [$pins xMax] [$pins yMax]]] $runs [dbu 20]]
          && [boxes_near [wire_segments $net $layers] $runs $reach]} {
        lappend ripped [$net getName]
      }
    }
    foreach net_name $ripped {
      odb::dbWire_destroy [[[block] findNet $net_name] getWire]
    }
    # Barred runs, short of their end vias
    set blocks {}
    foreach run $runs_with_layers {
      lassign $run layer box
      lassign $box x0 y0 x1 y1
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set end [dbu 0.35]
      set side [$tech_layer getPitch]
      if {$y1 - $y0 > $x1 - $x0} {
        set box [list [expr {$x0 - $side}] [expr {$y0 + $end}] [expr {$x1 + $side}] [expr {$y1 - $end}]]
      } else {
        set box [list [expr {$x0 + $end}] [expr {$y0 - $side}] [expr {$x1 - $end}] [expr {$y1 + $side}]]
      }
      lappend blocks [odb::dbObstruction_create [block] $tech_layer {*}$box]
    }
    hold_trunk_access
    route_held $name $long
    foreach obstruction $blocks {
      odb::dbObstruction_destroy $obstruction
    }
  }
}

# Trunk spacing rounds
# The router writes trunk wire near pins at the default rule (its taper), and the mending
# route after the plates go lets other nets come up to the default spacing of that metal.
# Each round measures every trunk net's metal on the clock layers as the compliance report
# does (trunk_spacing). For each shape of another net closer than the double spacing, a
# keep-out of the trunk's own net goes over the trunk shape, widened by the rest of the
# double spacing, so that a net that keeps the default spacing from it keeps the double
# spacing from the trunk; and the other net's wire is taken away. Of two trunks, the one
# whose name sorts later is taken away. Beside metal that can't move (supply, macro pins
# and obstructions, ports) the trunk is taken away, and an obstruction over that metal,
# widened the same way, keeps it off. A keep-out that would come within spacing of such
# metal itself is left out. Then the taken nets are routed, keep-outs and obstructions go,
# and a route mends what they leave. Rounds end at zero, when a round gains nothing, or
# after trunk_spacing_rounds.
proc clear_trunk_spacing {name} {
  set tech [ord::get_db_tech]
  set bottom [lindex [split $::signal_layers -] 0]
  set top [lindex [split $::signal_layers -] 1]
  lassign [split $::clock_layers -] first last
  set layers {}
  set inside 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $first} {
      set inside 1
    }
    if {$inside} {
      lappend layers [$layer getName]
    }
    if {[$layer getName] eq $last} {
      break
    }
  }
  set reaches [lsort -unique [lmap layer $layers {expr {round($::trunk_spacing_factor * [[$tech findLayer $layer] getSpacing])}}]]
  if {[llength $reaches] != 1} {
    error "clock layers $layers differ in spacing"
  }
  set reach [lindex $reaches 0]
  set fixed_kinds {supply "supply pin" "macro pin" port obstruction}
  set previous -1
  for {set round 1} {$round <= $::trunk_spacing_rounds} {incr round} {
    set trunks [lmap net_name $::trunk_nets {[block] findNet $net_name}]
    set kinds [dict create]
    foreach net $trunks {
      dict set kinds $net "other trunk"
    }
    set pairs [trunk_spacing $trunks $layers $reach $kinds]
    set trunk_names [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
    puts "trunk spacing, round $round: [llength $pairs] pair(s) of shapes closer than [um $reach] um at\
      [llength $trunk_names] trunk net(s)"
    if {$pairs eq {} || ($previous >= 0 && [llength $pairs] >= $previous)} {
      break
    }
    set previous [llength $pairs]

    # Fixed metal near the layers' shapes, for the keep-outs
    set fixed {}
    foreach pair $pairs {
      lassign $pair net_name layer kind ruled x0 y0 x1 y1 other other_kind a0 b0 a1 b1
      if {$other_kind in $fixed_kinds} {
        lappend fixed [list $layer $a0 $b0 $a1 $b1]
      }
    }
    foreach net [[block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        foreach shape [special_shapes $net] {
          if {[lindex $shape 0] in $layers} {
            lappend fixed $shape
          }
        }
      }
    }

    set ripped {}
    set keep_outs [dict create]
    set barred {}
    foreach pair $pairs {
      lassign $pair net_name layer kind ruled x0 y0 x1 y1 other other_kind a0 b0 a1 b1
      set widen [expr {$reach - [[$tech findLayer $layer] getSpacing]}]
      if {$other_kind in $fixed_kinds} {
        # Only the window of the fixed shape near the trunk shape is barred, so that a long
        # strap or a macro's obstruction does not bar its whole length.
        lappend ripped $net_name
        set c0 [expr {max($a0 - $widen, $x0 - $reach)}]
        set d0 [expr {max($b0 - $widen, $y0 - $reach)}]
        set c1 [expr {min($a1 + $widen, $x1 + $reach)}]
        set d1 [expr {min($b1 + $widen, $y1 + $reach)}]
        if {$c0 < $c1 && $d0 < $d1} {
          lappend barred [list $layer $c0 $d0 $c1 $d1]
        }
        continue
      }
      if {$other_kind eq "other trunk" && [lsort [list $net_name $other]] ne [list $net_name $other]} {
        # The pair the other way round keeps the other trunk and takes this one.
        continue
      }
      lappend ripped $other
      dict lappend keep_outs $net_name [list $layer [expr {$x0 - $widen}] [expr {$y0 - $widen}] [expr {$x1 + $widen}] \
        [expr {$y1 + $widen}]]
    }
    set ripped [lsort -unique $ripped]
    foreach net_name $ripped {
      set wire [[[block] findNet $net_name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set held 0
    set left_out 0
    dict for {net_name boxes} $keep_outs {
      if {$net_name in $ripped} {
        continue
      }
      set swire [odb::dbSWire_create [[block] findNet $net_name] ROUTED]
      foreach box [lsort -unique $boxes] {
        lassign $box layer x0 y0 x1 y1
        set spacing [[$tech findLayer $layer] getSpacing]
        set clash 0
        foreach shape $fixed {
          lassign $shape fixed_layer a0 b0 a1 b1
          if {$fixed_layer eq $layer && [box_distance $x0 $y0 $x1 $y1 $a0 $b0 $a1 $b1] < $spacing} {
            set clash 1
            break
          }
        }
        if {$clash} {
          incr left_out
          continue
        }
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        incr held
      }
    }
    set blocks {}
    foreach box $barred {
      lassign $box layer x0 y0 x1 y1
      lappend blocks [odb::dbObstruction_create [block] [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    }
    puts "trunk spacing, round $round: [llength $ripped] net(s) routed again, $held keep-out(s) held ($left_out left out\
      beside fixed metal), [llength $blocks] obstruction(s)"
    set first_nets [lmap net_name $ripped {expr {$net_name in $::trunk_nets ? $net_name : [continue]}}]
    set options [expr {$first_nets eq {} ? {} : [list -first_nets $first_nets]}]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$options \
      -output_drc $::results/reports/$name.drc.rpt -verbose 1
    free_trunk_access
    foreach obstruction $blocks {
      odb::dbObstruction_destroy $obstruction
    }
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $::results/reports/$name.drc.rpt -verbose 1
  }
  if {$round > $::trunk_spacing_rounds} {
    # The last round's routes are measured again.
    set pairs [trunk_spacing [lmap net_name $::trunk_nets {[block] findNet $net_name}] $layers $reach $kinds]
  }
  set runs [llength [long_trunk_access]]
  puts "trunk spacing: [llength $pairs] pair(s) left; $runs trunk run(s) over the access allowance"
  return [list [llength $pairs] $runs]
}
