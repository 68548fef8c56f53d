set scripts [file dirname [info script]]
source $scripts/spare_reach.tcl
source $scripts/scan_stitch.tcl
source $scripts/macro_clock_gates.tcl
