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

# Use of a spare
# A free spare has its inputs on ties and its output open. A spare in use
# is named by the register that its output reaches, through at most one
# more spare, with the function that it takes there.
set functions {
  sg13g2_mux2_2 "X = S ? A1 : A0"
  sg13g2_nor2_2 "Y = !(A | B)"
  sg13g2_a21oi_2 "Y = !(A1 & A2 | B1)"
  sg13g2_inv_2 "Y = !A"
  sg13g2_inv_4 "Y = !A"
}

proc output_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [lmap load [[$iterm getNet] getITerms] {
        expr {[$load isInputSignal] ? $load : [continue]}
      }]
    }
  }
  return {}
}

proc spare_use {inst} {
  set loads [output_loads $inst]
  if {[llength $loads] == 0} {
    return free
  }
  set function [dict get $::functions [[$inst getMaster] getName]]
  foreach load $loads {
    set target [$load getInst]
    if {[string match "${::spare_prefix}*" [plain_name $target]]} {
      foreach far [output_loads $target] {
        set target [$far getInst]
      }
    }
    if {[regexp {^u_output\.cand_data\[([0-9]+)\]} [plain_name $target] -> bit]} {
      return "slot [expr {$bit / 32}] isolated bit (cand_data\[$bit\] D): $function"
    }
  }
  return "reaches [plain_name [[lindex $loads 0] getInst]]: $function"
}

# One line a spare, its group's centre first. Each tied input names the
# tie cell that holds it, whose net must be cut to free the input, and
# each input in use names its net.
set used 0
set map [open $handoff_dir/${top_module}_spares.csv w]
puts $map "group,group_x_um,group_y_um,instance,cell,x_um,y_um,orient,inputs,use"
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
        set source [plain_name [$iterm getNet]]
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $spare_tie} {
            set source [plain_name [$other getInst]]
          }
        }
        lappend inputs "[[$iterm getMTerm] getName]:$source"
      }
    }
    set use free
    if {[[$inst getMaster] getName] ne $spare_tie} {
      set use [spare_use $inst]
    }
    if {$use ne "free"} {
      incr used
    }
    lassign [$inst getLocation] x y
    puts $map [join [list $group $center_x $center_y [plain_name $inst] [[$inst getMaster] getName] \
      [um $x] [um $y] [$inst getOrient] [join $inputs " "] $use] ,]
  }
}
close $map
puts "[dict size $groups] spare groups, $used spares in use, in $handoff_dir/${top_module}_spares.csv"
