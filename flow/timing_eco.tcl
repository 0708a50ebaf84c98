# Release 1.2 on a routed 1.1 layout: setup margin on the pileup paths
# BUILD names the release's build folder, ECO_START the routed 1.1 database
# (final or eco), ECO_PARASITICS the folder of its parasitics, as
# flow/extract.tcl writes them, and ECO_EXTRACT the command that runs
# flow/extract.tcl.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set start_db $::env(ECO_START)
set layout [file rootname [file tail $start_db]]
set start_parasitics $::env(ECO_PARASITICS)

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
read_db $start_db

set ::revision [expr {$layout eq "eco" ? "eco" : "base"}]
set ::clock_tree_built 1
read_sdc constraints/layout_func.sdc
set_propagated_clock [all_clocks]
set_max_transition 0.75 [current_design]
set_max_fanout 8 [current_design]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set block [ord::get_db_block]

# Sign-off's parasitics
# The router's own extraction reads these paths 0.08 to 0.13 ns slower than
# sign-off, and its repair extraction up to 0.16 ns faster, so the sizing
# below is judged on sign-off's extraction of the layout at hand.
proc read_layout_parasitics {folder} {
  global layout corners
  foreach corner $corners {
    read_spef -corner $corner $folder/${layout}_$corner.spef
  }
}
read_layout_parasitics $start_parasitics

set pileup_pins [get_pins -hierarchical *pileup*/D]
set setup_target 0.15
set sizing_target 0.19

proc pileup_worst {} {
  set worst 1e9
  foreach pin $::pileup_pins {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

puts [format "1.1 layout: setup %.3f ns, pileup %.3f ns, hold %.3f ns" \
  [worst_slack -max] [pileup_worst] [worst_slack -min]]

# Frozen cells
# No cell moves. A resized cell keeps its origin, so it may only grow into
# free sites to its right.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

set extract_command [concat $::env(ECO_EXTRACT) [list [file join [file dirname [info script]] extract.tcl]]]
set parasitics_dir $pnr_dir/parasitics
proc extract_layout {} {
  global pnr_dir layout build_dir extract_command parasitics_dir
  write_def $pnr_dir/$layout.def
  exec env BUILD=$build_dir EXTRACT_LAYOUT=$layout {*}$extract_command >@ stdout 2>@ stderr
  read_layout_parasitics $parasitics_dir
}

# Occupied spans of each row, and the rows and blockages that bound them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set buffer_count 0
set buffer_cell sg13g2_buf_2

proc build_spans {} {
  global spans obstacles
  set spans {}
  set obstacles {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fits {inst width} {
  global rows spans obstacles
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + $width}]
  set y1 [$box yMax]
  set inside 0
  foreach extent [dict get $rows $y0] {
    if {$x0 >= [lindex $extent 0] && $x1 <= [lindex $extent 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [dict get $spans $y0] {
    lassign $span left right other
    if {$other ne $inst && $left < $x1 && $right > $x0} {
      return 0
    }
  }
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      return 0
    }
  }
  return 1
}

proc update_span {inst} {
  global spans
  set box [$inst getBBox]
  set row [$box yMin]
  set kept [lsearch -all -inline -not -index 2 [dict get $spans $row] $inst]
  dict set spans $row [concat $kept [list [list [$box xMin] [$box xMax] $inst]]]
}

# Larger cells of the same family, with the same pins
proc larger_masters {master} {
  if {![regexp {^(sg13g2_\w+)_([0-9]+)$} [$master getName] -> family drive]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [$other getName] -> other_drive] && $other_drive > $drive} {
        lappend found [list $other_drive $other]
      }
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc shortfall {} {
  set total 0
  foreach pin $::pileup_pins {
    set total [expr {$total + min(0.0, [get_property $pin slack_max] - $::sizing_target)}]
  }
  return $total
}

# A buffer that takes every load of a net but the given one, placed amid
# the loads that it takes
proc isolate_load {net kept} {
  global block buffer_count buffer_cell
  incr buffer_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] eco12_buffer_$buffer_count]
  set buffered [odb::dbNet_create $block eco12_buffer_${buffer_count}_net]
  set x 0
  set y 0
  set moved {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $kept || ![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    $iterm disconnect
    $iterm connect $buffered
    lappend moved $iterm
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $moved]
}

proc remove_buffer {buffer moved net} {
  set buffered [[$buffer findITerm X] getNet]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered
}

# In-place sizing and load buffering
# Each round takes the pileup registers short of the sizing target, worst
# first, and tries the larger drives of every cell on the data part of its
# worst path that fit in place. Where none fits and the cell drives three
# loads or more, a new buffer takes the loads off the path. A change is kept
# where it lowers the pileup registers' total shortfall and leaves the
# block's worst setup and hold slack no worse than they were. Registers and
# the clock tree are not touched.
proc size_pileup_paths {rounds} {
  global block pileup_pins sizing_target dont_use_cells
  set resized {}
  set buffers 0
  build_spans
  for {set round 1} {$round <= $rounds} {incr round} {
    set short {}
    foreach pin $pileup_pins {
      set slack [get_property $pin slack_max]
      if {$slack < $sizing_target} {
        lappend short [list $slack $pin]
      }
    }
    if {[llength $short] == 0} {
      break
    }
    set kept 0
    foreach entry [lsort -real -index 0 $short] {
      set pin [lindex $entry 1]
      set path [lindex [find_timing_paths -path_delay max -to $pin -scenes slow] 0]
      set points [get_property $path points]
      for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set point_pin [get_property [lindex $points $index] pin]
        if {[get_property $point_pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $point_pin]
        if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
          continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED"} {
          continue
        }
        set sized 0
        foreach master [larger_masters [$inst getMaster]] {
          if {[$master getName] in $dont_use_cells || ![fits $inst [$master getWidth]]} {
            continue
          }
          set before [shortfall]
          set setup [worst_slack -max]
          set hold [worst_slack -min]
          set original [[$inst getMaster] getName]
          replace_cell [get_full_name $cell] [$master getName]
          if {[shortfall] > $before + 1e-4 && [worst_slack -max] >= min($setup, $sizing_target) - 1e-4 &&
              [worst_slack -min] >= $hold - 1e-4} {
            update_span $inst
            if {![dict exists $resized [$inst getName]]} {
              dict set resized [$inst getName] $original
            }
            incr kept
            set sized 1
          } else {
            replace_cell [get_full_name $cell] $original
          }
        }

        set output_net [[$inst findITerm [get_property [get_property $point_pin liberty_port] name]] getNet]
        set load_pin [get_property [lindex $points [expr {$index + 1}]] pin]
        if {$sized || !$::buffer_loads || [llength [$output_net getITerms]] < 4} {
          continue
        }
        set load_inst [$block findInst [get_full_name [get_cells -of_objects $load_pin]]]
        set load [$load_inst findITerm [get_property [get_property $load_pin liberty_port] name]]
        set before [shortfall]
        set setup [worst_slack -max]
        set hold [worst_slack -min]
        lassign [isolate_load $output_net $load] buffer moved
        if {[shortfall] > $before + 0.005 && [worst_slack -max] >= min($setup, $sizing_target) - 1e-4 &&
            [worst_slack -min] >= $hold - 1e-4} {
          incr buffers
          incr kept
          dict set resized [$buffer getName] "buffer on [plain_name $output_net]"
          dict set ::reroute_nets $output_net 1
        } else {
          remove_buffer $buffer $moved $output_net
        }
      }
    }
    puts [format "sizing round %d: %d changes kept, %d buffers in all, pileup %.3f ns, shortfall %.3f ns" \
      $round $kept $buffers [pileup_worst] [shortfall]]
    if {$kept == 0} {
      break
    }
  }
  return $resized
}

# Rounds of sizing and routing
# Each round is sized on the parasitics of the layout at hand, routed, and
# extracted again as sign-off extracts. Only the resized cells' nets are
# routed again.
set all_resized {}
set layout_rounds 4
for {set round 1} {$round <= $layout_rounds} {incr round} {
  if {$round > 1} {
    global_route -start_incremental
  }
  set ::reroute_nets {}
  set ::buffer_loads [expr {$round > 1}]
  set resized [size_pileup_paths 4]
  set all_resized [dict merge $resized $all_resized]
  puts "layout round $round: [dict size $resized] cells resized, [dict size $all_resized] in all"
  if {[dict size $resized] == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  dict for {name original} $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::reroute_nets $net 1
      }
    }
  }
  dict for {net _} $::reroute_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/${layout}_route_drc.rpt -verbose 1

  extract_layout
  puts [format "layout round %d on sign-off's extraction: setup %.3f ns, pileup %.3f ns, hold %.3f ns" \
    $round [worst_slack -max] [pileup_worst] [worst_slack -min]]
  if {[pileup_worst] >= $sizing_target} {
    break
  }
}
puts "sizing: [dict size $all_resized] cells resized"
set resized_file [open $report_dir/${layout}_resized.txt w]
dict for {name original} $all_resized {
  puts $resized_file "$name [[[$block findInst $name] getMaster] getName] $original"
}
close $resized_file

# Antennas
set antenna_nets [check_antennas -report_file $report_dir/${layout}_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas $antenna_diode_cell
  detailed_placement
  detailed_route -output_drc $report_dir/${layout}_route_drc.rpt -verbose 1
}

set violations 0
set file [open $report_dir/${layout}_route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "router violations: $violations"

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Fill and supplies
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement -verbose -report_file_name $report_dir/${layout}_illegal.rpt
check_antennas -report_file $report_dir/${layout}_antennas.rpt

# Results
write_db $pnr_dir/$layout.odb
write_def $pnr_dir/$layout.def
write_verilog -remove_cells $fill_cells $pnr_dir/$layout.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $pnr_dir/${layout}_power.v

# Timing on sign-off's extraction of the finished layout
extract_layout

set report $report_dir/${layout}_timing.rpt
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
  report_checks -scenes $corner -path_delay max -to $pileup_pins -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -scenes $corner -path_delay max -to $pileup_pins -group_path_count 24 -format end -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -to $pileup_pins -group_path_count 24 -format end -digits 3 >> $report
  report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -scenes $corner -path_delay max -group_path_count 40 -format end -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 40 -format end -digits 3 >> $report
}
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
puts [format "pileup setup %.3f ns" [pileup_worst]]
report_design_area

# GDS and picture
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] merge_gds.py] \
  --def $pnr_dir/$layout.def --tech $platform_dir/sg13g2.lyt --map $platform_dir/sg13g2.map \
  --lef {*}$lef_files --gds {*}$gds_files --allow-empty $gds_allow_empty \
  --out $pnr_dir/$layout.gds >@ stdout 2>@ stderr
exec env QT_QPA_PLATFORM=offscreen STAGE=$layout openroad -gui -exit \
  [file join [file dirname [info script]] draw_layout.tcl] >@ stdout 2>@ stderr
