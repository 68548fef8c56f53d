# each memory clock pin that a clock gate drives gets the gate beside it, half a micron off the macro's
# edge, so that the gated net stays short; detailed placement then legalizes it
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq ""} continue

    lassign [$iterm getAvgXY] found x y
    set width [[$gate getMaster] getWidth]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $width - [ord::microns_to_dbu 0.5]}]
    } else {
      set x [expr {[$box xMax] + [ord::microns_to_dbu 0.5]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "macro clock gate [$gate getName] beside [$inst getName]/[[$iterm getMTerm] getName]"
    incr gates
  }
}
puts "macro clock gates placed: $gates"
