# Hand-off views of the final database
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]

proc requested {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# A command whose output holds a warning or error stops the run, since the view
# would silently lose what the message is about.
proc strict {what args} {
  tee -variable messages $args
  set faults [regexp -all -line -inline {^.*(\[WARNING|\[ERROR|Error:|Warning:).*$} $messages]
  if {[llength $faults] > 0} {
    error "$what: [llength $faults] warning(s) or error(s), the first: [lindex $faults 0]"
  }
}

set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# Design
# The mode constraints are resolved and checked on the netlist view, which is what the
# sign-off timer and the chip's timer read.
if {[requested VIEWS_DB]} {
  read_db $::env(VIEWS_DB)
} else {
  foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(VIEWS_NETLIST_IN)
  link_design $::env(VIEWS_TOP)
}
set top [[ord::get_db_block] getName]

# Parasitics
# The timing views and the mode constraints are made with the signed-off SPEF of the
# corner, read ahead of the constraints so that the port budgets find the same clock
# reference pins as sign-off did. A missing SPEF is an error.
if {[requested VIEWS_SPEF_IN]} {
  if {![file exists $::env(VIEWS_SPEF_IN)]} {
    error "$corner: no signed-off SPEF at $::env(VIEWS_SPEF_IN)"
  }
  strict "parasitics of $corner" read_spef $::env(VIEWS_SPEF_IN)
  puts "$corner: parasitics from $::env(VIEWS_SPEF_IN)"
}

# Constraints with the built tree
if {[requested VIEWS_SDC]} {
  set ::clock_tree_built 1
  strict "constraints $::env(VIEWS_SDC)" read_sdc $::env(VIEWS_SDC)
}

# Timing model
# The writer leaves out path exceptions that name -to or -through, with a warning, so the
# crossing bounds and the hold false paths between the clocks are not in the model.
if {[requested VIEWS_LIBERTY]} {
  if {![requested VIEWS_SPEF_IN]} {
    error "$corner: a timing view needs the signed-off SPEF"
  }
  write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIBERTY)
  file copy -force $::env(VIEWS_SPEF_IN) $::env(VIEWS_SPEF)
}

if {[requested VIEWS_SDC_OUT]} {
  write_sdc -digits 6 $::env(VIEWS_SDC_OUT)
}

# Constraint check
# The written constraints must stand without the repository and the procedures it sources.
if {[requested VIEWS_SDC_ALONE]} {
  strict "constraints $::env(VIEWS_SDC_ALONE) on the netlist view" read_sdc $::env(VIEWS_SDC_ALONE)
  puts "$::env(VIEWS_SDC_ALONE): [llength [all_clocks]] clocks, read without warnings"
}

# Abstract
# The routing blockages on the reserved tracks only keep our own router off them. Left in,
# they would close those tracks to the chip's router, so they are removed first. Any bloat
# merges wires across the free tracks, so shapes are written as they are.
if {[requested VIEWS_LEF]} {
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_track_layer} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "$removed routing blockages on $reserved_track_layer left out of the abstract"
  write_abstract_lef -bloat_factor 0 $::env(VIEWS_LEF)

  # Reserved tracks for the compaction of the obstructions
  lassign [reserved_tracks] start period half
  set layer [[ord::get_db_tech] findLayer $reserved_track_layer]
  set handle [open $::env(VIEWS_TRACKS) w]
  puts $handle "[um $start] [um $period] [um $half] [um [$layer getSpacing]]"
  close $handle
}

if {[requested VIEWS_NETLIST]} {
  write_verilog $::env(VIEWS_NETLIST)
}

if {[requested VIEWS_NETLIST_POWER]} {
  write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_POWER)
}

# Pins by bus and edge
# Positions are pin centres along the edge: x on the north and south edges, y on the
# west and east edges, in um from the block's lower left corner.
if {[requested VIEWS_PINS]} {
  set die [[ord::get_db_block] getDieArea]
  set groups [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bus [regsub {\[[0-9]+\]$} [$bterm getName] ""]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] == [$die yMax]} {
          set edge north
          set along $x
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
          set along $x
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
          set along $y
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
          set along $y
        } else {
          error "pin [$bterm getName] at ([um $x], [um $y]) touches no edge"
        }
        dict lappend groups [list $edge $bus [$bterm getIoType] $layer] [list $along [$bterm getName]]
      }
    }
  }
  set rows {}
  dict for {key pins} $groups {
    lassign $key edge bus direction layer
    set positions [lsort -integer [lmap pin $pins {lindex $pin 0}]]
    set count [llength [lsort -unique [lmap pin $pins {lindex $pin 1}]]]
    lappend rows [list [lsearch {west north east south} $edge] [lindex $positions 0] \
      [format "%-6s %-14s %-6s %-6s %5d %6d %10.2f %10.2f" $edge $bus [string tolower $direction] $layer \
        $count [llength $pins] [um [lindex $positions 0]] [um [lindex $positions end]]]]
  }
  set handle [open $::env(VIEWS_PINS) w]
  puts $handle [format "%-6s %-14s %-6s %-6s %5s %6s %10s %10s" edge bus dir layer pins shapes "from um" "to um"]
  foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    puts $handle [lindex $row 2]
  }
  close $handle
  puts "pins: [dict size $groups] groups written to $::env(VIEWS_PINS)"
}
