# a synchronizer's first stage may sit inside a chain but never at its end
proc synchronizer_first_stage {inst} {
  regexp {(^|[./])stage1(\[|\.|\$|$)} [$inst getName]
}

# a chain starts and ends on a register of the design rather than on a spare flop, which may stand in a far corner
# of the die and would then set the skew of the scan ports' registers
proc spare {inst} {
  string match spare_* [$inst getName]
}

# a scan output whose last flop also drives logic is reached through a buffer of its own, placed at the port;
# the new net is returned for the port
proc port_buffer {block port net buffer_name net_name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $buffer_name]
  set buffered [odb::dbNet_create $block $net_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set port_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$port_box xMin] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffered
}

# drivers left without loads once a scan output leaves a net, and the cells that then drive only them
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}
