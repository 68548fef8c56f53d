read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set db [ord::get_db]

# kinds of a group: kind, master, count
set mix {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind cell count
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare kind $kind: no cell $cell"
  }
  lappend mix [list $kind $master $count]
}
lassign $::env(TIELO_CELL_AND_PORT) tielo_cell tielo_port
lassign $::env(TIEHI_CELL_AND_PORT) tiehi_cell tiehi_port
set tielo_master [$db findMaster $tielo_cell]
set tiehi_master [$db findMaster $tiehi_cell]

# free row space: every row less the cells already placed (taps, endcaps, macros) and every blockage,
# the partial ones of the hold buffer strips included; each row keeps its free spans in dbu
set rows {}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  dict set rows [$row getName] [dict create \
    x0 [$box xMin] x1 [$box xMax] y0 [$box yMin] y1 [$box yMax] \
    step $site_width orient [$row getOrient]]
  dict lappend rows_at [$box yMin] [$row getName]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [lsort -integer [dict keys $rows_at]] 0]

set taken {}
proc take_box {x0 y0 x1 y1} {
  upvar rows rows taken taken rows_at rows_at row_height row_height row_base row_base
  set first [expr {($y0 - $row_base) / $row_height - 1}]
  set last [expr {($y1 - $row_base) / $row_height + 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set key [expr {$row_base + $index * $row_height}]
    if {![dict exists $rows_at $key]} continue
    foreach name [dict get $rows_at $key] {
      set row [dict get $rows $name]
      if {[dict get $row y1] <= $y0 || [dict get $row y0] >= $y1} continue
      if {[dict get $row x1] <= $x0 || [dict get $row x0] >= $x1} continue
      dict lappend taken $name [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_spans {row taken} {
  set x0 [dict get $row x0]
  set step [dict get $row step]
  set spans {}
  set start $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    set end [expr {$x0 + (($low - $x0) / $step) * $step}]
    if {$end > $start} {
      lappend spans [list $start $end]
    }
    set start [expr {max($start, $x0 + (($high - $x0 + $step - 1) / $step) * $step)}]
  }
  if {[dict get $row x1] > $start} {
    lappend spans [list $start [dict get $row x1]]
  }
  return $spans
}

dict for {name row} $rows {
  set row_taken {}
  if {[dict exists $taken $name]} {
    set row_taken [dict get $taken $name]
  }
  dict set rows $name spans [free_spans $row $row_taken]
}

# nearest free spot for a cell of the given width to a point, by distance between centres along x and y
proc nearest_spot {rows names width x y} {
  set best {}
  set best_distance {}
  foreach name $names {
    set row [dict get $rows $name]
    set row_y [expr {([dict get $row y0] + [dict get $row y1]) / 2}]
    set dy [expr {abs($row_y - $y)}]
    if {$best_distance ne "" && $dy >= $best_distance} continue
    set x0 [dict get $row x0]
    set step [dict get $row step]
    foreach span [dict get $row spans] {
      lassign $span low high
      if {$high - $low < $width} continue
      set left [expr {$x - $width / 2}]
      set left [expr {$x0 + round(double($left - $x0) / $step) * $step}]
      set left [expr {min(max($left, $low), $high - $width)}]
      set distance [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $name $left]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc occupy {rows_name name left width} {
  upvar $rows_name rows
  set spans {}
  foreach span [dict get $rows $name spans] {
    lassign $span low high
    if {$left >= $low && $left + $width <= $high} {
      if {$left > $low} {
        lappend spans [list $low $left]
      }
      if {$high > $left + $width} {
        lappend spans [list [expr {$left + $width}] $high]
      }
    } else {
      lappend spans $span
    }
  }
  dict set rows $name spans $spans
}

proc place_spare {rows_name names inst x y} {
  upvar $rows_name rows
  set width [[$inst getMaster] getWidth]
  set spot [nearest_spot $rows $names $width $x $y]
  if {$spot eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $spot name left
  $inst setOrient [dict get $rows $name orient]
  $inst setLocation $left [dict get $rows $name y0]
  $inst setPlacementStatus FIRM
  occupy rows $name $left $width
}

# bins of at most the group pitch over the core
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(SPARE_GROUP_PITCH)]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $lines}]

proc bin_of {x y} {
  upvar core core columns columns lines lines bin_width bin_width bin_height bin_height
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $bin_width)))}]
  set line [expr {min($lines - 1, max(0, int(($y - [$core yMin]) / $bin_height)))}]
  return "$column,$line"
}

# clock ports of the flops, and the one that reaches a register, directly or through a clock gate
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$bterm getNet]
}

set clock_nets {}
foreach name $::env(SPARE_CLOCKS) {
  dict set clock_nets [port_net $block $name] $name
}

proc register_clock {inst} {
  upvar clock_nets clock_nets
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

# With several clocks, a trial global placement shows where the registers of each lie. The cells then go back
# to where and how they were, so that the flow's own placement starts as it would without the trial; started
# from the trial's positions, it came to a different result.
set votes {}
if {[dict size $clock_nets] > 1} {
  set before {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
      dict set before $inst [list {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
  }
  global_placement -density $::env(PLACE_DENSITY)
  dict for {inst place} $before {
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      set bin [bin_of {*}[$inst getLocation]]
      set clock [register_clock $inst]
      if {$clock ne "NULL"} {
        dict incr votes "$bin $clock"
      }
    }
    lassign $place x y status
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}

# with one clock every group has flops on it; with several, a group in a bin with registers has flops on each
# clock that has registers within two bins of it, since the flow's own placement can move a clock's registers
# that far from the trial's (in t51 an hclk register came 48.9 um from the nearest hclk spare flop with one bin),
# and a group in a bin without registers has none, where a flop would only stretch the clock tree
proc bin_clocks {bin} {
  upvar clock_nets clock_nets votes votes
  if {[dict size $clock_nets] == 1} {
    return [dict keys $clock_nets]
  }
  set occupied 0
  foreach net [dict keys $clock_nets] {
    if {[dict exists $votes "$bin $net"]} {
      set occupied 1
    }
  }
  if {!$occupied} {
    return {}
  }
  lassign [split $bin ,] column line
  set found {}
  foreach net [dict keys $clock_nets] {
    set near 0
    foreach dx {-2 -1 0 1 2} {
      foreach dy {-2 -1 0 1 2} {
        if {[dict exists $votes "[expr {$column + $dx}],[expr {$line + $dy}] $net"]} {
          set near 1
        }
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

# a group stands at the free sites nearest the centre of the free row space of its bin
set targets {}
for {set line 0} {$line < $lines} {incr line} {
  set bin_y0 [expr {[$core yMin] + $line * $bin_height}]
  set bin_y1 [expr {$bin_y0 + $bin_height}]
  for {set column 0} {$column < $columns} {incr column} {
    set bin_x0 [expr {[$core xMin] + $column * $bin_width}]
    set bin_x1 [expr {$bin_x0 + $bin_width}]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    dict for {name row} $rows {
      set row_y [expr {([dict get $row y0] + [dict get $row y1]) / 2.0}]
      if {$row_y < $bin_y0 || $row_y >= $bin_y1} continue
      foreach span [dict get $row spans] {
        set low [expr {max([lindex $span 0], $bin_x0)}]
        set high [expr {min([lindex $span 1], $bin_x1)}]
        if {$high <= $low} continue
        set area [expr {$area + $high - $low}]
        set sum_x [expr {$sum_x + ($high - $low) * ($high + $low) / 2.0}]
        set sum_y [expr {$sum_y + ($high - $low) * $row_y}]
      }
    }
    if {$area > 0} {
      lappend targets [list [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}] \
        [bin_clocks "$column,$line"]]
    }
  }
}

# a tie cell drives at most this many spare inputs, so that no tie net needs repair
set tie_fanout $::env(SPARE_TIE_FANOUT)
set scan_enable [[$block findBTerm scan_en] getNet]

# next tied input of a group on a constant: a new tie cell and net once the last one is full
proc tie_net {value} {
  upvar prefix prefix ties ties block block tie_fanout tie_fanout
  upvar tielo_master tielo_master tiehi_master tiehi_master tielo_port tielo_port tiehi_port tiehi_port
  if {![dict exists $ties $value] || [dict get $ties $value loads] == $tie_fanout} {
    set index [expr {[dict exists $ties $value] ? [dict get $ties $value index] + 1 : 0}]
    if {$value} {
      set cell [odb::dbInst_create $block $tiehi_master ${prefix}_tiehi_$index]
      set net [odb::dbNet_create $block ${prefix}_one_$index]
      [$cell findITerm $tiehi_port] connect $net
    } else {
      set cell [odb::dbInst_create $block $tielo_master ${prefix}_tielo_$index]
      set net [odb::dbNet_create $block ${prefix}_zero_$index]
      [$cell findITerm $tielo_port] connect $net
    }
    dict set ties $value [dict create index $index loads 0 net $net]
    dict lappend ties cells $cell
    dict lappend ties nets $net
  }
  dict set ties $value loads [expr {[dict get $ties $value loads] + 1}]
  return [dict get $ties $value net]
}

# groups: the gates' inputs tied, the inverters' and buffers' high and the rest low; the flops on the
# clocks of their bin, with the scan enable of the level and their scan inputs left to the chains
set group 0
set counts {}
foreach target $targets {
  lassign $target x y flop_clocks
  set prefix [format "spare_g%02d" $group]
  set ties [dict create cells {} nets {}]

  set members {}
  foreach entry $mix {
    lassign $entry kind master count
    set sequential [$master isSequential]
    set clocks [expr {$sequential ? $flop_clocks : [list NULL]}]
    set index 0
    foreach clock $clocks {
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT"} continue
          set pin [$mterm getName]
          if {[$mterm getSigType] eq "CLOCK"} {
            $iterm connect $clock
          } elseif {$sequential && $pin eq "SE"} {
            $iterm connect $scan_enable
          } elseif {$sequential && $pin eq "SI"} {
            continue
          } else {
            $iterm connect [tie_net [expr {$kind in {inv buf}}]]
          }
        }
        if {!$sequential} {
          $inst setDoNotTouch 1
        }
        lappend members $inst
        dict incr counts $kind
        incr index
      }
    }
  }

  # widest first, so that the flops take the sites nearest the centre
  set members [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $members]
  set nearby {}
  dict for {name row} $rows {
    if {abs([dict get $row y0] - $y) <= 2 * $pitch} {
      lappend nearby $name
    }
  }
  foreach inst [concat $members [dict get $ties cells]] {
    place_spare rows $nearby $inst $x $y
  }
  foreach item [concat [dict get $ties cells] [dict get $ties nets]] {
    $item setDoNotTouch 1
  }
  puts [format "spare group %s at %.2f %.2f, flops on %s" $prefix \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [lmap clock $flop_clocks {$clock getName}]]
  incr group
}

# supply pins by the power grid's own connection rules
global_connect

dict for {kind count} $counts {
  puts "spares $kind: $count"
}
puts "spare groups: $group"

write_db $::env(ODB_FILE)
