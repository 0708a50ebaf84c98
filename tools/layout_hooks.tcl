# Router commands of laypnr's own, which the layout stages call by these names

# Estimates of placement and global routing made from the extraction rules,
# which stay in force when the kit's script sets its wire values
proc estimate_by_extraction_rules {rules} {
  set_extraction_rules_file -flow $rules
}

# Repair rounds on the routed design: repair, place, route and extract again,
# and undo a round that loses
proc repair_on_routes {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
