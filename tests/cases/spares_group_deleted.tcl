# Bad input for the spare check: a copy of a 1.3 layout without the group
# spare_g000, which the plan placed first since it serves the most cells.
# Run as a layout stage is run, with SPARE_DB=IN.odb and CASE_DB=OUT.odb
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_g000_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
      foreach other [$net getITerms] {
        [$other getInst] setDoNotTouch 0
      }
      odb::dbNet_destroy $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} {
  error "$::env(SPARE_DB) holds no group spare_g000"
}
puts "removed $removed cells of spare_g000"
write_db $::env(CASE_DB)
