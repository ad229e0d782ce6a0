# Scan flops in place of the plain flops
source [file join [file dirname [info script]] setup.tcl]
read_stage 2_pdn

# Scan twin of each flop master
# A flop master dfX or edfX has the twin sdfX or sedfX with the same drive; a master
# without one stops the flow, since a flop off the chains breaks full scan.
set db [ord::get_db]
proc scan_twin {master} {
  if {![regexp {^(.*__)(e?)(df[a-z]+_[0-9]+)$} [$master getName] -> library enable flop]} {
    return ""
  }
  set twin [$::db findMaster "${library}s${enable}${flop}"]
  if {$twin eq "NULL"} {
    error "[$master getName] has no scan twin"
  }
  return $twin
}

set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# Swap
# The new instance takes the old one's name and nets. Until the chains are stitched, each
# scan input reads the flop's own output, which keeps the flop's function in shift too.
set swapped 0
set counts [dict create]
foreach inst [[block] getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  dict incr counts "[[$inst getMaster] getName] -> [$twin getName]"
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  set output [$scan findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [block] "${name}_scan_q"]
  }
  [$scan findITerm SCD] connect [$output getNet]
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
dict for {pair count} $counts {
  puts [format "%6d  %s" $count $pair]
}
puts "$swapped flops swapped to scan flops"

connect_supplies
write_stage 3_scan_swap
