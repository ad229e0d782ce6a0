# Port arcs of the Liberty timing views against sign-off timing

set arcs {
  gnss_setup   setup  clk  {gnss_i*}
  clean_output output clk  {clean_i*}
  ahb_setup    setup  hclk {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  ahb_output   output hclk {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}
}
set corner $::env(COMPARE_CORNER)

# Report rows
# A row of report_checks is "[delay] time [edge] description". Returns the time, or the
# delay with the field delay, of the first row in text whose description is exactly
# description, and stops the run where there is none.
proc row {text description {field time}} {
  foreach line [split $text \n] {
    if {![regexp {^\s*((?:-?[0-9]+\.[0-9]+\s+){1,2})(?:[v^] )?(\S.*?)\s*$} $line -> numbers found]} {
      continue
    }
    if {$found ne $description} {
      continue
    }
    if {$field eq "delay"} {
      if {[llength $numbers] != 2} {
        error "$::corner: the row '$description' has no delay"
      }
      return [lindex $numbers 0]
    }
    return [lindex $numbers end]
  }
  error "$::corner: no row '$description' in the report"
}

# Arrival part and required part of a path report
proc halves {text} {
  set split [string first "data arrival time" $text]
  if {$split < 0} {
    error "$::corner: no path in the report:\n$text"
  }
  return [list [string range $text 0 $split] [string range $text $split end]]
}

proc path_report {args} {
  with_output_to_variable text [list report_checks -path_delay max -format full_clock_expanded -digits 4 {*}$args]
  return $text
}

# Sign-off timing
# The routed netlist with the corner's signed-off SPEF and the mode's constraints. For the
# worst port of each arc it writes the figure, the slack, and the slews and load that the
# lookup in the view needs.
if {$::env(COMPARE_STEP) eq "signoff"} {
  foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(COMPARE_NETLIST)
  link_design $::env(COMPARE_TOP)
  read_spef $::env(COMPARE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(COMPARE_SDC)

  # A setup figure is how long before the clock's edge at the clock pin the data must be at
  # the input pin. It leaves out the clock uncertainty, as the view does, since the chip
  # adds its own. An output figure runs from the clock's edge at the clock pin to the output
  # pin. Both count from the pins, past the drivers that the constraints put there.
  set figures [open $::env(COMPARE_FIGURES) w]
  foreach {arc kind clock patterns} $arcs {
    set ports [get_ports $patterns]
    if {$kind eq "setup"} {
      set text [path_report -from $ports -to [get_clocks $clock]]
      if {![regexp {Startpoint: (\S+) \(input port} $text -> port]} {
        error "$corner: $arc starts at no input port:\n$text"
      }
      lassign [halves $text] arrival required
      set edge [row $required "clock $clock (rise edge)"]
      set clock_pin [expr {[row $required "$clock (in)"] - $edge}]
      set uncertainty [row $required "clock uncertainty" delay]
      set required_time [expr {[row $required "data required time"] - $uncertainty}]
      set inside [expr {[row $text "data arrival time"] - [row $arrival "$port (in)"]}]
      set figure [expr {$edge + $clock_pin - ($required_time - $inside)}]
      set load 0
    } else {
      set text [path_report -from [get_clocks $clock] -to $ports]
      if {![regexp {Endpoint: (\S+) \(output port} $text -> port]} {
        error "$corner: $arc ends at no output port:\n$text"
      }
      lassign [halves $text] arrival required
      set launch [expr {[row $arrival "$clock (in)"] - [row $arrival "clock $clock (rise edge)"]}]
      set figure [expr {[row $text "data arrival time"] - $launch}]

      # Boundary load of the port, as the constraints set it
      with_output_to_variable net [list report_net -digits 6 $port]
      set load ""
      foreach line [split $net \n] {
        if {[regexp {^\s*(\S+) output port pin (\S+)} $line -> name value] && $name eq $port} {
          set load $value
        }
      }
      if {$load eq ""} {
        error "$corner: no port load for $port in:\n$net"
      }
    }
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "$corner: no slack for $arc"
    }
    set port_object [get_ports $port]
    set clock_object [get_ports $clock]
    puts $figures [join [list $arc $kind $clock $port [format %.4f $figure] $slack \
      [get_property $clock_object slew_max_rise] [get_property $clock_object slew_max_fall] \
      [get_property $port_object slew_max_rise] [get_property $port_object slew_max_fall] $load] \t]
    puts "$corner $arc: $port [format %.4f $figure] ns, slack $slack ns"
  }
  close $figures
}

# The same arcs in the view
# The view stands in a wrapper of its own, and each arc is looked up at sign-off's slews and
# load. The figures of both steps go into the table.
if {$::env(COMPARE_STEP) eq "model"} {
  # Wrapper around the view, with the netlist view's ports
  set names {}
  set declarations {}
  set handle [open $::env(COMPARE_NETLIST)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  close $handle
  set handle [open $::env(COMPARE_WRAPPER) w]
  puts $handle "module $::env(COMPARE_TOP)_model ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $::env(COMPARE_TOP) block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle

  read_lef $::env(TECH_LEF)
  read_lef $::env(COMPARE_LEF)
  read_liberty $::env(COMPARE_LIBERTY)
  read_verilog $::env(COMPARE_WRAPPER)
  link_design $::env(COMPARE_TOP)_model

  # The period does not enter the figures.
  foreach clock {clk hclk} {
    create_clock -name $clock -period 100 [get_ports $clock]
  }
  set_propagated_clock [all_clocks]

  proc model_figure {kind clock port} {
    if {$kind eq "setup"} {
      set text [path_report -from [get_ports $port] -to [get_clocks $clock]]
      return [expr {-[row $text "library setup time" delay]}]
    }
    set text [path_report -from [get_clocks $clock] -to [get_ports $port]]
    lassign [halves $text] arrival required
    return [expr {[row $text "data arrival time"] - [row $arrival "$clock (in)"]}]
  }

  # The block's own OCV derate, as the written mode constraints give it
  set derates {}
  set handle [open $::env(COMPARE_VIEW_SDC)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
      dict set derates $side $value
    }
  }
  close $handle
  if {[dict size $derates] != 2} {
    error "$corner: no early and late derate in $::env(COMPARE_VIEW_SDC)"
  }

  set rows {}
  set handle [open $::env(COMPARE_FIGURES)]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] arc kind clock port signoff slack clock_rise clock_fall port_rise port_fall load
    set_input_transition -rise $clock_rise [get_ports $clock]
    set_input_transition -fall $clock_fall [get_ports $clock]
    if {$kind eq "setup"} {
      set_input_transition -rise $port_rise [get_ports $port]
      set_input_transition -fall $port_fall [get_ports $port]
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_load $load [get_ports $port]
      set_output_delay 0 -clock $clock [get_ports $port]
    }
    set model [model_figure $kind $clock $port]

    # Again with the block's derate on the view's delay arcs, as the chip is asked to set it
    set cell [get_lib_cells */$::env(COMPARE_TOP)]
    set_timing_derate -cell_delay -early [dict get $derates early] $cell
    set_timing_derate -cell_delay -late [dict get $derates late] $cell
    set derated [model_figure $kind $clock $port]
    unset_timing_derate

    set signoff [format %.3f $signoff]
    set model [format %.3f $model]
    lappend rows [format "%-13s %-13s %-16s %10.3f %10.3f %10.3f %10.3f %10.3f" $corner $arc $port $signoff $model \
      [expr {$model - $signoff}] $derated $slack]
  }
  close $handle

  set new [expr {![file exists $::env(COMPARE_TABLE)]}]
  set handle [open $::env(COMPARE_TABLE) a]
  if {$new} {
    puts $handle "# Port arcs of the Liberty views against sign-off timing, in ns. Sign-off: the routed netlist"
    puts $handle "# with the corner's signed-off SPEF and the mode's constraints. Model: the view's arc at the slews"
    puts $handle "# and load that sign-off saw at the pins; derated: the same with the block's OCV derate set on"
    puts $handle "# the view's delay arcs. Setup is counted before the clock pin's edge, without uncertainty; an"
    puts $handle "# output arc from the clock pin's edge to the output pin. Slack is sign-off's."
    puts $handle [format "%-13s %-13s %-16s %10s %10s %10s %10s %10s" corner arc port sign-off model difference derated slack]
  }
  puts $handle [join $rows \n]
  close $handle
}
