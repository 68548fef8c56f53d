# The chains were stitched by place before the tree existed, so their first and last flops, which are the
# registers of the scan ports, may sit anywhere in the spread of the built tree. Each chain of the level's own
# flops takes as its ends the flops among the first and last of its order whose clock arrives nearest the mean
# of their clock's registers, which moves a few scan links between neighbours and no cell.
source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set window 64
set ::scan_end_exclude [expr {[info exists ::env(SCAN_END_EXCLUDE)] ? $::env(SCAN_END_EXCLUDE) : {}}]

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# scan inputs and output ports that a net reaches through buffers and inverters, each with the pin of the net
# that leads there
proc downstream {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $iterm $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach item [downstream [$output getNet]] {
          lappend found [list [lindex $item 0] [lindex $item 1] $iterm]
        }
      }
    }
  }
  return $found
}

proc chain_order {net} {
  set order {}
  while {1} {
    set next ""
    foreach item [downstream $net] {
      if {[lindex $item 0] eq "flop"} {
        set next [[lindex $item 1] getInst]
      }
    }
    if {$next eq ""} break
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  return $order
}

proc arrival {inst} {
  get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise
}

proc clock_name {inst} {
  get_name [lindex [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] 0]
}


# the flop of a list whose arrival lies nearest a time, leaving out the spares, the registers behind clock gates,
# which are no port registers (gated from top_clock_branch.tcl), those that SCAN_END_EXCLUDE names and any that a
# test names
proc nearest {candidates target skip} {
  set best ""
  foreach inst $candidates {
    if {[spare $inst] || [gated [sta::db_to_sta_pin [$inst findITerm CLK]]] || [{*}$skip $inst]} continue
    set excluded 0
    foreach pattern $::scan_end_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {$excluded} continue
    set distance [expr {abs([arrival $inst] - $target)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc no_flop {inst} {
  return 0
}

proc relink {inst net} {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
}

proc flop_output {inst} {
  [$inst findITerm QN] getNet
}

proc flop_input {inst} {
  [$inst findITerm SI] getNet
}

# mean arrival of the registers of each clock on the free clock, where the port registers are
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sums {}
set counts {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] is_macro] || [gated $pin]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set name [get_name $clocks]
  dict incr counts $name
  if {![dict exists $sums $name]} {
    dict set sums $name 0.0
  }
  dict set sums $name [expr {[dict get $sums $name] + [get_property $pin arrival_max_rise]}]
}

foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
  set in_net [$port getNet]
  set order [chain_order $in_net]
  if {[llength $order] < 2 * $window + 2} continue
  # on the partitions' clock the ends aim at the partitions' own arrival, since their scan pins share the top's scan
  # port groups (partition_arrival from top_clock_branch.tcl); elsewhere at the mean of the free registers
  set clock [clock_name [lindex $order 0]]
  if {$clock eq $::env(CLOCK_PORT)} {
    set target [mean [partition_arrival]]
  } else {
    set target [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
  }
  set first_before [arrival [lindex $order 0]]
  set last_before [arrival [lindex $order end]]

  # first flop: the chosen one moves to the head, and its neighbours close up behind it. Where the window holds
  # registers behind clock gates alone, it widens until it holds a free one.
  set span $window
  while {[set start [nearest [lrange $order 0 [expr {$span - 1}]] $target no_flop]] eq ""} {
    if {2 * $span > [llength $order] / 2} {
      error "scan ends: chain $chain has no free register in its first half"
    }
    set span [expr {2 * $span}]
  }
  set index [lsearch -exact $order $start]
  if {$index > 0} {
    set head [lindex $order 0]
    set head_input [flop_input $head]
    set start_input [flop_input $start]
    set after [lindex $order [expr {$index + 1}]]
    relink $start $head_input
    relink $head [flop_output $start]
    relink $after $start_input
  }

  # last flop: the chosen one moves to the tail, and the path to the port now starts at it
  set order [chain_order $in_net]
  set span $window
  while {[set end [nearest [lrange $order end-[expr {$span - 1}] end] $target synchronizer_first_stage]] eq ""} {
    if {2 * $span > [llength $order] / 2} {
      error "scan ends: chain $chain has no free register in its second half"
    }
    set span [expr {2 * $span}]
  }
  set index [lsearch -exact $order $end]
  set tail [lindex $order end]
  if {$index < [llength $order] - 1} {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set after [lindex $order [expr {$index + 1}]]
    relink $after [flop_input $end]
    relink $end [flop_output $tail]
    set end_net [flop_output $end]

    # the port's own buffer, if it drives the port alone, now takes its input from the new last flop;
    # otherwise the port gets one, as at stitching
    set port_net [$out_port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set loads [llength [$port_net getITerms]]
    if {$driver ne "" && $loads == 1 && [string match BUF* [[$driver getMaster] getName]]} {
      set buffer_input [$driver findITerm A]
      set old_net [$buffer_input getNet]
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $buffer_input disconnect
      $buffer_input connect $end_net
      $driver setDoNotTouch $kept
    } else {
      set old_net $port_net
      $out_port disconnect
      $out_port connect [port_buffer $block $out_port $end_net "scan_out_end_buffer_$chain" "scan_out_end_$chain"]
      global_connect
    }

    # repair may have put buffers or inverters on the old way to the port, which now drive nothing
    set before [llength [$block getInsts]]
    remove_dangling $old_net
    set dropped [expr {$before - [llength [$block getInsts]]}]
    if {$dropped} {
      puts "scan ends: chain $chain, $dropped cells left without loads removed"
    }
  }

  set order [chain_order $in_net]
  if {[lindex $order end] ne $end || [lindex $order 0] ne $start} {
    error "scan ends: chain $chain did not take its new ends"
  }
  puts [format "scan ends: chain %s on %s, mean %.1f ps, first %.1f -> %.1f ps, last %.1f -> %.1f ps" $chain $clock \
    $target $first_before [arrival $start] $last_before [arrival $end]]
}
