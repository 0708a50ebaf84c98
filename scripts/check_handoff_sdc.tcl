# Hand-off constraints of one revision, mode and corner, read as the chip reads them
# Run as a layout stage is run, with HANDOFF_DIR (the folder of both
# revisions' views), HANDOFF_REVISION base or eco, HANDOFF_MODE func or
# shift, HANDOFF_CORNER slow, typ or fast, and SIGNOFF_EFFECTIVE, the
# effective SDC of that revision's sign-off run in that mode and corner.
# HANDOFF_SDC names another SDC to read in place of the views' own. What the
# session holds is written to CHECK_DIR (build/checks unless set).
#
# The session holds only the kit's Liberty of the corner, the views' netlist
# and the SDC, with no Tcl variable set. An SDC that sources or reads a file
# from outside the views' folder fails. What the session then holds
# (write_sdc) is compared with what sign-off's timing held: every port
# delay with its value, edge, clock and reference pin, every clock, and
# every other statement.
source [file join [file dirname [info script]] .. flow settings.tcl]

set revision_name $::env(HANDOFF_REVISION)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views_dir [file normalize $::env(HANDOFF_DIR)/$revision_name]
set effective $::env(SIGNOFF_EFFECTIVE)
set sdc [expr {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne "" ? $::env(HANDOFF_SDC) : \
  "$views_dir/${top_module}_${mode}_$corner.sdc"}]
set label "$revision_name $mode $corner"
set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {$revision_name ni {base eco} || $mode ni {func shift} || ![dict exists $corner_libs $corner]} {
  puts "FAIL $label: no such revision, mode or corner"
  exit 1
}
set netlist $views_dir/$top_module.v
set missing [lmap path [list $netlist $sdc $effective] {expr {[file exists $path] ? [continue] : $path}}]
if {[llength $missing] > 0} {
  puts "FAIL $label constraints: missing [join $missing {, }]"
  exit 1
}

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

# Session of the hand-off files alone
lassign [dict get $corner_libs $corner] cell_corner sram_corner
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_corner.lib
read_verilog $netlist
link_design $top_module

# Files that the SDC sources must lie in the views' folder
set ::outside {}
rename ::source ::source_in_views
proc ::source {args} {
  set path [file normalize [lindex $args end]]
  if {[string first "$::views_dir/" $path] != 0} {
    lappend ::outside $path
    error "sources $path, which is not in the hand-off views"
  }
  uplevel 1 [list ::source_in_views {*}$args]
}
foreach variable {revision clock_tree_built} {
  if {[info exists ::$variable]} {
    unset ::$variable
  }
}
set read_error ""
if {[catch {read_sdc $sdc} message]} {
  set read_error $message
}
result [expr {$read_error eq "" && [llength $::outside] == 0}] "$label constraints: [file tail $sdc]\
  [expr {$read_error eq "" && [llength $::outside] == 0 ? "loads with the hand-off files alone" : \
  "does not load with the hand-off files alone: [expr {[llength $::outside] ? "it sources [join $::outside {, }]" : $read_error}]"}]"
if {$read_error ne ""} {
  exit 1
}
# Written in sign-off's units, femtofarads for loads
set held_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$build_dir/checks"}]
file mkdir $held_dir
set held $held_dir/handoff_sdc_${revision_name}_${mode}_$corner.held.sdc
set_cmd_units -capacitance fF
write_sdc -digits 6 $held

# Statements as written by the timer
# A port delay is taken apart into its value, its options and its ports, so
# that one statement for many ports and many statements for one port compare
# alike. Other statements are compared whole. The unit statements that the
# writer adds, and the propagated clocks that sign-off sets beside the SDC,
# are left out.
proc statements {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set delays {}
  set others {}
  foreach line [split [string map {"\\\n" " "} $text] \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line] ||
        [string match "set_propagated_clock *" $line] || [regexp {^(set sta_units_before_sdc |unset sta_units_before_sdc|set_cmd_units |apply )} $line]} {
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay)\s+(\S+)\s+(.*?)\s*\[get_ports \{(.*)\}\]$} $line -> \
        command value options ports]} {
      foreach port [regexp -all -inline {\S+} [string map {\{ "" \} ""} $ports]] {
        dict lappend delays $port [list $command [format %.6f $value] $options]
      }
      continue
    }
    dict incr others $line
  }
  return [list $delays $others]
}
lassign [statements $held] held_delays held_others
lassign [statements $effective] signed_delays signed_others

# Port delays
set faults {}
dict for {port entries} $signed_delays {
  if {![dict exists $held_delays $port]} {
    lappend faults "$port: no delay, sign-off has [lindex $entries 0]"
    continue
  }
  set held_entries [lsort [dict get $held_delays $port]]
  if {$held_entries ne [lsort $entries]} {
    lappend faults "$port: '[join $held_entries {; }]', sign-off '[join [lsort $entries] {; }]'"
  }
}
dict for {port entries} $held_delays {
  if {![dict exists $signed_delays $port]} {
    lappend faults "$port: a delay that sign-off does not have"
  }
}
set references {}
dict for {port entries} $held_delays {
  foreach entry $entries {
    if {[regexp -- {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} [lindex $entry 2] -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
}
set reference_text [join [lmap {clock pins} $references {format "%s at %s" $clock [join [dict keys $pins] ", "]}] "; "]
result [expr {[llength $faults] == 0}] "$label port delays: [expr {[llength $faults] == 0 ? \
  "[dict size $held_delays] ports as in sign-off's timing, $reference_text" : \
  "[llength $faults] ports differ from sign-off's timing: [join [lrange $faults 0 4] {; }][expr {[llength $faults] > 5 ? {; ...} : {}}]"}]"

# Budgets of the revision, as the session holds them
proc budget {port command bound} {
  global held_delays
  if {![dict exists $held_delays $port]} {
    return none
  }
  foreach entry [dict get $held_delays $port] {
    if {[lindex $entry 0] eq $command && [regexp -- "-$bound\\M" [lindex $entry 2]]} {
      return [format %.2f [lindex $entry 1]]
    }
  }
  return none
}
set summary {}
foreach {what port command} {
  tower_data tower_data[0] set_input_delay
  cand_data cand_data[0] set_output_delay
  rst_n rst_n set_input_delay
  ring_rst_n ring_rst_n set_input_delay
  ring_in ring_in set_input_delay
} {
  lappend summary "$what [budget $port $command min] to [budget $port $command max] ns"
}
puts "note: $label budgets in the hand-off constraints: [join $summary {, }]"

# Clocks and every other statement
set faults {}
dict for {line count} $signed_others {
  set held_count [expr {[dict exists $held_others $line] ? [dict get $held_others $line] : 0}]
  if {$held_count != $count} {
    lappend faults "sign-off's '$line' ($count, held $held_count)"
  }
}
dict for {line count} $held_others {
  if {![dict exists $signed_others $line]} {
    lappend faults "'$line', which sign-off does not hold"
  }
}
set clocks [llength [lsearch -all -glob [dict keys $held_others] "create_clock *"]]
result [expr {[llength $faults] == 0 && $clocks > 0}] "$label other constraints: [expr {[llength $faults] == 0 ? \
  "[dict size $held_others] statements as in sign-off's timing, $clocks clocks among them" : \
  "[llength $faults] differ: [join [lrange $faults 0 2] {; }][expr {[llength $faults] > 3 ? {; ...} : {}}]"}]"

exit [expr {$failed > 0}]
