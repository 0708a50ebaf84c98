# Clock trees, SRAM clock advance and timing repair at both corners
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
read_db $pnr_dir/6_place.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trees for clk and ring_clk
# IHP's fanout limit of 8 holds on clock nets too, so no cluster may be
# larger. The trunk layers are set first, so that the tree is priced on them.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -apply_ndr none

# SRAM clock advance
# The SRAM's hold time (0.82 ns at the slow corner) is far above a flop's
# clock-to-output, so with a balanced tree each of its 74 inputs would need
# half a nanosecond of hold delay in the crowded channels. Instead the leaf
# buffer of each SRAM pair is fed from a nearby net of the tree that arrives
# about sram_clock_advance earlier, which clocks the SRAMs ahead of their
# input registers. The buffer of the feed gives back about 0.2 ns of that.
# The read path gains as much, and the write path has several nanoseconds
# to spare.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc distance {inst other} {
  global dbu
  lassign [$inst getLocation] x1 y1
  lassign [$other getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
}

# Strong drivers of the clk tree, with the arrival at their outputs
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [net_driver $net]] eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp $sram_feed_pattern [[$inst getMaster] getName]]} {
    set pin [get_pins [plain_name $inst]/X]
    if {[get_name [get_property $pin clocks]] eq "clk"} {
      lappend feeds [list $inst $net [get_property $pin arrival_max_rise]]
    }
  }
}

set sram_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    set leaf [[$inst findITerm A_CLK] getNet]
    if {$leaf ni $sram_leaves} {
      lappend sram_leaves $leaf
    }
  }
}
foreach leaf $sram_leaves {
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $sram_cell} {
      error "SRAM clock net [$leaf getName] also clocks [plain_name [$iterm getInst]]"
    }
  }
  set leaf_buffer [[net_driver $leaf] getInst]
  set input [$leaf_buffer findITerm A]
  set target [expr {[get_property [get_pins [plain_name $leaf_buffer]/A] arrival_max_rise] - $sram_clock_advance}]
  # A feed net takes a new load, so one that is at the fanout limit is passed
  # over (five pairs chose one net in run R2, which then drove nine loads).
  set best ""
  foreach feed $feeds {
    lassign $feed inst net arrival
    if {[distance $inst $leaf_buffer] <= $sram_feed_distance
        && [llength [$net getITerms]] <= $cts_cluster_size
        && ($best eq "" || abs($arrival - $target) < abs([lindex $best 2] - $target))} {
      set best $feed
    }
  }
  if {$best eq ""} {
    error "no clock net of clk within $sram_feed_distance um of [plain_name $leaf_buffer]"
  }
  # A buffer beside the feed's driver takes the long wire off that net, so
  # that the registers on it keep their place in the tree.
  set old [$input getNet]
  $input disconnect
  $input connect [lindex $best 1]
  lassign [[lindex $best 0] getLocation] x y
  set name [plain_name $leaf_buffer]
  insert_buffer -buffer_cell $sram_feed_cell -load_pins [get_pins $name/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_feed -net_name ${name}_feed
  estimate_parasitics -placement
  puts [format "SRAM clock: %s fed from %s, %.3f ns earlier" $name [[lindex $best 1] getName] \
    [expr {$target + $sram_clock_advance - [get_property [get_pins $name/A] arrival_max_rise]}]]

  # Buffers left driving nothing go
  while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set orphan [[net_driver $old] getInst]
    if {![is_tree_buffer $orphan]} {
      break
    }
    set above [[$orphan findITerm A] getNet]
    set feeds [lsearch -all -inline -not -index 1 $feeds $old]
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $old
    set old $above
  }
}
estimate_parasitics -placement

# Trunk rule
# A clock net whose every load is a buffer of the tree belongs to the trunk
# and gets double width and spacing on Metal4 and Metal5.
create_ndr -name $clock_trunk_rule \
  -width [list $clock_trunk_rule_layers *2] -spacing [list $clock_trunk_rule_layers *2]

proc is_trunk {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![is_tree_buffer [$iterm getInst]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [is_trunk $net]} {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets nets on $clock_trunk_rule"

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
# Setup at the slow corner first, then hold at both. Hold into the SRAMs
# needs the larger margin, and a smaller one left nothing at sign-off.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose -report_file_name $report_dir/7_cts_illegal.rpt
estimate_parasitics -placement

# SRAM clock lead
# Registers behind a clock pin, through the buffers of the tree
proc clock_sinks {iterm} {
  set sinks {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_tree_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc worst_slack_of {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set lead_report [open $report_dir/7_cts_sram_lead.rpt w]
puts $lead_report "Lead of each SRAM clock over its capture flops, worst read and write"
puts $lead_report "setup slack, and worst hold slack at its inputs (ns)"
puts $lead_report [format "%-40s %7s %7s %7s %7s" SRAM lead read write hold]
foreach gate [$block getInsts] {
  set gate_name [plain_name $gate]
  if {![regexp $capture_gate_pattern $gate_name]} {
    continue
  }
  regsub {u_capture_gate_(.)\.u_cell$} $gate_name {u_sram_\1.u_macro} sram_name
  set sum 0.0
  set flops [clock_sinks [$gate findITerm GCLK]]
  foreach flop $flops {
    set sum [expr {$sum + [get_property [get_pins [plain_name $flop]/CLK] arrival_max_rise]}]
  }
  set lead [expr {$sum / [llength $flops] - [get_property [get_pins $sram_name/A_CLK] arrival_max_rise]}]
  set inputs [get_pins [lmap pin {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {string cat $sram_name / $pin}]]
  puts $lead_report [format "%-40s %7.3f %7.3f %7.3f %7.3f" $sram_name $lead \
    [worst_slack_of [get_pins $sram_name/A_DOUT*] slack_max] \
    [worst_slack_of $inputs slack_max] [worst_slack_of $inputs slack_min]]
}
close $lead_report

# Reports
set report $report_dir/7_cts_timing.rpt
report_cts > $report_dir/7_cts_tree.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -digits 3 >> $report
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 3 >> $report
  report_clock_skew -scenes $corner -digits 3 >> $report
  report_clock_skew -hold -scenes $corner -digits 3 >> $report
}
foreach corner $corners {
  puts $corner
  report_checks -scenes $corner -path_delay max -format slack_only -digits 3
  report_checks -scenes $corner -path_delay min -format slack_only -digits 3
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
report_register_latency $block $report_dir/7_cts_latency.rpt

write_db $pnr_dir/7_cts.odb
