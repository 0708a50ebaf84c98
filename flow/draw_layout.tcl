# Picture of a stage's DEF: QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/draw_layout.tcl
source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place"}]
foreach lef $lef_files {
  read_lef $lef
}
read_def $pnr_dir/$stage.def

# Cells, macros, pins and blockages, without the power grid. The display
# controls act only in a session started with -gui, offscreen or not.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Blockages/Placement" visible true
gui::set_display_controls "Misc/Scale bar" visible true

save_image -width 1600 -area [list -20 -20 [expr {$die_width + 20}] [expr {$die_height + 20}]] $pnr_dir/$stage.png
