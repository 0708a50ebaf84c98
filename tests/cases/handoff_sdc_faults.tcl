#!/usr/bin/env tclsh
# Bad input for the check of the hand-off constraints: a copy of the ECO
# revision's views with three faulty SDC files, every other view linked.
# - func slow: the base revision's budgets (tower inputs 2.5 ns, candidate
#   outputs 2.8 ns) in place of the ECO revision's 3.4 ns
# - func fast: the slow corner's file, with that corner's reference pins
# - shift slow: the shift constraints as the views held them before, which
#   source sign-off's SDC helper for at_mean_arrival
# Usage: handoff_sdc_faults.tcl VIEWS_DIR SHIFT_SDC OUT_DIR
# with VIEWS_DIR the ECO revision's views and SHIFT_SDC constraints/shift.sdc.

lassign $argv views_dir shift_sdc out_dir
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

set faulty [list ${top}_func_slow.sdc ${top}_func_fast.sdc ${top}_shift_slow.sdc]
foreach path [glob -directory $views_dir *] {
  set name [file tail $path]
  if {$name in $faulty} {
    continue
  }
  file delete [file join $out_dir $name]
  file link -symbolic [file join $out_dir $name] [file normalize $path]
}

set slow [read_text $views_dir/${top}_func_slow.sdc]
set base_budgets [string map {"set tower_input_max 3.4\n" "set tower_input_max 2.5\n"
  "set candidate_output_max 3.4\n" "set candidate_output_max 2.8\n"} $slow]
if {$base_budgets eq $slow} {
  error "$views_dir/${top}_func_slow.sdc holds no ECO budgets"
}
write_text $out_dir/${top}_func_slow.sdc $base_budgets
write_text $out_dir/${top}_func_fast.sdc $slow
write_text $out_dir/${top}_shift_slow.sdc [read_text $shift_sdc]
puts "wrote $out_dir: [join $faulty {, }] faulty, the rest linked"
