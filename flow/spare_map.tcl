# Spare cell map of a revision's layout (HANDOFF_REVISION base or eco)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]

set ::revision $::env(HANDOFF_REVISION)
set layout [dict get {base final eco eco} $::revision]
set handoff_dir $build_dir/handoff/$::revision
file mkdir $handoff_dir

foreach lef $lef_files {
  read_lef $lef
}
read_db $pnr_dir/$layout.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set groups {}
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}g\[0-9\]+)_" [plain_name $inst] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  error "$pnr_dir/$layout.odb holds no spare groups"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# One line a spare, its group's centre first. Each input names the tie
# cell that holds it, whose net must be cut to free the input.
set map [open $handoff_dir/${top_module}_spares.csv w]
puts $map "group,group_x_um,group_y_um,instance,cell,x_um,y_um,orient,inputs"
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set center_x [um [expr {$sum_x / [llength $members]}]]
  set center_y [um [expr {$sum_y / [llength $members]}]]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set tie ""
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set tie [plain_name [$other getInst]]
          }
        }
        lappend inputs "[[$iterm getMTerm] getName]:$tie"
      }
    }
    lassign [$inst getLocation] x y
    puts $map [join [list $group $center_x $center_y [plain_name $inst] [[$inst getMaster] getName] \
      [um $x] [um $y] [$inst getOrient] [join $inputs " "]] ,]
  }
}
close $map
puts "[dict size $groups] spare groups in $handoff_dir/${top_module}_spares.csv"
