# Bad input for the clock tree check: a copy of a database with a clock tree
# in which one tower input flop is moved to the north-east corner of the
# core, so that its leaf of the tree becomes a long unbuffered wire.
# Run as a layout stage is run, with CLOCK_DB=IN.odb and FAR_DB=OUT.odb
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(CLOCK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst {u_ingest.in_data[0]$_DFF_PP0_}]
if {$inst eq "NULL"} {
  error "the flop u_ingest.in_data\[0\] is not in $::env(CLOCK_DB)"
}
lassign [$inst getLocation] x y
set core [$block getCoreArea]
set far_x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
set far_y [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
$inst setLocation $far_x $far_y
$inst setPlacementStatus PLACED
puts [format "moved [plain_name $inst] from (%.1f, %.1f) to (%.1f, %.1f) um" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
  [expr {double($far_x) / $dbu}] [expr {double($far_y) / $dbu}]]

write_db $::env(FAR_DB)
