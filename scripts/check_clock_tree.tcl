# Insertion delay and skew of the clk tree at one corner
source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$pnr_dir/7_cts.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 3.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}]

# Corners as sign-off names them, with the SRAM's own fast temperature
set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
  puts "FAIL $corner: no such corner, only [join [dict keys $corner_files] {, }]"
  exit 1
}
lassign [dict get $corner_files $corner] cell_corner sram_corner

if {![file exists $database]} {
  puts "FAIL $corner insertion: no database $database"
  puts "FAIL $corner skew: no database $database"
  exit 1
}

foreach lef $lef_files {
  read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_corner.lib
read_db $database

# The clock as the interface gives it, without the derates and uncertainty
# of the mode constraints, so that the figures are the tree's own.
create_clock -name clk -period 6.25 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_propagated_clock [all_clocks]

# Parasitics
# Sign-off's extraction is read only for the layout that it judged (the
# final one, or the one of CLOCK_SPEF_DIR), and only when it is newer than
# the database, since it was extracted from that layout.
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
  set spef $::env(CLOCK_SPEF_DIR)/$cell_corner.spef
  set judged [file tail $database]
} else {
  set spef $build_dir/signoff/$top_module/parasitics/$cell_corner.spef
  set judged final.odb
}
if {[file tail $database] eq $judged && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "estimated from placement at nominal RC"
}
puts "note: clk at $corner on $database, parasitics $parasitics"

# Arrivals at the register and SRAM clock pins
set flops {}
set srams {}
set unclocked {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [$pin arrival rise max]
  set name [get_full_name $pin]
  if {$arrival eq "" || abs($arrival) > 1e-6} {
    lappend unclocked $name
    continue
  }
  set item [list $name [expr {$arrival * 1e9}]]
  if {[get_property [$pin instance] ref_name] eq $sram_cell} {
    lappend srams $item
  } else {
    lappend flops $item
  }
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

if {[llength $flops] == 0} {
  result 0 "$corner insertion: no register on clk"
  result 0 "$corner skew: no register on clk"
  exit 1
}

# Insertion
set by_arrival [lsort -real -index 1 [concat $flops $srams]]
lassign [lindex $by_arrival end] latest_pin insertion
set ok [expr {$insertion <= $max_insertion && [llength $unclocked] == 0}]
set text [format "%s insertion: %.3f ns at %s, %d registers and %d SRAMs (limit %.3f ns)" \
  $corner $insertion $latest_pin [llength $flops] [llength $srams] $max_insertion]
if {[llength $unclocked] > 0} {
  append text ", [llength $unclocked] pins without a clock arrival such as [lindex $unclocked 0]"
}
result $ok $text

# Skew over the registers
# The SRAM clock pins are left out, since they run about 1 ns ahead of their
# capture flops on purpose, which meets the SRAMs' input hold without a
# hold buffer on every address and data pin. Their lead is reported below.
set by_arrival [lsort -real -index 1 $flops]
lassign [lindex $by_arrival 0] earliest_pin earliest
lassign [lindex $by_arrival end] latest_pin latest
set skew [expr {$latest - $earliest}]
result [expr {$skew <= $max_skew}] [format "%s skew: %.3f ns, from %.3f ns at %s to %.3f ns at %s (limit %.3f ns)" \
  $corner $skew $earliest $earliest_pin $latest $latest_pin $max_skew]

# SRAM clock lead
# Mean clock arrival of the registers that capture an SRAM's read data,
# less the arrival at its clock pin
if {[llength $srams] > 0} {
  set by_arrival [lsort -real -index 1 $srams]
  puts [format "note: SRAM clock pins from %.3f to %.3f ns" [lindex $by_arrival 0 1] [lindex $by_arrival end 1]]
  set block [ord::get_db_block]
  set leads {}
  foreach sram $srams {
    lassign $sram clock_pin sram_arrival
    set sram_name [file dirname $clock_pin]
    set nets {}
    foreach iterm [[$block findInst $sram_name] getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set sum 0.0
    set count 0
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
          set pin [sta::find_pin "[plain_name $inst]/CLK"]
          set sum [expr {$sum + [$pin arrival rise max] * 1e9}]
          incr count
        }
      }
    }
    if {$count == 0} {
      result 0 "$corner SRAM lead: no capture register behind $sram_name"
      continue
    }
    lappend leads [list $sram_name [expr {$sum / $count - $sram_arrival}]]
  }
  if {[llength $leads] > 0} {
    set by_lead [lsort -real -index 1 $leads]
    puts [format "note: %s SRAM clock lead over the capture registers from %.3f ns (%s) to %.3f ns (%s)" \
      $corner [lindex $by_lead 0 1] [lindex $by_lead 0 0] [lindex $by_lead end 1] [lindex $by_lead end 0]]
  }
}

if {$failed > 0} {
  exit 1
}
