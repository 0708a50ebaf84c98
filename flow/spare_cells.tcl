# Release 1.3 on a routed 1.2 layout: spare cell groups in the base layers
# BUILD names the release's build folder, ECO_START the routed 1.2 database
# (final or eco), ECO_PARASITICS the folder of its parasitics and
# ECO_EXTRACT the command that runs flow/extract.tcl. SPARE_PLACE_ONLY=1
# stops after placing the groups, to judge the spread.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
set_thread_count $threads

set start_db $::env(ECO_START)
set layout [file rootname [file tail $start_db]]
set start_parasitics $::env(ECO_PARASITICS)
set place_only [expr {[info exists ::env(SPARE_PLACE_ONLY)] && $::env(SPARE_PLACE_ONLY)}]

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
set dbu [$block getDbUnitsPerMicron]

proc read_layout_parasitics {folder} {
  global layout corners
  foreach corner $corners {
    read_spef -corner $corner $folder/${layout}_$corner.spef
  }
}
read_layout_parasitics $start_parasitics
puts [format "1.2 layout: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# Plan settings
# The plan fills up to a share just under the upper bound, and looks for a
# flip-flop place every ten sites along each free span. A place under
# routed Metal1 counts as serving 200 cells fewer.
set spare_share 0.019
set spot_pitch 4.8
set crossing_charge 200
set group_search 40.0
set anchor_window [list [expr {round(15.0 * $dbu)}] [expr {round(2.5 * $row_height * $dbu)}]]

# Free sites
# Every row is cut into the spans that no cell, SRAM halo or keep-out
# covers. Fillers go first and come back after routing.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($sram_halo * $dbu)}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract_span {spans left right} {
  set kept {}
  foreach span $spans {
    lassign $span x0 x1
    if {$right <= $x0 || $left >= $x1} {
      lappend kept $span
      continue
    }
    if {$left > $x0} {
      lappend kept [list $x0 $left]
    }
    if {$right < $x1} {
      lappend kept [list $right $x1]
    }
  }
  return $kept
}

set site_step [expr {round($site_width * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      set spans [subtract_span $spans $x0 $x1]
    }
  }
  dict set rows [$row getName] [list [$box xMin] [$box yMin] [$box yMax] [$row getOrient] $spans]
}

# Row spans by height, so that a cell's row is found from its origin
set row_at {}
dict for {name row} $rows {
  dict lappend row_at [lindex $row 1] $name
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_at [$box yMin]]} {
    continue
  }
  foreach name [dict get $row_at [$box yMin]] {
    set row [dict get $rows $name]
    lset row 4 [subtract_span [lindex $row 4] [$box xMin] [$box xMax]]
    dict set rows $name $row
  }
}

# Sites under routed Metal1
# A spare's pins are Metal1 shapes, so a free site that a routed Metal1
# wire or Via1 crosses would short it, and the router would then move the
# wire's net. Each row keeps a second list of spans without such sites,
# with a margin of one spacing, which the spares take first. Clock nets
# are kept clear up to Metal3, with 1 um to spare, since the tie routes
# would otherwise move their leaves.
dict for {name row} $rows {
  dict set rows $name [concat $row [list [lindex $row 4]]]
}
set metal1 [[ord::get_db_tech] findLayer Metal1]
set wire_margin [expr {round(0.21 * $dbu)}]
set clock_level 3
set clock_margin [expr {round(1.0 * $dbu)}]
set shape [odb::dbShape]
set crossed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {$layer ne $metal1 && !($clock && [$layer getRoutingLevel] <= $clock_level)} {
      continue
    }
    set margin [expr {$clock ? $clock_margin : $wire_margin}]
    set x0 [expr {[$shape xMin] - $margin}]
    set x1 [expr {[$shape xMax] + $margin}]
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    dict for {height names} $row_at {
      set row [dict get $rows [lindex $names 0]]
      if {[lindex $row 1] < $y1 && [lindex $row 2] > $y0} {
        foreach name $names {
          set row [dict get $rows $name]
          lset row 5 [subtract_span [lindex $row 5] $x0 $x1]
          dict set rows $name $row
        }
      }
    }
    incr crossed
  }
}
puts "$crossed routed Metal1 shapes kept clear where possible"

# The free place nearest to a point for a cell of the given width, as
# {row x cost}, within the search distance
proc nearest_free {x y width search {list 4}} {
  global rows site_step
  set best {}
  dict for {name row} $rows {
    lassign $row row_x row_low row_high orient
    set spans [lindex $row $list]
    set dy [expr {abs(($row_low + $row_high) / 2 - $y)}]
    if {$dy > $search} {
      continue
    }
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set left [expr {$x - $width / 2}]
      set left [expr {max($x0, min($left, $x1 - $width))}]
      set left [expr {$row_x + (($left - $row_x + $site_step - 1) / $site_step) * $site_step}]
      if {$left + $width > $x1} {
        set left [expr {$left - $site_step}]
      }
      if {$left < $x0} {
        continue
      }
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$cost > 2 * $search} {
        continue
      }
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $name $left $cost]
      }
    }
  }
  return $best
}

# Free row length in a window around a point
proc free_length {x y half_width half_height} {
  global rows
  set total 0
  dict for {name row} $rows {
    lassign $row row_x row_low row_high orient spans
    if {abs(($row_low + $row_high) / 2 - $y) > $half_height} {
      continue
    }
    foreach span $spans {
      lassign $span x0 x1
      set overlap [expr {min($x1, $x + $half_width) - max($x0, $x - $half_width)}]
      if {$overlap > 0} {
        incr total $overlap
      }
    }
  }
  return $total
}

proc place_spare {name master x y search {spot ""}} {
  global block rows
  set width [$master getWidth]
  if {$spot ne ""} {
    lassign $spot row_name left
    set free 0
    foreach span [lindex [dict get $rows $row_name] 4] {
      if {$left >= [lindex $span 0] && $left + $width <= [lindex $span 1]} {
        set free 1
      }
    }
    if {!$free} {
      set spot ""
    }
  }
  if {$spot eq ""} {
    set spot [nearest_free $x $y $width $search 5]
  }
  if {$spot eq ""} {
    set spot [nearest_free $x $y $width $search]
  }
  if {$spot eq ""} {
    return NULL
  }
  lassign $spot row_name left
  set row [dict get $rows $row_name]
  lassign $row row_x row_low row_high orient
  foreach list {4 5} {
    lset row $list [subtract_span [lindex $row $list] $left [expr {$left + $width}]]
  }
  dict set rows $row_name $row
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $row_low
  $inst setPlacementStatus PLACED
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups
# Spans wide enough for the flip-flop are few, so it is placed first, and
# the group's other cells go nearest to it, the widest first. Its inputs are
# then shared out among its tie cells in order of place, each tie being
# placed amid the inputs that it holds.
set groups {}
set group_number 0
proc place_group {x y spot} {
  global block groups spare_prefix spare_mix spare_tie tie_fanout group_search dbu
  set tag [format "%sg%03d" $spare_prefix $::group_number]
  set search [expr {round($group_search * $dbu)}]
  set db [ord::get_db]
  set entries {}
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend entries [list [$master getWidth] $master_name $copy $master]
    }
  }
  set members {}
  foreach entry [lsort -integer -decreasing -index 0 $entries] {
    lassign $entry width master_name copy master
    set kind [regsub {^sg13g2_} $master_name ""]
    if {[llength $members] == 0} {
      set inst [place_spare ${tag}_${kind}_$copy $master $x $y $search $spot]
      if {$inst eq "NULL"} {
        return ""
      }
    } else {
      set inst [place_spare ${tag}_${kind}_$copy $master $x $y $search]
    }
    if {$inst eq "NULL"} {
      error "group $tag at ([expr {$x / $dbu}], [expr {$y / $dbu}]): no free place for $master_name"
    }
    if {[llength $members] == 0} {
      lassign [inst_center $inst] x y
    }
    lappend members $inst
  }

  set inputs {}
  foreach inst $members {
    lassign [inst_center $inst] cx cy
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [list $cy $cx $iterm]
      }
    }
  }
  set inputs [lsort -integer -index 1 [lsort -integer -index 0 $inputs]]
  set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  set tie_master [$db findMaster $spare_tie]
  set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
  }] 0]
  set start 0
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set stop [expr {(($tie + 1) * [llength $inputs]) / $tie_count}]
    set share [lrange $inputs $start [expr {$stop - 1}]]
    set start $stop
    set sum_x 0
    set sum_y 0
    foreach input $share {
      set sum_x [expr {$sum_x + [lindex $input 1]}]
      set sum_y [expr {$sum_y + [lindex $input 0]}]
    }
    set tie_inst [place_spare ${tag}_tie_$tie $tie_master [expr {$sum_x / [llength $share]}] \
      [expr {$sum_y / [llength $share]}] $search]
    if {$tie_inst eq "NULL"} {
      error "group $tag: no free place for tie $tie"
    }
    set net [odb::dbNet_create $block ${tag}_low_$tie]
    $net setSigType SIGNAL
    [$tie_inst findITerm $tie_output] connect $net
    foreach input $share {
      [lindex $input 2] connect $net
    }
    $net setDoNotTouch 1
    lappend members $tie_inst
  }

  # Kept from later repair, resizing and removal
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  dict set groups $tag $members
  incr ::group_number
  return $tag
}

# Reach of a group from a point: the distance to its furthest cell, found
# from the extremes of x+y and x-y over its cells
proc group_extremes {tag} {
  global groups
  set sum_low 1e18
  set sum_high -1e18
  set diff_low 1e18
  set diff_high -1e18
  foreach inst [dict get $groups $tag] {
    lassign [inst_center $inst] x y
    set sum_low [expr {min($sum_low, $x + $y)}]
    set sum_high [expr {max($sum_high, $x + $y)}]
    set diff_low [expr {min($diff_low, $x - $y)}]
    set diff_high [expr {max($diff_high, $x - $y)}]
  }
  return [list $sum_low $sum_high $diff_low $diff_high]
}

proc group_distance {extremes x y} {
  lassign $extremes sum_low sum_high diff_low diff_high
  set sum [expr {$x + $y}]
  set diff [expr {$x - $y}]
  return [expr {max($sum - $sum_low, $sum_high - $sum, $diff - $diff_low, $diff_high - $diff)}]
}

# Plan
# Every span that takes the flip-flop offers a place for a group every few
# micrometres. The plan takes, one at a time, the place whose group would
# serve the most cells still out of reach, up to the most groups that the
# spare budget allows.
set reach_dbu [expr {round($spare_reach * $dbu)}]
set flop_master [[ord::get_db] findMaster $spare_flop]
set flop_width [$flop_master getWidth]
set need 0
foreach {master_name count} $spare_mix {
  if {$master_name ne $spare_flop} {
    set need [expr {$need + $count * [[[ord::get_db] findMaster $master_name] getWidth]}]
  }
}
set group_inputs 0
foreach {master_name count} $spare_mix {
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr group_inputs $count
    }
  }
}
set group_ties [expr {($group_inputs + $tie_fanout - 1) / $tie_fanout}]
set need [expr {$need + $group_ties * [[[ord::get_db] findMaster $spare_tie] getWidth]}]
set group_size 0
foreach {master_name count} $spare_mix {
  incr group_size $count
}
incr group_size $group_ties

set logic {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend logic [concat [inst_center $inst] [list [$inst getName]]]
  }
}
set base_instances [llength [$block getInsts]]
set most_groups [expr {int($spare_share * $base_instances / ((1.0 - $spare_share) * $group_size))}]

set plan_input $report_dir/${layout}_spare_plan_input.txt
set plan_output $report_dir/${layout}_spare_plan.txt
set file [open $plan_input w]
foreach cell $logic {
  puts $file "cell [lindex $cell 0] [lindex $cell 1]"
}
set spot_step [expr {round($spot_pitch * $dbu)}]
lassign $anchor_window half_width half_height
dict for {name row} $rows {
  lassign $row row_x row_low row_high orient spans clear_spans
  set row_y [expr {($row_low + $row_high) / 2}]
  foreach span $spans {
    lassign $span x0 x1
    set first [expr {$row_x + (($x0 - $row_x + $site_step - 1) / $site_step) * $site_step}]
    for {set left $first} {$left + $flop_width <= $x1} {incr left $spot_step} {
      set center [expr {$left + $flop_width / 2}]
      set free [expr {[free_length $center $row_y $half_width $half_height] - $flop_width}]
      set clear 0
      foreach clear_span $clear_spans {
        if {$left >= [lindex $clear_span 0] && $left + $flop_width <= [lindex $clear_span 1]} {
          set clear 1
        }
      }
      puts $file "spot $name $left $center $row_y $free $clear"
    }
  }
}
close $file
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] spare_plan.py] $plan_input $plan_output \
  --reach $reach_dbu --need $need --groups $most_groups --width $flop_width --crossing $crossing_charge \
  >@ stdout 2>@ stderr

set file [open $plan_output]
foreach line [split [string trim [read $file]] \n] {
  lassign $line row_name left x y served
  if {[place_group $x $y [list $row_name $left]] eq ""} {
    puts "planned group at row $row_name, x $left no longer fits, left out"
  }
}
close $file

# Reach of the groups as placed
proc nearest_group {x y} {
  global group_reach
  set best 1e18
  foreach extreme $group_reach {
    set best [expr {min($best, [group_distance $extreme $x $y])}]
  }
  return $best
}
set group_reach [lmap tag [dict keys $groups] {group_extremes $tag}]
set unserved 0
set worst 0
foreach cell $logic {
  lassign $cell x y name
  set distance [nearest_group $x $y]
  if {$distance > $reach_dbu} {
    incr unserved
  }
  set worst [expr {max($worst, $distance)}]
}
puts [format "spread: %d of %d cells further than %.0f um from a whole group, worst %.1f um" \
  $unserved [llength $logic] $spare_reach [expr {double($worst) / $dbu}]]

set spare_count 0
set tie_count 0
set extent 0
dict for {tag members} $groups {
  incr spare_count [llength $members]
  incr tie_count [llength [lsearch -all [lmap inst $members {[$inst getMaster] getName}] $spare_tie]]
  lassign [group_extremes $tag] sum_low sum_high diff_low diff_high
  set extent [expr {max($extent, $sum_high - $sum_low, $diff_high - $diff_low)}]
}
set instances 0
foreach inst [$block getInsts] {
  incr instances
}
puts [format "spares: %d groups, %d cells with %d ties, %.2f%% of %d instances, largest group extent %.1f um" \
  [dict size $groups] $spare_count $tie_count [expr {100.0 * $spare_count / $instances}] \
  $instances [expr {double($extent) / $dbu}]]

set spare_file [open $report_dir/${layout}_spares.txt w]
dict for {tag members} $groups {
  foreach inst $members {
    lassign [inst_center $inst] x y
    puts $spare_file [format "%s %s %s %.2f %.2f" $tag [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $spare_file
if {$place_only} {
  exit
}

# Tie routes
# Only the new tie nets are routed. The spares stay placed as they are.
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/${layout}_route_drc.rpt -verbose 1

set antenna_nets [check_antennas -report_file $report_dir/${layout}_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule after the tie routes"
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

# Results
write_db $pnr_dir/$layout.odb
write_def $pnr_dir/$layout.def
write_verilog -remove_cells $fill_cells $pnr_dir/$layout.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $pnr_dir/${layout}_power.v

# Timing on sign-off's extraction of the finished layout
set extract_command [concat $::env(ECO_EXTRACT) [list [file join [file dirname [info script]] extract.tcl]]]
exec env BUILD=$build_dir EXTRACT_LAYOUT=$layout {*}$extract_command >@ stdout 2>@ stderr
read_layout_parasitics $pnr_dir/parasitics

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
  report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -scenes $corner -path_delay max -group_path_count 40 -format end -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 40 -format end -digits 3 >> $report
}
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_design_area

# GDS and picture
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] merge_gds.py] \
  --def $pnr_dir/$layout.def --tech $platform_dir/sg13g2.lyt --map $platform_dir/sg13g2.map \
  --lef {*}$lef_files --gds {*}$gds_files --allow-empty $gds_allow_empty \
  --out $pnr_dir/$layout.gds >@ stdout 2>@ stderr
exec env QT_QPA_PLATFORM=offscreen STAGE=$layout openroad -gui -exit \
  [file join [file dirname [info script]] draw_layout.tcl] >@ stdout 2>@ stderr
