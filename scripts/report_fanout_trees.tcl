# Buffer trees of every net of over 64 sinks: sinks, buffers, depth and sink arrivals
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(TREE_DB)
set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "slow"}]
set mode [expr {[info exists ::env(TREE_MODE)] ? $::env(TREE_MODE) : "func"}]
set ::revision [expr {[info exists ::env(TREE_REVISION)] ? $::env(TREE_REVISION) : "base"}]
set min_sinks 64

set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_corner sram_corner

foreach lef $lef_files {
  read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_corner.lib
read_db $database
# The flow's constraints leave scan_en and test_mode free, which times the
# trees that both modes hold constant
# The port budgets take their reference register from the built tree.
set sdc [expr {$mode eq "flow" ? "constraints/flow.sdc" : "constraints/$mode.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
# Sign-off's extraction of this corner where TREE_SPEF_DIR gives it, else
# the estimate from placement
if {[info exists ::env(TREE_SPEF_DIR)]} {
  set spef $::env(TREE_SPEF_DIR)/$cell_corner.spef
  if {![file exists $spef]} {
    puts "FAIL no parasitics $spef"
    exit 1
  }
  read_spef $spef
  set parasitics $spef
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "note: $database, mode $mode, corner $corner, parasitics $parasitics"

# Tree cells are single-input buffers and inverters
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

# Sinks of a root net through tree cells, with the depth of each
proc walk_tree {root} {
  set sinks {}
  set buffers 0
  set depth 0
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net level
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set out [output_net $inst]
        if {[is_tree_cell $inst] && $out ne "NULL"} {
          incr buffers
          lappend next [list $out [expr {$level + 1}]]
        } else {
          lappend sinks $iterm
          set depth [expr {max($depth, $level)}]
        }
      }
    }
    set front $next
  }
  return [list $sinks $buffers $depth]
}

# Driver, with the nets into it to tell what the net carries
proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [plain_name [$input getNet]]
        }
      }
      return "[plain_name $inst]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] ([join $inputs {, }])"
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return "no driver"
}

set block [ord::get_db_block]
set trees 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set root 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
      set root 0
    }
  }
  if {!$root} {
    continue
  }
  lassign [walk_tree $net] sinks buffers depth
  if {[llength $sinks] <= $min_sinks} {
    continue
  }
  if {[[lindex $sinks 0] getMTerm] ne "NULL" && [[[lindex $sinks 0] getMTerm] getSigType] eq "CLOCK"} {
    continue
  }

  # Late arrival at every sink, the later edge
  set earliest 1e9
  set latest -1e9
  set unknown 0
  foreach iterm $sinks {
    set pin [sta::find_pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    set times {}
    foreach edge {rise fall} {
      set value [$pin arrival $edge max]
      if {$value ne "" && abs($value) < 1e-3} {
        lappend times [expr {$value * 1e9}]
      }
    }
    if {[llength $times] == 0} {
      incr unknown
      continue
    }
    set value [tcl::mathfunc::max {*}$times]
    if {$value < $earliest} {
      set earliest $value
      set earliest_pin [get_full_name $pin]
    }
    if {$value > $latest} {
      set latest $value
      set latest_pin [get_full_name $pin]
    }
  }
  # Recovery and removal over a reset's sinks
  set reset_slack ""
  if {[[[lindex $sinks 0] getMTerm] getName] in {RESET_B SET_B}} {
    set recovery 1e9
    set removal 1e9
    foreach iterm $sinks {
      set pin [sta::find_pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
      set recovery [expr {min($recovery, [get_property $pin slack_max])}]
      set removal [expr {min($removal, [get_property $pin slack_min])}]
    }
    set reset_slack [format ", recovery slack %.3f ns, removal slack %.3f ns" $recovery $removal]
  }

  incr trees
  if {$latest < -1e8} {
    puts [format "tree %s from %s: %d sinks, %d buffers, depth %d, no arrival at any sink (constant in this mode)" \
      [$net getName] [driver_name $net] [llength $sinks] $buffers $depth]
    continue
  }
  puts [format "tree %s from %s: %d sinks, %d buffers, depth %d, arrival %.3f to %.3f ns (%s, %s)%s%s" \
    [$net getName] [driver_name $net] [llength $sinks] $buffers $depth $earliest $latest \
    $earliest_pin $latest_pin [expr {$unknown > 0 ? ", $unknown sinks without arrival" : ""}] $reset_slack]
}
puts "trees over $min_sinks sinks: $trees"
