# Arrivals at the inputs of each slot's pileup patch and the pileup
# registers' required times, on one routed 1.1 layout at slow
#   ARRIVALS_DB        routed 1.1 database
#   ARRIVALS_NETLIST   1.0 netlist of the same layout
#   ARRIVALS_SPEF      slow parasitics of the 1.1 layout
#   ARRIVALS_REVISION  base or eco
# Prints one line a slot: lane, slot, the rounding bit, the truncated bits 0
# to 10 at their drivers' outputs, and the earliest required time at the
# slot's pileup D pins, in ns from the clock edge.
foreach lib {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C} {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$lib.lib
}
read_db $::env(ARRIVALS_DB)
set ::revision $::env(ARRIVALS_REVISION)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVALS_SPEF)
set block [ord::get_db_block]

# Truncated pileup nets
# The truncated pileup is the net that the slot's pileup register took in
# 1.0, as the 1.0 netlist of the layout names it.
proc read_pileup_inputs {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set inputs {}
  set pattern {\\(g_lane\[(\d)\]\.u_lane\.g_slot\[(\d)\]\.pileup\[(\d+)\]\$_DFF_PP0_)\s+\(([^;]*)\);}
  foreach {match name lane slot bit pins} [regexp -all -inline $pattern $text] {
    if {![regexp {\.D\(\s*(\S+?)\s*\)} $pins -> net]} {
      error "$netlist: $name has no D connection"
    }
    dict set inputs "$lane $slot $bit" [string trimleft $net \\]
  }
  if {[dict size $inputs] != 132} {
    error "$netlist: [dict size $inputs] pileup registers found, 132 expected"
  }
  return $inputs
}

proc truncated_net {inputs lane slot bit} {
  set name [dict get $inputs "$lane $slot $bit"]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name for the truncated pileup bit $bit of lane $lane slot $slot"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

set inputs [read_pileup_inputs $::env(ARRIVALS_NETLIST)]

proc latest {iterm} {
  set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  return [format %.3f [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
}

for {set lane 0} {$lane < 6} {incr lane} {
  for {set slot 0} {$slot < 2} {incr slot} {
    set values [list [latest [net_driver [$block findNet eco_lane${lane}_slot${slot}_half]]]]
    set required {}
    for {set bit 0} {$bit < 11} {incr bit} {
      lappend values [latest [net_driver [truncated_net $inputs $lane $slot $bit]]]
      set pin [get_pins "g_lane\[$lane\].u_lane.g_slot\[$slot\].pileup\[$bit\]\$_DFF_PP0_/D"]
      lappend required [get_property $pin required_max_rise] [get_property $pin required_max_fall]
    }
    puts "slot $lane $slot $values [format %.3f [tcl::mathfunc::min {*}$required]]"
  }
}
