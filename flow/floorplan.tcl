# Floorplan: outline, SRAM spine, keep-out, regions and pins
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $top_module
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Outline and rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box

# Tracks
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset [expr {fmod([lindex $core_box 0], $track_pitch_x)}] \
    -y_offset [expr {fmod([lindex $core_box 1], $track_pitch_y)}]
}
make_tracks TopMetal1
align_tracks
set_routing_layers -signal $signal_layers

# SRAM spine
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  if {![regexp $sram_pattern [plain_name $inst] -> pair side]} {
    error "SRAM [plain_name $inst] is not named g_pair\[k\].u_sram_a or u_sram_b"
  }
  set channel $channel_box($pair)
  if {$side eq "a"} {
    set low [lindex $channel 3]
  } else {
    set low [expr {[lindex $channel 1] - $sram_height}]
  }
  $inst setOrient $sram_orient($side)
  $inst setLocation [um $spine_x] [um [snap $low $manufacturing_grid]]
  $inst setPlacementStatus FIRM
  set bbox [$inst getBBox]
  puts "[plain_name $inst] [$inst getOrient] [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}]"
  lappend srams $inst
}
if {[llength $srams] != 2 * $spine_pairs} {
  error "found [llength $srams] SRAMs, expected [expr {2 * $spine_pairs}]"
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Gaps between pairs take only what legalization puts there
for {set pair 0} {$pair < $spine_pairs - 1} {incr pair} {
  set gap_low [expr {[lindex $channel_box($pair) 3] + $sram_height}]
  set gap_high [expr {[lindex $channel_box([expr {$pair + 1}]) 1] - $sram_height}]
  set blockage [odb::dbBlockage_create $block \
    [um [expr {$spine_x - $sram_halo}]] [um $gap_low] \
    [um [expr {$spine_east + $sram_halo}]] [um $gap_high]]
  $blockage setSoft
}

# Keep-out
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]
}
# The rails follow the rows, so the rows stop at the keep-out too. A rail
# that ends within its spacing of the keep-out's Metal1 obstruction is left
# out by the grid, so the rows stop a margin short of it.
set row_x1 [expr {$keepout_x1 - $keepout_row_margin}]
set row_y1 [expr {$keepout_y1 - $keepout_row_margin}]
set row_x2 [expr {$keepout_x2 + $keepout_row_margin}]
set row_y2 [expr {$keepout_y2 + $keepout_row_margin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $row_y1] || [$box yMin] >= [um $row_y2]} {
    continue
  }
  if {[$box xMax] <= [um $row_x1] || [$box xMin] >= [um $row_x2]} {
    continue
  }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {([um $row_x1] - $x_low) / $site_dbu}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x_low $y $orient HORIZONTAL $west_sites $site_dbu
  }
  set east_start [expr {$x_low + int(ceil(double([um $row_x2] - $x_low) / $site_dbu)) * $site_dbu}]
  set east_sites [expr {($x_high - $east_start) / $site_dbu}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_dbu
  }
}

# Regions
proc box_minus {box hole} {
  lassign $box x1 y1 x2 y2
  lassign $hole h1 k1 h2 k2
  if {$h1 >= $x2 || $h2 <= $x1 || $k1 >= $y2 || $k2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$k1 > $y1} { lappend pieces [list $x1 $y1 $x2 $k1] }
  if {$k2 < $y2} { lappend pieces [list $x1 $k2 $x2 $y2] }
  set mid_low [expr {max($y1, $k1)}]
  set mid_high [expr {min($y2, $k2)}]
  if {$h1 > $x1} { lappend pieces [list $x1 $mid_low $h1 $mid_high] }
  if {$h2 < $x2} { lappend pieces [list $h2 $mid_low $x2 $mid_high] }
  return $pieces
}

proc make_group {name boxes} {
  global block keepout_box region_type
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $region_type
  foreach box $boxes {
    foreach piece [box_minus $box $keepout_box] {
      lassign $piece x1 y1 x2 y2
      odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
    }
  }
  return [odb::dbGroup_create $region $name]
}

# Cell area in um2, with the scan twin of a flop, which comes in next
proc scan_area {inst} {
  global db dbu scan_flop_map
  set master [$inst getMaster]
  if {[dict exists $scan_flop_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_flop_map [$master getName]]]
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc unit_of {inst} {
  return [lindex [split [plain_name $inst] .] 0]
}

set lane_count 0
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [plain_name $inst] -> lane]} {
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
set west_lanes [expr {($lane_count + 1) / 2}]
set east_lanes [expr {$lane_count - $west_lanes}]
lassign $lanes_box lanes_x1 lanes_y1 lanes_x2 lanes_y2
set lanes_mid [snap [expr {($lanes_x1 + $lanes_x2) / 2.0}] $site_width]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {$lane < $west_lanes} {
    set x1 $lanes_x1
    set x2 $lanes_mid
    set rows $west_lanes
    set slot $lane
  } else {
    set x1 $lanes_mid
    set x2 $lanes_x2
    set rows $east_lanes
    set slot [expr {$lane - $west_lanes}]
  }
  set height [expr {($lanes_y2 - $lanes_y1) / $rows}]
  set y1 [expr {$lanes_y1 + $slot * $height}]
  set y2 [expr {$y1 + $height}]
  make_group lane_$lane [list [list \
    [expr {$x1 + $lane_margin}] [expr {$y1 + $lane_margin}] \
    [expr {$x2 - $lane_margin}] [expr {$y2 - $lane_margin}]]]
}

for {set pair 0} {$pair < $spine_pairs} {incr pair} {
  make_group channel_$pair [list $channel_box($pair)]
}
if {$ingest_fence} {
  make_group ingest [list $ingest_box]
}
make_group sorter [box_minus $east_strip_box $output_box]
make_group output [list $output_box]

# Registers join the group of their unit by name. The input and masked-row
# registers of a pair's towers join its channel. A replay branch register
# joins the lane that it alone feeds, the trunk stays in the ingest column.
proc unit_group {inst} {
  global lane_pattern pair_pattern tower_register_pattern pair_bits ingest_units fanout_unit sorter_unit output_unit
  set name [plain_name $inst]
  set unit [unit_of $inst]
  if {[regexp $lane_pattern $name -> lane]} {
    return lane_$lane
  } elseif {[regexp $pair_pattern $name -> pair]} {
    return channel_$pair
  } elseif {[regexp $tower_register_pattern $name -> register bit]} {
    return channel_[expr {$bit / $pair_bits}]
  } elseif {[lsearch -exact $ingest_units $unit] >= 0} {
    return ingest
  } elseif {$unit eq $sorter_unit} {
    return sorter
  } elseif {$unit eq $output_unit} {
    return output
  } elseif {$unit eq $fanout_unit} {
    set lanes {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        if {[regexp $lane_pattern [plain_name [$sink getInst]] -> lane]} {
          lappend lanes $lane
        } else {
          lappend lanes other
        }
      }
    }
    set lanes [lsort -unique $lanes]
    if {[llength $lanes] == 1 && $lanes ne "other"} {
      return lane_$lanes
    }
    return ingest
  } elseif {[string index $name 0] ne "_"} {
    return top
  }
  return ""
}

# Gates carry no unit in their names, so each takes the group of the
# registers that its output cone reaches. Gates that feed several groups, or
# registers outside the groups, stay free.
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set group [unit_group $inst]
  if {$group ne ""} {
    set group_of($inst) $group
    if {[[$inst getMaster] isSequential]} {
      lappend queue $inst
    }
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set group $group_of($inst)
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set gate [$driver getInst]
      set master [$gate getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      if {![info exists group_of($gate)]} {
        set group_of($gate) $group
        lappend next $gate
      } elseif {$group_of($gate) ne $group && $group_of($gate) ne "top"} {
        set group_of($gate) top
        lappend next $gate
      }
    }
  }
  set queue $next
}

set group_names {}
foreach group [$block getGroups] {
  lappend group_names [$group getName]
}
foreach inst [$block getInsts] {
  if {[info exists group_of($inst)] && [lsearch -exact $group_names $group_of($inst)] >= 0} {
    [$block findGroup $group_of($inst)] addInst $inst
  }
}

set free_cells 0
set free_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] eq "NULL" && ![$master isBlock]} {
    incr free_cells
    set free_area [expr {$free_area + [scan_area $inst]}]
  }
}
puts [format "outside the groups: %d cells, %.0f um2 with scan" $free_cells $free_area]
foreach group [$block getGroups] {
  set members [llength [$group getInsts]]
  set area 0.0
  foreach inst [$group getInsts] {
    set area [expr {$area + [scan_area $inst]}]
  }
  set room 0.0
  foreach box [[$group getRegion] getBoundaries] {
    set room [expr {$room + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  puts [format "group %s: %d cells, %.0f um2 with scan in %.0f um2 (%.0f%%)" \
    [$group getName] $members $area $room [expr {100.0 * $area / $room}]]
  if {$members == 0} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Pins
proc pin_bits {bus} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp [format {^%s\[([0-9]+)\]$} $bus] [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc pin_scalars {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name] && ![string match {*\[*} $name] \
        && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort $names]
}

proc place_edge_pin {name edge position} {
  global die_width side_pin_layer south_pin_layer
  switch $edge {
    west  { place_pin -pin_name $name -layer $side_pin_layer -location [list 0 $position] -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer $side_pin_layer -location [list $die_width $position] -force_to_die_boundary }
    south { place_pin -pin_name $name -layer $south_pin_layer -location [list $position 0] -force_to_die_boundary }
  }
}

proc place_edge_row {names edge center pitch} {
  set position [expr {$center - ([llength $names] - 1) / 2.0 * $pitch}]
  foreach name $names {
    place_edge_pin $name $edge $position
    set position [expr {$position + $pitch}]
  }
}

# Towers by channel on the west edge, the strobes in the middle
set tower_bits [pin_bits tower_data]
for {set pair 0} {$pair < $spine_pairs} {incr pair} {
  set channel $channel_box($pair)
  place_edge_row [lrange $tower_bits [expr {$pair * $pair_bits}] [expr {($pair + 1) * $pair_bits - 1}]] west \
    [expr {([lindex $channel 1] + [lindex $channel 3]) / 2.0}] $pin_pitch
}
place_edge_row [pin_scalars {^tower_}] west $die_center_y [expr {2 * $pin_pitch}]

# Candidates on the east edge, controls first, then the data bits
place_edge_row [concat [pin_scalars {^cand_}] [pin_bits cand_data]] east $cand_pin_center $cand_pin_pitch

# South edge: the ring and its scan chains to the west, the other chains
# spread out in order, clocks, resets and test controls in the middle
set scan_in_pins [pin_bits scan_in]
set scan_out_pins [pin_bits scan_out]
set core_chains [dict get $scan_domains clk]
set ring_pins [pin_scalars {^ring_}]
for {set chain $core_chains} {$chain < [llength $scan_in_pins]} {incr chain} {
  lappend ring_pins [lindex $scan_in_pins $chain] [lindex $scan_out_pins $chain]
}
place_edge_row $ring_pins south [expr {$ring_pin_x + ([llength $ring_pins] - 1) / 2.0 * $ring_pin_pitch}] $ring_pin_pitch

lassign $scan_pin_spread spread_low spread_high
set slot [expr {($spread_high - $spread_low) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  place_edge_row [list [lindex $scan_in_pins $chain] [lindex $scan_out_pins $chain]] south \
    [expr {$spread_low + ($chain + 0.5) * $slot}] 4.0
}

set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    lappend placed [$bterm getName]
  }
}
set middle {}
foreach name [pin_scalars .] {
  if {$name ni $placed} {
    lappend middle $name
  }
}
place_edge_row $middle south $die_center_x 8.0

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}

# Utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign $core_box core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set keepout_area [expr {$keepout_size * $keepout_size}]
set scale [expr {sqrt(($cell_area / ($target_utilization / 100.0) + $keepout_area) / $core_area)}]
puts [format "utilization %.1f%%, %.0f um2 of cells and SRAMs in %.0f um2" \
  [expr {100.0 * $cell_area / ($core_area - $keepout_area)}] $cell_area [expr {$core_area - $keepout_area}]]
puts [format "die for %.0f%%: %.0f x %.0f um" $target_utilization \
  [expr {($core_x2 - $core_x1) * $scale + 2 * $core_margin}] [expr {($core_y2 - $core_y1) * $scale + 2 * $core_margin}]]

write_db $pnr_dir/1_floorplan.odb
