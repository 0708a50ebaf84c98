# Repair, legal placement and the first timing at the slow corner
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
read_db $pnr_dir/5_stitch.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# Clocks stay ideal until the tree is built
unset_propagated_clock [all_clocks]

# Buffers that the placer's timing mode kept
# Timing-driven global placement keeps the buffers of its own trial repair,
# the core reset's among them, so they go before the trees are built.
source [file join [file dirname [info script]] fanout_trees.tcl]
remove_fanout_trees $fanout_tree_sinks

# Port buffers
# Every port gets a buffer of its own beside its pin, which keeps the
# block's port timing apart from its logic (in run R1 eight ports had none).
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Repair must not split the net between a port and its buffer, or the port
# meets logic again (ring_rst_n in run R2), so those nets are kept as they are.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[regexp {^sg13g2_buf_} [$master getName]]} {
    set_dont_touch [get_nets [plain_name $net]]
  }
}

# Distribution trees
# The core reset and scan_en get a balanced tree of buffers placed among
# their sinks, at most 8 loads a buffer. repair_design alone buffered the
# core reset as a chain of 29. Data nets are left to repair, which shapes
# their trees for slack: placed trees on all 212 of them raised global-route
# overflow tenfold in a trial.
set tree_index 0
foreach net [fanout_tree_nets $fanout_tree_sinks $distribution_pins] {
  set name [$net getName]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  lassign [build_fanout_tree $net 8 fanout_tree[incr tree_index]] buffers levels
  puts [format "fanout tree %d: %s, %d sinks, %d buffers in %d levels" \
    $tree_index $name $sinks $buffers $levels]
}
# Repair must not resize or rebuffer the trees, which took the core reset
# past 20 levels again in trials, so their buffers and nets are kept as
# built. Their slews at placement stay under 0.4 ns.
foreach inst [$block getInsts] {
  if {[string match fanout_tree* [$inst getName]]} {
    $inst setDoNotTouch 1
    [output_net $inst] setDoNotTouch 1
  }
}

# Repair
repair_tie_fanout
repair_design -max_wire_length $max_wire_length

# Legal placement
detailed_placement

# Setup repair with ideal clocks
# The placer leaves some long nets between the masked-row registers and the
# histogram's bin decoders, so the data paths are sized and buffered now,
# ahead of the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/6_place_illegal.rpt

# Timing with ideal clocks and the scan flops in place
estimate_parasitics -placement
set report $report_dir/6_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay max -group_path_count 40 -format end -digits 3 >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] \
  -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_wns -digits 3
report_tns -digits 3
report_design_area

write_db $pnr_dir/6_place.odb
write_def $pnr_dir/6_place.def
write_verilog $pnr_dir/6_place.v

# Picture
exec env QT_QPA_PLATFORM=offscreen STAGE=6_place openroad -gui -exit \
  [file join [file dirname [info script]] draw_layout.tcl] >@ stdout 2>@ stderr
