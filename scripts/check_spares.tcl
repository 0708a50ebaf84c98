# Spare groups of a layout (SPARE_DB): mix, ties, placement, share and spread
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow spare_settings.tcl]

set database $::env(SPARE_DB)
set patch [expr {[info exists ::env(SPARE_PATCH)] ? $::env(SPARE_PATCH) : ""}]
if {$patch ni {"" saturated_seed}} {
  puts "FAIL spares: no patch is named $patch"
  exit 1
}
if {![file exists $database]} {
  puts "FAIL spares: $database is missing"
  exit 1
}
foreach lef $lef_files {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "note: spare groups of $database"

set failed 0
proc result {ok text} {
  global failed
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failed
  }
}

proc faults_text {faults} {
  set text "[llength $faults] faults, [join [lrange $faults 0 4] {; }]"
  if {[llength $faults] > 5} {
    append text "; ..."
  }
  return $text
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups by name
set groups {}
set logic {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master getName] in $fill_cells} {
    continue
  }
  incr instances
  set name [plain_name $inst]
  if {[regexp "^${spare_prefix}(g\[0-9\]+)_" $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[string match "${spare_prefix}*" $name]} {
    dict lappend groups "" $inst
  } elseif {![$master isBlock]} {
    lappend logic $inst
  }
}
if {[dict size $groups] == 0} {
  puts "FAIL spares: no instance is named ${spare_prefix}*"
  exit 1
}
set spares [llength [concat {*}[dict values $groups]]]
result [expr {![dict exists $groups ""]}] \
  "spare names: every spare belongs to a group ${spare_prefix}gNNN_"

# Spares in use
# From release 1.4 the saturated-seed patch (SPARE_PATCH=saturated_seed)
# uses spares at the output register of each candidate slot of a word. The
# isolated bit's D input must come from a mux2 (flag on S, the old bit on
# A0, A1 on its tie), or from a NOR2 after an inverter of the old bit, the
# flag on B, all of one group. The flag is the net at
# the D input of the slot's flag register. Every other spare stays free.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      lappend loads "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort $loads]
}

proc group_of {inst} {
  regexp "^${::spare_prefix}(g\[0-9\]+)_" [plain_name $inst] -> group
  return $group
}

proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::spare_tie &&
    [group_of [$driver getInst]] eq [group_of [$iterm getInst]]}]
}

set used {}
set use_faults {}
set use_text {}
if {$patch eq "saturated_seed"} {
  set forms {
    sg13g2_mux2_2 {X {S flag A0 isolated A1 tie}}
    sg13g2_nor2_2 {Y {B flag A inverted}}
  }
  for {set slot 0} {$slot < 4} {incr slot} {
    set bit [expr {32 * $slot + 25}]
    set register [$block findInst "u_output.cand_data\[$bit\]\$_DFF_PP0_"]
    set flag_register [$block findInst "u_output.cand_data\[[expr {$bit + 6}]\]\$_DFF_PP0_"]
    if {$register eq "NULL" || $flag_register eq "NULL"} {
      lappend use_faults "slot $slot has no output registers"
      continue
    }
    set output [[$register findITerm D] getNet]
    set flag [[$flag_register findITerm D] getNet]
    set driver [expr {$output eq "NULL" ? "NULL" : [driver_of $output]}]
    if {$driver eq "NULL" || ![string match "${spare_prefix}*" [plain_name [$driver getInst]]]} {
      lappend use_faults "cand_data\[$bit\] D is not driven by a spare"
      continue
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {![dict exists $forms $master] || [[$driver getMTerm] getName] ne [lindex [dict get $forms $master] 0]} {
      lappend use_faults "cand_data\[$bit\] D is driven by [plain_name $gate] ($master), which the patch does not use"
      continue
    }
    lappend used $gate
    if {[loads_of $output] ne [list "[plain_name $register]/D"]} {
      lappend use_faults "[plain_name $gate] drives [join [loads_of $output] {, }], the patch only cand_data\[$bit\] D"
    }
    set old_net ""
    foreach {pin role} [lindex [dict get $forms $master] 1] {
      set iterm [$gate findITerm $pin]
      set net [$iterm getNet]
      set where "[plain_name $gate]/$pin"
      switch $role {
        flag {
          if {$net ne $flag} {
            lappend use_faults "$where is on [expr {$net eq "NULL" ? "no net" : [plain_name $net]}], the patch puts the flag of cand_data\[[expr {$bit + 6}]\] there"
          }
        }
        tie {
          if {![on_tie $iterm]} {
            lappend use_faults "$where is not on a tie of its group"
          }
        }
        isolated {
          set old_net $net
        }
        inverted {
          set inverter [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
          if {$inverter eq "NULL" || [[[$inverter getInst] getMaster] getName] ne "sg13g2_inv_2" ||
              [group_of [$inverter getInst]] ne [group_of $gate]} {
            lappend use_faults "$where is not driven by an inverter of its group"
            continue
          }
          set inverter_inst [$inverter getInst]
          if {[lsearch -exact $used $inverter_inst] < 0} {
            lappend used $inverter_inst
            set old_net [[$inverter_inst findITerm A] getNet]
            set expected [lsort [lmap {loaded_pin loaded_role} [lindex [dict get $forms $master] 1] {
              expr {$loaded_role eq "inverted" ? "[plain_name $gate]/$loaded_pin" : [continue]}
            }]]
            if {[loads_of $net] ne $expected} {
              lappend use_faults "[plain_name $inverter_inst] drives [join [loads_of $net] {, }], the patch only [join $expected {, }]"
            }
          }
        }
      }
    }
    # The old isolated bit comes from the design's own logic and now
    # feeds the spare alone
    if {$old_net eq "" || $old_net eq "NULL"} {
      lappend use_faults "slot $slot: the old isolated bit reaches no spare input"
    } else {
      set old_driver [driver_of $old_net]
      if {$old_driver eq "NULL" || [string match "${spare_prefix}*" [plain_name [$old_driver getInst]]]} {
        lappend use_faults "slot $slot: [plain_name $old_net] is not driven by the design's own logic"
      } elseif {[llength [loads_of $old_net]] != 1} {
        lappend use_faults "slot $slot: [plain_name $old_net] drives [join [loads_of $old_net] {, }]"
      }
    }
    lappend use_text "slot $slot [string map {sg13g2_ ""} $master] of [group_of $gate]"
  }
}
set used_groups [lsort -unique [lmap inst $used {group_of $inst}]]

# Mix and ties
# A group is whole when it holds the mix, one tie for every eight of its
# inputs, every input on a tie net of its own group, no load on any output
# and every cell and tie net kept from later changes.
set expected {}
set inputs_per_group 0
foreach {master_name count} $spare_mix {
  dict set expected $master_name $count
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs_per_group $count
    }
  }
}
dict set expected $spare_tie [expr {($inputs_per_group + $tie_fanout - 1) / $tie_fanout}]

set whole {}
set mix_faults {}
set tie_faults {}
set output_faults {}
set kept_faults {}
dict for {group members} $groups {
  if {$group eq ""} {
    continue
  }
  set found {}
  foreach inst $members {
    dict incr found [[$inst getMaster] getName]
  }
  set ok 1
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
    lappend mix_faults "$group holds [lsort -stride 2 $found]"
    set ok 0
  }
  if {[lsearch -exact $used_groups $group] >= 0} {
    set ok 0
  }
  foreach inst $members {
    set is_tie [expr {[[$inst getMaster] getName] eq $spare_tie}]
    if {![$inst isDoNotTouch]} {
      lappend kept_faults "[plain_name $inst] is not dont_touch"
      set ok 0
    }
    if {[lsearch -exact $used $inst] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      # The pin's own use decides, since a clock pin on a clock net reads
      # as a clock, not a signal, through the net
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "[plain_name $inst]/[$mterm getName]"
      if {[$mterm getIoType] eq "INPUT"} {
        set driver NULL
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
              set driver [$other getInst]
            }
          }
        }
        if {$driver eq "NULL" || [[$driver getMaster] getName] ne $spare_tie || [lsearch -exact $members $driver] < 0} {
          lappend tie_faults "$pin is not on a tie of $group"
          set ok 0
        }
      } elseif {[$mterm getIoType] eq "OUTPUT" && !$is_tie} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend output_faults "$pin drives [plain_name $net]"
          set ok 0
        }
      } elseif {$is_tie} {
        if {$net eq "NULL"} {
          lappend tie_faults "$pin drives nothing"
          set ok 0
          continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $tie_fanout || [llength [$net getBTerms]] > 0} {
          lappend tie_faults "$pin drives $loads pins"
          set ok 0
        }
        foreach other [$net getITerms] {
          if {[lsearch -exact $members [$other getInst]] < 0} {
            lappend tie_faults "$pin reaches [plain_name [$other getInst]] outside $group"
            set ok 0
          }
        }
        if {![$net isDoNotTouch]} {
          lappend kept_faults "net [plain_name $net] is not dont_touch"
          set ok 0
        }
      }
    }
  }
  if {$ok} {
    lappend whole $group
  }
}
if {$patch ne ""} {
  result [expr {[llength $use_faults] == 0}] [expr {[llength $use_faults] ? "spare use: [faults_text $use_faults]" :
    "spare use: [llength $used] spares in [llength $used_groups] groups as the patch says, [join $use_text {, }]"}]
}
result [expr {[llength $mix_faults] == 0}] [expr {[llength $mix_faults] ? "spare mix: [faults_text $mix_faults]" :
  "spare mix: [dict size $groups] groups, each [lsort -stride 2 $expected]"}]
result [expr {[llength $tie_faults] == 0}] [expr {[llength $tie_faults] ? "spare ties: [faults_text $tie_faults]" :
  "spare ties: every input on a tie of its own group, at most $tie_fanout a tie[expr {[llength $used] ? ", but those of the spares in use" : ""}]"}]
result [expr {[llength $output_faults] == 0}] [expr {[llength $output_faults] ? "spare outputs: [faults_text $output_faults]" :
  "spare outputs: all open[expr {[llength $used] ? " but those of the spares in use" : ""}]"}]
result [expr {[llength $kept_faults] == 0}] [expr {[llength $kept_faults] ? "spare dont_touch: [faults_text $kept_faults]" :
  "spare dont_touch: every spare and tie net"}]

# Placement
# Spares stand in rows, clear of the SRAMs with their halos and of the
# hard blockages (the monitor keep-out).
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($sram_halo * $dbu)}]
    lappend obstacles [list "[plain_name $inst] and its halo" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list "the keep-out" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set place_faults {}
dict for {group members} $groups {
  foreach inst $members {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIXED}} {
      lappend place_faults "[plain_name $inst] is [$inst getPlacementStatus]"
      continue
    }
    set box [$inst getBBox]
    foreach obstacle $obstacles {
      lassign $obstacle what x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend place_faults "[plain_name $inst] overlaps $what"
      }
    }
  }
}
result [expr {[llength $place_faults] == 0}] [expr {[llength $place_faults] ? "spare placement: [faults_text $place_faults]" :
  "spare placement: $spares spares placed clear of the SRAM halos and the keep-out"}]

# Share
lassign $spare_share_range share_low share_high
set share [expr {double($spares) / $instances}]
result [expr {$share >= $share_low && $share <= $share_high}] [format \
  "spare share: %d of %d instances, %.2f%% (bounds %.0f%% to %.0f%%)" $spares $instances \
  [expr {100 * $share}] [expr {100 * $share_low}] [expr {100 * $share_high}]]

# Spread
# The distance from a cell to a group is that to the group's furthest
# cell, which the extremes of x+y and x-y over the group give at once.
set extremes {}
foreach group $whole {
  set sum_low 1e18
  set sum_high -1e18
  set diff_low 1e18
  set diff_high -1e18
  foreach inst [dict get $groups $group] {
    lassign [center $inst] x y
    set sum_low [expr {min($sum_low, $x + $y)}]
    set sum_high [expr {max($sum_high, $x + $y)}]
    set diff_low [expr {min($diff_low, $x - $y)}]
    set diff_high [expr {max($diff_high, $x - $y)}]
  }
  lappend extremes [list $sum_low $sum_high $diff_low $diff_high]
}
set reach [expr {round($spare_reach * $dbu)}]
set far {}
set worst 0
foreach inst $logic {
  lassign [center $inst] x y
  set sum [expr {$x + $y}]
  set diff [expr {$x - $y}]
  set nearest 1e18
  foreach extreme $extremes {
    lassign $extreme sum_low sum_high diff_low diff_high
    set distance [expr {max($sum - $sum_low, $sum_high - $sum, $diff - $diff_low, $diff_high - $diff)}]
    if {$distance < $nearest} {
      set nearest $distance
      if {$nearest <= $reach} {
        break
      }
    }
  }
  if {$nearest > $reach} {
    lappend far [list $nearest [plain_name $inst]]
  }
  set worst [expr {max($worst, $nearest)}]
}
set far [lsort -real -decreasing -index 0 $far]
set examples [lmap entry [lrange $far 0 2] {format "%s at %.1f um" [lindex $entry 1] [expr {[lindex $entry 0] / $dbu}]}]
set spread [format "spare spread: %d of %d cells further than %.0f um from a whole group (%d whole of %d), worst %.1f um%s" \
  [llength $far] [llength $logic] $spare_reach [llength $whole] [expr {[dict size $groups] - [dict exists $groups ""]}] \
  [expr {double($worst) / $dbu}] [expr {[llength $examples] ? ", [join $examples {, }]" : ""}]]

# A layout whose spread misses the target by no more cells than its
# release recorded (SPARE_SPREAD_RECORD) is a listed miss, and any more
# fail.
set record [expr {[info exists ::env(SPARE_SPREAD_RECORD)] ? $::env(SPARE_SPREAD_RECORD) : ""}]
if {[llength $far] == 0} {
  result 1 $spread
} elseif {[string is integer -strict $record] && [llength $far] <= $record} {
  puts "MISS $spread, no more than the $record cells recorded at release"
} else {
  result 0 [expr {$record eq "" ? $spread : "$spread, above the $record cells recorded at release"}]
}

exit [expr {$failed > 0}]
