# Repair on the routed design, on extracted parasitics
# The estimates of the stages before differ from extraction, and the last
# misses of setup and hold are mended here: each round repairs, places the
# new cells, routes and extracts again, and a round that loses is undone.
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
read_db $pnr_dir/9_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Margins
# Sign-off reads capacitance 5.5% over this extraction at the slow corner
# and 17% under it at the fast one, which the margins cover.
set setup_margin 0.05
set hold_margin 0.08

# New cells need the room of the fill, which goes back afterwards
remove_fillers
repair_on_routes $rcx_rules $setup_margin $hold_margin
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/10_repair_illegal.rpt

# Violations of the routing rules after the last round
drt::check_drc -output_file $report_dir/10_repair_drc.rpt
set violations 0
set file [open $report_dir/10_repair_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "router violations after repair: $violations"

write_db $pnr_dir/10_repair.odb
