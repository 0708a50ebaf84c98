# Hand-off constraints of one revision, mode and corner, read as the chip reads them
# Run as a layout stage is run, with HANDOFF_DIR (the folder of both
# revisions' views), HANDOFF_REVISION base or eco, HANDOFF_MODE func or
# shift, HANDOFF_CORNER slow, typ or fast, and SIGNOFF_EFFECTIVE, the
# effective SDC of that revision's sign-off run in that mode and corner.
# HANDOFF_SDC names another SDC to read in place of the views' own. What the
# session holds is written to CHECK_DIR (build/checks unless set).
#
# The session holds only the kit's Liberty of the corner, the views' netlist
# and the SDC. The check keeps its own variables in a namespace, so the SDC
# finds no global variable set, and an SDC that sources or opens a file
# from outside the views' folder fails. What the session then holds
# (write_sdc, in nanoseconds and femtofarads) is compared with what
# sign-off's timing held: every port delay with its value, edge, clock and
# reference pin, every clock, and every other statement. The budgets are
# also compared with the specification's.

namespace eval ::check {
  variable top isolation_engine
  variable revision $::env(HANDOFF_REVISION)
  variable mode $::env(HANDOFF_MODE)
  variable corner $::env(HANDOFF_CORNER)
  variable views_dir [file normalize $::env(HANDOFF_DIR)/$revision]
  variable effective $::env(SIGNOFF_EFFECTIVE)
  variable sdc [expr {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne "" ? $::env(HANDOFF_SDC) : \
    "$views_dir/${top}_${mode}_$corner.sdc"}]
  variable held_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
  variable label "$revision $mode $corner"
  variable failed 0
  variable outside {}

  # Budgets of the specification (interface, section Ports, and integration
  # notes, section Timing at the boundary): port, delay, then the -min and
  # -max of each revision
  variable budgets {
    func {
      tower_data[0] set_input_delay {base {0.0 2.5} eco {0.0 3.4}}
      cand_data[0] set_output_delay {base {0.0 2.8} eco {0.0 3.4}}
      cand_valid set_output_delay {base {0.0 2.8} eco {0.0 3.4}}
      ring_in set_input_delay {base {0.0 10.0} eco {0.0 10.0}}
      ring_out set_output_delay {base {0.0 10.0} eco {0.0 10.0}}
      rst_n set_input_delay {base {0.0 4.25} eco {0.0 4.25}}
      ring_rst_n set_input_delay {base {0.0 10.0} eco {0.0 10.0}}
    }
    shift {
      tower_data[0] set_input_delay {base {0.0 10.0} eco {0.0 10.0}}
      cand_data[0] set_output_delay {base {0.0 10.0} eco {0.0 10.0}}
      scan_in[0] set_input_delay {base {0.0 10.0} eco {0.0 10.0}}
      scan_out[17] set_output_delay {base {0.0 10.0} eco {0.0 10.0}}
      rst_n set_input_delay {base {0.0 10.0} eco {0.0 10.0}}
    }
  }

  proc result {ok text} {
    variable failed
    if {$ok} {
      puts "PASS $text"
    } else {
      puts "FAIL $text"
      incr failed
    }
  }

  # Statements as written by the timer
  # A port delay is taken apart into its value, its options and its ports,
  # so that one statement for many ports and many statements for one port
  # compare alike. Other statements are compared whole. The unit statements
  # that the writer adds, and the propagated clocks that sign-off sets
  # beside the SDC, are left out.
  proc statements {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set delays {}
    set others {}
    foreach line [split [string map {"\\\n" " "} $text] \n] {
      set line [regsub -all {\s+} [string trim $line] " "]
      if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line] ||
          [string match "set_propagated_clock *" $line] ||
          [regexp {^(set sta_units_before_sdc |unset sta_units_before_sdc|set_cmd_units |apply )} $line]} {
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

  # The -min and -max of one port's delay, as held
  proc bounds {delays port command} {
    set found {}
    if {[dict exists $delays $port]} {
      foreach entry [dict get $delays $port] {
        foreach bound {min max} {
          if {[lindex $entry 0] eq $command && [regexp -- "-$bound\\M" [lindex $entry 2]]} {
            dict set found $bound [lindex $entry 1]
          }
        }
      }
    }
    set result {}
    foreach bound {min max} {
      if {[dict exists $found $bound]} {
        lappend result [dict get $found $bound]
      } else {
        lappend result none
      }
    }
    return $result
  }
}

set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {$::check::revision ni {base eco} || $::check::mode ni {func shift} || ![dict exists $corner_libs $::check::corner]} {
  puts "FAIL $::check::label: no such revision, mode or corner"
  exit 1
}
set ::check::netlist $::check::views_dir/$::check::top.v
set ::check::missing [lmap path [list $::check::netlist $::check::sdc $::check::effective] {
  expr {[file exists $path] ? [continue] : $path}
}]
if {[llength $::check::missing] > 0} {
  puts "FAIL $::check::label constraints: missing [join $::check::missing {, }]"
  exit 1
}

# Session of the hand-off files alone
lassign [dict get $corner_libs $::check::corner] ::check::cell_corner ::check::sram_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::check::cell_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$::check::sram_corner.lib
read_verilog $::check::netlist
link_design $::check::top
unset corner_libs

# Files that the SDC sources or opens must lie in the views' folder
rename ::source ::check::real_source
rename ::open ::check::real_open
proc ::check::inside {path} {
  variable views_dir
  variable outside
  set path [file normalize $path]
  if {[string first "$views_dir/" $path] != 0} {
    lappend outside $path
    error "reads $path, which is not in the hand-off views"
  }
}
proc ::source {args} {
  ::check::inside [lindex $args end]
  uplevel 1 [list ::check::real_source {*}$args]
}
proc ::open {path args} {
  ::check::inside $path
  uplevel 1 [list ::check::real_open $path {*}$args]
}
set ::check::read_error ""
if {[catch {uplevel #0 [list read_sdc $::check::sdc]} ::check::message]} {
  set ::check::read_error $::check::message
}
rename ::source {}
rename ::open {}
rename ::check::real_source ::source
rename ::check::real_open ::open

namespace eval ::check {
  set loaded [expr {$read_error eq "" && [llength $outside] == 0}]
  result $loaded "$label constraints: [file tail $sdc] [expr {$loaded ? "loads with the hand-off files alone" : \
    "does not load with the hand-off files alone: [expr {[llength $outside] ? "it reads [join $outside {, }]" : $read_error}]"}]"
  if {!$loaded} {
    exit 1
  }

  # Written in sign-off's units, nanoseconds and femtofarads
  file mkdir $held_dir
  set held $held_dir/handoff_sdc_${revision}_${mode}_$corner.held.sdc
  set_cmd_units -time ns -capacitance fF
  write_sdc -digits 6 $held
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
      if {[regexp -- {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} [lindex $entry 2] -> \
          clock pin]} {
        dict set references $clock $pin 1
      }
    }
  }
  set reference_text [join [lmap {clock pins} $references {format "%s at %s" $clock [join [dict keys $pins] ", "]}] "; "]
  result [expr {[llength $faults] == 0}] "$label port delays: [expr {[llength $faults] == 0 ? \
    "[dict size $held_delays] ports as in sign-off's timing, $reference_text" : \
    "[llength $faults] ports differ from sign-off's timing: [join [lrange $faults 0 4] {; }][expr {[llength $faults] > 5 ? {; ...} : {}}]"}]"

  # Budgets of the revision against the specification's
  set faults {}
  set summary {}
  foreach {port command table} [dict get $budgets $mode] {
    set expected [lmap value [dict get $table $revision] {format %.6f $value}]
    set found [bounds $held_delays $port $command]
    lappend summary "$port [join [lmap value $found {if {$value eq "none"} {set value} else {format %.2f $value}}] { to }] ns"
    if {$found ne $expected} {
      lappend faults "$port [join $found { to }], not [join $expected { to }]"
    }
  }
  result [expr {[llength $faults] == 0}] "$label budgets: [expr {[llength $faults] == 0 ? \
    "[join $summary {, }], the $revision revision's" : [join $faults {; }]}]"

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
}
