# timing view of a routed level at the one corner loaded, and its LEF
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# the timer takes extracted parasitics only from a SPEF file, which is written beside the views and kept
# as the level's own once every view is written
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set name $::env(DESIGN_NAME)
write_spef $::env(VIEW_DIR)/$name.spef
read_spef $::env(VIEW_DIR)/$name.spef

# the view's constraints have no driving cells, which the model would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
