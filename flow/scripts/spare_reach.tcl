# The groups were placed on a grid before there was a placement, so some stand where no logic came to lie,
# in bare corners beyond the partitions at the top. A group stays only where a placed cell of the level's own
# logic lies within reach of one of its gates or flops, and a register counts as served only by a spare flop on
# its clock within reach. Distances are taken between cell centres along x and y, exactly, in half database units,
# by the rule of the floorplan check (a distance within the gap passes); the reach is SPARE_MAX_GAP less
# SPARE_REACH_MARGIN, which covers how far the cells move from here to the final layout: detailed placement, the
# clock tree's legalization and the repairs moved the nearest logic of a kept group by up to 9.5 um and widened a
# register's gap to its spare flop by up to 7.4 um (run t71). The groups out of reach are removed before the
# chains are stitched. At the top the step runs again after placement repair (spare_reach_late), since
# timing-driven global placement puts buffers that the repair later removes (in t52 one such buffer alone kept
# four groups of the south edge), and then removes only groups without flops, which the chains already hold.
set block [ord::get_db_block]
set late [expr {[info exists ::spare_reach_late] && $::spare_reach_late}]
set reach [expr {2 * [ord::microns_to_dbu [expr {$::env(SPARE_MAX_GAP) - $::env(SPARE_REACH_MARGIN)}]]}]

# a centre in half database units, so that it is exact for any cell width
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

# logic cells by square of the reach; ties, taps, fillers, macros and partitions have classes of their own
set buckets {}
set logic 0
set groups {}
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
    if {$kind ni {tielo tiehi}} {
      dict lappend groups $group $inst
    }
    dict lappend cells $group $inst
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
  # tie cells of the design's constants are no logic that a fix would change, as the floorplan check counts
  if {[string match TIE* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  dict lappend buckets "[expr {$x / $reach}],[expr {$y / $reach}]" [list $x $y]
  incr logic
}

proc reaches {members} {
  upvar buckets buckets reach reach
  foreach inst $members {
    lassign [centre $inst] x y
    set column [expr {$x / $reach}]
    set line [expr {$y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}],[expr {$line + $dy}]"
        if {![dict exists $buckets $key]} continue
        foreach place [dict get $buckets $key] {
          if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $reach} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# a removed group takes its tie cells and tie nets with it, which are dont_touch like its gates
set ties {}
foreach net [$block getNets] {
  if {[regexp {^(spare_g\d+)_(zero|one)_\d+$} [$net getName] -> group]} {
    dict lappend ties $group $net
  }
}
set removed {}
dict for {group members} $groups {
  if {[reaches $members]} continue
  if {$late && [llength [lsearch -all -regexp [lmap inst $members {$inst getName}] {_flop_\d+$}]]} {
    puts "spare group $group has no logic in reach, but its flops are on the chains"
    continue
  }
  lappend removed $group
  set nets {}
  if {[dict exists $ties $group]} {
    set nets [dict get $ties $group]
  }
  foreach item [concat $nets [dict get $cells $group]] {
    $item setDoNotTouch 0
  }
  foreach inst [dict get $cells $group] {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
puts "spare groups removed without logic in reach: [llength $removed] ([join $removed { }])"

# With several clocks the floorplan stage chose each group's flop clocks from a trial placement, and the flow's own
# placement can move a clock's registers further than that (in t52 the register port's address registers lay 47.1 um
# from the nearest hclk spare flop). A register beyond reach of every spare flop on its clock takes over the
# nearest spare flop within reach whose own clock keeps every register covered without it. This is done before the
# chains are stitched, which keep to one clock.
set clock_nets {}
foreach name $::env(SPARE_CLOCKS) {
  dict set clock_nets [[$block findBTerm $name] getNet] $name
}

proc register_clock {inst clock_nets} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
    if {[dict exists $clock_nets $net]} {
      return $net
    }
    set gate NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL" || [$gate findITerm CLK] eq "NULL"} break
    set net [[$gate findITerm CLK] getNet]
  }
  return NULL
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# covered: a place within reach of a spare flop on the clock, the flop left out aside
proc covered {place clock skip} {
  upvar spare_flops spare_flops reach reach
  dict for {flop entry} $spare_flops {
    lassign $entry flop_clock flop_place
    if {$flop ne $skip && $flop_clock eq $clock && [distance $place $flop_place] <= $reach} {
      return 1
    }
  }
  return 0
}

# where no spare flop within reach can be spared, a new one joins the nearest group, beside its gates on a low tie
# net of the group with a load to spare (or a new tie cell); detailed placement legalizes it and the clock tree
# step fixes it in place
proc add_flop {register clock place} {
  upvar block block clock_nets clock_nets
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] || $kind in {tielo tiehi flop}} continue
    set distance [distance $place [centre $inst]]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
      set best_place [centre $inst]
    }
  }
  set index 0
  set model NULL
  set tie NULL
  set tie_index 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_flop_\d+$} [$inst getName]]} {
      set model $inst
    }
    if {[regexp "^${best}_flop_(\\d+)\$" [$inst getName] -> number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  foreach net [$block getNets] {
    if {![regexp "^${best}_zero_(\\d+)\$" [$net getName] -> number]} continue
    set tie_index [expr {max($tie_index, $number + 1)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_master [[$iterm getInst] getMaster]
      }
    }
    if {[llength [$net getITerms]] - 1 < $::env(SPARE_TIE_FANOUT)} {
      set tie $net
    }
  }
  lassign $best_place x y
  set x [expr {$x / 2}]
  set y [expr {$y / 2}]
  if {$tie eq "NULL"} {
    set cell [odb::dbInst_create $block $tie_master ${best}_tielo_$tie_index]
    set tie [odb::dbNet_create $block ${best}_zero_$tie_index]
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie
      }
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    $tie setDoNotTouch 1
  }
  set flop [odb::dbInst_create $block [$model getMaster] ${best}_flop_$index]
  foreach iterm [$flop getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} continue
    switch -- [$mterm getName] {
      CLK {$iterm connect $clock}
      SE {$iterm connect [[$model findITerm SE] getNet]}
      SI {}
      default {
        $tie setDoNotTouch 0
        $iterm connect $tie
        $tie setDoNotTouch 1
      }
    }
  }
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  puts "spare flop ${best}_flop_$index added on [dict get $clock_nets $clock] for [$register getName],\
    [format %.1f [ord::dbu_to_microns [expr {$best_distance / 2}]]] um away"
  return $flop
}

if {!$late && [dict size $clock_nets] > 1} {
  set spare_flops {}
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_flop_\d+$} [$inst getName]]} {
      dict set spare_flops $inst [list [[$inst findITerm CLK] getNet] [centre $inst]]
    } elseif {![string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] &&
              [$inst findITerm CLK] ne "NULL"} {
      set clock [register_clock $inst $clock_nets]
      if {$clock ne "NULL"} {
        lappend registers [list $inst $clock [centre $inst]]
      }
    }
  }
  set moved 0
  foreach entry $registers {
    lassign $entry inst clock place
    if {[covered $place $clock ""]} continue
    set candidates {}
    dict for {flop flop_entry} $spare_flops {
      lassign $flop_entry flop_clock flop_place
      if {$flop_clock ne $clock && [distance $place $flop_place] <= $reach} {
        lappend candidates [list [distance $place $flop_place] $flop]
      }
    }
    set taken NULL
    foreach candidate [lsort -real -index 0 $candidates] {
      set flop [lindex $candidate 1]
      lassign [dict get $spare_flops $flop] old_clock flop_place
      set keeps 1
      foreach other $registers {
        lassign $other - other_clock other_place
        if {$other_clock eq $old_clock && [distance $other_place $flop_place] <= $reach &&
            ![covered $other_place $old_clock $flop]} {
          set keeps 0
          break
        }
      }
      if {$keeps} {
        set taken $flop
        break
      }
    }
    if {$taken eq "NULL"} {
      set added [add_flop $inst $clock $place]
      dict set spare_flops $added [list $clock [centre $added]]
      continue
    }
    set clock_iterm [$taken findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $clock
    dict set spare_flops $taken [list $clock [lindex [dict get $spare_flops $taken] 1]]
    incr moved
    puts "spare flop [$taken getName] moves to [dict get $clock_nets $clock] for [$inst getName]"
  }
  puts "spare flops moved to the clock of registers beyond reach: $moved"
}

# counts as the floorplan stage prints them, and the floor on the share of the level's cells
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && $kind ni {tielo tiehi}} {
    dict incr counts $kind
    incr total
  }
}
dict for {kind count} $counts {
  puts "spares $kind: $count"
}
puts "spare groups: [expr {[dict size $groups] - [llength $removed]}]"
set share [expr {100.0 * $total / max($logic, 1)}]
puts [format "spare share: %d spares, %.2f%% of %d logic cells" $total $share $logic]
if {$share < $::env(SPARE_MIN_SHARE)} {
  error [format "spares are %.2f%% of the level's cells, under %s%%" $share $::env(SPARE_MIN_SHARE)]
}
