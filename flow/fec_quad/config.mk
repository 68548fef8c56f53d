PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT)/flow/scripts
QUAD_BUILD ?= $(PROJECT)/build/fec_quad

export DESIGN_NAME = fec_quad
export PLATFORM = asap7
export WORK_HOME = $(QUAD_BUILD)/orfs

# netlist and constraints
export SYNTH_NETLIST_FILES = $(QUAD_BUILD)/synth/fec_quad.v
export SDC_FILE = $(PROJECT)/constraints/fec_quad.sdc

# libraries: slow corner for the flow, fast corner beside it for hold
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# the platform sets this list after the design's settings are read, so it is overridden;
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the scan swap and the RTL
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
# outline frozen with the RTL: 1.5:1 at 52% of the first netlist, so that a netlist change raises the
# utilization rather than moving the outline; the core keeps two rows from the south, north and east
export DIE_AREA = 0 0 63.821 96.002
export CORE_AREA = 0 0.54 63.281 95.462
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/macro_keepouts.tcl
export MACRO_ROWS_HALO_X = 0.864
export MACRO_ROWS_HALO_Y = 0.54
export HOLD_BUFFER_STRIP = 4.32
export HOLD_BUFFER_DENSITY = 40
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# spare cells, placed after the power grid: one group in every bin of at most the pitch (um), each
# cell within the gap (um) of a spare of every kind; a group's cells as kind:cell:count. After global
# placement a group with no logic cell within the gap is removed, and the spares left must make at least
# the share (%) of the level's logic cells
export SPARE_GROUP_PITCH = 32
export SPARE_MAX_GAP = 40
# the flow keeps groups and serves registers within the gap less this margin, for the cells' later moves
export SPARE_REACH_MARGIN = 10
export SPARE_TIE_FANOUT = 8
export SPARE_MIN_SHARE = 1
export SPARE_CLOCKS = clk
export SPARE_CELLS = inv:INVx2_ASAP7_75t_R:4 buf:BUFx4_ASAP7_75t_R:2 nand2:NAND2x2_ASAP7_75t_R:3 \
  nor2:NOR2x2_ASAP7_75t_R:3 aoi21:AOI21x1_ASAP7_75t_R:2 oai21:OAI21x1_ASAP7_75t_R:2 ao22:AO22x2_ASAP7_75t_R:2 \
  xnor2:XNOR2x2_ASAP7_75t_R:2 flop:SDFHx1_ASAP7_75t_R:4

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_CHAINS = 4

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
