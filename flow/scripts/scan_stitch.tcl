# scan chains by location: the flops of each clock domain are cut into strips from west to east,
# and each chain runs north to south through the west half of its strip and back north through the
# east half, so that both of its ends lie near the scan pins in the north-east
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

source [file join [file dirname [info script]] scan_common.tcl]

proc design_ends {order} {
  set count [llength $order]
  for {set index 0} {$index < $count && [spare [lindex $order $index]]} {incr index} {}
  if {$index > 0 && $index < $count} {
    set order [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
  }
  for {set index [expr {$count - 1}]} {$index >= 0 && [spare [lindex $order $index]]} {incr index -1} {}
  if {$index >= 0 && $index < $count - 1} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  return $order
}

# flops of each domain
set domains {}
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops]} {
    dict set domains [get_name $clock] $flops
  }
}

# chains shared out by the number of flops, at least one a domain
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set chain_count $::env(SCAN_CHAINS)
set shares {}
set left $chain_count
set domain_names [dict keys $domains]
foreach clock $domain_names {
  set domains_left [expr {[llength $domain_names] - [llength $shares]}]
  set share [expr {max(1, round(double($chain_count) * [llength [dict get $domains $clock]] / $total))}]
  set share [expr {min($share, $left - $domains_left + 1)}]
  if {$clock eq [lindex $domain_names end]} {
    set share $left
  }
  dict set shares $clock $share
  incr left -$share
}

# the top numbers its own chains after the partitions'
set chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set chain $::env(SCAN_FIRST_CHAIN)
}
dict for {clock flops} $domains {
  set share [dict get $shares $clock]
  set placed [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[center $inst]}]]
  set size [expr {double([llength $placed]) / $share}]
  for {set strip 0} {$strip < $share} {incr strip} {
    set members [lrange $placed [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $members $half end]]
    set order [design_ends [lmap entry [concat $west $east] {lindex $entry 0}]]

    if {[synchronizer_first_stage [lindex $order end]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $block $inst]
    }

    # synthesis may have merged the port's tie net with other constant loads, and a net that keeps the port's
    # name after the port has left it reads as a second driver of the port in a netlist written from the layout
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_output getNet]
    if {$old_net ne "NULL"} {
      set old_name [$old_net getName]
      $scan_output disconnect
      remove_dangling $old_net
      set tie_net [$block findNet $old_name]
      if {$tie_net ne "NULL"} {
        $tie_net rename "scan_out_${chain}_tie"
      }
    }

    if {[llength [$previous getITerms]] > 1} {
      set previous [port_buffer $block $scan_output $previous "scan_out_buffer_$chain" "scan_out_buffered_$chain"]
      puts "scan chain $chain: buffer at the port"
    }
    $scan_output connect $previous

    puts "scan chain $chain: clock $clock, [llength $order] flops"
    incr chain
  }
}

# a scan flop that no clock reaches would be left off every chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain"
  }
}

# supplies of the port buffers
global_connect
