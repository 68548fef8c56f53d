PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT)/flow/scripts
TOP_BUILD ?= $(PROJECT)/build/gunnel_fec
QUAD_VIEWS ?= $(PROJECT)/build/fec_quad/abstract

export DESIGN_NAME = gunnel_fec
export PLATFORM = asap7
export WORK_HOME = $(TOP_BUILD)/orfs

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/gunnel_fec.v
export SDC_FILE = $(PROJECT)/constraints/gunnel_fec.sdc

# libraries: slow corner for the flow, fast corner beside it for hold; the partition comes as its
# abstract with one timing view a corner
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
TOP_MEMORIES = fakeram7_2048x39 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) $(QUAD_VIEWS)/fec_quad.lef
export ADDITIONAL_LIBS = $(foreach memory,$(TOP_MEMORIES),$(LIB_DIR)/$(memory).lib) $(QUAD_VIEWS)/fec_quad_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach memory,$(TOP_MEMORIES),$(LIB_DIR)/$(memory).lib) \
  $(QUAD_VIEWS)/fec_quad_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach memory,$(TOP_MEMORIES),$(LIB_DIR)/$(memory).lib) \
  $(QUAD_VIEWS)/fec_quad_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_set_rc.tcl

# as in the partition: the platform sets this list after the design's settings are read
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan: the die is derived from the macros and these channels in top_floorplan.tcl
export BANK_CHANNEL = 12
export CENTRAL_STRIP = 30
export QUAD_CHANNEL = 10.8
export SIDE_CHANNEL = 12
export DIE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export MACRO_ROWS_HALO_X = 0.864
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export HOLD_BUFFER_STRIP = 2.16
export HOLD_BUFFER_DENSITY = 40
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# spare cells as in the partition, two inverters and one of each other kind a group, and a flop on
# each clock that has registers in the group's bin
export SPARE_GROUP_PITCH = 32
export SPARE_MAX_GAP = 40
# the flow keeps groups and serves registers within the gap less this margin, for the cells' later moves
export SPARE_REACH_MARGIN = 10
export SPARE_TIE_FANOUT = 8
export SPARE_MIN_SHARE = 1
export SPARE_CLOCKS = clk hclk
export SPARE_CELLS = inv:INVx2_ASAP7_75t_R:2 buf:BUFx4_ASAP7_75t_R:1 nand2:NAND2x2_ASAP7_75t_R:1 \
  nor2:NOR2x2_ASAP7_75t_R:1 aoi21:AOI21x1_ASAP7_75t_R:1 oai21:OAI21x1_ASAP7_75t_R:1 ao22:AO22x2_ASAP7_75t_R:1 \
  xnor2:XNOR2x2_ASAP7_75t_R:1 flop:SDFHx1_ASAP7_75t_R:1

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/top_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_region_members.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares_fix.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 16

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_branch.tcl
export CLOCK_PORT = clk
export PARTITION_CELL = fec_quad
export CLOCK_ARM_OFFSET = 5.0
export CLOCK_SEGMENT = 90
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_PARTITION_LAG = 15
export CLOCK_BALANCE_TOLERANCE = 8
# the free registers in the SRAM wrappers lie on the macros' clock branches, which the placement estimate put up
# to 25 ps late (run t59), so the scan chain ends are not taken among them
export SCAN_END_EXCLUDE = *.u_sram.*
# the chain ends of clk, chosen nearest the partitions' estimate, still arrived 15 to 35 ps before the partitions at
# SS (run t65); one that is more than 5 ps early takes a delay stage
export SCAN_END_TOLERANCE = 5
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_global_route.tcl
export INGRESS_PORTS = in_valid in_soft_i* in_soft_q* in_channel*
export INGRESS_LAYERS = M6-M7
# flat timing counts the ingress from the mean arrival over every register, most of them the partitions', and came
# 10 ps short of the top's own count in release 2.2's clean run, so the repairs from the tree on ask 6 ps more
export INGRESS_MARGIN = 6
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/fill_blockages.tcl

# final stage: the partition's layout goes into the GDS for its four instances; the memories have none
export ADDITIONAL_GDS = $(PROJECT)/build/fec_quad/final/fec_quad.gds
export GDS_ALLOW_EMPTY = fake.*
