# Global placement, timing driven with ideal clocks
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
read_db $pnr_dir/3_pdn.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# High-fanout trees
# Synthesis buffers a net of many loads without knowing where they will lie:
# in run R1 the core reset reached its 20,457 flops through 3,464 buffers
# in up to 16 levels, which repair later stretched to 30 levels and 5.3 ns,
# and recovery failed. The buffers of every such tree go now, before the
# placer, and repair_design builds each tree again from the placement.
set block [ord::get_db_block]

proc is_plain_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# Buffers and sinks below a net, through buffers only
proc buffer_tree {net} {
  set buffers {}
  set sinks 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_plain_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        incr sinks
      }
    }
    incr sinks [llength [$net getBTerms]]
  }
  return [list $buffers $sinks]
}

set tree_buffers {}
set trees 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  # Roots only: nets not driven by a buffer
  set root 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_plain_buffer [$iterm getInst]]} {
      set root 0
    }
  }
  if {!$root} {
    continue
  }
  lassign [buffer_tree $net] buffers sinks
  if {$sinks > $fanout_tree_sinks && [llength $buffers] > 0} {
    puts [format "high-fanout tree: %s, %d sinks, %d buffers removed" \
      [$net getName] $sinks [llength $buffers]]
    foreach inst $buffers {
      lappend tree_buffers [plain_name $inst]
    }
    incr trees
  }
}
# remove_buffers with no names would strip every buffer of the design
if {[llength $tree_buffers] > 0} {
  remove_buffers {*}$tree_buffers
}
puts "high-fanout trees: $trees, [llength $tree_buffers] buffers removed"

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The regions only steer global placement. Legalization, repair and the
# clock tree treat every region as a fence for cells outside its group, and
# their buffers join no group, so the groups go now.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $pnr_dir/4_gplace.odb
