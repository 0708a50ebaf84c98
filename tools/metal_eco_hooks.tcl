# Router options of laypnr's own for a change in metal alone

# Detailed route that cures antennas by metal bridges only, so that no
# diode or repeater is added, and leaves timing out of the route
proc route_in_metal {report} {
  detailed_route -output_drc $report -verbose 1 -bridge_antennas -no_timing
}

# Rings of wire opened on the routed nets; returns the markers left
proc open_wire_rings {} {
  return [finish_route]
}

# Opens, dead ends, rings and joints by metal alone, as a count
proc wiring_faults {} {
  return [check_wiring]
}
