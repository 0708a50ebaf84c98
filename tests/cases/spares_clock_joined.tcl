# Bad input for the spare check: a copy of a 1.3 layout in which the clock
# pin of spare_g001's flip-flop is taken off its tie and joined to the
# nearest leaf net of the clk tree, so that the spare becomes a sink.
# Run as a layout stage is run, with SPARE_DB=IN.odb and CASE_DB=OUT.odb
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

set flop [$block findInst spare_g001_sdfrbpq_2_0]
if {$flop eq "NULL"} {
  error "$::env(SPARE_DB) holds no spare_g001_sdfrbpq_2_0"
}
lassign [$flop getLocation] x y
set nearest ""
set best 1e18
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lassign [[$iterm getInst] getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $net
      }
    }
  }
}
$flop setDoNotTouch 0
set clock [$flop findITerm CLK]
set tie [$clock getNet]
$tie setDoNotTouch 0
$clock disconnect
$clock connect $nearest
$flop setDoNotTouch 1
$tie setDoNotTouch 1
puts "spare_g001_sdfrbpq_2_0/CLK moved from [$tie getName] to [$nearest getName]"
write_db $::env(CASE_DB)
