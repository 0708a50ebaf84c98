# Slack of chosen endpoints under one timing setup, for the correlation of
# the flow's, the views' and sign-off's timing
#   CORR_DB       layout database
#   CORR_CORNERS  corners loaded together (slow, fast or both)
#   CORR_SDC      func (functional constraints) or view (without driving
#                 cells, as the timing models are written)
#   CORR_REVISION base or eco
#   CORR_SPEF     parasitics: a SPEF file whose C_UNIT is scaled by
#                 CORR_SCALE_<corner> for each corner, or "extract" for the
#                 router's own extraction in this session, unscaled
#   CORR_ENDS     file of lines "max|min endpoint_pin"
#   CORR_OUT      TSV written: corner, side, endpoint, slack, startpoint
#   CORR_PATHS    optional file for full reports of the first endpoint
# The parasitics are read before the constraints, as sign-off reads them, so
# that the port budgets' reference registers are chosen on extracted timing.
set corners $::env(CORR_CORNERS)
set libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $libs $corner] {
      read_liberty -corner $corner $lib_dir/$lib.lib
    }
  }
} else {
  foreach lib [dict get $libs $corners] {
    read_liberty $lib_dir/$lib.lib
  }
}
read_db $::env(CORR_DB)

proc scaled_copy {source target scale} {
  set in [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}

if {$::env(CORR_SPEF) eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef /tmp/correlate_[pid].spef
  write_spef $spef
} else {
  set spef $::env(CORR_SPEF)
}
foreach corner $corners {
  set scale [expr {[info exists ::env(CORR_SCALE_$corner)] ? $::env(CORR_SCALE_$corner) : 1.0}]
  set copy /tmp/correlate_[pid]_$corner.spef
  scaled_copy $spef $copy $scale
  if {[llength $corners] > 1} {
    read_spef -corner $corner $copy
  } else {
    read_spef $copy
  }
  file delete $copy
}
if {$::env(CORR_SPEF) eq "extract"} {
  file delete $spef
}

set ::revision $::env(CORR_REVISION)
set ::clock_tree_built 1
set sdc /tmp/correlate_[pid].sdc
set in [open constraints/func.sdc]
set out [open $sdc w]
foreach line [split [read $in] \n] {
  if {$::env(CORR_SDC) eq "view" && [string match "set_driving_cell *" $line]} {
    continue
  }
  puts $out $line
}
close $in
close $out
read_sdc $sdc
file delete $sdc
set_propagated_clock [all_clocks]

set out [open $::env(CORR_OUT) w]
set ends [open $::env(CORR_ENDS)]
set first 1
foreach line [split [read $ends] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line side endpoint
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] == 0} {
    set pin [get_ports $endpoint]
  }
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    set path [lindex [find_timing_paths -path_delay $side -to $pin {*}$options] 0]
    if {$path eq ""} {
      puts $out [join [list $corner $side $endpoint none none] \t]
      continue
    }
    puts $out [join [list $corner $side $endpoint [format %.4f [expr {[$path slack] * 1e9}]] \
      [get_full_name [get_property $path startpoint]]] \t]
    if {$first && [info exists ::env(CORR_PATHS)]} {
      report_checks -path_delay $side -to $pin {*}$options -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 4 >> $::env(CORR_PATHS)
    }
  }
  set first 0
}
close $ends
close $out
puts "correlation: [llength [split [string trim [read [open $::env(CORR_OUT)]]] \n]] lines in $::env(CORR_OUT)"
