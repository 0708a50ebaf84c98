# Fill and detailed route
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
read_db $pnr_dir/8_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Timing gate
# A route takes long, so it starts only from global routes that nearly meet
# setup. Repair belongs to the stages before.
estimate_parasitics -global_routing
set worst [sta::worst_slack -max]
if {$worst < $route_slack_floor} {
  puts stderr [format "setup slack %.3f ns at global route is below %.3f ns, not routing" $worst $route_slack_floor]
  exit 1
}

# Fill
# Plain fill cells only, since the kit's decap cells break M1.b beside
# some neighbours.
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/9_route_illegal.rpt

detailed_route -output_drc $report_dir/9_route_drc.rpt -verbose 1

# Violations left by the router
set violations 0
if {[file exists $report_dir/9_route_drc.rpt]} {
  set file [open $report_dir/9_route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}
puts "router violations: $violations"

write_db $pnr_dir/9_route.odb
