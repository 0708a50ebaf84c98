# Hand-off views of one revision against the layout and the block's own timing
source [file join [file dirname [info script]] .. flow settings.tcl]

set revision [expr {[info exists ::env(HANDOFF_REVISION)] ? $::env(HANDOFF_REVISION) : "base"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set views_root [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set views_dir $views_root/$revision
set mode [expr {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) ne "" ? $::env(HANDOFF_MODE) : "func"}]

# Corners as the hand-off names them, with the SRAM's own fast temperature
# and the capacitance scale of the corner's parasitics
set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p20V_25C 1.0}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
set label [string trim "$revision $corner [expr {$mode eq "func" ? "" : $mode}]"]
if {![dict exists {base final eco eco} $revision]} {
  puts "FAIL $label: no such revision, only base and eco"
  exit 1
}
if {$corner ne "" && ![dict exists $corner_files $corner]} {
  puts "FAIL $label: no such corner, only [join [dict keys $corner_files] {, }]"
  exit 1
}
if {$mode ni {func shift} || ($mode eq "shift" && $corner eq "")} {
  puts "FAIL $label: no such mode, only func and, with a corner, shift"
  exit 1
}
set database $pnr_dir/[dict get {base final eco eco} $revision].odb
set lef_file $views_dir/$top_module.lef
set pin_file $views_dir/$top_module.pins
set liberty_file $views_dir/[dict get [list func ${top_module}_$corner shift ${top_module}_shift_$corner] $mode].lib
set model_sdc $views_dir/[dict get {func timing_model shift timing_model_shift} $mode]_$corner.sdc
set view_sdc $views_dir/${top_module}_${mode}_$corner.sdc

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
  set needed [list $lef_file $database $liberty_file $views_dir/${top_module}_$corner.spef $model_sdc \
    $view_sdc]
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

# Model pins and their timing groups
set lef_pins [signal_pins $abstract]
if {[llength [dict get $abstract unparsed]] > 0} {
  puts "FAIL $label: $lef_file not read, [faults_text [dict get $abstract unparsed]]"
  exit 1
}
set model_pins [lmap {match pin} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^"()]+?)"?\s*\)\s*\{} $liberty] {set pin}]
set pin_faults {}
set directions {}
set pin_arcs {}
foreach pin $model_pins {
  if {[catch {liberty_pin $liberty $pin} body]} {
    lappend pin_faults "$pin: $body"
    continue
  }
  if {![regexp {direction\s*:\s*(input|output)\s*;} $body -> direction]} {
    lappend pin_faults "$pin: neither input nor output"
    continue
  }
  if {[catch {liberty_arcs $liberty $templates $pin} arcs]} {
    lappend pin_faults "$pin: $arcs"
    continue
  }
  dict set directions $pin $direction
  dict set pin_arcs $pin $arcs
}
foreach pin $lef_pins {
  if {$pin ni $model_pins} {
    lappend pin_faults "$pin in the LEF only"
  }
}
foreach pin $model_pins {
  if {$pin ni $lef_pins} {
    lappend pin_faults "$pin in the model only"
  }
}
set counts [lmap direction {input output} {
  format "%d %ss" [llength [lsearch -all -exact [dict values $directions] $direction]] $direction
}]
result [expr {[llength $pin_faults] == 0}] "$label model pins: [expr {[llength $pin_faults] == 0 ? \
  "[join $counts { and }], as the LEF's signal pins" : [faults_text $pin_faults]}]"

# Model constraints
# The model SDC must be the hand-off SDC of its mode and corner without its
# driving cells, and in shift with scan_en left free. The driving cells set
# the inputs' slew at one of the compared points below.
proc sdc_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return [lmap line $lines {expr {[regexp {^\s*(#|$)} $line] ? [continue] : [string trim $line]}}]
}
set driving_cells {}
set expected {}
foreach line [sdc_lines $view_sdc] {
  if {[string match "set_driving_cell *" $line]} {
    lappend driving_cells $line
    continue
  }
  if {$mode eq "shift" && $line eq "set_case_analysis 1 \[get_ports {scan_en test_mode}\]"} {
    set line "set_case_analysis 1 \[get_ports test_mode\]"
  }
  lappend expected $line
}
set model_lines [sdc_lines $model_sdc]
set sdc_faults {}
for {set index 0} {$index < max([llength $expected], [llength $model_lines])} {incr index} {
  if {[lindex $expected $index] ne [lindex $model_lines $index]} {
    lappend sdc_faults "statement [expr {$index + 1}] is '[lindex $model_lines $index]', not '[lindex $expected $index]'"
    break
  }
}
if {[llength $driving_cells] == 0} {
  lappend sdc_faults "[file tail $view_sdc] sets no driving cell"
}
set freed [expr {$mode eq "shift" ? ", with scan_en left free" : ""}]
result [expr {[llength $sdc_faults] == 0}] "$label model SDC: [expr {[llength $sdc_faults] == 0 ? \
  "[file tail $model_sdc] is [file tail $view_sdc] without its [llength $driving_cells] set_driving_cell line$freed" : \
  [faults_text $sdc_faults]}]"
set loads_line [lsearch -all -inline -glob $model_lines "set_load *"]
set derate_lines [lsearch -all -inline -glob $model_lines "set_timing_derate *"]

# Session of this corner alone
lassign [dict get $corner_files $corner] cell_corner sram_corner capacitance_scale
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_corner.lib
read_db $database
read_sdc $model_sdc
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
# minimum over rise and fall paths, leave the model within 3 ps of the
# session's timing at every compared point, the linear reading between
# table points included. The 5% derates move each compared arc by 5% of the
# block's delays in it, 50 ps or more even at the fast corner, so a window
# of 10 ps fails a model that lost them or applied them twice. The derate
# line below measures that effect in every run.
set tolerance 0.010

# Block timing, in ns
# An input's requirement is that of its worst register check of each clock:
# for setup (and recovery) the data delay from the port to the pin plus the
# check's margin, less the capture clock's delay from its own port, and for
# hold (and removal) the clock's delay plus the margin, less the data delay.
# Both delays are taken from the port, so the port's budget and its driving
# cell stay out. This is what the model holds, for the resets' recovery and
# removal too.
set inputs [lmap pin $model_pins {expr {[dict get $directions $pin] eq "input" ? $pin : [continue]}}]
set outputs [lmap pin $model_pins {expr {[dict get $directions $pin] eq "output" ? $pin : [continue]}}]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set through {}
proc input_requirements {ports} {
  global through
  set requirements {}
  foreach port $ports {
    foreach {check bound} {setup max hold min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $bound \
            -group_path_count 100 -endpoint_path_count 1] {
          if {[$end is_unconstrained]} {
            continue
          }
          if {[$end is_output_delay]} {
            dict set through $port [get_full_name [$end pin]]
            continue
          }
          if {[$end check_role] ni {setup recovery hold removal} || [catch {get_name [$end target_clk]} clock]} {
            continue
          }
          set data_path [$end path]
          set clock_path [$end target_clk_path]
          set data [expr {([$data_path arrival] - [[$data_path start_path] arrival]) * 1e9}]
          set delay [expr {([$clock_path arrival] - [[$clock_path start_path] arrival]) * 1e9}]
          set margin [expr {[$end margin] * 1e9}]
          set requirement [expr {$check eq "setup" ? $data + $margin - $delay : $delay + $margin - $data}]
          if {![dict exists $requirements $port $clock $check $edge] || $requirement > [dict get $requirements $port $clock $check $edge]} {
            dict set requirements $port $clock $check $edge $requirement
          }
        }
      }
    }
  }
  return $requirements
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e3}]
}

proc output_arrivals {ports} {
  set arrivals {}
  foreach port $ports {
    foreach bound {max min} {
      foreach edge {rise fall} {
        set arrival [get_property [sta::find_pin $port] arrival_${bound}_$edge]
        dict set arrivals $port $bound $edge [expr {[finite $arrival] ? $arrival : ""}]
      }
    }
  }
  return $arrivals
}

# Latest and earliest arrival of each clock at a register clock pin, SRAMs
# included, from the clock's own edge
proc register_arrivals {} {
  global clocks
  set arrivals {}
  foreach clock $clocks {
    # The clocks have the SDC's default waveform, falling at half the period
    set falling [expr {[get_property [get_clocks $clock] period] / 2.0}]
    foreach edge {rise fall} {
      set late ""
      set early ""
      set edge_time [expr {$edge eq "fall" ? $falling : 0.0}]
      foreach pin [all_registers -clock $clock -clock_pins] {
        set max [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
        set min [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
        if {[finite $max] && ($late eq "" || $max > $late)} {
          set late $max
        }
        if {[finite $min] && ($early eq "" || $min < $early)} {
          set early $min
        }
      }
      dict set arrivals $clock max $edge $late
      dict set arrivals $clock min $edge $early
    }
  }
  return $arrivals
}

# Arrival at the first load of each clock port, from the clock's own edge.
# With a driving cell on the port this holds the cell's delay, which the
# model leaves to the chip.
proc clock_port_arrivals {} {
  global clocks
  set arrivals {}
  foreach clock $clocks {
    set falling [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set load [lindex [lsort [lmap pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]] {
      expr {[get_property $pin direction] eq "input" ? [get_full_name $pin] : [continue]}}]] 0]
    foreach bound {max min} {
      foreach edge {rise fall} {
        set edge_time [expr {$edge eq "fall" ? $falling : 0.0}]
        dict set arrivals $clock $bound $edge [expr {[get_property [get_pins $load] arrival_${bound}_$edge] - $edge_time}]
      }
    }
  }
  return $arrivals
}

proc port_slews {} {
  set slews {}
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      dict set slews [get_full_name $port] $edge [get_property $port slew_max_$edge]
    }
  }
  return $slews
}

proc output_loads {ports} {
  set loads {}
  foreach port $ports {
    dict set loads $port [expr {[[get_nets -of_objects [get_ports $port]] capacitance [sta::cmd_scene] max] * 1e12}]
  }
  return $loads
}

# Compared points
# The model is read at the slews and loads of each point. At the SDC's
# drivers each input has the slew that the mode's set_driving_cell gives
# it, and the driving cell's own delay at the clock ports is taken off the
# clock insertion and the clock-to-output arrivals. The slow point stands
# for a weak chip driver and a load five times the SDC's.
set points {
  ideal {zero slew, the SDC's load}
  slow {0.300 ns slew, 0.100 pF load}
  drivers {the SDC's driving cells and load}
}
proc time_point {name} {
  global inputs outputs derate_lines
  set figures [dict create inputs [input_requirements $inputs] outputs [output_arrivals $outputs] \
    registers [register_arrivals] ports [clock_port_arrivals] slews [port_slews] loads [output_loads $outputs]]
  unset_timing_derate
  dict set figures underated_outputs [output_arrivals $outputs]
  dict set figures underated_registers [register_arrivals]
  dict set figures underated_ports [clock_port_arrivals]
  if {$name eq "ideal"} {
    dict set figures underated_inputs [input_requirements $inputs]
  }
  foreach line $derate_lines {
    uplevel #0 $line
  }
  return $figures
}
set timing {}
set started [clock seconds]
dict set timing ideal [time_point ideal]
set_input_transition 0.3 [all_inputs]
set_load 0.1 [all_outputs]
dict set timing slow [time_point slow]
foreach line [concat $driving_cells $loads_line] {
  uplevel #0 $line
}
dict set timing drivers [time_point drivers]
puts "note: $label block timed at [dict size $points] points in [expr {[clock seconds] - $started}] s"

# Delay of the driving cell at a clock port, with or without the derates
# (form ports or underated_ports). The wire to the first load is timed at
# zero slew, so it cancels.
proc driver_delay {point form clock bound edge} {
  global timing
  if {$point ne "drivers"} {
    return 0.0
  }
  return [expr {[dict get $timing drivers $form $clock $bound $edge] - [dict get $timing ideal $form $clock $bound $edge]}]
}

# Comparison
# Each figure of the block is set against the model's table at the same
# point. Figures are gathered by port group (a bus or a single port), arc and
# point, and each group gives one line.
set clock_ports {}
foreach clock $clocks {
  dict set clock_ports [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]] $clock
}
set output_form [expr {$signoff_parasitics ? "outputs" : "underated_outputs"}]
set other_form [expr {$signoff_parasitics ? "underated_outputs" : "outputs"}]
set figures {}
set group_faults {}
set effects {}
set arc_faults {}
set without_arcs {}
set limits {}

proc figure {key port edge value model} {
  global figures
  dict lappend figures $key [list $port $edge $value $model]
}
proc group_fault {key text} {
  global figures group_faults
  dict lappend group_faults $key $text
  if {![dict exists $figures $key]} {
    dict set figures $key {}
  }
}

foreach pin $model_pins {
  if {![dict exists $pin_arcs $pin]} {
    continue
  }
  set direction [dict get $directions $pin]
  set group [regsub {\[[0-9]+\]$} $pin {[*]}]
  set checks {}
  set launches 0
  foreach arc [dict get $pin_arcs $pin] {
    set type [dict get $arc type]
    set related [dict get $arc related]
    switch -- $type {
      setup_rising - hold_rising {
        set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        if {$direction ne "input" || $related ni $clocks} {
          lappend arc_faults "$pin: $type arc from '$related' on an $direction"
          continue
        }
        dict set checks $related $check 1
        foreach point [dict keys $points] {
          set key [list $check $group $related $point]
          foreach edge {rise fall} {
            set value ""
            if {[dict exists $timing $point inputs $pin $related $check $edge]} {
              set value [dict get $timing $point inputs $pin $related $check $edge]
            }
            set slews [list related_pin_transition [dict get $timing $point slews $related rise] \
              constrained_pin_transition [dict get $timing $point slews $pin $edge]]
            # A reset's check has a table for its releasing edge only
            if {$value eq "" && ![dict exists $arc tables ${edge}_constraint]} {
              continue
            }
            if {[catch {table_value $arc ${edge}_constraint $slews} model]} {
              group_fault $key "$pin $edge: $model"
            } elseif {$value eq ""} {
              group_fault $key [format "%s %s: no %s check at %s in the block (model %.3f)" $pin $edge $check $related $model]
            } else {
              figure $key $pin $edge $value $model
              if {$point eq "ideal" && [dict exists $timing ideal underated_inputs $pin $related $check $edge]} {
                lappend effects [expr {abs($value - [dict get $timing ideal underated_inputs $pin $related $check $edge])}]
              }
            }
          }
        }
      }
      rising_edge {
        if {$direction ne "output" || $related ni $clocks} {
          lappend arc_faults "$pin: $type arc from '$related' on an $direction"
          continue
        }
        incr launches
        lassign [expr {[dict get $arc early] ? {min {early clock-to-output}} : {max clock-to-output}}] bound title
        foreach point [dict keys $points] {
          set key [list $title $group $related $point]
          set load [dict get $timing $point loads $pin]
          set slew [dict get $timing $point slews $related rise]
          foreach edge {rise fall} {
            set values {}
            foreach {form ports} [list $output_form [expr {$signoff_parasitics ? "ports" : "underated_ports"}] \
                $other_form [expr {$signoff_parasitics ? "underated_ports" : "ports"}]] {
              set arrival [dict get $timing $point $form $pin $bound $edge]
              lappend values [expr {$arrival eq "" ? "" : $arrival - [driver_delay $point $ports $related $bound rise]}]
            }
            lassign $values value other
            if {[catch {table_value $arc cell_$edge [list input_net_transition $slew total_output_net_capacitance $load]} model]} {
              group_fault $key "$pin $edge: $model"
            } elseif {$value eq ""} {
              group_fault $key [format "%s %s: no arrival from %s in the block (model %.3f)" $pin $edge $related $model]
            } else {
              figure $key $pin $edge $value $model
              if {$other ne ""} {
                lappend effects [expr {abs($value - $other)}]
              }
            }
          }
        }
      }
      max_clock_tree_path - min_clock_tree_path {
        if {![dict exists $clock_ports $pin]} {
          lappend arc_faults "$pin: $type group on a pin that is no clock source"
          continue
        }
        if {!$signoff_parasitics} {
          continue
        }
        set clock [dict get $clock_ports $pin]
        lassign [expr {$type eq "max_clock_tree_path" ? {max {clock insertion}} : {min {early clock insertion}}}] bound title
        foreach point [dict keys $points] {
          set key [list $title $pin "" $point]
          foreach edge {rise fall} {
            set value [dict get $timing $point registers $clock $bound $edge]
            set slew [dict get $timing $point slews $pin $edge]
            if {[catch {table_value $arc cell_$edge [list input_net_transition $slew]} model]} {
              group_fault $key "$pin $edge: $model"
            } elseif {$value eq ""} {
              group_fault $key "$pin $edge: no register clock pin of $clock in the block"
            } else {
              figure $key $pin $edge [expr {$value - [driver_delay $point ports $clock $bound $edge]}] $model
            }
          }
        }
      }
      minimum_period - min_pulse_width {
        dict lappend limits $pin $type
      }
      default {
        lappend arc_faults "$pin: $type arc from '$related', which this check does not read"
      }
    }
  }

  # Arcs against the block's own paths
  set timed 0
  if {$direction eq "input" && [dict exists $timing ideal inputs $pin]} {
    dict for {clock by_check} [dict get $timing ideal inputs $pin] {
      foreach check [dict keys $by_check] {
        set timed 1
        if {![dict exists $checks $clock $check]} {
          lappend arc_faults "$pin: no $check arc in the model, but a $check check at $clock in the block"
        }
      }
    }
  }
  if {$direction eq "output"} {
    set arrivals [dict get $timing ideal outputs $pin]
    set timed [expr {[dict get $arrivals max rise] ne "" || [dict get $arrivals max fall] ne ""}]
    if {$timed && $launches == 0} {
      lappend arc_faults "$pin: no clock-to-output arc in the model, but an arrival in the block"
    }
  }
  if {[dict exists $through $pin]} {
    lappend arc_faults "$pin: reaches the output [dict get $through $pin] through no register, an arc this check does not read"
  }
  if {!$timed && [llength [dict get $pin_arcs $pin]] == 0} {
    lappend without_arcs $pin
  }
}

foreach fault $liberty_faults {
  result 0 "$label model: $fault in $liberty_file"
}
set without_groups [lsort -unique [lmap pin $without_arcs {regsub {\[[0-9]+\]$} $pin {[*]}}]]
result [expr {[llength $arc_faults] == 0}] "$label arcs: [expr {[llength $arc_faults] == 0 ? \
  "every arc of the model matches a check or arrival of the block and the reverse, [llength $without_arcs] pins without either\
  ([join $without_groups {, }])" : [faults_text $arc_faults]}]"

# One line a group
proc group_line {key} {
  global figures group_faults points label tolerance liberty_faults
  lassign $key title group related point
  set list [dict get $figures $key]
  set faults [expr {[dict exists $group_faults $key] ? [dict get $group_faults $key] : {}}]
  set ports [llength [lsort -unique [lmap figure $list {lindex $figure 0}]]]
  set head "$label $title $group"
  if {[string match {*\[\*\]} $group]} {
    append head " ($ports ports)"
  }
  if {$related ne ""} {
    append head " at $related"
  }
  append head ", [dict get $points $point]"
  set largest ""
  set misses {}
  foreach figure $list {
    lassign $figure port edge value model
    set difference [expr {abs($value - $model)}]
    if {$largest eq "" || $difference > [lindex $largest 0]} {
      set largest [list $difference $port $edge $value $model]
    }
    if {$difference > $tolerance} {
      lappend misses [format "%s %s %.3f ns (model %.3f)" $port $edge $value $model]
    }
  }
  set ok [expr {[llength $faults] == 0 && [llength $misses] == 0 && [llength $list] > 0 && [llength $liberty_faults] == 0}]
  if {[llength $list] == 0 && [llength $faults] == 0} {
    lappend faults "no figure compared"
  }
  if {$ok} {
    lassign $largest difference port edge value model
    set where [expr {$ports > 1 ? "$port $edge" : $edge}]
    set text [format "%d figure%s within %.3f ns, largest difference %.3f ns (%s, block %.3f ns, model %.3f)" \
      [llength $list] [expr {[llength $list] == 1 ? "" : "s"}] $tolerance $difference $where $value $model]
  } else {
    set text ""
    if {[llength $misses] > 0} {
      set text [format "%d of %d figures off by more than %.3f ns: %s" [llength $misses] [llength $list] $tolerance \
        [join [lrange $misses 0 4] {; }]]
      if {[llength $misses] > 5} {
        append text "; ..."
      }
    }
    if {[llength $faults] > 0} {
      append text [expr {$text eq "" ? "" : "; "}] [faults_text $faults]
    }
  }
  result $ok "$head: $text"
}
foreach key [dict keys $figures] {
  group_line $key
}

# Derate effect
# A model that lost the derates, or applied them twice, is off by the
# derates' own effect on an arc, so the comparison can tell it only where
# that effect is well over the tolerance. At fast the derates move the
# early insertion by only 16 ps, under twice the tolerance, so the insertion
# stays out of this line. A lost derate would still miss the tolerance.
if {[llength $effects] == 0} {
  result 0 "$label derate effect: no arc compared"
} else {
  set smallest [tcl::mathfunc::min {*}$effects]
  result [expr {$smallest >= 2 * $tolerance}] [format "%s derate effect: %.3f to %.3f ns on the %d compared figures,\
    against twice the tolerance of %.3f ns" $label $smallest [tcl::mathfunc::max {*}$effects] [llength $effects] $tolerance]
}

# Points and what is left out
proc span {values format} {
  set values [lmap value $values {expr {$value eq "" ? [continue] : $value}}]
  if {[llength $values] == 0} {
    return none
  }
  set low [format $format [tcl::mathfunc::min {*}$values]]
  set high [format $format [tcl::mathfunc::max {*}$values]]
  if {$low eq $high} {
    return $low
  }
  return "$low to $high"
}
set periods {}
foreach pin [dict keys $limits] {
  foreach arc [dict get $pin_arcs $pin] {
    if {[dict get $arc type] eq "minimum_period" && ![catch {table_value $arc rise_constraint {related_pin_transition 0.0}} value]} {
      lappend periods [format "%s %.3f ns" $pin $value]
    }
  }
}
puts [format "note: %s model at %s V %s C, minimum period %s" $label $voltage $temperature \
  [expr {[llength $periods] == 0 ? "none" : [join $periods {, }]}]]
dict for {point text} $points {
  set data_slews {}
  dict for {port slews} [dict get $timing $point slews] {
    if {![dict exists $clock_ports $port]} {
      lappend data_slews {*}[dict values $slews]
    }
  }
  set clock_slews [lmap clock $clocks {format "%s %s" $clock [span [dict values [dict get $timing $point slews $clock]] %.3f]}]
  set delays [lmap clock $clocks {format "%s %.3f" $clock [driver_delay $point ports $clock max rise]}]
  puts "note: $label $text: clock slews [join $clock_slews {, }] ns, data slews [span $data_slews %.3f] ns,\
    output nets [span [dict values [dict get $timing $point loads]] %.4f] pF, clock port driver [join $delays {, }] ns"
}
if {!$signoff_parasitics} {
  puts "note: $label no sign-off parasitics in $pnr_dir/parasitics, so the views are checked in the form of the\
    earlier releases, with clock-to-output groups against the block's timing without derates and no clock tree groups"
}
if {[llength $without_arcs] > 0} {
  puts "note: $label without arcs, as the block times no path from or to them (case analysis or false path):\
    [join $without_groups {, }]"
}
puts "note: $label not compared: minimum period and pulse width of [join [dict keys $limits] { and }]\
  (the block's own register paths and pulses, which sign-off judges inside it), transitions, pin capacitances,\
  design rule limits, area and power"

if {$failed > 0} {
  exit 1
}
