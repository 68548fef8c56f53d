# metal-only fix on the routed top, in three steps (METAL_STEP):
#   edit   takes spare gates off their tie nets and connects them and the changed load, as METAL_FIX says
#   route  routes the changed nets in a scratch session where every other net is held as special wiring
#   finish reads the spliced layout, checks it and saves it for the flow's final stages
# No cell is added, removed, moved or resized.

set step $::env(METAL_STEP)
set work $::env(METAL_DIR)
source $::env(METAL_HOOKS)

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc microns {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# a spare is free while every input is on a spare tie net and its output drives nothing
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_g*_zero_* [$net getName]] && \
        ![string match spare_g*_one_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# the wire of a net as shapes: {via NAME X Y BOXES} or {wire LAYER BOX}, boxes as {LAYER X0 Y0 X1 Y1}
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend shapes [list via [$via getName] $x $y $boxes]
    } else {
      set layer [[$shape getTechLayer] getName]
      lappend shapes [list wire $layer [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $shapes
}

# the layer whose mask a shape is drawn on: a via's cut layer
proc mask_layer {shape} {
  if {[lindex $shape 0] eq "wire"} { return [lindex $shape 1] }
  foreach box [lindex $shape 4] {
    if {[string match V* [lindex $box 0]]} { return [lindex $box 0] }
  }
  error "via [lindex $shape 1] has no cut"
}

proc shape_boxes {shape} {
  if {[lindex $shape 0] eq "via"} { return [lindex $shape 4] }
  return [list [lindex $shape 2]]
}

# pin shapes of an instance terminal in the die's coordinates
proc pin_boxes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc boxes_overlap {first second} {
  foreach a $first {
    foreach b $second {
      lassign $a layer_a ax0 ay0 ax1 ay1
      lassign $b layer_b bx0 by0 bx1 by1
      if {$layer_a eq $layer_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { return 1 }
    }
  }
  return 0
}

proc read_manifest {path} {
  set manifest {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict lappend manifest [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $manifest
}

if {$step eq "edit"} {
  read_db $::env(METAL_START)
  set block [ord::get_db_block]
  source $::env(METAL_FIX)

  lassign $fix_load load_name load_pin
  set load [$block findInst $load_name]
  if {$load eq "NULL" || [$load findITerm $load_pin] eq "NULL"} {
    error "no load $load_name/$load_pin"
  }
  set load_iterm [$load findITerm $load_pin]
  set old_net [$load_iterm getNet]
  set load_place [center $load_iterm]

  # free spares of each group by kind
  set needed {}
  foreach {name kind inputs} $fix_gates {
    dict incr needed $kind
  }
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} continue
    if {![dict exists $needed $kind] || ![spare_free $inst]} continue
    dict lappend groups $group $kind $inst
  }

  # the nearest group to the load that has every kind the fix needs
  set best {}
  dict for {group members} $groups {
    set counts {}
    set places {}
    foreach {kind inst} $members {
      dict incr counts $kind
      lappend places [center $inst]
    }
    set complete 1
    dict for {kind count} $needed {
      if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} { set complete 0 }
    }
    if {!$complete} continue
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    set reach [distance [list $x $y] $load_place]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $group $reach [list $x $y]]
    }
  }
  if {$best eq ""} {
    error "no spare group has every kind of $needed"
  }
  lassign $best group reach group_place

  # each gate takes the group's spare of its kind that lies nearest the load
  set spares {}
  foreach {name kind inputs} $fix_gates {
    set choice {}
    foreach {member_kind inst} [dict get $groups $group] {
      if {$member_kind ne $kind || $inst in [dict values $spares]} continue
      if {$choice eq "" || [distance [center $inst] $load_place] < [distance [center $choice] $load_place]} {
        set choice $inst
      }
    }
    dict set spares $name $choice
  }

  # each tapped signal on the net of its port's buffer tree that comes nearest the group, or on its pin's net
  proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[buffer_tree [$output getNet]]
        }
      }
    }
    return $nets
  }
  set signal_nets [dict create old $old_net]
  set taps {}
  foreach {signal source} $fix_signals {
    lassign $source kind name pin
    if {$kind eq "pin"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "no net on $name/$pin"
      }
      set candidates [list [[$inst findITerm $pin] getNet]]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
      }
      set candidates [buffer_tree [$bterm getNet]]
    }
    set choice {}
    foreach net $candidates {
      foreach iterm [$net getITerms] {
        set gap [distance [center $iterm] $group_place]
        if {$choice eq "" || $gap < [lindex $choice 1]} {
          set choice [list $net $gap]
        }
      }
    }
    dict set signal_nets $signal [lindex $choice 0]
    lappend taps $signal [lindex $choice 0] [lindex $choice 1]
  }

  set gap [tcl::mathfunc::min {*}[lmap iterm [$old_net getITerms] {distance [center $iterm] $group_place}]]
  lappend taps old $old_net $gap

  # the edit: spare inputs off their tie nets onto the signals, outputs onto new nets, and the load onto the fix
  set manifest [open $work/fix.tsv w]
  set tie_nets {}
  foreach {name kind inputs} $fix_gates {
    set net [odb::dbNet_create $block eco_$name]
    dict set signal_nets $name $net
    puts $manifest [list new [$net getName]]
  }
  foreach {name kind inputs} $fix_gates {
    set inst [dict get $spares $name]
    $inst setDoNotTouch 0
    foreach {pin signal} $inputs {
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      dict set tie_nets [$tie getName] $tie
      $iterm disconnect
      $iterm connect [dict get $signal_nets $signal]
    }
    [$inst findITerm Y] connect [dict get $signal_nets $name]
    $inst setDoNotTouch 1
    puts $manifest [list spare [$inst getName] $kind $name [microns [distance [center $inst] $load_place]]]
  }

  # the old wire keeps the load and goes to the fix's output: it is cut at the old driver's pin, and the old net
  # is routed anew to its new loads, so that no wire above the lowest layers has to change for the load
  set driver NULL
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} {
    error "[$old_net getName] has no driver"
  }
  set cuts 0
  foreach shape [wire_shapes $old_net] {
    if {![boxes_overlap [shape_boxes $shape] [pin_boxes $driver]]} continue
    if {[lindex $shape 0] ne "via"} {
      error "a wire of [$old_net getName] lies on its driver's pin: [lindex $shape 2]"
    }
    puts $manifest [list cut [$old_net getName] {*}[lrange $shape 1 3]]
    incr cuts
  }
  if {$cuts == 0} {
    error "no shape of [$old_net getName] lies on its driver's pin"
  }
  puts $manifest [list move [$old_net getName] eco_$fix_output]
  $load_iterm disconnect
  $load_iterm connect [dict get $signal_nets $fix_output]

  foreach {signal net gap} $taps {
    if {$signal eq "old"} {
      puts $manifest [list old [$net getName] [microns $gap]]
    } else {
      puts $manifest [list tap [$net getName] $signal [microns $gap]]
    }
  }
  dict for {name net} $tie_nets {
    $net setDoNotTouch 1
    puts $manifest [list tie $name]
  }
  puts $manifest [list load $load_name $load_pin [$old_net getName] eco_$fix_output]
  puts $manifest [list group $group [microns $reach]]
  close $manifest
  write_def $work/edited.def
  puts "metal edit: group $group at [microns $reach] um from the load, [dict size $spares] spares, [dict size $tie_nets] tie nets, $cuts cuts"
}

if {$step eq "route"} {
  foreach lef $::env(METAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(METAL_DEF)
  set block [ord::get_db_block]
  set manifest [read_manifest $::env(METAL_MANIFEST)]

  # nets that keep their wire and gain pins, which the router extends, nets routed anew, and all the rest held
  set moved [lindex [dict get $manifest move] 0 1]
  set kept [concat [lmap entry [dict get $manifest tap] {lindex $entry 0}] $moved]
  set anew [concat [lmap entry [dict get $manifest new] {expr {[lindex $entry 0] eq $moved ? [continue] : [lindex $entry 0]}}] \
    [lmap entry [dict get $manifest tie] {lindex $entry 0}] [lmap entry [dict get $manifest old] {lindex $entry 0}]]
  set before {}
  set length_before {}
  foreach name $kept {
    dict set before $name [wire_shapes [$block findNet $name]]
    dict set length_before $name [[[$block findNet $name] getWire] getLength]
  }
  foreach name $anew {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  proc hold_shapes {net shapes} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y
        odb::dbSBox_create $special [[ord::get_db_tech] findVia $name] $x $y NONE
      } else {
        lassign [lindex $shape 2] layer x0 y0 x1 y1
        odb::dbSBox_create $special [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
      }
    }
  }

  # every other net becomes special, its wire turned into special shapes, so that the router can neither
  # move nor reroute it
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $kept || [$net getName] in $anew} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      hold_shapes $net [wire_shapes $net]
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "metal route: $held nets held, [llength $kept] kept and extended, [llength $anew] routed anew"

  set_routing_layers -signal $::env(METAL_LAYERS_ALL)
  metal_net_layers $::env(METAL_LAYERS_NEW) [lmap name [concat $kept $anew] {get_nets $name}]
  global_route -verbose
  metal_detailed_route $work/route_drc.rpt

  # what the kept nets gained and lost, by layer
  foreach name $kept {
    set old [dict get $before $name]
    set new [wire_shapes [$block findNet $name]]
    set added {}
    set removed {}
    foreach shape $new {
      if {$shape ni $old} { dict incr added [mask_layer $shape] }
    }
    foreach shape $old {
      if {$shape ni $new} { dict incr removed [mask_layer $shape] }
    }
    puts "metal route: net $name added {$added} removed {$removed}"
  }

  # wire of every changed net, and what the kept nets gained
  foreach name [concat $kept $anew] {
    set wire [[$block findNet $name] getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set gained [expr {[dict exists $length_before $name] ? $length - [dict get $length_before $name] : $length}]
    puts "metal route: length $name [microns $length] um, [microns $gained] um new"
  }
  write_def $work/routed.def
}

if {$step eq "finish"} {
  foreach lef $::env(METAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(METAL_DEF)
  set faults [metal_check $work/final_drc.rpt]
  puts "metal finish: $faults wiring faults"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
