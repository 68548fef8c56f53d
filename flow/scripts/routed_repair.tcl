# the last misses of the routed top, mended on its routed database with extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

proc routed_slack {when} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_$when.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_$when.spef
  puts "routed repair: $when, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}

routed_slack before

# the repair asks the ingress for INGRESS_MARGIN more than its budget, as the earlier repairs did
set ::ingress_margin $::env(INGRESS_MARGIN)
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(ROUTE_HOOKS)
routed_timing_repair $::env(RCX_RULES) $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN)
set ::ingress_margin 0
read_sdc $::env(CONSTRAINTS_SDC)
routed_slack after
write_db $::env(RESULTS_DIR)/5_2_route.odb
