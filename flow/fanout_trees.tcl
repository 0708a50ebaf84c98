# High-fanout trees: removal of unplaced buffer trees, and trees built from the placement

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Sinks below a net through buffers and inverters, each with its polarity,
# and the tree's cells. Ports below the root make it no tree of ours.
proc buffer_tree {root} {
  set cells {}
  set sinks {}
  set ports [llength [$root getBTerms]]
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      if {$net ne $root && [llength [$net getBTerms]] > 0} {
        return {}
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set out [output_net $inst]
        if {[is_tree_cell $inst] && $out ne "NULL"} {
          lappend cells $inst
          set flip [regexp {_inv_} [[$inst getMaster] getName]]
          lappend next [list $out [expr {$inverted ^ $flip}]]
        } else {
          lappend sinks [list $iterm $inverted]
        }
      }
    }
    set front $next
  }
  return [list $cells $sinks $ports]
}

# Takes out the buffers and inverters of every signal tree over min_sinks
# sinks. The sinks go back on the root, and those of the other polarity on
# one inverter beside the root's driver.
proc remove_fanout_trees {min_sinks} {
  set block [ord::get_db_block]
  set inverter [[ord::get_db] findMaster sg13g2_inv_4]
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
      continue
    }
    set tree [buffer_tree $net]
    if {[llength $tree] == 0} {
      continue
    }
    lassign $tree cells sinks ports
    if {[llength $sinks] + $ports > $min_sinks && [llength $cells] > 0} {
      lappend roots [list $net $driver $cells $sinks]
    }
  }

  set removed 0
  set index 0
  foreach root $roots {
    lassign $root net driver cells sinks
    foreach cell $cells {
      set out [output_net $cell]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
    }
    incr removed [llength $cells]
    set inverted_net NULL
    foreach sink $sinks {
      lassign $sink iterm inverted
      $iterm disconnect
      if {!$inverted} {
        $iterm connect $net
        continue
      }
      if {$inverted_net eq "NULL"} {
        # Names stay unique over the stages that call this
        set name fanout_root_inv[incr index]
        while {[$block findInst $name] ne "NULL"} {
          set name fanout_root_inv[incr index]
        }
        set inst [odb::dbInst_create $block $inverter $name]
        set inverted_net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inverted_net
        if {$driver ne "NULL"} {
          set location [[$driver getInst] getLocation]
        } elseif {[llength [$net getBTerms]] > 0} {
          set box [[lindex [$net getBTerms] 0] getBBox]
          set location [list [$box xMin] [$box yMin]]
        } else {
          set location [iterm_location $iterm]
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
      }
      $iterm connect $inverted_net
    }
    puts [format "high-fanout tree: %s, %d sinks, %d buffers and inverters removed" \
      [$net getName] [llength $sinks] [llength $cells]]
  }
  puts "high-fanout trees: [llength $roots], $removed buffers and inverters removed"
}

# Splits points {x y object} into the given number of groups of nearly
# equal size, cutting the longer side of the bounding box each time
proc split_points {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set low_groups [expr {$groups / 2}]
  set count [expr {round(double([llength $sorted]) * $low_groups / $groups)}]
  return [concat \
    [split_points [lrange $sorted 0 [expr {$count - 1}]] $low_groups] \
    [split_points [lrange $sorted $count end] [expr {$groups - $low_groups}]]]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Builds the net's fanout as a tree of buffers from the placement. Each
# level groups the loads below it by location into clusters of at most
# fanout, with one buffer at the centre of each; the driver takes the last
# level. The buffer grows with the span that it drives. Returns the number
# of buffers and levels.
proc build_fanout_tree {net fanout name_prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list {*}[iterm_location $iterm] $iterm]
    }
  }
  set buffers 0
  set levels 0
  while {[llength $loads] > $fanout} {
    incr levels
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set next_loads {}
    foreach group [split_points $loads $groups] {
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set master_name [buffer_for_span [expr {$span / double([$block getDbUnitsPerMicron])}]]
      set master [[ord::get_db] findMaster $master_name]
      set buffer_name [format "%s_%d_%d" $name_prefix $levels [incr buffers]]
      set inst [odb::dbInst_create $block $master $buffer_name]
      set tree_net [odb::dbNet_create $block ${buffer_name}_net]
      [$inst findITerm X] connect $tree_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $tree_net
      }
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next_loads [list $x $y [$inst findITerm A]]
    }
    set loads $next_loads
  }
  # A trunk buffer at the centre of the top level, since the driver may lie
  # far from it
  if {$levels >= 3 && [llength $loads] > 1} {
    incr levels
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set buffer_name [format "%s_%d_%d" $name_prefix $levels [incr buffers]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $buffer_name]
    set tree_net [odb::dbNet_create $block ${buffer_name}_net]
    [$inst findITerm X] connect $tree_net
    foreach load $loads {
      [lindex $load 2] connect $tree_net
    }
    $inst setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $inst setPlacementStatus PLACED
    set loads [list [list 0 0 [$inst findITerm A]]]
  }
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [list $buffers $levels]
}

proc buffer_for_span {span} {
  foreach {limit master} {100 sg13g2_buf_2 300 sg13g2_buf_4 800 sg13g2_buf_8} {
    if {$span <= $limit} {
      return $master
    }
  }
  return sg13g2_buf_16
}

# Distribution nets: over min_sinks sinks, nearly all of them pins such as
# asynchronous resets and scan enables, which take no part in the data paths
proc fanout_tree_nets {min_sinks pin_names} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $min_sinks} {
      continue
    }
    set sinks 0
    set matching 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr sinks
        if {[[$iterm getMTerm] getName] in $pin_names} {
          incr matching
        }
      }
    }
    if {$sinks > $min_sinks && $matching >= 0.9 * $sinks} {
      lappend nets $net
    }
  }
  return $nets
}
