# Hand-off views of one revision against the layout and the block's own timing
source [file join [file dirname [info script]] .. flow settings.tcl]

set revision [expr {[info exists ::env(HANDOFF_REVISION)] ? $::env(HANDOFF_REVISION) : "base"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set views_root [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set views_dir $views_root/$revision

# Corners as the hand-off names them, with the SRAM's own fast temperature
# and the capacitance scale of the corner's parasitics
set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p20V_25C 1.0}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
set label [string trim "$revision $corner"]
if {![dict exists {base final eco eco} $revision]} {
  puts "FAIL $label: no such revision, only base and eco"
  exit 1
}
if {$corner ne "" && ![dict exists $corner_files $corner]} {
  puts "FAIL $label: no such corner, only [join [dict keys $corner_files] {, }]"
  exit 1
}
set database $pnr_dir/[dict get {base final eco eco} $revision].odb
set lef_file $views_dir/$top_module.lef
set pin_file $views_dir/$top_module.pins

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

proc faults_text {faults} {
  set text "[llength $faults] faults, [join [lrange $faults 0 4] {; }]"
  if {[llength $faults] > 5} {
    append text "; ..."
  }
  return $text
}

# Inputs
if {$corner eq ""} {
  set needed [list $lef_file $pin_file $database]
} else {
  set needed [list $lef_file $database $views_dir/${top_module}_$corner.lib \
    $views_dir/${top_module}_$corner.spef $views_dir/timing_model.sdc]
}
set missing [lmap path $needed {expr {[file exists $path] ? [continue] : $path}}]
if {[llength $missing] > 0} {
  puts "FAIL $label: missing [join $missing {, }]"
  exit 1
}
puts "note: $label views in $views_dir against $database"

# LEF abstract
# Only the statements of a block abstract are read. Anything else in a port
# or an obstruction is reported, since a shape that is not read is not checked.
proc read_abstract {path} {
  global top_module
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set macro ""
  set size {}
  set uses {}
  set shapes {}
  set obstructions {}
  set unparsed {}
  set section ""
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "" || [string index $keyword 0] eq "#"} {
      continue
    }
    if {$macro eq ""} {
      if {$keyword eq "MACRO"} {
        set macro [lindex $words 1]
      }
      continue
    }
    switch -- $section {
      port - obs {
        switch -- $keyword {
          LAYER {
            set layer [lindex $words 1]
          }
          RECT {
            set coords [lrange $words 1 4]
            if {[lindex $words 1] eq "MASK"} {
              set coords [lrange $words 3 6]
            }
            set numbers [llength [lmap value $coords {expr {[string is double -strict $value] ? $value : [continue]}}]]
            if {$numbers != 4 || [lindex $words end] ne ";" || ![info exists layer]} {
              lappend unparsed "line $number: [string trim $line]"
            } elseif {$section eq "port"} {
              dict lappend shapes $pin [list $layer {*}$coords]
            } else {
              lappend obstructions [list $layer {*}$coords]
            }
          }
          END {
            set section [expr {$section eq "port" ? "pin" : ""}]
          }
          default {
            lappend unparsed "line $number: [string trim $line]"
          }
        }
      }
      pin {
        switch -- $keyword {
          USE {
            dict set uses $pin [lindex $words 1]
          }
          PORT {
            set section port
            unset -nocomplain layer
          }
          END {
            set section ""
          }
        }
      }
      default {
        switch -- $keyword {
          SIZE {
            set size [list [lindex $words 1] [lindex $words 3]]
          }
          PIN {
            set pin [lindex $words 1]
            dict set uses $pin SIGNAL
            dict set shapes $pin {}
            set section pin
          }
          OBS {
            set section obs
            unset -nocomplain layer
          }
          END {
            break
          }
        }
      }
    }
  }
  if {$macro ne $top_module} {
    lappend unparsed "macro '$macro', not $top_module"
  }
  if {[llength $size] != 2 || ![string is double -strict [lindex $size 0]] || ![string is double -strict [lindex $size 1]]} {
    lappend unparsed "no SIZE"
  }
  return [dict create size $size uses $uses shapes $shapes obstructions $obstructions unparsed $unparsed]
}

proc signal_pins {abstract} {
  set pins {}
  dict for {pin use} [dict get $abstract uses] {
    if {$use ni {POWER GROUND}} {
      lappend pins $pin
    }
  }
  return $pins
}

# Edge that a pin box touches, in the order that flow/handoff.tcl tests them
proc edge_of {x1 y1 x2 y2 width height} {
  set close 1e-6
  if {abs($y1) < $close} {
    return south
  } elseif {abs($y2 - $height) < $close} {
    return north
  } elseif {abs($x1) < $close} {
    return west
  } elseif {abs($x2 - $width) < $close} {
    return east
  }
  return ""
}

set abstract [read_abstract $lef_file]

foreach lef $lef_files {
  read_lef $lef
}

# LEF and pin order
if {$corner eq ""} {
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set die_y [expr {double([$die yMax] - [$die yMin]) / $dbu}]

  # Pin file: edge order pin layer x_um y_um
  set listed {}
  set pin_file_faults {}
  set file [open $pin_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line edge order pin layer x y
    if {[llength $line] != 6 || $edge ni {south east north west} || ![string is integer -strict $order] \
        || ![string is double -strict $x] || ![string is double -strict $y]} {
      lappend pin_file_faults "unread line $number of the pin file: $line"
    } elseif {[dict exists $listed $pin]} {
      lappend pin_file_faults "$pin listed twice"
    } else {
      dict set listed $pin [list $edge $order $layer $x $y]
    }
  }
  close $file

  # LEF pins against the pin file
  set faults [concat [dict get $abstract unparsed] $pin_file_faults]
  lassign [dict get $abstract size] lef_x lef_y
  if {[llength [dict get $abstract unparsed]] == 0 && (abs($lef_x - $die_x) > 1e-6 || abs($lef_y - $die_y) > 1e-6)} {
    lappend faults "LEF size $lef_x x $lef_y, die $die_x x $die_y"
  }
  set lef_pins [signal_pins $abstract]
  foreach pin $lef_pins {
    if {![dict exists $listed $pin]} {
      lappend faults "$pin in the LEF only"
    }
  }
  foreach pin [dict keys $listed] {
    if {$pin ni $lef_pins} {
      lappend faults "$pin in the pin file only"
    }
  }
  set largest 0.0
  set by_edge {}
  foreach pin $lef_pins {
    set pin_shapes [dict get $abstract shapes $pin]
    if {[llength $pin_shapes] != 1} {
      lappend faults "$pin has [llength $pin_shapes] shapes in the LEF"
      continue
    }
    lassign [lindex $pin_shapes 0] layer x1 y1 x2 y2
    set edge [edge_of $x1 $y1 $x2 $y2 $lef_x $lef_y]
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    dict lappend by_edge $edge [list $pin [expr {$edge in {south north} ? $x : $y}]]
    if {![dict exists $listed $pin]} {
      continue
    }
    lassign [dict get $listed $pin] listed_edge order listed_layer listed_x listed_y
    if {$edge ne $listed_edge} {
      lappend faults "$pin on the [expr {$edge eq {} ? {no} : $edge}] edge, $listed_edge in the pin file"
    }
    if {$layer ne $listed_layer} {
      lappend faults "$pin on $layer, $listed_layer in the pin file"
    }
    set offset [expr {max(abs($x - $listed_x), abs($y - $listed_y))}]
    set largest [expr {max($largest, $offset)}]
    if {$offset > $manufacturing_grid + 1e-9} {
      lappend faults [format "%s at (%.3f, %.3f), (%.3f, %.3f) in the pin file" $pin $x $y $listed_x $listed_y]
    }
  }
  foreach edge {south east north west} {
    set lef_order [lmap item [lsort -real -index 1 [expr {[dict exists $by_edge $edge] ? [dict get $by_edge $edge] : {}}]] {lindex $item 0}]
    set file_order {}
    dict for {pin item} $listed {
      if {[lindex $item 0] eq $edge} {
        lappend file_order [list $pin [lindex $item 1]]
      }
    }
    set file_order [lmap item [lsort -integer -index 1 $file_order] {lindex $item 0}]
    for {set index 0} {$index < max([llength $lef_order], [llength $file_order])} {incr index} {
      if {[lindex $lef_order $index] ne [lindex $file_order $index]} {
        lappend faults "$edge edge, place $index: [lindex $lef_order $index] in the LEF, [lindex $file_order $index] in the pin file"
        break
      }
    }
  }
  set counts [lmap edge {south east north west} {
    format "%d %s" [llength [expr {[dict exists $by_edge $edge] ? [dict get $by_edge $edge] : {}}]] $edge
  }]
  set text [format "%d signal pins (%s) on the pin file's edges and layers, in its order, centres within %.3f um (largest offset %.3f um)" \
    [llength $lef_pins] [join $counts {, }] $manufacturing_grid $largest]
  result [expr {[llength $faults] == 0}] "$label LEF pins: [expr {[llength $faults] == 0 ? $text : [faults_text $faults]}]"

  # Pin file against the database
  set faults $pin_file_faults
  set placed {}
  set largest 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      lappend faults "$pin has [llength $boxes] boxes in the database"
      continue
    }
    set box [lindex $boxes 0]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x1 y1 x2 y2
    set edge [edge_of $x1 $y1 $x2 $y2 $die_x $die_y]
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    lappend placed $pin
    if {![dict exists $listed $pin]} {
      lappend faults "$pin in the database only"
      continue
    }
    lassign [dict get $listed $pin] listed_edge order listed_layer listed_x listed_y
    set layer [[$box getTechLayer] getName]
    if {$edge ne $listed_edge} {
      lappend faults "$pin on the [expr {$edge eq {} ? {no} : $edge}] edge, $listed_edge in the pin file"
    }
    if {$layer ne $listed_layer} {
      lappend faults "$pin on $layer, $listed_layer in the pin file"
    }
    set offset [expr {max(abs($x - $listed_x), abs($y - $listed_y))}]
    set largest [expr {max($largest, $offset)}]
    if {$offset > $manufacturing_grid + 1e-9} {
      lappend faults [format "%s at (%.3f, %.3f), (%.3f, %.3f) in the pin file" $pin $x $y $listed_x $listed_y]
    }
  }
  foreach pin [dict keys $listed] {
    if {$pin ni $placed} {
      lappend faults "$pin in the pin file only"
    }
  }
  set text [format "%d signal pins, edges, layers and centres as in %s (largest offset %.3f um)" \
    [llength $placed] [file tail $database] $largest]
  result [expr {[llength $faults] == 0}] "$label pin file: [expr {[llength $faults] == 0 ? $text : [faults_text $faults]}]"

  # LEF shapes on TopMetal2 and in the keep-out
  set lef_shapes {}
  dict for {pin pin_shapes} [dict get $abstract shapes] {
    foreach shape $pin_shapes {
      lappend lef_shapes [list "pin $pin" {*}$shape]
    }
  }
  foreach shape [dict get $abstract obstructions] {
    lappend lef_shapes [list obstruction {*}$shape]
  }
  set top_faults [dict get $abstract unparsed]
  set keepout_faults [dict get $abstract unparsed]
  lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
  foreach shape $lef_shapes {
    lassign $shape owner layer x1 y1 x2 y2
    set where [format "%s on %s at (%.3f, %.3f)" $owner $layer $x1 $y1]
    if {$layer in $chip_layers} {
      lappend top_faults $where
    }
    if {$x1 < $keepout_x2 && $x2 > $keepout_x1 && $y1 < $keepout_y2 && $y2 > $keepout_y1} {
      lappend keepout_faults $where
    }
  }
  set counts [format "%d pin shapes and %d obstructions" \
    [expr {[llength $lef_shapes] - [llength [dict get $abstract obstructions]]}] [llength [dict get $abstract obstructions]]]
  result [expr {[llength $top_faults] == 0}] "$label LEF [join $chip_layers {, }]: [expr {[llength $top_faults] == 0 ? \
    "no shape among $counts" : [faults_text $top_faults]}]"
  result [expr {[llength $keepout_faults] == 0}] "$label LEF keep-out: [expr {[llength $keepout_faults] == 0 ? \
    "no shape in ($keepout_box) among $counts" : [faults_text $keepout_faults]}]"

  # Routed wires on TopMetal2
  # The floorplan check already covers the database's keep-out, and its
  # straps, pins and obstructions on TopMetal2, so only the signal routes
  # are tested here.
  set faults {}
  set count 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      incr count
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $chip_layers} {
        lappend faults "[$net getName] on $layer"
        break
      }
    }
  }
  result [expr {[llength $faults] == 0}] "$label routes on [join $chip_layers {, }]: [expr {[llength $faults] == 0 ? \
    "none among $count wire and via shapes of [file tail $database]" : [faults_text $faults]}]"
  puts "note: $label keep-out of [file tail $database] and its straps, pins and obstructions on [join $chip_layers {, }]\
    are checked by scripts/check_floorplan.tcl (keepout, top_metal), not here"

  if {$failed > 0} {
    exit 1
  }
  exit
}

# Timing model of one corner
# Liberty text is read by group. A table is read on its template's axes,
# with any axis that the table sets itself.
proc closing_brace {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {
        incr depth
      }
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  error "group at character $open is not closed"
}

proc numbers {text} {
  set values {}
  foreach value [split $text ,] {
    set value [string trim $value]
    if {![string is double -strict $value]} {
      error "'$value' is no number"
    }
    lappend values $value
  }
  return $values
}

proc liberty_templates {text} {
  set templates {}
  foreach {match name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}} $text] {
    set template {}
    foreach key {variable_1 variable_2} {
      if {[regexp "$key\\s*:\\s*(\\w+)\\s*;" $body -> variable]} {
        dict set template $key $variable
      }
    }
    foreach key {index_1 index_2} {
      if {[regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"\\s*\\)" $body -> values]} {
        dict set template $key [numbers $values]
      }
    }
    dict set templates $name $template
  }
  return $templates
}

proc liberty_pin {text pin} {
  set start -1
  foreach form [list "pin(\"$pin\")" "pin($pin)"] {
    set start [string first $form $text]
    if {$start >= 0} {
      break
    }
  }
  if {$start < 0} {
    error "no pin $pin"
  }
  if {[string first $form $text [expr {$start + 1}]] >= 0} {
    error "pin $pin defined twice"
  }
  set open [string first "\{" $text $start]
  return [string range $text $open [closing_brace $text $open]]
}

proc liberty_table {templates template body} {
  if {$template ne "scalar" && ![dict exists $templates $template]} {
    error "no template $template"
  }
  set table [expr {$template eq "scalar" ? {} : [dict get $templates $template]}]
  foreach key {index_1 index_2} {
    if {[regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"\\s*\\)" $body -> values]} {
      dict set table $key [numbers $values]
    }
  }
  if {![regexp {values\s*\(([^)]*)\)} $body -> values]} {
    error "table without values"
  }
  set rows [lmap {match row} [regexp -all -inline {"([^"]*)"} $values] {numbers $row}]
  set variables [lmap key {variable_1 variable_2} {expr {[dict exists $table $key] ? [dict get $table $key] : [continue]}}]
  set axes [lmap key {index_1 index_2} {expr {[dict exists $table $key] ? [dict get $table $key] : [continue]}}]
  if {[llength $variables] != [llength $axes]} {
    error "template $template has [llength $variables] variables and [llength $axes] axes"
  }
  switch [llength $axes] {
    0 {
      set shape {1 1}
    }
    1 {
      set shape [list 1 [llength [lindex $axes 0]]]
    }
    default {
      set shape [list [llength [lindex $axes 0]] [llength [lindex $axes 1]]]
    }
  }
  if {[llength $rows] != [lindex $shape 0] || [llength [lsort -unique [lmap row $rows {llength $row}]]] != 1 \
      || [llength [lindex $rows 0]] != [lindex $shape 1]} {
    error "table of template $template is not [join $shape { x }]"
  }
  return [dict create variables $variables axes $axes rows $rows]
}

# Timing groups of a pin: related pin, type, whether it has an sdf_cond
# (the early groups of this model) and its tables
proc liberty_arcs {text templates pin} {
  set body [liberty_pin $text $pin]
  set arcs {}
  foreach match [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $body] {
    set open [lindex $match 1]
    set group [string range $body $open [closing_brace $body $open]]
    set related ""
    set type ""
    regexp {related_pin\s*:\s*"?([^";\s]+)"?\s*;} $group -> related
    regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $group -> type
    set tables {}
    foreach {match kind template table} [regexp -all -inline \
        {(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}} $group] {
      dict set tables $kind [liberty_table $templates $template $table]
    }
    lappend arcs [dict create related $related type $type early [regexp {sdf_cond\s*:} $group] tables $tables]
  }
  return $arcs
}

proc find_arc {arcs type early} {
  set found [lmap arc $arcs {
    set related [expr {[string match *_clock_tree_path $type] ? "" : "clk"}]
    expr {[dict get $arc related] eq $related && [dict get $arc type] eq $type && [dict get $arc early] == $early ? $arc : [continue]}
  }]
  if {[llength $found] != 1} {
    error "[llength $found] $type arcs from clk"
  }
  return [lindex $found 0]
}

proc interpolate {axis values x} {
  set count [llength $axis]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set low 0
  while {$low < $count - 2 && $x > [lindex $axis [expr {$low + 1}]]} {
    incr low
  }
  set x1 [lindex $axis $low]
  set x2 [lindex $axis [expr {$low + 1}]]
  set y1 [lindex $values $low]
  set y2 [lindex $values [expr {$low + 1}]]
  return [expr {$y1 + ($y2 - $y1) * ($x - $x1) / ($x2 - $x1)}]
}

# Table value at a point given as {variable value ..}, interpolated and,
# beyond the axes, extrapolated from the last two points as STA does
proc table_value {arc kind point} {
  set tables [dict get $arc tables]
  if {![dict exists $tables $kind]} {
    error "no $kind table"
  }
  set table [dict get $tables $kind]
  foreach variable [dict get $table variables] {
    if {![dict exists $point $variable]} {
      error "$kind table on $variable"
    }
  }
  set rows [dict get $table rows]
  lassign [dict get $table variables] first second
  lassign [dict get $table axes] first_axis second_axis
  if {$first eq ""} {
    return [lindex $rows 0 0]
  }
  if {$second eq ""} {
    return [interpolate $first_axis [lindex $rows 0] [dict get $point $first]]
  }
  set column [lmap row $rows {interpolate $second_axis $row [dict get $point $second]}]
  return [interpolate $first_axis $column [dict get $point $first]]
}

set liberty_file $views_dir/${top_module}_$corner.lib
set file [open $liberty_file]
set liberty [read $file]
close $file
set liberty_faults {}
if {![regexp {time_unit\s*:\s*"1ns"\s*;} $liberty] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} [string tolower $liberty]]} {
  lappend liberty_faults "units other than 1 ns and 1 pF"
}
set templates {}
if {[catch {set templates [liberty_templates $liberty]} message]} {
  lappend liberty_faults $message
}
set voltage ?
set temperature ?
regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $liberty -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)\s*;} $liberty -> temperature

# Ports sampled from the LEF: first, middle and last bit of each bus, and
# the valid strobe
proc sample_bits {pins bus} {
  set bits [lsort -integer [lmap pin $pins {expr {[regexp "^$bus\\\[(\[0-9\]+)\\\]\$" $pin -> bit] ? $bit : [continue]}}]]
  if {[llength $bits] == 0} {
    return {}
  }
  set picked [lsort -unique -integer [list [lindex $bits 0] [lindex $bits [expr {[llength $bits] / 2}]] [lindex $bits end]]]
  return [lmap bit $picked {format "%s\[%d\]" $bus $bit}]
}
set lef_pins [signal_pins $abstract]
set inputs [concat [sample_bits $lef_pins tower_data] [lsearch -all -inline -exact $lef_pins tower_valid]]
set outputs [concat [lsearch -all -inline -exact $lef_pins cand_valid] [sample_bits $lef_pins cand_data]]
if {[llength [dict get $abstract unparsed]] > 0} {
  puts "FAIL $label: $lef_file not read, [faults_text [dict get $abstract unparsed]]"
  exit 1
}
if {[llength $inputs] < 2 || [llength $outputs] < 2} {
  puts "FAIL $label: no tower_data or cand_data bus in $lef_file"
  exit 1
}

# Session of this corner alone
lassign [dict get $corner_files $corner] cell_corner sram_corner capacitance_scale
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_corner.lib
read_db $database
set ::revision $revision
set ::clock_tree_built 1
read_sdc $views_dir/timing_model.sdc
set_propagated_clock [all_clocks]
set view_spef $views_dir/${top_module}_$corner.spef
read_spef $view_spef

# Parasitics
# A layout with sign-off's own parasitics (release 1.2 on) must hand off
# that corner's SPEF as it is, with clock-to-output groups that carry the
# derates. Views of an earlier layout are held to the form they were
# released in: the router's SPEF with the corner's capacitance unit, and
# clock-to-output groups without derates.
set signoff_spef $pnr_dir/parasitics/[dict get {base final eco eco} $revision]_$corner.spef
set signoff_parasitics [expr {[info exists ::env(HANDOFF_PARASITICS)] && $::env(HANDOFF_PARASITICS) eq "extracted"}]
if {$signoff_parasitics && ![file exists $signoff_spef]} {
  puts "FAIL $label: $signoff_spef is missing"
  exit 1
}
if {$signoff_parasitics} {
  set view [open $view_spef rb]
  set source [open $signoff_spef rb]
  set same 1
  while {$same} {
    set chunk [read $view 4000000]
    set same [expr {$chunk eq [read $source 4000000]}]
    if {[string length $chunk] == 0} {
      break
    }
  }
  close $view
  close $source
  result $same "$label parasitics: [file tail $view_spef] [expr {$same ? "is" : "differs from"}] $signoff_spef\
    ([file size $signoff_spef] bytes)"
} else {
  set file [open $view_spef]
  set unit ""
  for {set count 0} {$count < 100 && $unit eq "" && [gets $file line] >= 0} {incr count} {
    regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit
  }
  close $file
  result [expr {[string is double -strict $unit] && abs($unit - $capacitance_scale) < 1e-6}] \
    "$label parasitics: C_UNIT of [file tail $view_spef] [expr {$unit eq "" ? "not found" : "$unit PF"}],\
    $capacitance_scale PF for the $corner corner"
}

# Tolerance
# Reading the model's tables as STA reads them, and the early groups' own
# minimum over rise and fall paths, leave the model within 2 ps of the
# session's timing. The 5% derates move each compared arc by 5% of the
# block's delays in it, 50 ps or more even at the fast corner, so a window
# of 10 ps fails a model that lost them or applied them twice. The derate
# line below measures that effect in every run.
set tolerance 0.010
proc within {measured model} {
  global tolerance
  return [expr {abs($measured - $model) <= $tolerance}]
}

# Block timing at the sampled ports, in ns
# An input's requirement is that of its worst register check: for setup
# the data delay from the port to D plus the setup time, less the capture
# clock's arrival at the register, and for hold the clock's arrival plus
# the hold time, less the data delay. The port's own arrival (its budget
# from the reference register) is taken off.
proc input_requirements {ports} {
  set requirements {}
  foreach port $ports {
    foreach {check bound} {setup max hold min} {
      foreach edge {rise fall} {
        set start [get_property [sta::find_pin $port] arrival_${bound}_$edge]
        set worst ""
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $bound \
            -group_path_count 100 -endpoint_path_count 1] {
          if {![string is double -strict $start] || abs($start) > 1e3 || ![$end is_check] \
              || [get_name [$end target_clk]] ne "clk"} {
            continue
          }
          set data [expr {[$end data_arrival_time] * 1e9 - $start}]
          set clock [expr {[$end target_clk_delay] * 1e9}]
          set margin [expr {[$end margin] * 1e9}]
          set requirement [expr {$check eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
          if {$worst eq "" || $requirement > $worst} {
            set worst $requirement
          }
        }
        dict set requirements $port $check $edge $worst
      }
    }
  }
  return $requirements
}

proc output_arrivals {ports} {
  set arrivals {}
  foreach port $ports {
    foreach bound {max min} {
      foreach edge {rise fall} {
        set arrival [get_property [sta::find_pin $port] arrival_${bound}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
          set arrival ""
        }
        dict set arrivals $port $bound $edge $arrival
      }
    }
  }
  return $arrivals
}

# Insertion of clk: its latest and earliest arrival at a register clock
# pin, SRAMs included, from the clock's own edge
proc tree_insertion {} {
  set insertion {}
  # clk has the SDC's default waveform, falling at half the period
  set falling [expr {[get_property [get_clocks clk] period] / 2.0}]
  foreach edge {rise fall} {
    set late ""
    set early ""
    set edge_time [expr {$edge eq "fall" ? $falling : 0.0}]
    foreach pin [all_registers -clock clk -clock_pins] {
      set max [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
      set min [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
      if {[string is double -strict $max] && abs($max) < 1e3 && ($late eq "" || $max > $late)} {
        set late $max
      }
      if {[string is double -strict $min] && abs($min) < 1e3 && ($early eq "" || $min < $early)} {
        set early $min
      }
    }
    dict set insertion max $edge $late
    dict set insertion min $edge $early
  }
  return $insertion
}

set derated [dict create inputs [input_requirements $inputs] outputs [output_arrivals $outputs] tree [tree_insertion]]
unset_timing_derate
set underated [dict create inputs [input_requirements $inputs] outputs [output_arrivals $outputs] tree [tree_insertion]]

# One line for an arc: the block's rise and fall figures against the
# model's tables at the session's points. The figures of the other form
# (with or without derates) give the derates' effect on the arc.
set effects {}
proc compare_arc {title arc table points expected other_form {suffix ""}} {
  global liberty_faults effects
  set ok [expr {[llength $liberty_faults] == 0}]
  set parts {}
  foreach edge {rise fall} {
    set value [dict get $expected $edge]
    set other [dict get $other_form $edge]
    if {[catch {table_value $arc [format $table $edge] [dict get $points $edge]} model]} {
      set ok 0
      lappend parts "$edge: $model"
    } elseif {$value eq ""} {
      set ok 0
      lappend parts [format "%s: no timing from clk in the session (model %.3f)" $edge $model]
    } else {
      set ok [expr {$ok && [within $value $model]}]
      lappend parts [format "%s %.3f ns (model %.3f)" $edge $value $model]
      if {$other ne ""} {
        lappend effects [expr {abs($value - $other)}]
      }
    }
  }
  result $ok "$title: [join $parts {, }]$suffix"
}

# Setup and hold at the tower inputs
# The model's checks carry the derates in every release.
set clock_slew [get_property [sta::find_pin clk] slew_max_rise]
set port_slews {}
foreach port $inputs {
  if {[catch {liberty_arcs $liberty $templates $port} arcs]} {
    result 0 "$label setup and hold $port: $arcs in $liberty_file"
    continue
  }
  foreach {check type} {setup setup_rising hold hold_rising} {
    if {[catch {find_arc $arcs $type 0} arc]} {
      result 0 "$label $check $port: $arc in $liberty_file"
      continue
    }
    set points {}
    foreach edge {rise fall} {
      set slew [get_property [sta::find_pin $port] slew_max_$edge]
      lappend port_slews $slew
      dict set points $edge [list related_pin_transition $clock_slew constrained_pin_transition $slew]
    }
    compare_arc "$label $check $port" $arc %s_constraint $points \
      [dict get $derated inputs $port $check] [dict get $underated inputs $port $check]
  }
}

# Clock to output at the candidate outputs, late and early groups
if {$signoff_parasitics} {
  lassign [list $derated $underated] outputs_against outputs_other
} else {
  lassign [list $underated $derated] outputs_against outputs_other
}
set loads {}
foreach port $outputs {
  if {[catch {liberty_arcs $liberty $templates $port} arcs]} {
    result 0 "$label clock-to-output $port: $arcs in $liberty_file"
    continue
  }
  set load [expr {[[get_nets -of_objects [get_ports $port]] capacitance [sta::cmd_scene] max] * 1e12}]
  lappend loads $load
  set point [list input_net_transition $clock_slew total_output_net_capacitance $load]
  set points [dict create rise $point fall $point]
  foreach {title early bound} {clock-to-output 0 max {early clock-to-output} 1 min} {
    if {[catch {find_arc $arcs rising_edge $early} arc]} {
      result 0 "$label $title $port: $arc in $liberty_file"
      continue
    }
    compare_arc "$label $title $port" $arc cell_%s $points \
      [dict get $outputs_against outputs $port $bound] [dict get $outputs_other outputs $port $bound] \
      [format " at %.4f pF" $load]
  }
}

# Insertion of clk, from release 1.2 with the derates
# At fast the derates move the early insertion by only 16 ps, under twice
# the tolerance, so the insertion stays out of the derate effect line. A
# lost derate would still miss the tolerance.
if {$signoff_parasitics} {
  set point [list input_net_transition $clock_slew]
  set points [dict create rise $point fall $point]
  if {[catch {liberty_arcs $liberty $templates clk} arcs]} {
    result 0 "$label clock insertion clk: $arcs in $liberty_file"
  } else {
    foreach {title type bound} {{clock insertion} max_clock_tree_path max {early clock insertion} min_clock_tree_path min} {
      if {[catch {find_arc $arcs $type 0} arc]} {
        result 0 "$label $title clk: $arc in $liberty_file"
        continue
      }
      compare_arc "$label $title clk" $arc cell_%s $points \
        [dict get $derated tree $bound] [dict create rise "" fall ""]
    }
  }
}

foreach fault $liberty_faults {
  result 0 "$label model: $fault in $liberty_file"
}

# Derate effect
# A model that lost the derates, or applied them twice, is off by the
# derates' own effect on an arc, so the comparison can tell it only where
# that effect is well over the tolerance.
if {[llength $effects] == 0} {
  result 0 "$label derate effect: no arc compared"
} else {
  set smallest [tcl::mathfunc::min {*}$effects]
  result [expr {$smallest >= 2 * $tolerance}] [format "%s derate effect: %.3f to %.3f ns on the %d compared figures,\
    against twice the tolerance of %.3f ns" $label $smallest [tcl::mathfunc::max {*}$effects] [llength $effects] $tolerance]
}

# Table points and what is left out
proc span {values format} {
  set values [lmap value $values {expr {$value eq "" ? [continue] : $value}}]
  if {[llength $values] == 0} {
    return none
  }
  return [format "$format to $format" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set period none
if {![catch {find_arc [liberty_arcs $liberty $templates clk] minimum_period 0} arc]
    && ![catch {table_value $arc rise_constraint {related_pin_transition 0.0}} value]} {
  set period [format "%.3f ns" $value]
}
puts [format "note: %s model at %s V %s C, clk minimum_period %s, tables read at the session's clk slew %.3f ns,\
  tower slews %s ns (the model SDC has no driving cell) and each candidate net's own load, %s pF with the SDC's set_load" \
  $label $voltage $temperature $period $clock_slew [span $port_slews %.3f] [span $loads %.4f]]
foreach bound {max min} {
  set with {}
  set without {}
  foreach port $outputs {
    foreach edge {rise fall} {
      lappend with [dict get $derated outputs $port $bound $edge]
      lappend without [dict get $underated outputs $port $bound $edge]
    }
  }
  puts "note: $label candidate outputs arrive at [span $with %.3f] ns ($bound) with the SDC's derates,\
    [span $without %.3f] ns without"
}
if {!$signoff_parasitics} {
  puts "note: $label no sign-off parasitics in $pnr_dir/parasitics, so the views are checked in the form of the\
    earlier releases, with clock-to-output groups against the block's timing without derates"
}
set trees [expr {$signoff_parasitics ? "the clock tree path groups of ring_clk" : "clock tree path groups"}]
puts "note: $label not compared: tower and candidate bits other than [join [concat $inputs $outputs] {, }],\
  ring, scan, reset and test ports, $trees, minimum period and pulse width, transitions,\
  pin capacitances, area and power"

if {$failed > 0} {
  exit 1
}
