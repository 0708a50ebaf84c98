# Hand-off views of a revision's layout (HANDOFF_REVISION base or eco):
# timing model and parasitics of one corner (HANDOFF_CORNER) in the
# functional or scan shift mode (HANDOFF_MODE func or shift), or the LEF
# abstract and pin order (HANDOFF_CORNER empty). Each corner and mode is
# written in a session of its own, since with several corners loaded a model
# can take the delays of another.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(HANDOFF_CORNER)
set view_revision $::env(HANDOFF_REVISION)
set mode [expr {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) ne "" ? $::env(HANDOFF_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "no such mode $mode, only func and shift"
}
if {$mode eq "shift" && $corner eq ""} {
  error "the shift mode has timing models only: set HANDOFF_CORNER"
}
set layout [dict get {base final eco eco} $view_revision]
set handoff_dir $build_dir/handoff/$view_revision
file mkdir $handoff_dir

# Cell and SRAM views of each corner, and the capacitance factor of its
# extraction
set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p20V_25C 1.0}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

foreach lef $lef_files {
  read_lef $lef
}
if {$corner ne ""} {
  lassign [dict get $corner_libs $corner] cell_corner sram_corner capacitance_scale
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $sram_dir/lib/${sram_cell}_$sram_corner.lib
}
read_db $pnr_dir/$layout.odb
set block [ord::get_db_block]

# LEF abstract and pin order
if {$corner eq ""} {
  # The abstract keeps the shapes, grown to merge, and the keep-out's
  # routing obstructions go from this session first, so that the chip sees
  # it free for the monitor's own supply straps
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef $handoff_dir/$top_module.lef

  set pins {}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMin] == [$die yMin]} {
          lassign [list south $x] edge along
        } elseif {[$box yMax] == [$die yMax]} {
          lassign [list north $x] edge along
        } elseif {[$box xMin] == [$die xMin]} {
          lassign [list west $y] edge along
        } elseif {[$box xMax] == [$die xMax]} {
          lassign [list east $y] edge along
        } else {
          error "pin [$bterm getName] is on no edge of the die"
        }
        lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set out [open $handoff_dir/$top_module.pins w]
  puts $out "# edge order pin layer x_um y_um (south and north from west, west and east from south)"
  foreach edge {south east north west} {
    set order 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer x y
      puts $out [format "%s %d %s %s %.3f %.3f" $edge $order $name $layer \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr order
    }
  }
  close $out
  exit
}

# Timing model and parasitics of one corner
# The model is written from the model SDC of its mode and corner, which
# flow/handoff_sdc.py has written from the hand-off constraints without
# their driving cells.
set model_sdc $handoff_dir/[dict get {func timing_model shift timing_model_shift} $mode]_$corner.sdc
if {![file exists $model_sdc]} {
  error "$model_sdc is missing: write the constraints of the $corner corner first"
}
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Parasitics
# From release 1.2 on (HANDOFF_PARASITICS=extracted), a layout comes with
# sign-off's own extraction of each corner, with the corner's scale already
# in its capacitance unit, and it is copied as it is. Earlier layouts have
# only the router's extraction, which is scaled here as before, so that
# their views are written as released.
# The shift model reads the corner's SPEF that the functional session has
# handed off, so that both modes are timed on one file.
set spef $handoff_dir/${top_module}_$corner.spef
set signoff_spef $pnr_dir/parasitics/${layout}_$corner.spef
set signoff_parasitics [expr {[info exists ::env(HANDOFF_PARASITICS)] && $::env(HANDOFF_PARASITICS) eq "extracted"}]
if {$signoff_parasitics && ![file exists $signoff_spef]} {
  error "$signoff_spef is missing"
}
if {$mode eq "shift"} {
  if {![file exists $spef]} {
    error "$spef is missing: write the functional views of the $corner corner first"
  }
} elseif {$signoff_parasitics} {
  file delete $spef
  # A stream copy, since file copy would copy a symbolic link as a link
  set in [open $signoff_spef rb]
  set out [open $spef wb]
  fcopy $in $out
  close $in
  close $out
} else {
  file delete $spef
  scale_spef_capacitance $pnr_dir/$layout.spef $spef $capacitance_scale
}
read_spef $spef

set library [dict get [list func ${top_module}_$corner shift ${top_module}_shift_$corner] $mode]
set model $handoff_dir/$library.lib
write_timing_model -library_name $library $model
if {!$signoff_parasitics} {
  exit
}

# Derates on the clock-to-output and clock tree groups
# write_timing_model keeps the SDC's derates in the setup, hold and period
# checks, but writes the clock-to-output groups, late and early (the ones
# with an sdf_cond) alike, and the clock tree's insertion from underated
# delays. We scale each output's groups by the ratio of its derated to its
# underated arrival here, and each clock's insertion by that of its latest
# and earliest register clock pin, so that the chip reads the block's own
# derated timing and derates the block no further.
set outputs [lmap port [all_outputs] {get_full_name $port}]
proc port_arrivals {ports} {
  set arrivals {}
  foreach port $ports {
    foreach bound {max min} {
      foreach edge {rise fall} {
        dict set arrivals $port $bound $edge [get_property [sta::find_pin $port] arrival_${bound}_$edge]
      }
    }
  }
  return $arrivals
}
proc tree_arrivals {} {
  set arrivals {}
  foreach clock {clk ring_clk} {
    # The clocks have the SDC's default waveform, falling at half the period
    set falling [expr {[get_property [get_clocks $clock] period] / 2.0}]
    foreach edge {rise fall} {
      set late ""
      set early ""
      set edge_time [expr {$edge eq "fall" ? $falling : 0.0}]
      foreach pin [all_registers -clock $clock -clock_pins] {
        set max [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
        set min [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
        if {[string is double -strict $max] && abs($max) < 1e3 && ($late eq "" || $max > $late)} {
          set late $max
        }
        if {[string is double -strict $min] && abs($min) < 1e3 && ($early eq "" || $min < $early)} {
          set early $min
        }
      }
      dict set arrivals $clock max $edge $late
      dict set arrivals $clock min $edge $early
    }
  }
  return $arrivals
}
set derated [dict merge [port_arrivals $outputs] [tree_arrivals]]
unset_timing_derate
set underated [dict merge [port_arrivals $outputs] [tree_arrivals]]

set file [open $model]
set liberty [read $file]
close $file
set edits {}
set factors {max {} min {}}
foreach span [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}} $liberty] {
  lassign $span first last
  set group [string range $liberty $first $last]
  if {![regexp {timing_type\s*:\s*"?((rising|falling)_edge|(max|min)_clock_tree_path)"?\s*;} $group -> type]} {
    continue
  }
  if {![regexp -start [string last {pin("} $liberty $first] {\Apin\("([^"]+)"\)} $liberty -> port]} {
    error "$type group at character $first is in no pin"
  }
  if {[regexp {^(max|min)_clock_tree_path$} $type -> bound]} {
    if {![dict exists $derated $port]} {
      error "$port: clock tree group of no clock that the view knows"
    }
  } else {
    set bound [expr {[regexp {sdf_cond\s*:} $group] ? "min" : "max"}]
  }
  foreach edge {rise fall} {
    if {![regexp -indices [format {cell_%s\s*\(\s*\w+\s*\)\s*\{[^{}]*values\s*\(([^)]*)\)} $edge] $group -> values]} {
      error "$port: $type group without a cell_$edge table"
    }
    set with [dict get $derated $port $bound $edge]
    set without [dict get $underated $port $bound $edge]
    foreach value [list $with $without] {
      if {![string is double -strict $value] || abs($value) > 1e3 || $without == 0} {
        error "$port: no $bound $edge arrival to scale its $type group by"
      }
    }
    set factor [expr {$with / $without}]
    dict lappend factors $bound $factor
    set rows {}
    foreach {match row} [regexp -all -inline {"([^"]*)"} [string range $group {*}$values]] {
      lappend rows "\"[join [lmap value [split $row ,] {format %.5f [expr {$value * $factor}]}] ,]\""
    }
    set group [string replace $group {*}$values [join $rows ",\\\n "]]
  }
  lappend edits [list $first $last $group]
}
if {[llength $edits] == 0} {
  error "$model has no clock-to-output or clock tree groups"
}

set text ""
set next 0
foreach edit $edits {
  lassign $edit first last group
  append text [string range $liberty $next [expr {$first - 1}]] $group
  set next [expr {$last + 1}]
}
append text [string range $liberty $next end]
set ranges [lmap bound {max min} {
  set low [format %.3f [tcl::mathfunc::min {*}[dict get $factors $bound]]]
  set high [format %.3f [tcl::mathfunc::max {*}[dict get $factors $bound]]]
  if {$low eq $high} {
    set low
  } else {
    format "%s to %s" $low $high
  }
}]
set note [format "clock-to-output and clock tree groups derated as the block's own timing, late x%s, early x%s" {*}$ranges]
if {[regsub {comment\s*:\s*"[^"]*"\s*;} $text "comment : \"$note\";" text] != 1} {
  error "$model has no library comment"
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "[llength $edits] clock-to-output and clock tree groups of $model: $note"
