# Picture of the release 1.4 change on a layout: QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/draw_change.tcl
# STAGE names the DEF in the build's layout folder (final or eco).
source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
foreach lef $lef_files {
  read_lef $lef
}
read_def $pnr_dir/$stage.def

# The output strip with the output registers, the spares in use and the
# new nets, each in a highlight colour of its own
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name u_output.cand_data* -highlight 3
set report [open $pnr_dir/reports/${stage}_spare_use.txt]
foreach line [split [string trim [read $report]] \n] {
  select -type Inst -name [lindex $line 2] -highlight 0
}
close $report
select -type Net -name saturated_* -highlight 2

save_image -width 800 -area {2360 1180 2530 1620} $pnr_dir/${stage}_change.png
