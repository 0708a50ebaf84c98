# A metal-only change on a copy of a 1.3 layout, made as the integration
# notes describe: spare_g000's inv_2 is freed from nothing, its output is
# joined to input A of the group's nand2_2, which is taken off its tie, and
# both nets are routed again. The design's function does not change, since
# the spares' outputs stay open. Run as a layout stage is run, with
# SPARE_DB=IN.odb and CASE_DIR=OUT, into which it writes rehearsal.def
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set inverter [$block findInst spare_g000_inv_2_0]
set gate [$block findInst spare_g000_nand2_2_0]
if {$inverter eq "NULL" || $gate eq "NULL"} {
  error "$::env(SPARE_DB) has no group spare_g000"
}
set input [$gate findITerm A]
set tie_net [$input getNet]

# Free the cells and nets that the change touches
foreach object [list $inverter $gate $tie_net] {
  $object setDoNotTouch 0
}

remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
$input disconnect
set joined [odb::dbNet_create $block spare_g000_rehearsal]
[$inverter findITerm Y] connect $joined
$input connect $joined
foreach net [list $tie_net $joined] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(CASE_DIR)/rehearsal_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect

foreach object [list $inverter $gate $tie_net $joined] {
  $object setDoNotTouch 1
}
write_def $::env(CASE_DIR)/rehearsal.def
puts "rehearsal: [[$inverter findITerm Y] getNet] drives [llength [$joined getITerms]] pins"
