# Hand-off views of the final database
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]

proc requested {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]

# Constraints with the built tree
# A constraint that matches nothing stops the run, since the view would silently lose it.
if {[requested VIEWS_SDC]} {
  set ::clock_tree_built 1
  tee -variable messages [list read_sdc $::env(VIEWS_SDC)]
  set missing [regexp -all -line {STA-[0-9]+.*not found} $messages]
  if {$missing > 0} {
    error "$missing constraint(s) in $::env(VIEWS_SDC) match nothing"
  }
}

# Parasitics
# A signed-off SPEF of the corner is taken where one exists. Otherwise the view is timed
# from the platform's extraction rules, which hold one model for every corner.
if {[requested VIEWS_LIBERTY]} {
  if {[requested VIEWS_SPEF_IN] && [file exists $::env(VIEWS_SPEF_IN)]} {
    puts "$corner: parasitics from $::env(VIEWS_SPEF_IN)"
    read_spef $::env(VIEWS_SPEF_IN)
    file copy -force $::env(VIEWS_SPEF_IN) $::env(VIEWS_SPEF)
  } else {
    puts "$corner: no signed-off SPEF, so this view is from the platform's extraction ($::env(VIEWS_RULES))"
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(VIEWS_RULES) -exact
    write_spef $::env(VIEWS_SPEF)
    read_spef $::env(VIEWS_SPEF)
  }
  write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIBERTY)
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
  set handle [open $::env(VIEWS_LEF).tracks w]
  puts $handle "[um $start] [um $period] [um $half] [um [$layer getSpacing]]"
  close $handle
}

if {[requested VIEWS_NETLIST]} {
  write_verilog $::env(VIEWS_NETLIST)
}

if {[requested VIEWS_SDC_OUT]} {
  write_sdc $::env(VIEWS_SDC_OUT)
}
