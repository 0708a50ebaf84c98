# Global route, repair on its parasitics, antennas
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
read_db $pnr_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells

# Layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The router fails on a gcell edge that has no free track left. Edges over
# the adjusted capacity alone are counted in the congestion report.
global_route -congestion_report_file $report_dir/8_grt_congestion.rpt -verbose

# Repair on the global routes
# Setup reads worse here than after the tree, so only what still fails is
# repaired, and the cells moved go back to legal sites with their routes
# updated.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The SRAM channels are full, so legalization can put a new cell on the far
# side of an SRAM, behind a long wire. A second round mends those nets.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $antenna_diode_cell
check_antennas -report_file $report_dir/8_grt_antennas.rpt

# Reports
estimate_parasitics -global_routing
set report $report_dir/8_grt_timing.rpt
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

write_db $pnr_dir/8_grt.odb

# Edges over the adjusted capacity
set crowded 0
if {[file exists $report_dir/8_grt_congestion.rpt]} {
  set file [open $report_dir/8_grt_congestion.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr crowded
    }
  }
  close $file
}
puts "global route: $crowded gcell edges over the adjusted capacity, none over the tracks"
