#!/usr/bin/env tclsh
# Bad input for the hand-off check: a copy of a revision's views in which the
# LEF has the shapes of cand_data[10] and cand_data[11] swapped and one
# Metal2 obstruction inside the keep-out, and the slow timing model has the
# rising setup of tower_data[0] 0.3 ns higher. The other views are linked.
# Usage: handoff_faulty_views.tcl VIEWS_DIR OUT_DIR

lassign $argv views_dir out_dir
set top isolation_engine
file mkdir $out_dir

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  file delete $path
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Unchanged views
foreach name [list $top.pins $top.v {*}[lmap path [glob -directory $views_dir *.sdc] {file tail $path}] ${top}_slow.spef ${top}_typ.spef ${top}_fast.spef \
    ${top}_typ.lib ${top}_fast.lib] {
  file delete [file join $out_dir $name]
  file link -symbolic [file join $out_dir $name] [file normalize [file join $views_dir $name]]
}

# LEF: two pins swapped and an obstruction in the keep-out
set lef [read_text [file join $views_dir $top.lef]]
set edits {}
foreach pin {cand_data[10] cand_data[11]} {
  set start [string first "  PIN $pin\n" $lef]
  if {$start < 0} {
    error "pin $pin is not in the LEF"
  }
  if {![regexp -indices -start $start {\mRECT\s[^;]*;} $lef rect]} {
    error "pin $pin has no shape"
  }
  lappend edits $rect
}
lassign $edits first second
set first_rect [string range $lef {*}$first]
set second_rect [string range $lef {*}$second]
set lef [string replace $lef {*}$second $first_rect]
set lef [string replace $lef {*}$first $second_rect]
set obstruction [string first "\n  OBS\n" $lef]
if {$obstruction < 0} {
  error "the LEF has no obstructions"
}
set lef [string replace $lef $obstruction [expr {$obstruction + 6}] \
  "\n  OBS\n    LAYER Metal2 ;\n     RECT  1400 1000 1410 1010 ;\n"]
write_text [file join $out_dir $top.lef] $lef
puts "swapped the shapes of cand_data\[10\] and cand_data\[11\], added a Metal2 obstruction at (1400, 1000)"

# Slow model: the rising setup of tower_data[0] raised
set lib [read_text [file join $views_dir ${top}_slow.lib]]
set pin [string first {pin("tower_data[0]")} $lib]
set setup [string first "timing_type : setup_rising;" $lib $pin]
set table [string first "rise_constraint" $lib $setup]
if {$pin < 0 || $setup < 0 || $table < 0} {
  error "no rising setup of tower_data\[0\] in the slow model"
}
set values_start [string first "values(" $lib $table]
set values_end [string first ");" $lib $values_start]
set values [string range $lib $values_start $values_end]
set raised [regsub -all {(-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)} $values {[format %.5f [expr {\1 + 0.3}]]}]
set lib [string replace $lib $values_start $values_end [subst -novariables -nobackslashes $raised]]
write_text [file join $out_dir ${top}_slow.lib] $lib
puts "raised the rising setup of tower_data\[0\] by 0.3 ns"
