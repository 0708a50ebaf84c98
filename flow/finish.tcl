# Final database, netlists, timing on extracted parasitics, GDS and picture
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
read_db $pnr_dir/10_repair.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set block [ord::get_db_block]

# Supplies of fill and every cell added since the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

check_placement -verbose -report_file_name $report_dir/final_illegal.rpt
check_antennas -report_file $report_dir/final_antennas.rpt

# Results
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells $fill_cells $pnr_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $pnr_dir/final_power.v

# Timing on extracted parasitics
# One extraction at nominal, read at each corner with the capacitance scaled
# as sign-off's extraction corners scale it (max RC at slow, min at fast).
# Sign-off's own extraction of the R1 layout read 3% less wire capacitance
# in all than ours (6% on small nets, 0.5% on nets over 50 fF), which
# the factors take in.
set extraction_ratio 0.97
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/final.spef
foreach corner $corners {
  set spef $pnr_dir/final_$corner.spef
  scale_spef_capacitance $pnr_dir/final.spef $spef \
    [expr {$spef_capacitance_scale($corner) * $extraction_ratio}]
  read_spef -corner $corner $spef
  file delete $spef
}

set report $report_dir/final_timing.rpt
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
  report_clock_latency -scenes $corner -digits 3 >> $report
  report_clock_skew -scenes $corner -digits 3 >> $report
  report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -scenes $corner -path_delay max -group_path_count 40 -format end -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 40 -format end -digits 3 >> $report
}
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_design_area
report_register_latency $block $report_dir/final_latency.rpt

# GDS with the cells' and SRAM's own layouts
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] merge_gds.py] \
  --def $pnr_dir/final.def --tech $platform_dir/sg13g2.lyt --map $platform_dir/sg13g2.map \
  --lef {*}$lef_files --gds {*}$gds_files --allow-empty $gds_allow_empty \
  --out $pnr_dir/final.gds >@ stdout 2>@ stderr

# Picture
exec env QT_QPA_PLATFORM=offscreen STAGE=final openroad -gui -exit \
  [file join [file dirname [info script]] draw_layout.tcl] >@ stdout 2>@ stderr
