#!/usr/bin/env tclsh
# Bad input for the scan shift check: a copy of the netlist in which the
# scan inputs of flop 100 of chain 2 and flop 600 of chain 5 are swapped,
# and flop 500 of chain 9 has its scan input tied low.
# Usage: scan_broken_links.tcl NETLIST CHAIN_LIST OUT_NETLIST

lassign $argv netlist_path chain_path out_path

set file [open $chain_path]
set chain -1
while {[gets $file line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    set flops($chain) {}
  } elseif {$chain >= 0 && [regexp {^\s+(\S+)} $line -> name]} {
    lappend flops($chain) $name
  }
}
close $file

set file [open $netlist_path]
set text [read $file]
close $file

# Position of the net on the SCD pin of an instance: first and last character
proc scan_input {name} {
  global text
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    set start [string first "$name (" $text]
  } else {
    set start [string first "\\$name  (" $text]
  }
  if {$start < 0} {
    error "instance $name is not in the netlist"
  }
  set pin [string first ".SCD(" $text $start]
  set first [expr {$pin + 5}]
  if {[string index $text $first] eq "\\"} {
    set last [expr {[string first " " $text $first] - 1}]
  } else {
    set last [expr {[string first ")" $text $first] - 1}]
  }
  return [list $first $last]
}

set first_flop [lindex $flops(2) 100]
set second_flop [lindex $flops(5) 600]
set cut_flop [lindex $flops(9) 500]

# Edits from the end of the text backwards, so earlier positions hold
set edits {}
lassign [scan_input $first_flop] first_start first_end
lassign [scan_input $second_flop] second_start second_end
set first_net [string range $text $first_start $first_end]
set second_net [string range $text $second_start $second_end]
lappend edits [list $first_start $first_end $second_net] [list $second_start $second_end $first_net]
lassign [scan_input $cut_flop] cut_start cut_end
lappend edits [list $cut_start $cut_end "1'b0"]
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit start end value
  set text [string replace $text $start $end $value]
}

set file [open $out_path w]
puts -nonewline $file $text
close $file
puts "swapped the scan inputs of $first_flop ($first_net) and $second_flop ($second_net)"
puts "tied the scan input of $cut_flop low"
