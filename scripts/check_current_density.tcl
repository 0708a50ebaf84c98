# DC current density of the supply grid against the technology LEF
source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(EM_DB)] ? $::env(EM_DB) : "$pnr_dir/final.odb"}]
set current_dir [expr {[info exists ::env(EM_DIR)] ? $::env(EM_DIR) : "$build_dir/signoff/$top_module/ir"}]
set tech_lef [lindex $lef_files 0]

set failed 0
proc result {ok text} {
  global failed
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failed
  }
}

# Limits
# Routing layers give mA per um of width and cut layers mA per cut. Only
# the single-value form occurs in the kit, so a table stops the check.
set limit [dict create]
set file [open $tech_lef]
set layer ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s*(.*)$} $line -> rest]} {
    if {![regexp {^([0-9.eE+-]+)\s*;} $rest -> value]} {
      result 0 "limits: $layer has a DCCURRENTDENSITY table, which this check does not read"
      exit 1
    }
    dict set limit $layer $value
  }
}
close $file
puts "note: limits from $tech_lef: [join [lmap {name value} $limit {list $name $value}] {, }]"

# Current files, which only a whole sign-off run writes
set current_files [glob -nocomplain -directory $current_dir *.current.csv]
if {[llength $current_files] == 0} {
  result 0 "current files: no current file in $current_dir"
  exit 1
}
if {![file exists $database]} {
  result 0 "database: no $database"
  exit 1
}

foreach lef $lef_files {
  read_lef $lef
}
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Metal shapes of a net in bins of 20 um, by layer, and its via arrays
# with their cut counts. Pads of the via arrays count as metal, since the
# solver puts nodes on them.
proc add_shape {layer x1 y1 x2 y2} {
  global shapes bin
  set index [llength $shapes]
  lappend shapes [list $x1 $y1 $x2 $y2]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      lappend ::shape_bins($layer,$i,$j) $index
    }
  }
}

proc add_via {cut_layer x1 y1 x2 y2 cuts} {
  global vias bin
  set index [llength $vias]
  lappend vias [list $cut_layer $x1 $y1 $x2 $y2 $cuts]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      lappend ::via_bins($cut_layer,$i,$j) $index
    }
  }
}

proc add_cell_pin {x1 y1 x2 y2} {
  global cell_pins bin
  set index [llength $cell_pins]
  lappend cell_pins [list $x1 $y1 $x2 $y2]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      lappend ::cell_pin_bins($i,$j) $index
    }
  }
}

proc collect {net} {
  global shapes vias cell_pins shape_bins via_bins cell_pin_bins block
  set shapes {}
  set vias {}
  set cell_pins {}
  array unset shape_bins
  array unset via_bins
  array unset cell_pin_bins
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          add_shape [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      }
      if {$cuts > 0} {
        add_via $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set macro [[[$iterm getInst] getMaster] isBlock]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$macro} {
        add_shape [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      } else {
        add_cell_pin [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
}

# A segment from a rail into a cell's own supply pin
proc on_cell_pin {x1 y1 x2 y2} {
  global cell_pins bin cell_pin_bins
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    if {![info exists cell_pin_bins($key)]} {
      continue
    }
    foreach index $cell_pin_bins($key) {
      lassign [lindex $cell_pins $index] b1 c1 b2 c2
      if {$x >= $b1 && $x <= $b2 && $y >= $c1 && $y <= $c2} {
        return 1
      }
    }
  }
  return 0
}

# Widest shape that holds both ends, measured across the segment
proc width_of {layer x1 y1 x2 y2} {
  global shapes bin shape_bins
  set key $layer,[expr {$x1 / $bin}],[expr {$y1 / $bin}]
  if {![info exists shape_bins($key)]} {
    return 0
  }
  set widest 0
  foreach index $shape_bins($key) {
    lassign [lindex $shapes $index] b1 c1 b2 c2
    if {min($x1, $x2) < $b1 || max($x1, $x2) > $b2 || min($y1, $y2) < $c1 || max($y1, $y2) > $c2} {
      continue
    }
    if {$y1 == $y2} {
      set width [expr {$c2 - $c1}]
    } elseif {$x1 == $x2} {
      set width [expr {$b2 - $b1}]
    } else {
      set width [expr {min($b2 - $b1, $c2 - $c1)}]
    }
    if {$width > $widest} {
      set widest $width
    }
  }
  return $widest
}

# Via array under either end
proc via_of {cut_layer x1 y1 x2 y2} {
  global vias bin via_bins
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    set key $cut_layer,[expr {$x / $bin}],[expr {$y / $bin}]
    if {![info exists via_bins($key)]} {
      continue
    }
    foreach index $via_bins($key) {
      lassign [lindex $vias $index] layer b1 c1 b2 c2
      if {$x >= $b1 && $x <= $b2 && $y >= $c1 && $y <= $c2} {
        return $index
      }
    }
  }
  return -1
}

# Cut layer between two routing layers
proc cut_between {lower upper} {
  global tech
  set below [$tech findLayer $lower]
  set above [$tech findLayer $upper]
  if {$below eq "NULL" || $above eq "NULL"} {
    return ""
  }
  if {[$below getRoutingLevel] > [$above getRoutingLevel]} {
    set below $above
  }
  set cut [$below getUpperLayer]
  return [expr {$cut eq "NULL" ? "" : [$cut getName]}]
}

set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  set name [$net getName]
  set path [file join $current_dir "[regsub -all {[^\w.!-]} $name _].current.csv"]
  if {![file exists $path]} {
    result 0 "$name: no current file $path"
    continue
  }
  collect $net

  # Segments
  # Wires are judged one segment at a time. Vias share the current of all
  # segments through one array evenly among its cuts.
  set worst [dict create]
  set counts [dict create]
  set via_current [dict create]
  set unplaced {}
  set cell_links 0
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer x1 y1 other x2 y2 current
    foreach value {x1 y1 x2 y2} {
      set $value [expr {round([set $value] * $dbu)}]
    }
    set current [expr {abs($current) * 1e3}]
    if {$layer eq $other} {
      set width [width_of $layer $x1 $y1 $x2 $y2]
      if {$width == 0 && [on_cell_pin $x1 $y1 $x2 $y2]} {
        incr cell_links
        continue
      }
      if {$width == 0} {
        lappend unplaced "$layer ([um $x1], [um $y1]) to ([um $x2], [um $y2])"
        continue
      }
      dict incr counts $layer
      set density [expr {$current / ($width / double($dbu))}]
      if {![dict exists $worst $layer] || $density > [lindex [dict get $worst $layer] 0]} {
        dict set worst $layer [list $density "[um $width] um wide at ([um $x1], [um $y1]) to ([um $x2], [um $y2])"]
      }
    } else {
      set cut_layer [cut_between $layer $other]
      set via [via_of $cut_layer $x1 $y1 $x2 $y2]
      if {$via < 0} {
        lappend unplaced "$layer to $other at ([um $x1], [um $y1])"
        continue
      }
      dict set via_current $via [expr {[dict exists $via_current $via] ? [dict get $via_current $via] + $current : $current}]
    }
  }
  close $file

  dict for {via current} $via_current {
    lassign [lindex $vias $via] layer b1 c1 b2 c2 cuts
    dict incr counts $layer
    set density [expr {$current / $cuts}]
    if {![dict exists $worst $layer] || $density > [lindex [dict get $worst $layer] 0]} {
      dict set worst $layer [list $density "$cuts cuts at ([um [expr {($b1 + $b2) / 2}]], [um [expr {($c1 + $c2) / 2}]])"]
    }
  }

  # Results by layer
  # Links into the cells' own pins carry one cell's current and are left to
  # the cell library's rating.
  puts "note: $name has $cell_links segments that join cell supply pins to the rails and are not judged"
  foreach layer [lsort [dict keys $worst]] {
    lassign [dict get $worst $layer] density where
    set type [[$tech findLayer $layer] getType]
    set unit [expr {$type eq "CUT" ? "mA a cut" : "mA/um"}]
    set items [expr {$type eq "CUT" ? "via arrays" : "segments"}]
    if {![dict exists $limit $layer]} {
      result 0 [format "%s %s: %d %s, worst %.4f %s %s, and the LEF gives no limit" \
        $name $layer [dict get $counts $layer] $items $density $unit $where]
      continue
    }
    set allowed [dict get $limit $layer]
    result [expr {$density <= $allowed}] [format "%s %s: %d %s, worst %.4f %s (%.0f%% of %g) %s" \
      $name $layer [dict get $counts $layer] $items $density $unit [expr {100.0 * $density / $allowed}] $allowed $where]
  }
  result [expr {[llength $unplaced] == 0}] [format "%s shapes: %d segments off the net's wires, vias and pins%s" \
    $name [llength $unplaced] [expr {[llength $unplaced] ? ", first [lindex $unplaced 0]" : ""}]]
}

if {$supplies == 0} {
  result 0 "supply nets: none in $database"
}

if {$failed > 0} {
  exit 1
}
