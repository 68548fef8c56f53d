# ECO_STEP: place and route each save a database, so that make starts again at the step that changed, and report
# times the final database at each corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(ECO_STEP)
set start [clock seconds]
if {$step eq "place"} {
  read_db $::env(ECO_START)
} elseif {$step eq "route"} {
  read_db $::env(ECO_PLACED)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$step eq "report"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# the clock pin's root: the port or clock gate that a chain of buffers leads back to
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# pins and places of a net's cells, to tell afterwards which nets the step changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco %s %s: setup %.1f ps, hold %.1f ps" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}

if {$step eq "place"} {
  remove_fillers

  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  set old_cells {}
  set old_places {}
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
    dict set old_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  estimate_parasitics -placement
  report_slack start

  source $::env(ECO_EDITS)
  puts "eco: patch adds [llength $eco_new_cells] cells and touches [llength $eco_touched_nets] nets"

  # scan flops as the flow's scan replacement makes them; the enable and the chain are joined once placed
  set scan_flops {}
  dict for {name clock} $eco_new_flops {
    set inst [$block findInst $name]
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $old_master -> drive flavor]} {
      error "eco: new flop $name is a $old_master, which has no scan twin"
    }
    set nets {}
    foreach pin {D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    dict set scan_flops $name $clock
  }

  # each new cell starts at the mean place of the cells that drive it and that it drives, over a few rounds,
  # since new cells also feed each other
  set new_cells [lmap name $eco_new_cells {$block findInst $name}]
  set places {}
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || !([$iterm isOutputSignal] || [$other isOutputSignal])} continue
          if {[dict exists $places $cell]} {
            lassign [dict get $places $cell] x y
          } elseif {[$cell isPlaced]} {
            lassign [center $cell] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  foreach inst $new_cells {
    if {![dict exists $places $inst]} {
      error "eco: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }

  # clock and scan enable from the nearest flop on the same ungated clock, whose clock net is a leaf of the tree
  set domain_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $scan_flops [$inst getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domain_flops $root $inst
  }
  dict for {name clock} $scan_flops {
    set inst [$block findInst $name]
    if {![dict exists $domain_flops $clock]} {
      error "eco: no flop hangs straight off the $clock tree"
    }
    set here [center $inst]
    set nearest ""
    foreach other [dict get $domain_flops $clock] {
      set gap [distance $here [center $other]]
      if {$nearest eq "" || $gap < $best} {
        set nearest $other
        set best $gap
      }
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    puts "eco: $name clocked from [[[$nearest findITerm CLK] getNet] getName] beside [$nearest getName]"
  }

  # the top's chains, traced from their scan inputs through flops and the buffers and inverter pairs that
  # repair put on the way
  set first_chain $::env(SCAN_FIRST_CHAIN)
  set chains {}
  for {set chain $first_chain} {$chain < $first_chain + $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set links {}
    set flops {}
    while {1} {
      set next ""
      set frontier [list $net 0]
      while {[llength $frontier] && $next eq ""} {
        set frontier [lassign $frontier current inverted]
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {!$inverted && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
            set next $iterm
            break
          }
          if {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet] [expr {$inverted ^ [string match INV* $master]}]
              }
            }
          }
        }
      }
      if {$next eq ""} break
      lappend links [list [[$next getNet] getName] [[$next getInst] getName]]
      lappend flops [$next getInst]
      set net [[[$next getInst] findITerm QN] getNet]
    }
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {[$end getFirstOutput] ne "NULL" && [regexp {^(BUF|HB)} [[[[$end getFirstOutput] getInst] getMaster] getName]]} {
      set end [[[[$end getFirstOutput] getInst] findITerm A] getNet]
    }
    if {[llength $flops] == 0 || $end ne [[[lindex $flops end] findITerm QN] getNet]} {
      error "eco: scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    dict set chains $chain [dict create links $links root [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]]
    puts "eco: scan chain $chain: [llength $flops] flops on [dict get $chains $chain root]"
  }

  # each new flop joins the shortest chain of its clock, at the link that it lengthens least, in order of
  # placement from west to east
  set order [lsort -integer -index 1 [lmap {name clock} $scan_flops {list $name [lindex [center [$block findInst $name]] 0] $clock}]]
  foreach entry $order {
    lassign $entry name x clock
    set inst [$block findInst $name]
    set chain ""
    dict for {number record} $chains {
      if {[dict get $record root] ne $clock} continue
      if {$chain eq "" || [llength [dict get $record links]] < [llength [dict get $chains $chain links]]} {
        set chain $number
      }
    }
    if {$chain eq ""} {
      error "eco: no scan chain runs on $clock"
    }
    set links [dict get $chains $chain links]
    set here [center $inst]
    set best_index -1
    for {set index 1} {$index < [llength $links]} {incr index} {
      lassign [lindex $links $index] net_name sink_name
      set driver [[$block findNet $net_name] getFirstOutput]
      set from [center [$driver getInst]]
      set to [center [$block findInst $sink_name]]
      set cost [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
      if {$best_index < 0 || $cost < $best_cost} {
        set best_index $index
        set best_cost $cost
      }
    }
    lassign [lindex $links $best_index] net_name sink_name
    set sink [[$block findInst $sink_name] findITerm SI]
    set output [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect [$block findNet $net_name]
    $sink disconnect
    $sink connect $output
    set links [linsert [lreplace $links $best_index $best_index [list [$output getName] $sink_name]] \
      $best_index [list $net_name $name]]
    dict set chains $chain links $links
    puts "eco: $name joins scan chain $chain before $sink_name"
  }
  dict for {chain record} $chains {
    puts "eco: scan chain $chain now holds [llength [dict get $record links]] flops"
  }

  # only the new cells move: the rest is locked through legalization and repair, which would otherwise shift
  # neighbours a site or two to make room for its buffers
  proc lock_old_cells {old_cells} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $old_cells [$inst getName]] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  proc unlock_old_cells {old_cells} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus [dict get $old_cells [$inst getName]]
      }
    }
  }
  lock_old_cells $old_cells
  detailed_placement

  # repair on the new and rewired logic alone: every other cell and net is held
  estimate_parasitics -placement
  report_slack placed
  set free_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      dict set free_nets $name 1
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  detailed_placement
  unlock_old_cells $old_cells
  check_placement
  estimate_parasitics -placement
  report_slack repaired
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

  set kept 0
  set altered {}
  dict for {name place} $old_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [[$inst getMaster] getName] [$inst getLocation]] eq $place} {
      incr kept
    } else {
      lappend altered "$name ([join $place { }] to [[$inst getMaster] getName] [$inst getLocation])"
    }
  }
  puts "eco: [llength $altered] cells of the start moved or resized, $kept kept"
  if {[llength $altered]} {
    puts "eco: such as [join [lrange $altered 0 9] {, }]"
  }

  # nets whose cells or pins changed, for the route step
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  set handle [open $::env(ECO_NETS) w]
  puts $handle [join $changed \n]
  close $handle
  puts "eco: [llength $changed] nets to route, [expr {[llength [$block getInsts]] - [dict size $old_cells]}] cells more"
  write_db $::env(ECO_PLACED)
} elseif {$step eq "report"} {
  report_slack routed
  foreach corner {slow fast} {
    puts [format "eco routed %s: setup tns %.1f ps" $corner [total_negative_slack -max -corner $corner]]
  }
} else {
  set handle [open $::env(ECO_NETS)]
  set changed [split [string trim [read $handle]] \n]
  close $handle

  # only the changed nets lose their wires; the router keeps the rest and makes way where it must
  proc reroute {names} {
    global_route -start_incremental
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  reroute $changed

  set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]

  # An ECO's route can stop at a pin without an access point (DRT-1231) on a net that was not touched; that
  # net's wires are destroyed too and the route is run again.
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_arguments} message]} break
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {\S+} $message] {
      set name [string trim $word {'",.:()}]
      set parts [split $name /]
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      if {$inst ne "NULL" && [$inst findITerm [lindex $parts end]] ne "NULL"} {
        set net [[$inst findITerm [lindex $parts end]] getNet]
        if {$net ne "NULL"} {
          lappend blocked [$net getName]
        }
      } elseif {[$block findNet $name] ne "NULL"} {
        lappend blocked $name
      }
    }
    if {![llength $blocked]} {
      error "eco: DRT-1231 names no net: $message"
    }
    puts "eco: DRT-1231, rerouting [join $blocked {, }]"
    reroute $blocked
  }

  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }

  source_env_var_if_exists PRE_FILLCELL_TCL
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(ECO_ROUTED)
}
puts "eco: step $step took [expr {[clock seconds] - $start}] s"
