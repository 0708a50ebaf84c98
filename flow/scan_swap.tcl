# Scan flops in place of the plain ones, before the power grid exists
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
read_db $pnr_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# The scan twin keeps the name, the group and every pin of the plain flop.
# SCD stays open until the chains are stitched after placement.
set flops {}
set swapped {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set old_master [[$inst getMaster] getName]
  set new_master [$db findMaster [dict get $scan_flop_map $old_master]]
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict incr swapped $old_master
}

dict for {master count} $swapped {
  puts "scan swap: $count $master"
}
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops are left without scan"
}

write_db $pnr_dir/2_scan.odb
