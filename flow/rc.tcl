# Wire and via parasitics for estimates and extraction
# The kit's flow gives its correlated wire values, and vias of 2 ohm, which
# set_layer_rc also writes into the database's technology, so that they last
# from stage to stage and extraction takes them. The technology LEF gives
# vias ten times that, and sign-off extracts them so: in run R1 the
# sign-off extraction gave a net 4.7 times the resistance of the flow's
# (median over all nets), and the clock reached the tower input flops up to
# 0.18 ns later at the fast corner than the flow had timed. So the cuts take
# the LEF's values again, for the estimates (kilo-ohms) and in the
# technology (ohms), and the estimates of placement and global routing are
# made from the extraction rules, which stay in force over the kit's wire
# values.
source $platform_dir/setRC.tcl
estimate_by_extraction_rules $rcx_rules
foreach {cut ohms} $via_resistance {
  if {$cut ne "Cont"} {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
  }
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
