#!/usr/bin/env tclsh
# Bad input for the hand-off check: a copy of a revision's views whose slow
# shift model has lost the arcs of scan_en, as a model written with scan_en
# held would, and has the rising hold of scan_in[16] 15 ps lower. The other
# views are linked.
# Usage: handoff_bad_shift_model.tcl VIEWS_DIR OUT_DIR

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
foreach name [list $top.lef $top.pins $top.v {*}[lmap path [glob -directory $views_dir *.sdc] {file tail $path}] ${top}_slow.spef ${top}_typ.spef ${top}_fast.spef \
    ${top}_shift_typ.lib ${top}_shift_fast.lib] {
  file delete [file join $out_dir $name]
  file link -symbolic [file join $out_dir $name] [file normalize [file join $views_dir $name]]
}

# scan_en without timing groups
set lib [read_text [file join $views_dir ${top}_shift_slow.lib]]
set pin [string first {pin("scan_en") } $lib]
set next [string first "\n    pin(" $lib [expr {$pin + 1}]]
if {$pin < 0 || $next < 0} {
  error "no scan_en pin in the slow shift model"
}
set body [string range $lib $pin [expr {$next - 1}]]
set groups [regexp -all -inline -indices {\n\s*timing\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}} $body]
if {[llength $groups] == 0} {
  error "scan_en has no timing groups in the slow shift model"
}
foreach span [lreverse $groups] {
  set body [string replace $body {*}$span]
}
set lib [string replace $lib $pin [expr {$next - 1}] $body]
puts "took [llength $groups] timing groups off scan_en"

# Rising hold of scan_in[16] lowered
set pin [string first {pin("scan_in[16]")} $lib]
set hold [string first "timing_type : hold_rising;" $lib $pin]
set table [string first "rise_constraint" $lib $hold]
set next [string first "\n    pin(" $lib [expr {$pin + 1}]]
if {$pin < 0 || $hold < 0 || $table < 0 || $hold > $next} {
  error "no rising hold of scan_in\[16\] in the slow shift model"
}
set values_start [string first "values(" $lib $table]
set values_end [string first ");" $lib $values_start]
set values [string range $lib $values_start $values_end]
set lowered [regsub -all {(-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)} $values {[format %.5f [expr {\1 - 0.015}]]}]
set lib [string replace $lib $values_start $values_end [subst -novariables -nobackslashes $lowered]]
write_text [file join $out_dir ${top}_shift_slow.lib] $lib
puts "lowered the rising hold of scan_in\[16\] by 0.015 ns"
