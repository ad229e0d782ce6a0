# Clock network, register clock pins and data-cell slack of one corner, for the power breakdown
source [file join [file dirname [info script]] .. .. flow queries.tcl]

# Inputs
foreach name {BREAKDOWN_CORNER BREAKDOWN_LIBS BREAKDOWN_DB BREAKDOWN_SPEF BREAKDOWN_SDC BREAKDOWN_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(BREAKDOWN_CORNER)
foreach path [list {*}$::env(BREAKDOWN_LIBS) $::env(BREAKDOWN_DB) $::env(BREAKDOWN_SPEF) $::env(BREAKDOWN_SDC)] {
  if {![file isfile $path]} {
    error "$corner: no file $path"
  }
}

# A command whose output holds a warning or error stops the run, since the figures would
# silently lose what the message is about.
proc strict {what args} {
  tee -variable messages $args
  set faults [regexp -all -line -inline {^.*(\[WARNING|\[ERROR|Error:|Warning:).*$} $messages]
  if {[llength $faults] > 0} {
    error "$what: [llength $faults] warning(s) or error(s), the first: [lindex $faults 0]"
  }
  return $messages
}

foreach lib $::env(BREAKDOWN_LIBS) {
  strict "Liberty $lib" read_liberty $lib
}
read_db $::env(BREAKDOWN_DB)
strict "parasitics $::env(BREAKDOWN_SPEF)" read_spef $::env(BREAKDOWN_SPEF)

# Constraints with the built tree
# The test ports keep the functional mode's constants, unlike the layout stages, which time
# them as live inputs.
set ::clock_tree_built 1
tee -variable messages [list read_sdc $::env(BREAKDOWN_SDC)]
set missing [regexp -all -line {STA-[0-9]+.*not found} $messages]
if {$missing > 0} {
  error "$missing constraint(s) in $::env(BREAKDOWN_SDC) match nothing"
}
if {[llength [all_clocks]] == 0} {
  error "no clock defined by $::env(BREAKDOWN_SDC)"
}

# Unannotated drivers
tee -quiet -variable messages {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
set listing 0
foreach line [split $messages "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
if {![info exists count] || $count != [dict size $unannotated]} {
  error "the parasitic annotation report did not parse"
}

# Timer units, since the tables are written in ns and fF
tee -quiet -variable messages {report_units}
if {![regexp {time 1ns} $messages] || ![regexp {capacitance 1pF} $messages]} {
  error "the timer's units are not ns and pF: $messages"
}

tee -quiet -variable messages {report_worst_slack -max -digits 4}
if {![regexp {worst slack max (\S+)} $messages -> worst_slack]} {
  error "no worst setup slack"
}

# Names in the database escape brackets; the tables take them plain.
proc plain {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Load of a net at the corner, total, pins and wire, in fF
proc femtofarads {net} {
  tee -quiet -variable messages [list report_net -digits 6 [$net getName]]
  set values {}
  foreach part {Total Pin Wire} {
    if {![regexp "$part capacitance: (\\S+)" $messages -> range] || ![regexp {^[0-9.]+(-[0-9.]+)?$} $range]} {
      error "no $part capacitance of net [$net getName]"
    }
    lappend values [expr {[lindex [split $range -] end] * 1e3}]
  }
  return $values
}

proc worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc signal_outputs {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
}

proc check_annotated {pin} {
  if {[dict exists $::unannotated [get_full_name $pin]]} {
    error "clock driver [get_full_name $pin] has no parasitics"
  }
}

# Clock networks
# From each clock port, through every cell that the clock reaches at a pin other than a
# register clock pin. A flop or macro reached at another pin is listed but not followed, since
# its output is data.
set network [dict create]
set sinks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [[block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock $clock_name: source [get_full_name $source] is no connected port"
    }
    check_annotated $source
    set front [list [$bterm getNet]]
    set depth 0
    while {[llength $front] > 0} {
      if {[incr depth] > 64} {
        error "clock $clock_name: more than 64 levels from [get_full_name $source]"
      }
      set next {}
      foreach net $front {
        foreach iterm [loads $net] {
          set inst [$iterm getInst]
          set pin [sta_pin $iterm]
          if {[get_property $pin is_register_clock]} {
            lappend sinks [list $iterm $clock_name $net]
            continue
          }
          if {[dict exists $network [$inst getName]]} {
            continue
          }
          set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
          set follow [expr {![[$inst getMaster] isBlock] \
            && (![get_property $cell is_sequential] || [get_property $cell is_clock_gate])}]
          dict set network [$inst getName] [list $clock_name $net $follow]
          if {$follow} {
            foreach output [signal_outputs $inst] {
              if {[$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
}

# Every register clock pin that a clock reaches must be a sink of the walk.
set clocked 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 0} {
    incr clocked
  } else {
    incr unclocked
  }
}
if {$clocked != [llength $sinks]} {
  error "the walk from the clock ports reached [llength $sinks] register clock pins, the timer clocks $clocked"
}

set handle [open $::env(BREAKDOWN_TSV) w]
fconfigure $handle -translation lf
proc record {args} {
  puts $::handle [join $args "\t"]
}

# Run figures
record #meta key value
record meta corner $corner
record meta database [file normalize $::env(BREAKDOWN_DB)]
record meta parasitics [file normalize $::env(BREAKDOWN_SPEF)]
record meta constraints [file normalize $::env(BREAKDOWN_SDC)]
record meta libraries [join [lmap lib $::env(BREAKDOWN_LIBS) {file tail $lib}] " "]
record meta worst_setup_slack_ns $worst_slack
record meta unannotated_drivers [dict size $unannotated]
record meta unclocked_register_clock_pins $unclocked

# Clock network cells
record #clock instance master role clock x_um y_um input_net output_net fanout load_ff pin_ff wire_ff \
  slew_ns load_slew_ns enable_net original
foreach name [lsort [dict keys $network]] {
  lassign [dict get $network $name] clock_name input_net follow
  set inst [[block] findInst $name]
  set master [[$inst getMaster] getName]
  set plain_name [plain $name]
  set role other
  if {$clock_name eq "hclk"} {
    set role hclk
  }
  foreach {pattern label} {
    {^clk_root} root {^clk_tap} tap {^clk_delay} balance {^clk_leaf} leaf
    {_gate\.u_cell$} gate {_gate\.u_cell_copy_[0-9]+$} copy
  } {
    if {[regexp $pattern $plain_name]} {
      set role $label
    }
  }
  if {!$follow} {
    set role other
  }
  set box [$inst getBBox]
  set outputs [signal_outputs $inst]
  set output_net "-"
  set fanout 0
  set capacitance {0 0 0}
  set slew 0
  set load_slew 0
  foreach output $outputs {
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set output_net [plain [$net getName]]
    set pin [sta_pin $output]
    check_annotated $pin
    set fanout [expr {[llength [loads $net]] + [llength [$net getBTerms]]}]
    set capacitance [femtofarads $net]
    set slew [worst_slew $pin]
    foreach load [loads $net] {
      set load_slew [expr {max($load_slew, [worst_slew [sta_pin $load]])}]
    }
  }
  set enable "-"
  set original "-"
  if {[get_property [get_lib_cells -of_objects [get_cells $name]] is_clock_gate]} {
    set gate [$inst findITerm GATE]
    if {$gate ne "NULL"} {
      set enable [net_name $gate]
    }
    set original_name [regsub {_copy_[0-9]+$} $name ""]
    if {[[block] findInst $original_name] ne "NULL"} {
      set original [plain $original_name]
    }
  }
  record clock $plain_name $master $role $clock_name [format %.3f [um [$box xCenter]]] [format %.3f [um [$box yCenter]]] \
    [plain [$input_net getName]] $output_net $fanout {*}[lmap value $capacitance {format %.3f $value}] \
    [format %.4f $slew] [format %.4f $load_slew] $enable $original
}

# Register and macro clock pins
record #sink pin master kind clock driver cap_ff slew_ns
foreach sink $sinks {
  lassign $sink iterm clock_name net
  set inst [$iterm getInst]
  set pin [sta_pin $iterm]
  set driver "-"
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [plain [[$candidate getInst] getName]]
    }
  }
  if {$driver eq "-" && [llength [$net getBTerms]] > 0} {
    set driver [[lindex [$net getBTerms] 0] getName]
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
  set capacitance [expr {[get_property [get_property $pin liberty_port] capacitance] * 1e3}]
  record sink [plain [$inst getName]]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] $kind $clock_name \
    $driver [format %.4f $capacitance] [format %.4f [worst_slew $pin]]
}

# Data cells
# Worst setup slack over the cell's outputs; a cell with no timed output is unconstrained.
record #data instance master function slack_ns
set functions [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $network $name]} {
    continue
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $functions $master_name]} {
    set cell [get_lib_cells -quiet */$master_name]
    set function logic
    if {[$master isBlock]} {
      set function macro
    } elseif {[llength [signal_outputs $inst]] == 0} {
      set function physical
    } elseif {[llength $cell] == 0} {
      error "$master_name has no timing view"
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set function buffer
    } elseif {[get_property $cell is_sequential]} {
      set function sequential
    }
    dict set functions $master_name $function
  }
  set outputs [signal_outputs $inst]
  set slack [expr {[llength $outputs] == 0 ? "no_output" : "unconstrained"}]
  foreach output $outputs {
    set value [get_property [sta_pin $output] slack_max]
    if {[string is double -strict $value] && abs($value) < 1e20 && ($slack eq "unconstrained" || $value < $slack)} {
      set slack $value
    }
  }
  if {[string is double -strict $slack]} {
    set slack [format %.4f $slack]
  }
  record data [plain $name] $master_name [dict get $functions $master_name] $slack
}
close $handle
puts "$corner: [dict size $network] clock network cells, [llength $sinks] register clock pins, written to $::env(BREAKDOWN_TSV)"
