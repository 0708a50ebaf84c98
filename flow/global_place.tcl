# Global placement, timing driven with ideal clocks
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
read_db $pnr_dir/3_pdn.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# High-fanout trees
# Synthesis buffers a net of many loads without knowing where they will lie:
# in run R1 the core reset reached its 20,457 flops through 3,464 buffers
# in up to 16 levels. The buffers of every such tree go now, before the
# placer, and the trees are built again from the placement.
source [file join [file dirname [info script]] fanout_trees.tcl]
set block [ord::get_db_block]
remove_fanout_trees $fanout_tree_sinks

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The regions only steer global placement. Legalization, repair and the
# clock tree treat every region as a fence for cells outside its group, and
# their buffers join no group, so the groups go now.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $pnr_dir/4_gplace.odb
