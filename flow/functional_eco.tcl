# Release 1.1 on a routed 1.0 layout: the pileup rounding patch
# BUILD names the release's build folder, ECO_START the routed 1.0 database
# (final or eco) and ECO_PATCH the folder of the synthesized patch modules,
# the rounding bit and the incrementer of a slot.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set start_db $::env(ECO_START)
set layout [file rootname [file tail $start_db]]
set patch_dir $::env(ECO_PATCH)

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

# The functional constraints of the layout's revision, and the flow's design
# rules
set ::revision [expr {$layout eq "eco" ? "eco" : "base"}]
set ::clock_tree_built 1
read_sdc constraints/layout_func.sdc
set_propagated_clock [all_clocks]
set_max_transition 0.75 [current_design]
set_max_fanout 8 [current_design]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Patch netlists
# Each module's gates as synthesis wrote them: each cell with its pin to net
# pairs. Anything else in the module body stops the stage, since a line
# that is not read would be a gate that is not built.
proc read_patch {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text "" text
  if {![regexp {module\s+\w+\s*\([^)]*\);(.*)endmodule} $text -> body]} {
    error "$file holds no module"
  }
  set cells {}
  foreach {statement master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $body] {
    set connections {}
    foreach {pair pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pins] {
      lappend connections $pin $net
    }
    lappend cells [list $master $name $connections]
  }
  regsub -all {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $body "" rest
  regsub -all {\s*(input|output|wire)\s[^;]*;} $rest "" rest
  if {[string trim $rest] ne ""} {
    error "$file: not read: [string range [string trim $rest] 0 200]"
  }
  puts "patch: [llength $cells] cells in [file tail $file]"
  return $cells
}

set half_cells [read_patch $patch_dir/pileup_half.v]
set increment_cells [read_patch $patch_dir/pileup_increment.v]

# Existing nets of a lane
# The flops keep their RTL names. The area of slot s is bits 64 to 71 of the
# slot's 89-bit seed settings (row, column, hadronic code, flags, area and
# thresholds, first field highest).
set seed_bits 89
set area_lsb 64

proc flop {lane name} {
  set inst [[ord::get_db_block] findInst "g_lane\[$lane\].u_lane.$name"]
  if {$inst eq "NULL"} {
    error "no flop g_lane\[$lane\].u_lane.$name"
  }
  return $inst
}

proc flop_output {lane name} {
  return [[[flop $lane $name] findITerm Q] getNet]
}

proc pileup_input {lane slot bit} {
  return [[flop $lane "g_slot\[$slot\].pileup\[$bit\]\$_DFF_PP0_"] findITerm D]
}

# Cells of one patch module, with its ports on the given nets and its own
# wires on new nets named after the prefix
proc add_patch {cells prefix ports} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set nets $ports
  set added {}
  foreach cell $cells {
    lassign $cell master_name name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master "$prefix$name"]
    lappend added $inst
    foreach {pin port} $connections {
      if {![dict exists $nets $port]} {
        if {[regexp {^\w+\[[0-9]+\]$} $port] || ![string match _*_ $port]} {
          error "$master_name $name: port $port has no net"
        }
        dict set nets $port [odb::dbNet_create $block "$prefix$port"]
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$master_name has no pin $pin"
      }
      $iterm connect [dict get $nets $port]
    }
  }
  return [list $added [dict values $nets]]
}

# Frozen cells
# Every cell of the layout keeps its place.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# Patch of each slot
# A rounding bit and an incrementer stand in front of each slot's pileup
# register. New cells start at the slot's pileup registers, then move three
# times to the mean of the cells that they connect to, which draws the
# rounding bit towards the settings and median registers. Legalization then
# puts them in the free sites nearby.
proc spread_cells {cells} {
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $cells {
      set x 0
      set y 0
      set pins 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            set location [[$other getInst] getLocation]
            set x [expr {$x + [lindex $location 0]}]
            set y [expr {$y + [lindex $location 1]}]
            incr pins
          }
        }
      }
      if {$pins > 0} {
        $inst setLocation [expr {$x / $pins}] [expr {$y / $pins}]
      }
    }
  }
}

set lanes 6
set slots 2
set pileup_bits 11
set added {}
set patch_nets {}
set touched_nets {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set slot 0} {$slot < $slots} {incr slot} {
    set prefix "eco_lane${lane}_slot${slot}"
    set half [odb::dbNet_create $block "${prefix}_half"]

    set ports [dict create half $half parity [flop_output $lane "settings_parity\$_DFF_PP0_"]]
    for {set bit 0} {$bit < 5} {incr bit} {
      for {set parity 0} {$parity < 2} {incr parity} {
        dict set ports "median_low\[[expr {5 * $parity + $bit}]\]" \
          [flop_output $lane "g_median\[$parity\].stored\[$bit\]\$_DFF_PP0_"]
      }
      dict set ports "area_low\[$bit\]" \
        [flop_output $lane "settings_seed\[[expr {$slot * $seed_bits + $area_lsb + $bit}]\]\$_DFF_PP0_"]
    }
    dict for {port net} $ports {
      if {$port ne "half"} {
        lappend touched_nets $net
      }
    }
    lassign [add_patch $half_cells "${prefix}_half" $ports] cells nets
    set slot_cells $cells
    set patch_nets [concat $patch_nets $nets]

    set ports [dict create half $half]
    set x 0
    set y 0
    for {set bit 0} {$bit < $pileup_bits} {incr bit} {
      set iterm [pileup_input $lane $slot $bit]
      set location [[$iterm getInst] getLocation]
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
      dict set ports "truncated\[$bit\]" [$iterm getNet]
      lappend touched_nets [$iterm getNet]
      set rounded [odb::dbNet_create $block "${prefix}_rounded_$bit"]
      dict set ports "rounded\[$bit\]" $rounded
      $iterm disconnect
      $iterm connect $rounded
    }
    lassign [add_patch $increment_cells "${prefix}_increment" $ports] cells nets
    set slot_cells [concat $slot_cells $cells]
    set patch_nets [concat $patch_nets $nets]

    foreach inst $slot_cells {
      $inst setLocation [expr {$x / $pileup_bits}] [expr {$y / $pileup_bits}]
      $inst setPlacementStatus PLACED
    }
    spread_cells $slot_cells
    set added [concat $added $slot_cells]
  }
}
set touched_nets [lsort -unique $touched_nets]
set patch_nets [lsort -unique $patch_nets]
puts "patch: [llength $added] cells added, [llength $touched_nets] existing nets joined"

# Only the patch may be sized and buffered, with the existing nets that it
# joins. The clock tree and the rest of the logic are untouched.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach net [concat $patch_nets $touched_nets] {
  unset_dont_touch [get_nets [plain_name $net]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $added {
  unset_dont_touch [get_cells [plain_name $inst]]
}

detailed_placement
global_route -end_incremental

# Limits of the patch's nets on global routes
# Timing is repaired on extracted routes below: global-route estimates read
# the routed multiplier paths half a nanosecond worse than they are.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/${layout}_route_drc.rpt -verbose 1

# Timing repair on extracted routes
# The cells of 1.0 stay locked, so that only new cells are placed. The
# repair's own extraction read the pileup paths about 0.1 ns better than
# the scaled extraction of the reports below, which the setup margin covers.
set eco_setup_margin 0.15
set eco_hold_margin 0.05
repair_on_routes $rcx_rules $eco_setup_margin $eco_hold_margin

# Antennas
# Rerouted nets can break the antenna rule again after a repair, so each
# round of diodes gets a route of its own.
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas -report_file $report_dir/${layout}_antennas.rpt]
  puts "antenna round $round: $antenna_nets nets"
  if {$antenna_nets == 0} {
    break
  }
  repair_antennas $antenna_diode_cell
  detailed_placement
  detailed_route -output_drc $report_dir/${layout}_route_drc.rpt -verbose 1
}

# Last setup misses
# The repair above judges its own extraction, which read the pileup paths
# up to 0.1 ns better than the scaled extraction of the reports below. On
# that extraction the new cells are sized once more where a setup miss is
# left, and the nets that change are routed again.
set extraction_ratio 0.97
proc read_report_parasitics {spef} {
  global corners rcx_rules spef_capacitance_scale extraction_ratio
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner $corners {
    set scaled [file rootname $spef]_$corner.spef
    scale_spef_capacitance $spef $scaled [expr {$spef_capacitance_scale($corner) * $extraction_ratio}]
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

set last_rounds 3
for {set round 1} {$round <= $last_rounds} {incr round} {
  read_report_parasitics $pnr_dir/$layout.spef
  puts "setup slack on the reports' extraction, round $round: [format %.3f [worst_slack -max]]"
  if {[worst_slack -max] >= 0} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.03 -skip_cell_moves
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/${layout}_route_drc.rpt -verbose 1
  if {[check_antennas -report_file $report_dir/${layout}_antennas.rpt] > 0} {
    repair_antennas $antenna_diode_cell
    detailed_placement
    detailed_route -output_drc $report_dir/${layout}_route_drc.rpt -verbose 1
  }
}

set violations 0
set file [open $report_dir/${layout}_route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "router violations: $violations"

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill and supplies
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement -verbose -report_file_name $report_dir/${layout}_illegal.rpt
check_antennas -report_file $report_dir/${layout}_antennas.rpt

# Results
write_db $pnr_dir/$layout.odb
write_def $pnr_dir/$layout.def
write_verilog -remove_cells $fill_cells $pnr_dir/$layout.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $pnr_dir/${layout}_power.v

# Timing on extracted parasitics, as the 1.0 stages report it
read_report_parasitics $pnr_dir/$layout.spef

set report $report_dir/${layout}_timing.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set pileup_pins [get_pins -hierarchical *pileup*/D]
foreach corner $corners {
  puts $corner
  report_checks -scenes $corner -path_delay max -format slack_only -digits 3
  report_checks -scenes $corner -path_delay min -format slack_only -digits 3
  report_checks -scenes $corner -path_delay max -to $pileup_pins -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -scenes $corner -path_delay max -to $pileup_pins -group_path_count 24 -format end -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -to $pileup_pins -group_path_count 24 -format end -digits 3 >> $report
  report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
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
