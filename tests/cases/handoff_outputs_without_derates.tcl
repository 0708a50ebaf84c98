#!/usr/bin/env tclsh
# Bad input for the hand-off check: a copy of a revision's views whose timing
# models have their clock-to-output groups taken back to underated delays,
# as in the views of release 1.1. The other views are linked.
# Usage: handoff_outputs_without_derates.tcl VIEWS_DIR OUT_DIR

lassign $argv views_dir out_dir
set top isolation_engine
file mkdir $out_dir

# Unchanged views
foreach name [list $top.lef $top.pins $top.v {*}[lmap path [glob -directory $views_dir *.sdc] {file tail $path}] ${top}_slow.spef ${top}_typ.spef ${top}_fast.spef] {
  file delete [file join $out_dir $name]
  file link -symbolic [file join $out_dir $name] [file normalize [file join $views_dir $name]]
}

# Models: the late groups divided by the late derate of the functional
# constraints, the early ones (with an sdf_cond) by the early derate
set derates {late 1.05 early 0.95}
foreach corner {slow typ fast} {
  set path [file join $views_dir ${top}_$corner.lib]
  set file [open $path]
  set liberty [read $file]
  close $file

  set text ""
  set next 0
  set count 0
  foreach span [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}} $liberty] {
    lassign $span first last
    set group [string range $liberty $first $last]
    if {![regexp {timing_type\s*:\s*rising_edge\s*;} $group]} {
      continue
    }
    set derate [dict get $derates [expr {[regexp {sdf_cond\s*:} $group] ? "early" : "late"}]]
    foreach edge {rise fall} {
      if {![regexp -indices [format {cell_%s\s*\(\s*\w+\s*\)\s*\{[^{}]*values\s*\(([^)]*)\)} $edge] $group -> values]} {
        error "a clock-to-output group of $path has no cell_$edge table"
      }
      set rows {}
      foreach {match row} [regexp -all -inline {"([^"]*)"} [string range $group {*}$values]] {
        lappend rows "\"[join [lmap value [split $row ,] {format %.5f [expr {$value / $derate}]}] ,]\""
      }
      set group [string replace $group {*}$values [join $rows ",\\\n "]]
    }
    append text [string range $liberty $next [expr {$first - 1}]] $group
    set next [expr {$last + 1}]
    incr count
  }
  if {$count == 0} {
    error "$path has no clock-to-output groups"
  }
  append text [string range $liberty $next end]

  set target [file join $out_dir ${top}_$corner.lib]
  file delete $target
  set file [open $target w]
  puts -nonewline $file $text
  close $file
  puts "took the derates off $count clock-to-output groups of the $corner model"
}
