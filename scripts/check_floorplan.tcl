# Floorplan and scan targets, checked on the placed database
source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$pnr_dir/6_place.odb"}]
# The ECO revision has the candidate pins on the north edge, east half
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
foreach lef $lef_files {
  read_lef $lef
}
read_db $database

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name faults detail} {
  global passed failed
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: [llength $faults] faults, [join [lrange $faults 0 4] {; }]"
    incr failed
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {x1 y1 x2 y2 box} {
  lassign $box b1 c1 b2 c2
  return [expr {$x1 < $b2 && $x2 > $b1 && $y1 < $c2 && $y2 > $c1}]
}

proc rect_um {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# Utilization of the synthesized cells and SRAMs
set cell_area 0.0
set file [open $netlist_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
close $file
set cell_area [expr {$cell_area / $dbu / $dbu}]
set core [rect_um [$block getCoreArea]]
set free_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) \
  - $keepout_size * $keepout_size}]
set start [expr {100.0 * $cell_area / $free_area}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set faults {}
if {abs($start - $target_utilization) > $utilization_tolerance} {
  lappend faults [format "starting utilization %.1f%%, target %.0f%% +-%.0f" $start $target_utilization $utilization_tolerance]
}
result utilization $faults [format "starting %.1f%% (target %.0f%% +-%.0f), placed %.1f%%" \
  $start $target_utilization $utilization_tolerance [expr {100.0 * $placed_area / $free_area}]]

# Keep-out
set faults {}
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach inst [$block getInsts] {
  if {[overlaps {*}[rect_um [$inst getBBox]] $keepout_box]} {
    lappend faults "cell [plain_name $inst]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $keepout_box]} {
        lappend faults "[$net getName] strap at [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
  # A route that passes round the keep-out has a box over it, so each of
  # its shapes is tested
  set wire [$net getWire]
  if {$wire eq "NULL" || ![overlaps {*}[rect_um [$wire getBBox]] $keepout_box]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[overlaps [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] $keepout_box]} {
      lappend faults "wire of [$net getName] at [um [$shape xMin]] [um [$shape yMin]]"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $keepout_box]} {
        lappend faults "pin [$bterm getName]"
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[overlaps {*}[rect_um [$fill getRect]] $keepout_box]} {
    lappend faults "fill on [[$fill getTechLayer] getName]"
  }
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $keepout_x1 && [um [$box yMin]] <= $keepout_y1 \
      && [um [$box xMax]] >= $keepout_x2 && [um [$box yMax]] >= $keepout_y2} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer $keepout_layers {
  if {[lsearch -exact $covered $layer] < 0} {
    lappend faults "no routing obstruction on $layer"
  }
}
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [um [$box xMin]] <= $keepout_x1 && [um [$box yMin]] <= $keepout_y1 \
      && [um [$box xMax]] >= $keepout_x2 && [um [$box yMax]] >= $keepout_y2} {
    set hard 1
  }
}
if {!$hard} {
  lappend faults "no hard placement blockage"
}
result keepout $faults "nothing in ($keepout_box), obstructions on [join $keepout_layers {, }]"

# Pins
proc pin_side {bterm} {
  global die_width die_height
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lassign [rect_um $box] x1 y1 x2 y2
  set layer [[$box getTechLayer] getName]
  set center_x [expr {($x1 + $x2) / 2.0}]
  set center_y [expr {($y1 + $y2) / 2.0}]
  if {$x1 <= 0.0} {
    set side west
  } elseif {$x2 >= $die_width} {
    set side east
  } elseif {$y1 <= 0.0} {
    set side south
  } elseif {$y2 >= $die_height} {
    set side north
  } else {
    set side inside
  }
  return [list $side $layer $center_x $center_y]
}

proc bits_of {name} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp [format {^%s\[([0-9]+)\]$} $name] [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

set faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend faults "$name not placed"
    continue
  }
  lassign [pin_side $bterm] side layer x y
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      lappend faults "$name on $layer"
    }
    continue
  }
  incr signal_pins
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend faults "$name on $layer"
  }
  if {[regexp {^(tower_)} $name]} {
    set expected west
  } elseif {[regexp {^cand_} $name]} {
    set expected [expr {$revision eq "eco" ? "north" : "east"}]
  } else {
    set expected south
  }
  if {$side ne $expected} {
    lappend faults "$name on the $side edge, not $expected"
  }
  if {[regexp {^tower_[a-z_]+$} $name] && abs($y - $die_center_y) > 50.0} {
    lappend faults "$name at y $y, away from the middle"
  }
  if {$name in {clk rst_n} && abs($x - $die_center_x) > 50.0} {
    lappend faults "$name at x $x, away from the middle"
  }
  if {[regexp {^ring_} $name] && $x >= $die_center_x} {
    lappend faults "$name at x $x, in the east half"
  }
}
set tower_bits [bits_of tower_data]
if {[llength $tower_bits] != $pair_bits * $spine_pairs} {
  lappend faults "[llength $tower_bits] tower_data bits"
}
set previous -1e9
foreach bterm $tower_bits {
  regexp {\[([0-9]+)\]} [$bterm getName] -> bit
  lassign [pin_side $bterm] side layer x y
  set channel $channel_box([expr {$bit / $pair_bits}])
  if {$y < [lindex $channel 1] || $y > [lindex $channel 3]} {
    lappend faults "[$bterm getName] at y $y, outside the channel of pair [expr {$bit / $pair_bits}]"
  }
  if {$bit % $pair_bits != 0 && $y <= $previous} {
    lappend faults "[$bterm getName] out of order"
  }
  set previous $y
}
set cand_controls {}
foreach bterm [$block getBTerms] {
  if {[regexp {^cand_[a-z_]+$} [$bterm getName]]} {
    lappend cand_controls [list [$bterm getName] $bterm]
  }
}
set cand_pins [concat [lmap item [lsort -index 0 $cand_controls] {lindex $item 1}] [bits_of cand_data]]
set previous -1e9
foreach bterm $cand_pins {
  lassign [pin_side $bterm] side layer x y
  if {$revision eq "eco"} {
    set along $x
    if {$x < $die_center_x} {
      lappend faults "[$bterm getName] in the west half"
    }
  } else {
    set along $y
    if {$y < $die_center_y} {
      lappend faults "[$bterm getName] in the south half"
    }
  }
  if {$along <= $previous} {
    lappend faults "[$bterm getName] out of order"
  }
  set previous $along
}
result pins $faults "$signal_pins signal pins on their edges and layers, towers by channel, candidates in order"

# SRAM spine
set faults {}
set grid [um [$tech getManufacturingGrid]]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  lappend srams $inst
  set name [plain_name $inst]
  if {![regexp $sram_pattern $name -> pair side]} {
    lappend faults "$name not in a pair"
    continue
  }
  if {[$inst getOrient] ne $sram_orient($side)} {
    lappend faults "$name is [$inst getOrient], not $sram_orient($side)"
  }
  if {![$inst isFixed]} {
    lappend faults "$name not fixed"
  }
  lassign [rect_um [$inst getBBox]] x1 y1 x2 y2
  foreach value [list $x1 $y1] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
      lappend faults "$name off the manufacturing grid"
    }
  }
  set channel $channel_box($pair)
  set edge [expr {$side eq "a" ? $y1 : $y2}]
  set facing [expr {$side eq "a" ? [lindex $channel 3] : [lindex $channel 1]}]
  if {abs($x1 - $spine_x) > 0.001 || abs($edge - $facing) > 0.001} {
    lappend faults "$name at ($x1 $y1), off its place beside channel $pair"
  }
}
if {[llength $srams] != 2 * $spine_pairs} {
  lappend faults "[llength $srams] SRAMs"
}
result srams $faults "[llength $srams] SRAMs, set A R0 above and set B MX below each channel, fixed"

# SRAM supply straps
set faults {}
set straps 0
foreach inst $srams {
  lassign [rect_um [$inst getBBox]] x1 y1 x2 y2
  foreach {pin net low high} $sram_supply_bands {
    if {[$inst getOrient] eq "MX"} {
      set band_low [expr {$y2 - $high}]
      set band_high [expr {$y2 - $low}]
    } else {
      set band_low [expr {$y1 + $low}]
      set band_high [expr {$y1 + $high}]
    }
    set strap 0
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] b1 c1 b2 c2
        if {$c1 < $band_low || $c2 > $band_high || $b2 <= $x1 || $b1 >= $x2} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "Metal4"} {
            incr vias
          }
        } elseif {[[$box getTechLayer] getName] eq "Metal5" \
            && [expr {min($b2, $x2) - max($b1, $x1)}] >= 0.9 * ($x2 - $x1)} {
          incr strap
        }
      }
    }
    if {$strap == 0 || $vias == 0} {
      lappend faults "[plain_name $inst] $pin: $strap straps, $vias vias to Metal4"
    } else {
      incr straps $strap
    }
  }
}
result sram_straps $faults "$straps Metal5 straps over the VDD!, VDDARRAY! and VSS! pins of [llength $srams] SRAMs"

# Nothing on TopMetal2
set faults {}
foreach layer $chip_layers {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getTopLayer] getName] eq $layer} {
            lappend faults "via of [$net getName] to $layer"
          }
        } elseif {[[$box getTechLayer] getName] eq $layer} {
          lappend faults "strap of [$net getName] on $layer"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend faults "pin [$bterm getName] on $layer"
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer} {
      lappend faults "obstruction on $layer"
    }
  }
}
result top_metal $faults "no shape on [join $chip_layers {, }]"

# Routing layers
set faults {}
lassign [split $signal_layers -] low_layer high_layer
if {$low_layer ne "Metal1" || $high_layer ne "Metal5"} {
  lappend faults "settings route signals on $signal_layers"
}
set low [[$tech findLayer Metal1] getRoutingLevel]
set high [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMinRoutingLayer] != $low || [$block getMaxRoutingLayer] != $high} {
  lappend faults "database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}
result routing_layers $faults "signals on Metal1 to Metal5"

# Scan chains, traced from scan_in to scan_out
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?lgcp_} $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan data pins and ports behind a net, through repair buffers and hold delay cells
proc scan_sinks {net} {
  set sinks {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $sinks $ports]
}

set faults {}
set in_chain {}
set chain 0
set lengths {}
dict for {domain count} $scan_domains {
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
      if {$net eq "NULL"} {
        lappend faults "chain $chain breaks after $length flops"
        break
      }
      lassign [scan_sinks $net] sinks ends
      if {[llength $sinks] > 1} {
        lappend faults "chain $chain forks after $length flops"
      }
      set next [lindex $sinks 0]
      if {$next eq ""} {
        if {"scan_out\[$chain\]" ni $ends} {
          lappend faults "chain $chain ends after $length flops, not at scan_out\[$chain\]"
        }
        break
      }
      if {[dict exists $in_chain $next]} {
        lappend faults "[plain_name $next] in chains [dict get $in_chain $next] and $chain"
        break
      }
      dict set in_chain $next $chain
      set root [clock_root [[$next findITerm CLK] getNet]]
      if {$root ne $domain} {
        lappend faults "[plain_name $next] in chain $chain is clocked from $root, not $domain"
      }
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    if {$last ne "" && [regexp $sync_first_stage_pattern [plain_name $last]]} {
      lappend faults "chain $chain ends on the synchronizer stage [plain_name $last]"
    }
    dict lappend lengths $domain $length
    incr chain
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $in_chain $inst]} {
      lappend faults "[plain_name $inst] in no chain"
    }
  } elseif {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    lappend faults "[plain_name $inst] has no scan"
  }
}
set spread {}
dict for {domain list} $lengths {
  set shortest [tcl::mathfunc::min {*}$list]
  set longest [tcl::mathfunc::max {*}$list]
  if {$longest - $shortest > 1} {
    lappend faults "$domain chains from $shortest to $longest flops"
  }
  lappend spread "$domain [llength $list] x $shortest-$longest"
}
if {![file exists $scan_chain_file]} {
  lappend faults "no chain list $scan_chain_file"
}
result scan_chains $faults "$scan_flops scan flops, [join $spread {, }]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
