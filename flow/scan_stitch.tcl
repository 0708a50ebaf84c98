# Scan chains stitched by location after global placement
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
read_db $pnr_dir/4_gplace.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of
  set seen {}
  while {$net ne "NULL"} {
    if {[info exists root_of($net)]} {
      set root $root_of($net)
      break
    }
    lappend seen $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      set root ""
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root ""
      break
    }
  }
  if {$net eq "NULL"} {
    set root ""
  }
  foreach visited $seen {
    set root_of($visited) $root
  }
  return $root
}

# Flops by domain
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_domains $root]} {
    error "scan flop [plain_name $inst] is clocked from '$root', not from a scan domain"
  }
  lassign [$inst getLocation] x y
  lappend domain_flops($root) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr flop_count
}

# A chain climbs the west half of its stripe and comes back down the east
# half, so that it starts and ends near the south edge where its ports are.
# Inside each half the flops are taken in bands, alternately west to east
# and east to west.
set band_height 20.0

proc band_order {flops direction} {
  global band_height
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction * $band}] $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc is_sync_first_stage {inst} {
  global sync_first_stage_pattern
  return [regexp $sync_first_stage_pattern [plain_name $inst]]
}

set chain 0
set chains {}
dict for {domain count} $scan_domains {
  if {![info exists domain_flops($domain)]} {
    error "no scan flops on $domain"
  }
  set flops [lsort -real -index 1 $domain_flops($domain)]
  set total [llength $flops]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    set stripe [lsort -real -index 1 [lrange $flops $start [expr {$end - 1}]]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [band_order [lrange $stripe 0 [expr {$half - 1}]] 1] \
      [band_order [lrange $stripe $half end] -1]]
    set insts {}
    foreach flop $order {
      lappend insts [lindex $flop 0]
    }
    # A synchronizer's first stage never ends a chain
    set last [expr {[llength $insts] - 1}]
    set move $last
    while {$move >= 0 && [is_sync_first_stage [lindex $insts $move]]} {
      incr move -1
    }
    if {$move < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$move != $last} {
      set keep [lindex $insts $move]
      set insts [lreplace $insts $move $move]
      lappend insts $keep
    }
    lappend chains [list $chain $domain $insts]
    incr chain
    set start $end
  }
}

# Wiring
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set freed {}
foreach item $chains {
  lassign $item index domain insts
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $insts {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    lappend freed [$old getName]
  }
  $scan_out connect $previous
}

# Take out the ties and buffers that drove the scan outputs before
while {[llength $freed] > 0} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "NULL" && [regexp {^sg13g2_(tie|buf)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend freed [$input getName]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# Chain order
set file [open $scan_chain_file w]
puts $file "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out"
foreach item $chains {
  lassign $item index domain insts
  puts $file "chain $index $domain [llength $insts] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $insts {
    puts $file "  [plain_name $inst]"
  }
  puts "chain $index: $domain, [llength $insts] flops"
}
close $file
puts "stitched $flop_count scan flops into [llength $chains] chains"

write_db $pnr_dir/5_stitch.odb
