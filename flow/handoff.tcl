# Hand-off views of a revision's layout (HANDOFF_REVISION base or eco):
# timing model and parasitics of one corner (HANDOFF_CORNER), or the LEF
# abstract and pin order (HANDOFF_CORNER empty). Each corner is written in a
# session of its own, since with several corners loaded a model can take the
# delays of another.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(HANDOFF_CORNER)
set ::revision $::env(HANDOFF_REVISION)
set layout [dict get {base final eco eco} $::revision]
set handoff_dir $build_dir/handoff/$::revision
file mkdir $handoff_dir

# Cell and SRAM views of each corner, and the capacitance factor of its
# extraction
set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p20V_25C 1.0}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

foreach lef $lef_files {
  read_lef $lef
}
if {$corner ne ""} {
  lassign [dict get $corner_libs $corner] cell_corner sram_corner capacitance_scale
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $sram_dir/lib/${sram_cell}_$sram_corner.lib
}
read_db $pnr_dir/$layout.odb
set block [ord::get_db_block]

# LEF abstract and pin order
if {$corner eq ""} {
  # The abstract keeps the shapes, grown to merge, and the keep-out's
  # routing obstructions go from this session first, so that the chip sees
  # it free for the monitor's own supply straps
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef $handoff_dir/$top_module.lef

  set pins {}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMin] == [$die yMin]} {
          lassign [list south $x] edge along
        } elseif {[$box yMax] == [$die yMax]} {
          lassign [list north $x] edge along
        } elseif {[$box xMin] == [$die xMin]} {
          lassign [list west $y] edge along
        } elseif {[$box xMax] == [$die xMax]} {
          lassign [list east $y] edge along
        } else {
          error "pin [$bterm getName] is on no edge of the die"
        }
        lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set out [open $handoff_dir/$top_module.pins w]
  puts $out "# edge order pin layer x_um y_um (south and north from west, west and east from south)"
  foreach edge {south east north west} {
    set order 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer x y
      puts $out [format "%s %d %s %s %.3f %.3f" $edge $order $name $layer \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr order
    }
  }
  close $out
  exit
}

# Timing model and parasitics of one corner
# The model is written from the functional constraints without their
# driving cells, which would otherwise be counted into every arc.
set sdc_in [open constraints/func.sdc]
set sdc_out [open $handoff_dir/timing_model.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $handoff_dir/timing_model.sdc
set_propagated_clock [all_clocks]

set spef $handoff_dir/${top_module}_$corner.spef
scale_spef_capacitance $pnr_dir/$layout.spef $spef $capacitance_scale
read_spef $spef
write_timing_model -library_name ${top_module}_$corner $handoff_dir/${top_module}_$corner.lib
