# The groups were placed on a grid before there was a placement, so some stand where no logic came to lie,
# in bare corners beyond the partitions at the top. A group stays only where a placed cell of the level's own
# logic lies within SPARE_MAX_GAP of one of its gates or flops, measured between centres along x and y as the
# floorplan check measures the gap; the others are removed before the chains are stitched.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(SPARE_MAX_GAP)]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
