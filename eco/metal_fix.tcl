# release 1.3 in metal alone: a word write of a read-only register answers ERROR. The address phase's error
# register also takes hready & hwrite & read_only, where read_only = haddr[9] ? (haddr[4] | haddr[3] | haddr[2])
# : ~haddr[3]; an address that is neither global nor a channel's is an error already, so haddr[9] tells the two apart

# the load that changes, and the signals that the fix taps: an input port's net or one of its buffered copies,
# or the net on a cell's pin
set fix_load {u_ahb_registers.phase_error$_DFFE_PP_ D}
set fix_signals {
  a9 {port ahb_haddr[9]}
  a4 {port ahb_haddr[4]}
  a3 {port ahb_haddr[3]}
  a2 {port ahb_haddr[2]}
  hready {port ahb_hready}
  write_next {pin u_ahb_registers.phase_write$_DFFE_PP_ D}
}

# gates in order: name, spare kind, inputs; "old" is the load's present net, and inputs left out stay tied. The
# write register's next state equals hwrite wherever hready is high, and unlike the hwrite wire, which runs on M5
# past the spares, it lies on the lowest layers beside them
set fix_gates {
  channel_upper_n oai21 {A1 a4 A2 a2 B a9}
  page_match xnor2 {A a9 B a3}
  page_miss inv {A page_match}
  read_only nand2 {A page_miss B channel_upper_n}
  write_n aoi21 {A1 hready A2 write_next}
  write inv {A write_n}
  error ao22 {A1 write A2 read_only B1 old B2 old}
}
set fix_output error
