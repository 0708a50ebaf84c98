# ECO revision on the routed base layout: candidate pins on the north edge
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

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
read_db $pnr_dir/final.odb

# The functional constraints with the revision's port budgets, and the
# flow's design rules
set ::revision eco
set ::clock_tree_built 1
read_sdc constraints/layout_func.sdc
set_propagated_clock [all_clocks]
set_max_transition 0.75 [current_design]
set_max_fanout 8 [current_design]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set eco_setup_margin 0.05

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill comes back once the new cells are placed
remove_fillers

# Frozen cells
# Every cell of the base keeps its place, and the clock tree its cells,
# sizes and nets. Only the cells that this revision adds are placed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [plain_name $net]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [plain_name [$iterm getInst]]]
    }
  }
}

global_route -start_incremental

# Candidate pins
# They leave the east edge for the east half of the north edge in the same
# order around the corner: the southmost of the east edge becomes the
# westmost of the north edge, and the bus ends eco_pin_east_gap from the
# north-east corner.
set eco_pin_layer Metal4
set eco_pin_east_gap 60.0
set candidates {}
foreach bterm [$block getBTerms] {
  if {[string match cand_* [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend candidates [list [expr {[$box yMin] + [$box yMax]}] [$bterm getName]]
  }
}
set candidates [lmap pin [lsort -integer -index 0 $candidates] {lindex $pin 1}]
set position [expr {$die_width - $eco_pin_east_gap - ([llength $candidates] - 1) * $cand_pin_pitch}]
if {$position < $die_width / 2.0} {
  error "the candidate pins do not fit the east half of the north edge"
}
foreach name $candidates {
  place_pin -pin_name $name -layer $eco_pin_layer -location [list $position $die_height] \
    -force_to_die_boundary
  set position [expr {$position + $cand_pin_pitch}]
}

# Port buffers at the new pins
# The base port buffer stays and drives a new buffer beside the pin, and
# repair buffers the long net between them.
set eco_port_buffer_cell sg13g2_buf_4
set port_nets {}
set index 0
foreach name $candidates {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  unset_dont_touch [get_nets [plain_name $net]]
  odb::dbWire_destroy [$net getWire]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {$die_height - $core_margin - 2 * $row_height}]
  insert_buffer -buffer_cell $eco_port_buffer_cell -net [plain_name $net] \
    -location [list $x $y] -buffer_name eco_port_buffer_$index -net_name eco_port_$index
  lappend port_nets [$bterm getNet]
  incr index
}
foreach net $port_nets {
  set_dont_touch [get_nets [plain_name $net]]
}

global_route -end_incremental

# Repair of the new nets
# On global routes, with the base cells locked, so that legalization places
# only what this revision adds, in the gaps that the fill left. Setup repair
# moves no cell and leaves the clock tree as it is.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_illegal.rpt
global_route -end_incremental

# Fill and detailed route
filler_placement $fill_cells
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1

set violations 0
set file [open $report_dir/eco_route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "router violations: $violations"

# Results
# Supplies of the new cells and fill, then the database, DEF and netlists
# ahead of extraction, as the base writes them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_antennas -report_file $report_dir/eco_antennas.rpt
write_db $pnr_dir/eco.odb
write_def $pnr_dir/eco.def
write_verilog -remove_cells $fill_cells $pnr_dir/eco.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $pnr_dir/eco_power.v

# Timing on extracted parasitics, at each corner as the base's final timing
set extraction_ratio 0.97
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/eco.spef
foreach corner $corners {
  set spef $pnr_dir/eco_$corner.spef
  scale_spef_capacitance $pnr_dir/eco.spef $spef \
    [expr {$spef_capacitance_scale($corner) * $extraction_ratio}]
  read_spef -corner $corner $spef
  file delete $spef
}

set report $report_dir/eco_timing.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $corners {
  puts $corner
  report_checks -scenes $corner -path_delay max -format slack_only -digits 3
  report_checks -scenes $corner -path_delay min -format slack_only -digits 3
  report_checks -scenes $corner -path_delay max -to [get_ports cand_*] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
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
  --def $pnr_dir/eco.def --tech $platform_dir/sg13g2.lyt --map $platform_dir/sg13g2.map \
  --lef {*}$lef_files --gds {*}$gds_files --allow-empty $gds_allow_empty \
  --out $pnr_dir/eco.gds >@ stdout 2>@ stderr
exec env QT_QPA_PLATFORM=offscreen STAGE=eco openroad -gui -exit \
  [file join [file dirname [info script]] draw_layout.tcl] >@ stdout 2>@ stderr
