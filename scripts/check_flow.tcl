# Flow results that CI holds the placed or routed database to
source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$pnr_dir/6_place.odb"}]
foreach lef $lef_files {
  read_lef $lef
}
read_db $database

set block [ord::get_db_block]
set failed 0

# Legal placement, macros included
set illegal $report_dir/check_flow_placement.rpt
if {[catch {check_placement -verbose -report_file_name $illegal} message]} {
  puts "FAIL placement: $message"
  incr failed
} else {
  puts "PASS placement: every instance placed and legal"
}

# Unplaced or unfixed macros
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend faults "[plain_name $inst] is [$inst getPlacementStatus]"
  }
}
if {[llength $faults] > 0} {
  puts "FAIL macros: [join [lrange $faults 0 4] {; }]"
  incr failed
} else {
  puts "PASS macros: every SRAM placed and fixed"
}

# Supply pins, cells and SRAMs
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend faults "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $faults] > 0} {
  puts "FAIL supply_pins: [llength $faults] unconnected, [join [lrange $faults 0 4] {; }]"
  incr failed
} else {
  puts "PASS supply_pins: every supply pin on a net"
}

# Supply nets in one piece
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL grid_$net: $message"
    incr failed
  } else {
    puts "PASS grid_$net: connected"
  }
}

puts "[expr {5 - $failed}] passed, $failed failed"
if {$failed > 0} {
  exit 1
}
