# Picture of a layout's spare groups: QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/draw_spares.tcl
# STAGE names the DEF in the build's layout folder (final or eco).
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
foreach lef $lef_files {
  read_lef $lef
}
read_def $pnr_dir/$stage.def

# Macros and blockages only, with every spare highlighted, so that the
# groups stand out against the SRAMs and the keep-out
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Blockages/Placement" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name ${spare_prefix}* -highlight 0

save_image -width 1600 -area [list -20 -20 [expr {$die_width + 20}] [expr {$die_height + 20}]] \
  $pnr_dir/${stage}_spares.png
