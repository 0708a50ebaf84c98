# Slack and spare reach of the isolated bit along the candidate path
# Run as a layout stage is run, with SITE_DB=LAYOUT.odb, SITE_SPEF_DIR the
# folder of its parasitics and SITE_REVISION base or eco. For each register
# stage that holds the isolated bit (bit 25 of a candidate) and the seed's
# top flag (bit 31), it prints the worst setup slack at slow and hold slack
# at fast at their D pins, and at the candidate ports their output slack,
# then the distance from each output register to the nearest spare groups
# whose cells are all unused.
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [file rootname [file tail $::env(SITE_DB)]]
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
read_db $::env(SITE_DB)
set ::revision $::env(SITE_REVISION)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SITE_SPEF_DIR)/${layout}_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers by stage
proc stage_pins {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend pins [get_pins -of_objects [get_cells [plain_name $inst]] -filter "direction == input && name == D"]
    }
  }
  return [concat {*}$pins]
}

proc worst {pins corner delay} {
  set worst ""
  foreach pin $pins {
    set path [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set stages {
  lane_result {^g_lane\[[0-9]+\]\.u_lane\.g_slot\[[0-9]+\]\.stored\[(25|57)\]}
  lane_flag {^g_lane\[[0-9]+\]\.u_lane\.g_slot\[[0-9]+\]\.stored\[(31|63)\]}
  sorter_isolated {^u_sorter\.sorted\[([0-9]+)\]\$}
  output_isolated {^u_output\.cand_data\[(25|57|89|121)\]}
  output_flag {^u_output\.cand_data\[(31|63|95|127)\]}
}
foreach {stage pattern} $stages {
  set pins {}
  foreach pin [stage_pins $pattern] {
    set name [get_full_name $pin]
    if {$stage eq "sorter_isolated"} {
      regexp {sorted\[([0-9]+)\]} $name -> bit
      if {$bit % 32 != 25} {
        continue
      }
    }
    lappend pins $pin
  }
  puts [format "site %-16s %s registers: setup %s ns at slow, hold %s ns at fast" $stage [llength $pins] \
    [format %.3f [worst $pins slow max]] [format %.3f [worst $pins fast min]]]
}
foreach bit {25 57 89 121} {
  set port [get_ports "cand_data\[$bit\]"]
  set path [find_timing_paths -to $port -path_delay max -scenes slow]
  puts [format "site port cand_data\[%d\]: setup %.3f ns at slow, hold %.3f ns at fast" $bit \
    [get_property $path slack] [get_property [find_timing_paths -to $port -path_delay min -scenes fast] slack]]
}

# Reach to unused groups
# A group counts as unused while every cell of it still has only its ties.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

array set group_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_(.*)_0$} [$inst getName] -> group kind] && ![string match tie* $kind]} {
    lappend group_cells($group) $inst
  }
}
set groups {}
foreach group [lsort [array names group_cells]] {
  set x 0.0
  set y 0.0
  foreach inst $group_cells($group) {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $group_cells($group)]
  lappend groups [list $group [expr {$x / $count}] [expr {$y / $count}]]
}
puts "site spare groups: [llength $groups]"

foreach bit {25 57 89 121} {
  set inst [$block findInst "u_output.cand_data\[$bit\]\$_DFF_PP0_"]
  lassign [center $inst] x y
  set distances {}
  foreach group $groups {
    lassign $group name gx gy
    lappend distances [list $name [expr {(abs($gx - $x) + abs($gy - $y)) / $dbu}]]
  }
  set nearest [lrange [lsort -real -index 1 $distances] 0 2]
  set text {}
  foreach entry $nearest {
    lappend text [format "%s %.0f um" {*}$entry]
  }
  puts [format "site register cand_data\[%d\] at (%.1f, %.1f) um: nearest groups %s" $bit \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [join $text ", "]]
}
