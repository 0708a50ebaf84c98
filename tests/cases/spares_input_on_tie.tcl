# Bad input for the 1.4 spare check: a copy of a 1.4 layout in which the
# gate that drives the isolated bit of slot 0 has its flag input left on a
# tie of its group, as if the patch had missed that pin.
# Run as a layout stage is run, with SPARE_DB=IN.odb and CASE_DB=OUT.odb
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

set register [$block findInst "u_output.cand_data\[25\]\$_DFF_PP0_"]
set gate ""
foreach iterm [[[$register findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "" || ![string match spare_g* [$gate getName]]} {
  error "$::env(SPARE_DB): cand_data\[25\] is not driven by a spare"
}
regexp {^(spare_g[0-9]+)_} [$gate getName] -> group
set pin [dict get {sg13g2_mux2_2 S sg13g2_nor2_2 B} [[$gate getMaster] getName]]
set tie [[[$block findInst ${group}_tie_0] findITerm L_LO] getNet]

$gate setDoNotTouch 0
$tie setDoNotTouch 0
set input [$gate findITerm $pin]
$input disconnect
$input connect $tie
$tie setDoNotTouch 1
$gate setDoNotTouch 1
puts "[$gate getName]/$pin back on [$tie getName]"
write_db $::env(CASE_DB)
