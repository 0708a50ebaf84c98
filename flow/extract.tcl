# Parasitics of a routed layout as sign-off extracts them, one SPEF a corner
# EXTRACT_LAYOUT names the layout (final or eco) in the build's layout folder.
# The router's own extraction reads 3 to 6% more capacitance on most nets
# than sign-off's, and 0.08 to 0.13 ns less setup slack on the pileup paths
# (run record "Release 1.2, correlation"), so the timing ECO and the views
# take these instead.
source [file join [file dirname [info script]] settings.tcl]

set layout $::env(EXTRACT_LAYOUT)
set parasitics_dir $pnr_dir/parasitics
file mkdir $parasitics_dir

foreach lef $lef_files {
  read_lef $lef
}
read_def $pnr_dir/$layout.def

foreach {cut ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set nominal $parasitics_dir/${layout}_nominal.spef
write_spef $nominal

# Corners
# Capacitance scales with the corner as in sign-off, through the unit alone.
array set corner_scale {slow 1.12 typ 1.0 fast 0.88}
foreach corner {slow typ fast} {
  if {$corner_scale($corner) == 1.0} {
    file copy -force $nominal $parasitics_dir/${layout}_$corner.spef
  } else {
    scale_spef_capacitance $nominal $parasitics_dir/${layout}_$corner.spef $corner_scale($corner)
  }
}
file delete $nominal
