source [file join [file dirname [info script]] top_floorplan.tcl]
set block [ord::get_db_block]
lassign $::core_box core_x0 core_y0 core_x1 core_y1

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setPlacementStatus FIRM
}

# partitions: u_quad0 is north-west in R0, the south copy is mirrored about x and the east copy about y
foreach inst [$block getInsts] {
  if {![regexp {^u_quad([0-3])$} [$inst getName] -> quad]} continue
  set east [expr {$quad >= 2}]
  set south [expr {$quad % 2}]
  set orientation [lindex {R0 MX MY R180} [expr {2 * $east + $south}]]
  set x [expr {$east ? [snap_down [expr {$core_x1 - $::quad_width}] $::site_width] : $core_x0}]
  if {$south} {
    set y [snap_down [expr {$::centre_y - $::quad_channel / 2 - $::quad_height}] $::row_height]
  } else {
    set y [snap_up [expr {$::centre_y + $::quad_channel / 2}] $::row_height]
  }
  place_fixed $inst $x $y $orientation
}

# banks: channel 4p+k is bank k of partition p, counted from the west, in the row on the partition's side;
# each pair faces across its channel, the west bank mirrored so that its pins face east. The banks of channels 0
# and 4 stand 0.1 um further west, so that the VSS strap near their pins' west end lies wholly on the pins rather
# than across their ends, where it would leave the crossings without vias.
set pair_pitch [expr {2 * $::bank_width + $::bank_channel + $::back_gap}]
set strap_clearance [ord::microns_to_dbu 0.1]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {\[([0-9]+)\\?\]\.u_bank\.} [$inst getName] -> channel]} continue
  set quad [expr {$channel / 4}]
  set slot [expr {($quad >= 2 ? 4 : 0) + $channel % 4}]
  set x [expr {$::spine_x + ($slot / 2) * $pair_pitch}]
  if {$slot % 2} {
    set x [snap_up [expr {$x + $::bank_width + $::bank_channel}] $::site_width]
    set orientation R0
  } else {
    set orientation MY
  }
  if {$slot == 0} {
    set x [expr {$x - $strap_clearance}]
  }
  set y [expr {$quad % 2 ? $core_y0 : $::north_y}]
  place_fixed $inst $x $y $orientation
  lappend banks $inst
}
if {[llength $banks] != 16} {
  error "found [llength $banks] banks, expected 16"
}

# the block buffer of the rs decoder in the middle of the central strip, pins to the west
set strip_y0 [expr {$core_y0 + $::bank_height}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_block_buffer.* [$inst getName]]} continue
  set master [$inst getMaster]
  set x [snap_down [expr {$::spine_x + ($::spine_width - [$master getWidth]) / 2}] $::site_width]
  set y [snap_down [expr {($strip_y0 + $::north_y - [$master getHeight]) / 2}] $::row_height]
  place_fixed $inst $x $y R0
  set block_buffer $inst
}

# a strip of low density along the pin edge of every memory keeps room for hold buffers;
# it starts a little past the halo so that the endcaps there stay outside it
set endcap_room [ord::microns_to_dbu 0.54]
set strip [ord::microns_to_dbu $::env(HOLD_BUFFER_STRIP)]
foreach inst [concat $banks [list $block_buffer]] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west [expr {[$box xMax] + $::halo_x + $endcap_room}]
    set east [expr {$west + $strip}]
  } else {
    set east [expr {[$box xMin] - $::halo_x - $endcap_room}]
    set west [expr {$east - $strip}]
  }
  create_blockage -max_density $::env(HOLD_BUFFER_DENSITY) -region [lmap value \
    [list $west [$box yMin] $east [$box yMax]] {ord::dbu_to_microns $value}]
}

# the block buffer's north and south edges lie about 1 um from the banks, and the wires of the cells
# packed against its east edge squeezed west through those gaps, where global routing overflowed by up
# to four tracks (run t34); a strip of the same low density along that edge thins them
set box [$block_buffer getBBox]
set west [expr {[$box xMax] + $::halo_x + $endcap_room}]
create_blockage -max_density $::env(HOLD_BUFFER_DENSITY) -region [lmap value \
  [list $west [$box yMin] [expr {$west + $strip}] [$box yMax]] {ord::dbu_to_microns $value}]
