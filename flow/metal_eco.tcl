# Release 1.4 on a routed 1.3 layout: the saturated-seed rule in metal alone
# BUILD names the release's build folder, ECO_START the routed 1.3 database
# (final or eco), ECO_PARASITICS the folder of its parasitics and
# ECO_EXTRACT the command that runs flow/extract.tcl.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
source [file join [file dirname [info script]] .. tools metal_eco_hooks.tcl]
set_thread_count $threads

set start_db $::env(ECO_START)
set layout [file rootname [file tail $start_db]]

foreach lef $lef_files {
  read_lef $lef
}
define_corners {*}$corners
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $start_db

set ::revision [expr {$layout eq "eco" ? "eco" : "base"}]
set ::clock_tree_built 1
read_sdc constraints/layout_func.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_instances [llength [$block getInsts]]
set start_wiring_faults [wiring_faults]

proc read_layout_parasitics {folder} {
  global layout corners
  foreach corner $corners {
    read_spef -corner $corner $folder/${layout}_$corner.spef
  }
}
read_layout_parasitics $::env(ECO_PARASITICS)

# Changed registers
# The output register of each candidate slot of a word holds the isolated
# bit (25) and the seed's top flag (31). The new rule clears the isolated
# bit's D input where the flag's D input is set, so the registers stay.
set slots 4
proc output_register {bit} {
  set inst [[ord::get_db_block] findInst "u_output.cand_data\[$bit\]\$_DFF_PP0_"]
  if {$inst eq "NULL"} {
    error "no output register for candidate bit $bit"
  }
  return $inst
}

proc d_slack {inst corner delay} {
  set pin [get_pins "[plain_name $inst]/D"]
  return [get_property [find_timing_paths -to $pin -path_delay $delay -scenes $corner] slack]
}

proc report_registers {label} {
  global slots
  for {set slot 0} {$slot < $slots} {incr slot} {
    foreach bit [list [expr {32 * $slot + 25}] [expr {32 * $slot + 31}]] {
      set inst [output_register $bit]
      puts [format "%s: cand_data\[%d\] setup %.3f ns at slow, hold %.3f ns at fast" $label $bit \
        [d_slack $inst slow max] [d_slack $inst fast min]]
    }
  }
}
report_registers "1.3 layout"

# Spare cells still unused
# A spare is free while every input sits on a tie net of its own group and
# its output drives nothing.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set tied 0
      regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::spare_tie &&
              [string match "${group}_tie_*" [[$other getInst] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        return 0
      }
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}g\[0-9\]+)_(inv_2|nor2_2|mux2_2)_0$" [$inst getName] -> group kind] && [is_free $inst]} {
    dict set free $group $kind $inst
  }
}

# Choice of spares
# Each slot takes a mux2 (flag on S, the old isolated bit on A0, A1 left on
# its tie), or an inverter of the old bit with a NOR2. An AOI21 with both
# AND inputs on the inverter would serve too, but the router closes a
# Metal1 loop between the two pins. The slots together take the spares
# that add the least wire, estimated as the Manhattan distance along the
# pins that the gates join, over every choice among each slot's nearest
# options.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  error "net [$net getName] has no driver"
}

set gate_forms {
  mux {mux2_2}
  nor {inv_2 nor2_2}
}
set nearest_options 12
set slot_options {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set isolated [output_register [expr {32 * $slot + 25}]]
  set flag [output_register [expr {32 * $slot + 31}]]
  set isolated_net [[$isolated findITerm D] getNet]
  set flag_net [[$flag findITerm D] getNet]
  set isolated_from [driver_point $isolated_net]
  set flag_points [list [driver_point $flag_net] [center $flag]]
  set target [center $isolated]
  dict set change $slot [list $isolated $isolated_net $flag_net]
  set options {}
  dict for {group cells} $free {
    foreach {form kinds} $gate_forms {
      if {![dict exists $cells [lindex $kinds end]] || ![dict exists $cells [lindex $kinds 0]]} {
        continue
      }
      set insts [lmap kind $kinds {dict get $cells $kind}]
      set first [center [lindex $insts 0]]
      set last [center [lindex $insts end]]
      set flag_wire 1e18
      foreach point $flag_points {
        set flag_wire [expr {min($flag_wire, [distance $point $last])}]
      }
      set wire [expr {[distance $isolated_from $first] + [distance $first $last] + $flag_wire + \
        [distance $last $target]}]
      lappend options [list $wire $slot $group $form $insts]
    }
  }
  lappend slot_options [lrange [lsort -real -index 0 $options] 0 [expr {$nearest_options - 1}]]
}

proc best_choice {slot_options taken} {
  if {[llength $slot_options] == 0} {
    return [list 0 {}]
  }
  set best [list 1e18 {}]
  foreach option [lindex $slot_options 0] {
    set cells [lindex $option 4]
    set busy 0
    foreach inst $cells {
      if {[dict exists $taken $inst]} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set rest $taken
    foreach inst $cells {
      dict set rest $inst 1
    }
    lassign [best_choice [lrange $slot_options 1 end] $rest] wire choice
    set wire [expr {$wire + [lindex $option 0]}]
    if {$wire < [lindex $best 0]} {
      set best [list $wire [concat [list $option] $choice]]
    }
  }
  return $best
}

lassign [best_choice $slot_options {}] total choice
if {[llength $choice] != $slots} {
  error "no set of free spares serves all $slots slots"
}
set chosen {}
foreach option $choice {
  dict set chosen [lindex $option 1] $option
}
puts [format "spares chosen: about %.0f um of new wire in all" [expr {$total / $dbu}]]

# Connections
# Freed inputs leave their tie nets, whose wires are then redrawn. Every
# net whose pins change is routed again, and no other.
set touched {}
set created {}
proc free_input {inst pin} {
  global touched
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  $tie setDoNotTouch 0
  $iterm disconnect
  lappend touched $tie
  return $iterm
}

set use_file [open $report_dir/${layout}_spare_use.txt w]
dict for {slot option} $chosen {
  lassign $option wire slot group kind cells
  lassign [dict get $change $slot] isolated isolated_net flag_net
  set bit [expr {32 * $slot + 25}]
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  set output [odb::dbNet_create $block "saturated_slot${slot}_isolated"]
  lappend created $output
  lappend touched $isolated_net $flag_net
  set register_input [$isolated findITerm D]
  $register_input disconnect
  $register_input connect $output
  if {$kind eq "mux"} {
    set mux [lindex $cells 0]
    [free_input $mux S] connect $flag_net
    [free_input $mux A0] connect $isolated_net
    [$mux findITerm X] connect $output
    puts $use_file [format "%d %s %s S:%s A0:%s A1:tie X:cand_data\[%d\] %.0f" $slot $group [$mux getName] \
      [$flag_net getName] [$isolated_net getName] $bit [expr {$wire / $dbu}]]
  } else {
    lassign $cells inverter gate
    set inverted [odb::dbNet_create $block "saturated_slot${slot}_inverted"]
    lappend created $inverted
    [free_input $inverter A] connect $isolated_net
    [$inverter findITerm Y] connect $inverted
    puts $use_file [format "%d %s %s A:%s Y:%s" $slot $group [$inverter getName] [$isolated_net getName] \
      [$inverted getName]]
    [free_input $gate A] connect $inverted
    [free_input $gate B] connect $flag_net
    [$gate findITerm Y] connect $output
    puts $use_file [format "%d %s %s A:%s B:%s Y:cand_data\[%d\] %.0f" $slot $group [$gate getName] \
      [$inverted getName] [$flag_net getName] $bit [expr {$wire / $dbu}]]
  }
  puts [format "slot %d: %s of %s, about %.0f um of new wire" $slot $kind $group [expr {$wire / $dbu}]]
}
close $use_file
set touched [lsort -unique $touched]
puts "nets routed again: [llength $touched] existing, [llength $created] new"
foreach net $touched {
  puts "  [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Held wiring
# The router may move other wires to make way. Every other routed net
# becomes a special net for the route, with its shapes as special wires,
# so that its wiring can only be avoided. Its own wire is set aside and
# put back afterwards, exactly as it was.
set routed [concat $touched $created]
set held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact $routed $net] >= 0} {
    continue
  }
  set copy [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $copy $via $x $y NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "held nets: [llength $held]"

proc release {net wire} {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

proc route_violations {} {
  global report_dir layout
  set violations {}
  set file [open $report_dir/${layout}_route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      lappend violations $line
    } elseif {[regexp {^\s*srcs:} $line]} {
      lappend violations $line
    }
  }
  close $file
  return $violations
}

# Route
# Antennas are cured by metal bridges alone, since no cell may be added.
# Where the router can't close beside held wiring, the held nets that it
# names give way: they get their wire back as an ordinary routed net,
# which it may move, and the route runs again. Clock nets and the
# dont_touch trees of reset and scan enable never give way.
set route_rounds 3
set released {}
global_route
for {set round 1} {$round <= $route_rounds} {incr round} {
  route_in_metal $report_dir/${layout}_route_drc.rpt
  set violations [route_violations]
  puts "route round $round: [llength [lsearch -all $violations {violation type:*}]] violations"
  if {[llength $violations] == 0 || $round == $route_rounds} {
    break
  }
  set names {}
  foreach line $violations {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  set remaining {}
  foreach entry $held {
    lassign $entry net wire
    if {[lsearch -exact $names [$net getName]] >= 0 && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch]} {
      release $net $wire
      lappend released $net
    } else {
      lappend remaining $entry
    }
  }
  set held $remaining
  puts "held nets that give way: [llength $released]"
}
foreach net $released {
  puts "  [$net getName]"
}

# Rings of wire on the routed nets are opened while the rest is still
# held, so that the loops of earlier releases stay as they were.
puts "wiring markers left: [open_wire_rings]"
foreach entry $held {
  release {*}$entry
}
set rerouted_file [open $report_dir/${layout}_rerouted.txt w]
foreach net [concat $touched $released] {
  puts $rerouted_file [$net getName]
}
close $rerouted_file

# Kept from later changes
foreach net [concat $touched $created] {
  if {[string match "${spare_prefix}*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach net $created {
  $net setDoNotTouch 1
}
dict for {slot option} $chosen {
  foreach inst [lindex $option 4] {
    $inst setDoNotTouch 1
  }
}

# Checks of the stage
if {[llength [$block getInsts]] != $start_instances} {
  error "instances changed from $start_instances to [llength [$block getInsts]]"
}
set antenna_nets [check_antennas -report_file $report_dir/${layout}_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule after the change"
}
set violations [llength [lsearch -all [route_violations] {violation type:*}]]
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations left"
}
set end_wiring_faults [wiring_faults]
puts "wiring faults: $end_wiring_faults, $start_wiring_faults in the 1.3 layout"
if {$end_wiring_faults > $start_wiring_faults} {
  error "the change adds [expr {$end_wiring_faults - $start_wiring_faults}] wiring faults"
}

# Results
write_db $pnr_dir/$layout.odb
write_def $pnr_dir/$layout.def
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. scripts compare_routes.py] \
  --expect $report_dir/${layout}_rerouted.txt [file rootname $start_db].def $pnr_dir/$layout.def >@ stdout 2>@ stderr
write_verilog -remove_cells $fill_cells $pnr_dir/$layout.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $pnr_dir/${layout}_power.v

# Timing on sign-off's extraction of the finished layout
set extract_command [concat $::env(ECO_EXTRACT) [list [file join [file dirname [info script]] extract.tcl]]]
exec env BUILD=$build_dir EXTRACT_LAYOUT=$layout {*}$extract_command >@ stdout 2>@ stderr
read_layout_parasitics $pnr_dir/parasitics
report_registers "1.4 layout"

set report $report_dir/${layout}_timing.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set changed_pins {}
for {set slot 0} {$slot < $slots} {incr slot} {
  lappend changed_pins [get_pins "[plain_name [output_register [expr {32 * $slot + 25}]]]/D"]
}
foreach corner $corners {
  puts $corner
  report_checks -scenes $corner -path_delay max -format slack_only -digits 3
  report_checks -scenes $corner -path_delay min -format slack_only -digits 3
  report_checks -scenes $corner -path_delay max -to $changed_pins -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -to $changed_pins -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -scenes $corner -path_delay max -group_path_count 40 -format end -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 40 -format end -digits 3 >> $report
}
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_design_area

# GDS and picture
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] merge_gds.py] \
  --def $pnr_dir/$layout.def --tech $platform_dir/sg13g2.lyt --map $platform_dir/sg13g2.map \
  --lef {*}$lef_files --gds {*}$gds_files --allow-empty $gds_allow_empty \
  --out $pnr_dir/$layout.gds >@ stdout 2>@ stderr
exec env QT_QPA_PLATFORM=offscreen STAGE=$layout openroad -gui -exit \
  [file join [file dirname [info script]] draw_layout.tcl] >@ stdout 2>@ stderr
