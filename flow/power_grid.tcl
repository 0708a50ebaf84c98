# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM straps
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lef $lef_files {
  read_lef $lef
}
read_db $pnr_dir/2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width \
  -pitch $strap_m5_pitch -offset $strap_m5_offset -spacing $strap_m5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
  -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids, one for each macro in its own orientation
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  set grid sram_[regsub -all {[^A-Za-z0-9]+} [plain_name $inst] _]
  set pattern ^[regsub -all {[^A-Za-z0-9_]} [$inst getName] .]$
  define_pdn_grid -macro -name $grid -instances [list $pattern] \
    -halo $sram_halo -grid_over_boundary
  foreach {net center} $sram_straps {
    if {[$inst getOrient] eq "MX"} {
      set center [expr {$sram_height - $center}]
    }
    add_pdn_stripe -grid $grid -layer Metal5 -width $sram_strap_width -nets $net \
      -pitch $sram_height -offset $center -number_of_straps 1
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $pnr_dir/3_pdn.odb
