# Layout settings shared by every stage

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Instance names as the netlist spells them, without the escapes of the database
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Run
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set top_module isolation_engine
set netlist_file $build_dir/synth/$top_module.v
set sdc_file $build_dir/synth/$top_module.sdc
set pnr_dir $build_dir/pnr
set report_dir $pnr_dir/reports
file mkdir $pnr_dir $report_dir

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_1P_64x64_c2_bm_bist
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$sram_cell.lef]
set slow_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
set rc_script [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
# Resistance of one cut, as the technology LEF gives it (ohms)
set via_resistance {
  Cont 22.0
  Via1 20.0
  Via2 20.0
  Via3 20.0
  Via4 20.0
  TopVia1 4.0
  TopVia2 2.2
}
set site_name CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005

# Floorplan: outline
set die_width 2530.0
set die_height 1822.0
set core_margin 40.0
set core_box [list \
  [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}] \
  [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}] \
  [snap_down [expr {$die_width - $core_margin}] $site_width] \
  [snap_down [expr {$die_height - $core_margin}] $row_height]]
set die_center_x [expr {$die_width / 2.0}]
set die_center_y [expr {$die_height / 2.0}]
set target_utilization 62.0
set utilization_tolerance 3.0

# Floorplan: tracks and layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-Metal5
set chip_layers {TopMetal2}

# Floorplan: SRAM spine, pair 0 at the south end
set sram_pattern {g_pair\[([0-9]+)\]\.u_sram_([ab])}
set pair_bits 64
set pair_pattern {g_pair\[([0-9]+)\]\.}
set sram_orient(a) R0
set sram_orient(b) MX
set sram_width 784.48
set sram_height 64.36
set spine_x [expr {[lindex $core_box 0] + [snap 70.0 $site_width]}]
set spine_channel [expr {16 * $row_height}]
set spine_pair_gap 15.0
set spine_pair_pitch [snap [expr {2 * $sram_height + $spine_channel + $spine_pair_gap}] $row_height]
set spine_pairs 6
set spine_east [expr {$spine_x + $sram_width}]
set sram_halo 2.0

# Channel bottoms lie on row boundaries, with the spine centred on the die.
set spine_height [expr {($spine_pairs - 1) * $spine_pair_pitch + 2 * $sram_height + $spine_channel}]
set spine_first_channel [expr {[lindex $core_box 1] + [snap [expr {$die_center_y - $spine_height / 2.0 + $sram_height - [lindex $core_box 1]}] $row_height]}]
for {set pair 0} {$pair < $spine_pairs} {incr pair} {
  set channel_low [expr {$spine_first_channel + $pair * $spine_pair_pitch}]
  set channel_box($pair) [list $spine_x $channel_low $spine_east [expr {$channel_low + $spine_channel}]]
}

# Floorplan: keep-out for the chip's monitor
set keepout_size 150.0
set keepout_center [list [expr {$die_center_x + 150.0}] [expr {$die_center_y + 100.0}]]
set keepout_box [list \
  [expr {[lindex $keepout_center 0] - $keepout_size / 2.0}] \
  [expr {[lindex $keepout_center 1] - $keepout_size / 2.0}] \
  [expr {[lindex $keepout_center 0] + $keepout_size / 2.0}] \
  [expr {[lindex $keepout_center 1] + $keepout_size / 2.0}]]
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set keepout_row_margin 1.0

# Floorplan: regions by unit
# The lane regions stop short of their slots by a margin, which leaves room
# for the cells outside the groups. The ingest column gets no region: with
# the settings and the ring beside it, its units fill it.
set ingest_width 620.0
set east_strip_width 140.0
set lane_margin 10.0
set output_width 40.0
set output_height 480.0
set ingest_box [list $spine_east [lindex $core_box 1] \
  [snap [expr {$spine_east + $ingest_width}] $site_width] [lindex $core_box 3]]
set east_strip_box [list [snap [expr {[lindex $core_box 2] - $east_strip_width}] $site_width] \
  [lindex $core_box 1] [lindex $core_box 2] [lindex $core_box 3]]
set lanes_box [list [lindex $ingest_box 2] [lindex $core_box 1] \
  [lindex $east_strip_box 0] [lindex $core_box 3]]
set region_type INCLUSIVE
set lane_pattern {^g_lane\[([0-9]+)\]\.}
set tower_register_pattern {^u_ingest\.(in_data|row_data)\[([0-9]+)\]}
set ingest_units {u_histogram u_median u_seeds}
set ingest_fence 0
set fanout_unit u_fanout
set sorter_unit u_sorter
set output_unit u_output

# Floorplan: pins
set side_pin_layer Metal3
set south_pin_layer Metal4
set pin_pitch 0.84
set cand_pin_pitch 3.36
set cand_pin_center [expr {($die_center_y + $die_height) / 2.0}]
set output_box [list [snap_down [expr {[lindex $core_box 2] - $output_width}] $site_width] [expr {$cand_pin_center - $output_height / 2.0}] \
  [lindex $core_box 2] [expr {$cand_pin_center + $output_height / 2.0}]]
set ring_pin_x 440.0
set ring_pin_pitch 8.0
set scan_pin_spread [list [lindex $core_box 0] [lindex $core_box 2]]

# Power grid
set supply_pin_layer TopMetal1
set rail_width 0.44

# The TopMetal1 offset puts one strap of each net over the 70 um of rows
# west of the spine, whose pieces beside the SRAMs have no other feed.
set strap_tm1_width 6.0
set strap_tm1_pitch 100.0
set strap_tm1_offset 9.0

# Metal5 straps run midway between two rails, clear of the rails' via
# stacks up to TopMetal1, so their pitch is a whole number of rows. Offsets
# are to the strap centre.
set strap_m5_width 2.0
set strap_m5_pitch [expr {14 * $row_height}]
set strap_m5_offset [expr {$row_height / 2.0}]
set strap_m5_spacing [expr {7 * $row_height - $strap_m5_width}]
set sram_strap_width 2.0

# SRAM straps by centre in the macro's own frame. The Metal4 supply pins
# reach only part of the height: VDD! y 0 to 38.8, VDDARRAY! y 45.5 to 64.4,
# and VSS! the whole macro.
set sram_straps {
  VSS 3.0 VDD 12.0 VSS 21.0 VDD 30.0 VSS 42.1 VDD 51.0 VSS 60.0
}
set sram_supply_bands {
  VDD! VDD 0.0 38.825
  VDDARRAY! VDD 45.465 64.36
  VSS! VSS 0.0 64.36
}

# Placement
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set place_density 0.72
# Synthesis's buffer trees over this many sinks are rebuilt after placement
set fanout_tree_sinks 64
set distribution_pins {RESET_B SET_B SCE}
set place_seed 1
set max_wire_length 1500
set place_setup_margin 0.05

# Scan
set scan_flop_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_flop_pattern {^sg13g2_sdfrbpq?_[0-9]+$}
set scan_domains {clk 16 ring_clk 2}
set sync_first_stage_pattern {\.meta(\$|$)}
set scan_chain_file $pnr_dir/scan_chains.txt

# Corners
# Setup is repaired and judged at the slow corner, hold at both.
set corners {slow fast}
set fast_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.3
set clock_trunk_rule clock_trunk
set clock_trunk_layers Metal4-Metal5
set clock_trunk_rule_layers Metal4:Metal5
set setup_margin 0.0
set hold_margin 0.1
set sram_clock_advance 1.05
set sram_feed_pattern {^sg13g2_buf_(8|16)$}
set sram_feed_distance 1500.0
set sram_feed_cell sg13g2_buf_16
set capture_gate_pattern {^u_buffer\.g_pair\[[0-9]+\]\.u_capture_gate_[ab]\.u_cell$}

# Global route
# Crowding Metal2 slows detailed routing most, so it keeps the least of its
# capacity for the global router.
set routing_adjustments {
  Metal1 0.15
  Metal2 0.65
  Metal3 0.5
  Metal4-Metal5 0.15
}
set antenna_diode_cell sg13g2_antennanp

# Detailed route
# The router starts only from global routes whose setup slack is no worse
# than route_slack_floor.
set route_slack_floor -0.2
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Finish
set rcx_rules $platform_dir/rcx_patterns.rules
# Sign-off extracts at nominal and scales capacitance by these factors at
# its slow and fast corners (the C_UNIT of the SPEF files that it writes).
array set spef_capacitance_scale {slow 1.12 fast 0.88}

# A copy of a SPEF file whose capacitance unit is scaled
proc scale_spef_capacitance {source target scale} {
  set in [open $source]
  set out [open $target w]
  set found 0
  # The unit stands in the header; the rest is copied as it is
  while {!$found && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    error "$source has no *C_UNIT line"
  }
}
set gds_files [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $sram_dir/gds/$sram_cell.gds]

# The SRAM's layout holds a few empty cells of its bit-cell kit by design.
set gds_allow_empty {^RM_IHPSG13_1P_BITKIT_16x2_}

# Reports
# Clock latency of the registers, and of those on port paths, which must
# stay near the mean because port budgets count from it. Macros and clock
# gates are left out, as sign-off leaves them out of the mean. The late
# figure is that of the slow corner, the early one that of the fast.
proc port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$input != [$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          set next [expr {$input ? "X" : "A"}]
          if {[regexp {^sg13g2_inv} $master] && $input} {
            set next Y
          }
          lappend nets [[$inst findITerm $next] getNet]
        } elseif {[[$iterm getMTerm] getName] eq [expr {$input ? "D" : "Q"}]} {
          lappend found [plain_name $inst]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc latency_line {label pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set line [format "%-24s %6d" $label [llength $pins]]
  foreach values [list $late $early] {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append line [format "  %6.3f %6.3f %6.3f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  return $line
}

proc report_register_latency {block file} {
  global sram_cell
  set channel [open $file w]
  puts $channel [format "%-24s %6s  %20s  %20s" registers count "late min mean max" "early min mean max"]
  set ports [port_registers $block]
  foreach clock {clk ring_clk} {
    set pins {}
    set port_pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      if {[get_property $cell ref_name] eq $sram_cell} {
        continue
      }
      lappend pins $pin
      if {[get_full_name $cell] in $ports} {
        lappend port_pins $pin
      }
    }
    puts $channel [latency_line "$clock all" $pins]
    if {[llength $port_pins] > 0} {
      puts $channel [latency_line "$clock on ports" $port_pins]
    }
  }
  close $channel
}
