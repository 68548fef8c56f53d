SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DEFAULT_GOAL = place-quad

FLOW_HOME ?= /opt/orfs/flow
BUILD = build
THREADS = 4

include tools/tools.mk
include tools/simulate.mk
include tools/layout.mk
include tools/eco.mk
include tools/route.mk

QUAD = $(BUILD)/fec_quad
TOP = $(BUILD)/gunnel_fec
ECO = $(BUILD)/eco
QUAD_FILES = $(shell python3 scripts/design_files.py designs/fec_quad.json)
TOP_FILES = $(shell python3 scripts/design_files.py designs/gunnel_fec.json)
QUAD_SRAMS = fakeram7_128x64 fakeram7_256x32
TOP_SRAMS = fakeram7_2048x39 fakeregfile_64x64

# Each file that a stage reads is stood for by a hash of its content, which is rewritten only when
# the content changes, so a stage is rebuilt when its inputs change and not when they are touched.
hashed = $(patsubst %,$(BUILD)/hash/%.sha,$(1))

$(BUILD)/hash/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

FORCE:

.PHONY: FORCE synth-quad synth-top floorplan-quad global-place-quad place-quad \
	cts-quad route-quad final-quad abstract-quad prove-quad check-floorplan check-floorplan-bad \
	check-floorplan-top check-floorplan-spares-bad check-floorplan-reach-bad early bench ci

# synthesis
synth-quad: $(QUAD)/synth/fec_quad.v
synth-top: $(TOP)/synth/gunnel_fec.v

$(QUAD)/synth/fec_quad.v: $(call hashed,$(QUAD_FILES) designs/fec_quad.json constraints/fec_quad.sdc tools/synth.tcl tools/tools.mk)
	$(call synthesize,fec_quad,$(QUAD_FILES),constraints/fec_quad.sdc,$(QUAD_SRAMS),)
	python3 scripts/cell_counts.py $@ | tee $(QUAD)/synth/cells.rpt

$(TOP)/synth/gunnel_fec.v: $(call hashed,$(TOP_FILES) designs/gunnel_fec.json constraints/gunnel_fec.sdc tools/synth.tcl tools/tools.mk)
	$(call synthesize,gunnel_fec,$(TOP_FILES),constraints/gunnel_fec.sdc,$(TOP_SRAMS),fec_quad)
	python3 scripts/cell_counts.py $@ | tee $(TOP)/synth/cells.rpt

# partition layout, by stages of the stock flow with the hooks in flow/scripts
QUAD_CONFIG = $(CURDIR)/flow/fec_quad/config.mk
QUAD_RESULTS = $(QUAD)/orfs/results/asap7/fec_quad/base
QUAD_LOGS = $(QUAD)/orfs/logs/asap7/fec_quad/base
QUAD_REPORTS = $(QUAD)/orfs/reports/asap7/fec_quad/base
QUAD_SETTINGS = flow/fec_quad/config.mk constraints/fec_quad.sdc flow/scripts/set_rc.tcl
quad_hooks = $(patsubst %,flow/scripts/%.tcl,$(1))
ORFS_QUAD = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(QUAD_CONFIG) \
	QUAD_BUILD=$(CURDIR)/$(QUAD) NUM_CORES=$(THREADS) $(FLOW_TOOLS) $(QUAD_FLOW_TOOLS)

# a stage's database and its DEF: results name, stage name
define keep_stage
	cp $(QUAD_RESULTS)/$(1).odb $(QUAD)/$(2).odb
	$(ORFS_QUAD) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(2)_def \
	  ODB_FILE=$(CURDIR)/$(QUAD)/$(2).odb DEF_FILE=$(CURDIR)/$(QUAD)/$(2).def > /dev/null
endef

floorplan-quad: $(QUAD)/floorplan.odb
global-place-quad: $(QUAD)/global_place.odb
place-quad: $(QUAD)/placed.odb

$(QUAD)/floorplan.odb: $(call hashed,$(QUAD)/synth/fec_quad.v $(QUAD_SETTINGS) \
	$(call quad_hooks,pins scan_replace macro_place macro_keepouts tapcell pdn spares write_def))
	rm -rf $(QUAD)/orfs
	$(ORFS_QUAD) do-yosys do-1_synth do-floorplan
	$(ORFS_QUAD) run RUN_SCRIPT=$(CURDIR)/flow/scripts/spares.tcl RUN_LOG_NAME_STEM=2_5_spares \
	  ODB_FILE=$(CURDIR)/$(QUAD_RESULTS)/2_floorplan.odb | grep -E '^spare(s| groups)'
	$(call keep_stage,2_floorplan,floorplan)

$(QUAD)/global_place.odb: $(call hashed,$(QUAD)/floorplan.odb $(QUAD_SETTINGS) $(call quad_hooks,post_global_place spare_reach scan_stitch scan_common macro_clock_gates check_flow))
	$(ORFS_QUAD) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call keep_stage,3_3_place_gp,global_place)
	$(ORFS_QUAD) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  ODB_FILE=$(CURDIR)/$@

$(QUAD)/placed.odb: $(call hashed,$(QUAD)/global_place.odb $(QUAD_SETTINGS) $(call quad_hooks,report_stage))
	$(ORFS_QUAD) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call keep_stage,3_place,placed)
	$(ORFS_QUAD) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=placed_report \
	  ODB_FILE=$(CURDIR)/$@ | tee $(QUAD)/placed.rpt | grep -E '^(wns|tns|cells|utilization)'

cts-quad: $(QUAD)/cts.odb

$(QUAD)/cts.odb: $(call hashed,$(QUAD)/placed.odb $(QUAD_SETTINGS) tools/layout.mk $(call quad_hooks,cts_post))
	$(ORFS_QUAD) do-cts
	$(call keep_stage,4_cts,cts)
	$(ORFS_QUAD) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=cts_report \
	  ODB_FILE=$(CURDIR)/$@ CLOCK_TREE_BUILT=1 | tee $(QUAD)/cts.rpt | grep -E '^(wns|tns|hold|skew|cells|utilization)'

# global routing with repair, then detailed routing and filler cells; detailed routing starts only
# from a global route without overflow after its last repair and within ROUTE_WNS_FLOOR (ps) of setup
# at SS. The estimate of global routing puts the top's clock tree about 50 ps later than extraction
# does, so the port paths that bind there gained 22 to 46 ps after detailed routing (runs t17, t40 and
# t44). The router writes a congestion report after a repair only where tracks are still short, so the
# reports of an earlier run are removed first.
ROUTE_WNS_FLOOR = -30

route-quad: $(QUAD)/routed.odb

$(QUAD)/global_route.odb: $(call hashed,$(QUAD)/cts.odb $(QUAD_SETTINGS) $(call quad_hooks,report_stage))
	rm -f $(QUAD_REPORTS)/congestion*.rpt
	$(ORFS_QUAD) do-5_1_grt
	$(call keep_stage,5_1_grt,global_route)
	$(ORFS_QUAD) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=global_route_report \
	  ODB_FILE=$(CURDIR)/$@ CLOCK_TREE_BUILT=1 STAGE_PARASITICS=global_routing \
	  | tee $(QUAD)/global_route.rpt | grep -E '^(wns|tns|hold|skew|cells|utilization)'
	{ $(call global_route_overflow,$(QUAD_LOGS)/5_1_grt.log,$(QUAD_REPORTS)/congestion_post_recover_power.rpt); } \
	  | tee -a $(QUAD)/global_route.rpt

$(QUAD)/routed.odb: $(call hashed,$(QUAD)/global_route.odb $(QUAD_SETTINGS) $(call quad_hooks,report_stage extract))
	awk '/^overflow/ && $$2 != 0 { print "global route overflows by " $$2 " tracks"; exit 1 } \
	  /^wns/ && $$2 < $(ROUTE_WNS_FLOOR) { print "global route misses setup by " -$$2 " ps"; exit 1 }' \
	  $(QUAD)/global_route.rpt
	$(ORFS_QUAD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call keep_stage,5_route,routed)
	$(ORFS_QUAD) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=routed_report \
	  ODB_FILE=$(CURDIR)/$@ CLOCK_TREE_BUILT=1 STAGE_PARASITICS=extraction \
	  | tee $(QUAD)/routed.rpt | grep -E '^(wns|tns|hold|skew|cells|utilization)'
	awk '/violation type:/ { count++ } END { print "drc", count + 0; exit count > 0 }' \
	  $(QUAD_REPORTS)/5_route_drc.rpt | tee -a $(QUAD)/routed.rpt || { rm -f $@; exit 1; }

# final database, DEF, netlist and GDS; the GDS merge leaves the SRAMs as empty cells
final-quad: $(QUAD)/final/fec_quad.gds

$(QUAD)/final/fec_quad.gds: $(call hashed,$(QUAD)/routed.odb $(QUAD_SETTINGS))
	$(ORFS_QUAD) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(@D)
	for kind in odb def v; do cp $(QUAD_RESULTS)/6_final.$$kind $(@D)/fec_quad.$$kind; done
	cp $(QUAD_RESULTS)/6_final.gds $@

# abstract for the top: LEF and a timing view a corner, each view written in a session with its corner
# alone, because with several loaded every view takes the slow clock to output
VIEW_CORNERS = slow typical fast

# The sessions write into a folder beside the views, and the views move into place only once every
# corner has succeeded, the LEF last, so that a failed session leaves no LEF that make takes as done.
# The extraction that the sessions time with is kept as the level's final SPEF.
# level, views folder, flow command, further arguments
define write_views
	$(foreach corner,$(VIEW_CORNERS),$(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl $(4) \
	  RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) ODB_FILE=$(CURDIR)/$(dir $(2))final/$(1).odb \
	  VIEW_SDC=$(CURDIR)/$(2).part/$(1)_views.sdc VIEW_DIR=$(CURDIR)/$(2).part \
	  VIEW_LEF=$(if $(filter slow,$(corner)),1,0) > /dev/null || { echo "$(1): $(corner) view failed"; exit 1; };)
	for view in $(1).lef $(1).spef $(VIEW_CORNERS:%=$(1)_%.lib); do \
	  test -s $(2).part/$$view || { echo "$(1): no $$view"; exit 1; }; \
	done
	mkdir -p $(2)
	mv $(2).part/$(1).spef $(dir $(2))final/$(1).spef
	mv $(2).part/$(1)_views.sdc $(VIEW_CORNERS:%=$(2).part/$(1)_%.lib) $(2)/
	mv $(2).part/$(1).lef $(2)/$(1).lef
	rm -rf $(2).part
endef

abstract-quad: $(QUAD)/abstract/fec_quad.lef

$(QUAD)/abstract/fec_quad.lef: $(call hashed,$(QUAD)/final/fec_quad.gds $(QUAD_SETTINGS) $(call quad_hooks,abstract))
	rm -rf $(@D).part && mkdir -p $(@D).part
	{ echo 'set scan_enable_arcs 1'; grep -v '^set_driving_cell' constraints/fec_quad.sdc; } > $(@D).part/fec_quad_views.sdc
	$(call write_views,fec_quad,$(@D),$(ORFS_QUAD),)

# top layout, by the stages of the stock flow with the top's hooks; the partition enters as its abstract
TOP_CONFIG = $(CURDIR)/flow/gunnel_fec/config.mk
TOP_RESULTS = $(TOP)/orfs/results/asap7/gunnel_fec/base
TOP_LOGS = $(TOP)/orfs/logs/asap7/gunnel_fec/base
TOP_REPORTS = $(TOP)/orfs/reports/asap7/gunnel_fec/base
TOP_SETTINGS = flow/gunnel_fec/config.mk constraints/gunnel_fec.sdc flow/scripts/set_rc.tcl flow/scripts/top_set_rc.tcl
QUAD_ABSTRACT = $(addprefix $(QUAD)/abstract/,fec_quad.lef fec_quad_slow.lib fec_quad_fast.lib)
ORFS_TOP = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	TOP_BUILD=$(CURDIR)/$(TOP) NUM_CORES=$(THREADS) $(FLOW_TOOLS) $(TOP_FLOW_TOOLS)

define keep_top_stage
	cp $(TOP_RESULTS)/$(1).odb $(TOP)/$(2).odb
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(2)_def \
	  ODB_FILE=$(CURDIR)/$(TOP)/$(2).odb DEF_FILE=$(CURDIR)/$(TOP)/$(2).def > /dev/null
endef

.PHONY: floorplan-top global-place-top place-top cts-top route-top final-top
floorplan-top: $(TOP)/floorplan.odb
global-place-top: $(TOP)/global_place.odb
place-top: $(TOP)/placed.odb
cts-top: $(TOP)/cts.odb

$(TOP)/floorplan.odb: $(call hashed,$(TOP)/synth/gunnel_fec.v $(QUAD_ABSTRACT) $(TOP_SETTINGS) \
	$(call quad_hooks,top_floorplan top_pins scan_replace top_macros top_regions tapcell top_pdn spares write_def))
	rm -rf $(TOP)/orfs
	$(ORFS_TOP) do-yosys do-1_synth do-floorplan
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/spares.tcl RUN_LOG_NAME_STEM=2_5_spares \
	  ODB_FILE=$(CURDIR)/$(TOP_RESULTS)/2_floorplan.odb | grep -E '^spare(s| groups)'
	$(call keep_top_stage,2_floorplan,floorplan)

$(TOP)/global_place.odb: $(call hashed,$(TOP)/floorplan.odb $(TOP_SETTINGS) $(call quad_hooks,post_global_place spare_reach scan_stitch scan_common macro_clock_gates check_flow))
	$(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call keep_top_stage,3_3_place_gp,global_place)
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  ODB_FILE=$(CURDIR)/$@

$(TOP)/placed.odb: $(call hashed,$(TOP)/global_place.odb $(TOP_SETTINGS) \
	$(ROUTE_HOOKS) $(call quad_hooks,top_repair ingress_layers spare_reach top_region_members spares_fix report_stage))
	$(ORFS_TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call keep_top_stage,3_place,placed)
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=placed_report \
	  ODB_FILE=$(CURDIR)/$@ | tee $(TOP)/placed.rpt | grep -E '^(wns|tns|hold|cells|utilization)'

$(TOP)/cts.odb: $(call hashed,$(TOP)/placed.odb $(TOP_SETTINGS) tools/layout.mk $(call quad_hooks,top_cts top_clock_branch scan_ends scan_end_delay scan_common view_latency cts_post))
	$(ORFS_TOP) do-cts
	$(call keep_top_stage,4_cts,cts)
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=cts_report \
	  ODB_FILE=$(CURDIR)/$@ CLOCK_TREE_BUILT=1 | tee $(TOP)/cts.rpt | grep -E '^(wns|tns|hold|skew|cells|utilization)'

# routing and the final stage as for the partition; the GDS takes in the partition's own for its four
# instances
route-top: $(TOP)/routed.odb

# the router writes a congestion report after its last repair only where tracks are still short, so
# the reports of an earlier run are removed first
$(TOP)/global_route.odb: $(call hashed,$(TOP)/cts.odb $(TOP_SETTINGS) $(ROUTE_HOOKS) $(call quad_hooks,top_global_route ingress_layers report_stage))
	rm -f $(TOP_REPORTS)/congestion*.rpt
	$(ORFS_TOP) do-5_1_grt
	$(call keep_top_stage,5_1_grt,global_route)
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=global_route_report \
	  ODB_FILE=$(CURDIR)/$@ CLOCK_TREE_BUILT=1 STAGE_PARASITICS=global_routing \
	  | tee $(TOP)/global_route.rpt | grep -E '^(wns|tns|hold|skew|cells|utilization)'
	{ $(call global_route_overflow,$(TOP_LOGS)/5_1_grt.log,$(TOP_REPORTS)/congestion_post_recover_power.rpt); } \
	  | tee -a $(TOP)/global_route.rpt

# the top's last misses are mended on its routed database, on extracted parasitics, before the fillers go in.
# Its ingress into the east partitions read 23 to 31 ps better after detailed routing than at global route
# (runs t56 and t59), which that repair then takes further, so the top routes from a global route within 45 ps
ROUTED_SETUP_MARGIN = 8
ROUTED_HOLD_MARGIN = 5
TOP_ROUTE_WNS_FLOOR = -45

$(TOP)/routed.odb: $(call hashed,$(TOP)/global_route.odb $(TOP_SETTINGS) $(ROUTE_HOOKS) \
	$(call quad_hooks,report_stage extract fill_blockages routed_repair))
	awk '/^overflow/ && $$2 != 0 { print "global route overflows by " $$2 " tracks"; exit 1 } \
	  /^wns/ && $$2 < $(TOP_ROUTE_WNS_FLOOR) { print "global route misses setup by " -$$2 " ps"; exit 1 }' \
	  $(TOP)/global_route.rpt
	$(ORFS_TOP) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP)/routed_before_repair.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/routed_repair.tcl RUN_LOG_NAME_STEM=5_2_routed_repair \
	  ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) \
	  ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) | grep '^routed repair' | tee $(TOP)/routed_repair.rpt
	$(ORFS_TOP) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call keep_top_stage,5_route,routed)
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=routed_report \
	  ODB_FILE=$(CURDIR)/$@ CLOCK_TREE_BUILT=1 STAGE_PARASITICS=extraction \
	  | tee $(TOP)/routed.rpt | grep -E '^(wns|tns|hold|skew|cells|utilization)'
	awk '/violation type:/ { count++ } END { print "drc", count + 0; exit count > 0 }' \
	  $(TOP_REPORTS)/5_route_drc.rpt | tee -a $(TOP)/routed.rpt || { rm -f $@; exit 1; }

final-top: $(TOP)/final/gunnel_fec.gds

$(TOP)/final/gunnel_fec.gds: $(call hashed,$(TOP)/routed.odb $(QUAD)/final/fec_quad.gds $(TOP_SETTINGS))
	$(ORFS_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(@D)
	for kind in odb def v spef; do cp $(TOP_RESULTS)/6_final.$$kind $(@D)/gunnel_fec.$$kind; done
	cp $(TOP_RESULTS)/6_final.gds $@

# equivalence of the placed netlist, scan chains included, with the RTL
$(QUAD)/placed.v: $(QUAD)/placed.odb $(call hashed,$(call quad_hooks,write_netlist))
	$(ORFS_QUAD) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  ODB_FILE=$(CURDIR)/$< VERILOG_FILE=$(CURDIR)/$@ > /dev/null

prove-quad: $(QUAD)/placed.v
	$(call prove,fec_quad,$(QUAD_FILES),$<,$(QUAD_SRAMS),$(QUAD)/synth/stages,$(QUAD)/prove)

# floorplan and scan targets on the placed partition, and the check seen failing on a bad floorplan
check-floorplan: $(QUAD)/placed.odb
	python3 scripts/check_floorplan.py flow/fec_quad/config.mk $(QUAD)/placed.def $(QUAD_LOGS)/*.log

check-floorplan-bad:
	python3 tests/cases/floorplan_bad/write_bad_floorplan.py $(BUILD)/floorplan_bad/fec_quad.def
	! python3 scripts/check_floorplan.py flow/fec_quad/config.mk $(BUILD)/floorplan_bad/fec_quad.def \
	  $(BUILD)/floorplan_bad/fec_quad.log | tee $(BUILD)/floorplan_bad/check.log
	grep -q '^FAIL .*fec_quad.log: 1 grid crossings left without a via (PDN-0110)$$' $(BUILD)/floorplan_bad/check.log

check-floorplan-top: $(TOP)/placed.odb
	python3 scripts/check_floorplan.py flow/gunnel_fec/config.mk $(TOP)/placed.def $(TOP_LOGS)/*.log

# the placed partition less its spare XNORs and its first group fails on a missing kind and on a gap
check-floorplan-spares-bad: $(QUAD)/placed.odb
	python3 tests/cases/spares_bad/write_bad_spares.py $(QUAD)/placed.def $(BUILD)/spares_bad/fec_quad.def
	! python3 scripts/check_floorplan.py flow/fec_quad/config.mk $(BUILD)/spares_bad/fec_quad.def $(QUAD_LOGS)/*.log \
	  | tee $(BUILD)/spares_bad/check.log
	grep -q '^FAIL no spare of kind xnor2 ' $(BUILD)/spares_bad/check.log
	grep -q '^FAIL cell .* um from the nearest spare inv, over ' $(BUILD)/spares_bad/check.log

# the placed top with its first spare group moved to the point of the die farthest from its logic
check-floorplan-reach-bad: $(TOP)/placed.odb
	python3 tests/cases/reach_bad/write_bad_reach.py $(TOP)/placed.def $(BUILD)/reach_bad/gunnel_fec.def
	! python3 scripts/check_floorplan.py flow/gunnel_fec/config.mk $(BUILD)/reach_bad/gunnel_fec.def $(TOP_LOGS)/*.log \
	  | tee $(BUILD)/reach_bad/check.log
	grep -q '^FAIL spare group spare_g[0-9]* has no logic cell within 40 um' $(BUILD)/reach_bad/check.log

# spares on the routed top: the released top takes none, and one with a spare input off its tie net fails
# against a list that names no spare
.PHONY: check-floorplan-final-top check-floorplan-metal-bad
check-floorplan-final-top: $(TOP)/final/gunnel_fec.gds
	python3 scripts/check_floorplan.py flow/gunnel_fec/config.mk $(TOP)/final/gunnel_fec.def $(TOP_LOGS)/*.log

check-floorplan-metal-bad: $(TOP)/final/gunnel_fec.gds
	python3 tests/cases/metal_bad/write_bad_metal.py $(TOP)/final/gunnel_fec.def $(BUILD)/metal_bad/gunnel_fec.def
	echo '# no spare in use' > $(BUILD)/metal_bad/spares_used.txt
	! python3 scripts/check_floorplan.py flow/gunnel_fec/config.mk $(BUILD)/metal_bad/gunnel_fec.def $(TOP_LOGS)/*.log \
	  --spares-used $(BUILD)/metal_bad/spares_used.txt | tee $(BUILD)/metal_bad/check.log
	grep -q '^spare in use spare_g40_nand2_0 (nand2): A=rst_n ' $(BUILD)/metal_bad/check.log
	grep -q '^FAIL spare spare_g40_nand2_0 is in use but not named in ' $(BUILD)/metal_bad/check.log

# own checks of what sign-off does not measure, each beside a target that shows it failing on a bad input
.PHONY: own-checks free-registers-quad free-registers-top free-registers-bad scan-shift-quad scan-shift-top scan-shift-bad scan-shift-top-bad reset-xcheck reset-xcheck-quad \
	reset-xcheck-top reset-xcheck-bad vt-share-quad vt-share-top vt-share-bad port-skew-quad port-skew-top \
	port-skew-bad port-skew-top-bad ir-split ir-split-bad mutant-proofs mutant-proofs-bad loadless-quad loadless-top \
	loadless-bad

CHECKS = $(BUILD)/checks
ASAP7 = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
QUAD_LEFS = $(CELL_LEFS) $(QUAD_SRAMS:%=$(ASAP7)/lef/%.lef)
TOP_LEFS = $(CELL_LEFS) $(TOP_SRAMS:%=$(ASAP7)/lef/%.lef) $(QUAD)/abstract/fec_quad.lef

# the kit's cell libraries at one corner (SS, TT or FF) in every threshold voltage
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach family,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
	OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(family).lib.gz) \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

OWN_CHECKS = check-floorplan check-floorplan-top check-floorplan-final-top scan-shift-quad scan-shift-top reset-xcheck-quad reset-xcheck-top \
	crossing-settings crossing-status vt-share-quad vt-share-top port-skew-quad port-skew-top ir-split mutant-proofs loadless-quad loadless-top \
	free-registers-quad free-registers-top flat-timing
OWN_CHECKS_BAD = check-floorplan-bad check-floorplan-spares-bad check-floorplan-reach-bad check-floorplan-metal-bad scan-shift-bad \
	scan-shift-top-bad reset-xcheck-bad crossing-settings-bad crossing-status-bad vt-share-bad port-skew-bad port-skew-top-bad ir-split-bad mutant-proofs-bad loadless-bad \
	free-registers-bad flat-timing-bad flat-timing-clock-bad

own-checks: $(OWN_CHECKS) $(OWN_CHECKS_BAD)
	@echo "own-checks: $(words $^) passed, 0 failed"

# scan shift through every chain of the partition after the clock tree, from a netlist that keeps the scan ports
$(CHECKS)/fec_quad_cts.v: $(QUAD)/cts.odb $(call hashed,scripts/def_netlist.tcl)
	@mkdir -p $(@D)
	LEF_FILES="$(QUAD_LEFS)" DEF_FILE=$(QUAD)/cts.def VERILOG_FILE=$@ PHYSICAL_CELLS=TAPCELL_ASAP7_75t_R \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/def_netlist.tcl > $(CHECKS)/fec_quad_cts.log

scan-shift-quad: $(CHECKS)/fec_quad_cts.v
	python3 scripts/scan_shift.py --top fec_quad --clocks clk --work $(CHECKS)/scan_quad --threads $(THREADS) \
	  --liberty $(call corner_libs,TT) --models $(QUAD_SRAMS:%=rtl/macros/%.sv) -- $<

scan-shift-bad:
	! python3 scripts/scan_shift.py --top scan_pair --work $(CHECKS)/scan_bad --liberty $(call corner_libs,TT) \
	  -- tests/cases/scan_shift_bad/scan_pair.v

# scan shift from every top scan input through the top and the four partitions, each chain on one clock: top
# netlist, work folder
scan_shift_top = python3 scripts/scan_shift.py --top gunnel_fec --clocks clk,hclk --work $(2) --threads $(THREADS) \
	--liberty $(call corner_libs,TT) --models $(TOP_SRAMS:%=rtl/macros/%.sv) $(QUAD_SRAMS:%=rtl/macros/%.sv) \
	-- $(1) $(QUAD)/final/fec_quad.v

scan-shift-top: $(TOP)/final/gunnel_fec.gds $(QUAD)/final/fec_quad.gds
	$(call scan_shift_top,$(TOP)/final/gunnel_fec.v,$(CHECKS)/scan_top)

# a link broken on its way out of a partition, and a chain that runs on into the other clock
scan-shift-top-bad:
	@mkdir -p $(CHECKS)/scan_top_bad
	! python3 scripts/scan_shift.py --top scan_blocks --clocks clk,hclk --work $(CHECKS)/scan_top_bad \
	  --liberty $(call corner_libs,TT) -- tests/cases/scan_shift_bad/scan_blocks.v | tee $(CHECKS)/scan_top_bad/trace.log
	grep -q '^scan_shift: FAIL chain 0: the chain ends at net link0 ' $(CHECKS)/scan_top_bad/trace.log
	grep -q '^scan_shift: FAIL chain 1: the chain mixes clocks clk .* and hclk ' $(CHECKS)/scan_top_bad/trace.log

# control outputs known after the shortest reset and through idle cycles, in four states: level, work folder,
# design description if not the level's own, files replaced
define reset_xcheck
	@mkdir -p $(2)
	python3 scripts/reset_xcheck.py files $(or $(3),designs/$(1).json) tests/checks/$(1)_reset_tb.sv $(4) > $(2)/files.f
	$(call simulate,$(2)/files.f,$(1)_reset_tb,$(2)/sim.log); python3 scripts/reset_xcheck.py judge $(2)/sim.log $$?
endef

reset-xcheck: reset-xcheck-quad reset-xcheck-top

reset-xcheck-quad:
	$(call reset_xcheck,fec_quad,$(CHECKS)/reset_quad)

reset-xcheck-top:
	$(call reset_xcheck,gunnel_fec,$(CHECKS)/reset_top)

reset-xcheck-bad:
	rm -rf $(CHECKS)/reset_bad && mkdir -p $(CHECKS)/reset_bad
	cp rtl/quad/symbol_pacer.sv $(CHECKS)/reset_bad/symbol_pacer.sv
	patch -s $(CHECKS)/reset_bad/symbol_pacer.sv tests/cases/reset_xcheck_bad/symbol_pacer.patch
	python3 scripts/reset_xcheck.py files designs/fec_quad.json tests/checks/fec_quad_reset_tb.sv \
	  --replace rtl/quad/symbol_pacer.sv=$(CHECKS)/reset_bad/symbol_pacer.sv > $(CHECKS)/reset_bad/files.f
	$(call simulate,$(CHECKS)/reset_bad/files.f,fec_quad_reset_tb,$(CHECKS)/reset_bad/sim.log); \
	  ! python3 scripts/reset_xcheck.py judge $(CHECKS)/reset_bad/sim.log $$?

# the settings and status transfers alone through core resets, with a synchronizer model whose bits arrive two or
# three edges after each change: unit, its RTL, work folder, the verdict that the run must print (PASS, or FAIL for
# a bad input, which must also end with a failing status), files read ahead of the bench
define crossing_check
	@mkdir -p $(3)
	printf '%s\n' $(5) tb/crossing_tb.sv rtl/common/clock_gate.sv tests/checks/icg_model.sv tests/cases/mutants/icg_cell.sv \
	  $(2) > $(3)/files.f
	$(call simulate,$(3)/files.f,$(1)_tb,$(3)/sim.log); echo "exit $$?" >> $(3)/sim.log
	grep '^$(1)_tb: [A-Z]' $(3)/sim.log
	grep -q '^$(1)_tb: $(4)' $(3)/sim.log
	$(if $(filter PASS,$(4)),,!) grep -qx 'exit 0' $(3)/sim.log
endef

crossing-settings:
	$(call crossing_check,settings_sync,rtl/top/settings_sync.sv,$(CHECKS)/crossing_settings,PASS)

crossing-status:
	$(call crossing_check,status_sync,rtl/top/status_sync.sv,$(CHECKS)/crossing_status,PASS)

# the transfers of release 2.1
crossing-settings-bad:
	$(call crossing_check,settings_sync,tests/cases/crossing_bad/settings_sync.sv,$(CHECKS)/crossing_settings_bad,FAIL )

# release 2.1's status transfer passes with core resets of 16 cycles, so the status check's bad input is the
# transfer of today through core resets of 5 cycles, which the core made before its reset was lengthened
crossing-status-bad:
	$(call crossing_check,status_sync,rtl/top/status_sync.sv,$(CHECKS)/crossing_status_bad,FAIL ,tests/cases/crossing_bad/short_resets.svh)

# Sustained ingress of partition 0 at the ports from streams of the cases, all in mode (8,16), with a symbol on
# offer in every cycle and the egress never stalled: one and four channels at each constellation, the rate over
# 30,000 cycles after 10,000 of warm-up. The paced run offers a symbol every 60 cycles, so that the latency of a
# block is taken with the pipeline idle. The bad input is a stream that needs a slip and so has no frame lock when
# the window opens.
.PHONY: throughput throughput-bad
THROUGHPUT = $(CHECKS)/throughput
THROUGHPUT_RUNS = qam256_one qam256_four qam64_one qam64_four qam256_paced
throughput_qam256_one = +streams=workload:1
throughput_qam256_four = +streams=workload:1,workload:3,workload:5,workload:7
throughput_qam64_one = +streams=qam64_mixed:0
throughput_qam64_four = +streams=qam64_mixed:0,qam64_mixed:8,phases:0,rs_errors:10
throughput_qam256_paced = +streams=workload:1 +pace=60 +warmup=40000
throughput_bad = +streams=phases:1

# run name
define throughput_run
	@mkdir -p $(THROUGHPUT)/$(1)
	python3 scripts/reset_xcheck.py files designs/gunnel_fec.json tests/checks/throughput_tb.sv > $(THROUGHPUT)/$(1)/files.f
	printf '%s\n' $(throughput_$(1)) >> $(THROUGHPUT)/$(1)/files.f
endef

throughput: $(THROUGHPUT_RUNS:%=throughput-%)

throughput-%:
	$(call throughput_run,$*)
	$(call simulate,$(THROUGHPUT)/$*/files.f,throughput_tb,$(THROUGHPUT)/$*/sim.log); status=$$?; \
	  grep -E '^(throughput|timing):' $(THROUGHPUT)/$*/sim.log; \
	  test $$status -eq 0 && grep -q '^throughput: PASS$$' $(THROUGHPUT)/$*/sim.log

throughput-bad:
	$(call throughput_run,bad)
	$(call simulate,$(THROUGHPUT)/bad/files.f,throughput_tb,$(THROUGHPUT)/bad/sim.log); status=$$?; \
	  grep -E '^throughput:' $(THROUGHPUT)/bad/sim.log; test $$status -ne 0
	grep -q '^throughput: FAIL channel 0 (phases:1) is not frame locked at the start of the window$$' $(THROUGHPUT)/bad/sim.log

# registers on the free clock in the final netlists, against the exceptions that the specification lists by level
free-registers-quad: $(QUAD)/final/fec_quad.gds
	python3 scripts/free_registers.py $(QUAD)/final/fec_quad.v --level fec_quad --spec doc/specification.rst

free-registers-top: $(TOP)/final/gunnel_fec.gds
	python3 scripts/free_registers.py $(TOP)/final/gunnel_fec.v --level gunnel_fec --spec doc/specification.rst

# one register of the partition taken from behind its gate onto the clock port
free-registers-bad: $(QUAD)/final/fec_quad.gds
	@mkdir -p $(CHECKS)/free_registers_bad
	python3 tests/cases/free_registers_bad/ungate.py $(QUAD)/final/fec_quad.v $(CHECKS)/free_registers_bad/fec_quad.v clk
	! python3 scripts/free_registers.py $(CHECKS)/free_registers_bad/fec_quad.v --level fec_quad --spec doc/specification.rst

# no cell of a final netlist drives nothing, spares, fillers, taps and ties aside
loadless-quad: $(QUAD)/final/fec_quad.gds
	python3 scripts/loadless_cells.py $(QUAD)/final/fec_quad.v $(QUAD_LEFS)

loadless-top: $(TOP)/final/gunnel_fec.gds
	python3 scripts/loadless_cells.py $(TOP)/final/gunnel_fec.v $(TOP_LEFS)

# the partition's netlist with one inverter added whose output is left open
loadless-bad: $(QUAD)/final/fec_quad.gds
	python3 tests/cases/loadless_bad/write_bad_netlist.py $(QUAD)/final/fec_quad.v $(CHECKS)/loadless_bad/fec_quad.v
	! python3 scripts/loadless_cells.py $(CHECKS)/loadless_bad/fec_quad.v $(QUAD_LEFS) | tee $(CHECKS)/loadless_bad/check.log
	grep -q '^FAIL loadless_probe (INVx2_ASAP7_75t_R) drives nothing: Y=loadless_probe_out$$' $(CHECKS)/loadless_bad/check.log
	grep -q '^loadless cells 1 of ' $(CHECKS)/loadless_bad/check.log

# cells by threshold voltage after the clock tree, at most 35% SLVT
vt-share-quad: $(QUAD)/cts.odb
	python3 scripts/vt_share.py $(QUAD)/cts.def

# the top's own cells, without the partitions and memories, which are blocks in its DEF
vt-share-top: $(TOP)/cts.odb
	python3 scripts/vt_share.py $(TOP)/cts.def

vt-share-bad:
	! python3 scripts/vt_share.py tests/cases/vt_share_bad/slvt_heavy.v

# clock arrival at the registers of each port group of the level's group list, at most 30 ps apart at SS and at FF,
# on the final layout that sign-off reads. scan_en is left out: it reaches every register, and the shift mode times
# it at the shift period.
port_groups = $(shell awk '!/^\#/ && NF { printf "%s {", $$1; for (i = 3; i <= NF; i++) if ($$i != "scan_en") \
	printf " %s", $$i; printf " } " }' $(1))
QUAD_PORT_GROUPS = $(call port_groups,$(QUAD_GROUPS))
TOP_GROUPS = constraints/gunnel_fec_port_groups.txt

# settings, corner, log
port_skew_run = $(1) PLATFORM_DIR=$(ASAP7) CORNER=$(2) SKEW_LIMIT_PS=30 \
	openroad -exit -no_init -no_splash -threads $(THREADS) scripts/port_skew.tcl \
	| tee $(3) | grep -E '^(group|port_skew|[a-z]+ +$(2) )'

# DEF, corner, log
port_skew = $(call port_skew_run,LIB_FILES="$(call corner_libs,$(2)) $(QUAD_SRAMS:%=$(ASAP7)/lib/NLDM/%.lib)" \
	LEF_FILES="$(QUAD_LEFS)" DEF_FILE=$(1) SDC_FILE=constraints/fec_quad.sdc RC_FILE=flow/scripts/set_rc.tcl \
	PORT_GROUPS="$(QUAD_PORT_GROUPS)",$(2),$(3))

# the final layouts are timed with their extracted parasitics, the bad inputs with estimates from placement
port-skew-quad: $(QUAD)/final/fec_quad.gds
	@mkdir -p $(CHECKS)
	SPEF_FILE=$(QUAD)/final/fec_quad.spef $(call port_skew,$(QUAD)/final/fec_quad.def,SS,$(CHECKS)/port_skew_ss.log)
	SPEF_FILE=$(QUAD)/final/fec_quad.spef $(call port_skew,$(QUAD)/final/fec_quad.def,FF,$(CHECKS)/port_skew_ff.log)

port-skew-bad: $(QUAD)/final/fec_quad.gds
	@mkdir -p $(CHECKS)/port_skew_bad
	LEF_FILES="$(QUAD_LEFS)" DEF_FILE=$(QUAD)/final/fec_quad.def BAD_DEF_FILE=$(CHECKS)/port_skew_bad/fec_quad.def \
	  openroad -exit -no_init -no_splash tests/cases/port_skew_bad/delay_branch.tcl > $(CHECKS)/port_skew_bad/delay.log
	! $(call port_skew,$(CHECKS)/port_skew_bad/fec_quad.def,FF,$(CHECKS)/port_skew_bad/port_skew_ff.log)

# the same at the top. A partition's pins count at its clock pin's arrival plus the insertion delay of the
# corner's timing view, so the ingress inputs, which have no register at the top, are measured at the partitions
TOP_PORT_GROUPS = $(call port_groups,$(TOP_GROUPS))

# DEF, corner, log
top_port_skew = $(call port_skew_run,LIB_FILES="$(call corner_libs,$(2)) $(TOP_SRAMS:%=$(ASAP7)/lib/NLDM/%.lib) \
	$(QUAD)/abstract/fec_quad_$(call view_name,$(2)).lib" LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(1) \
	SDC_FILE=constraints/gunnel_fec.sdc RC_FILE=flow/scripts/top_set_rc.tcl PORT_GROUPS="$(TOP_PORT_GROUPS)",$(2),$(3))

# both corners are reported before a failure at SS stops the target: DEF, start of the log names
top_port_skew_corners = $(call top_port_skew,$(1),SS,$(2)_ss.log); status=$$?; \
	$(call top_port_skew,$(1),FF,$(2)_ff.log) && exit $$status

port-skew-top: $(TOP)/final/gunnel_fec.gds
	@mkdir -p $(CHECKS)
	export SPEF_FILE=$(TOP)/final/gunnel_fec.spef; \
	$(call top_port_skew_corners,$(TOP)/final/gunnel_fec.def,$(CHECKS)/port_skew_top)

# a register and a partition on one clock net and one input, the partition's pins late by the whole
# insertion delay of its view
port-skew-top-bad: $(QUAD)/abstract/fec_quad.lef
	python3 tests/cases/port_skew_bad/write_block_pair.py $(CHECKS)/port_skew_top_bad/block_pair.def \
	  $(CHECKS)/port_skew_top_bad/block_pair.sdc
	! $(call port_skew_run,LIB_FILES="$(call corner_libs,SS) $(QUAD)/abstract/fec_quad_slow.lib" \
	  LEF_FILES="$(CELL_LEFS) $(QUAD)/abstract/fec_quad.lef" DEF_FILE=$(CHECKS)/port_skew_top_bad/block_pair.def \
	  SDC_FILE=$(CHECKS)/port_skew_top_bad/block_pair.sdc RC_FILE=flow/scripts/set_rc.tcl \
	  PORT_GROUPS="ingress in_valid",SS,$(CHECKS)/port_skew_top_bad/port_skew_ss.log)
	grep -q '^port_skew: FAIL ingress spreads .* to u_quad0/clk$$' $(CHECKS)/port_skew_top_bad/port_skew_ss.log

# static IR drop of both levels from their sign-off reports: 1% for the partition, 2% for the top, 3% in all; the
# sign-off name of the top
ir_split = python3 scripts/ir_split.py --partition $(BUILD)/signoff/fec_quad/report.json \
	--top $(BUILD)/signoff/$(1)/report.json

ir-split:
	$(call ir_split,gunnel_fec)

ir-split-bad:
	! python3 scripts/ir_split.py --partition tests/cases/ir_split_bad/fec_quad/report.json \
	  --top tests/cases/ir_split_bad/gunnel_fec/report.json

# surviving mutants of the top that change no output of their unit, each proved on a miter from a start of zeros
# under any inputs; the pacer and the settings transfer are compared where their outputs are read
MUTANT_PROOFS = $(BUILD)/mutant_proofs

mutant-proofs:
	python3 scripts/mutant_proof.py --top symbol_pacer_valid --patch tests/cases/mutants/symbol_pacer_mode.patch \
	  --work $(MUTANT_PROOFS)/symbol_pacer rtl/quad/symbol_pacer.sv tests/cases/mutants/symbol_pacer_valid.sv
	python3 scripts/mutant_proof.py --top settings_sync_enabled --clocks 2 \
	  --patch tests/cases/mutants/settings_sync_hold.patch --work $(MUTANT_PROOFS)/settings_sync \
	  rtl/common/sync_2ff.sv rtl/common/clock_gate.sv tests/checks/icg_model.sv tests/cases/mutants/icg_cell.sv rtl/top/settings_sync.sv \
	  tests/cases/mutants/settings_sync_enabled.sv

# the same mutants at the bare units, where their outputs do change
mutant-proofs-bad:
	python3 scripts/mutant_proof.py --top symbol_pacer --patch tests/cases/mutants/symbol_pacer_mode.patch \
	  --work $(MUTANT_PROOFS)/symbol_pacer_bad rtl/quad/symbol_pacer.sv; test $$? -eq 1
	python3 scripts/mutant_proof.py --top settings_sync --clocks 2 --patch tests/cases/mutants/settings_sync_hold.patch \
	  --work $(MUTANT_PROOFS)/settings_sync_bad rtl/common/sync_2ff.sv rtl/common/clock_gate.sv tests/checks/icg_model.sv tests/cases/mutants/icg_cell.sv \
	  rtl/top/settings_sync.sv; test $$? -eq 1

# timing across both levels from the final netlists and parasitics of each, the partition's in all four
# places, in each mode and corner in a session of its own; the record that the port budgets are checked against
FLAT = $(BUILD)/flat
QUAD_GROUPS = constraints/fec_quad_port_groups.txt
FLAT_RUNS = func_SS func_FF shift_SS shift_FF
flat_mode = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))

# the kit's clock gate loses its rising arc when scan_en holds it open, because a condition on its falling arc
# disables the arc that has none, and the gated registers would have no clock in shift; the flat runs read
# copies of the sequential libraries without that condition
flat_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(FLAT)/liberty/$(notdir $(lib)),$(lib))) \
	$(foreach macro,$(QUAD_SRAMS) $(TOP_SRAMS),$(ASAP7)/lib/NLDM/$(macro).lib)
FLAT_SEQ_LIBS = $(filter $(FLAT)/liberty/%,$(call flat_libs,SS) $(call flat_libs,FF))

$(FLAT)/liberty/%.lib: $(ASAP7)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

.PHONY: flat-timing flat-timing-bad flat-timing-clock-bad cases signoff pictures abstract-top abstract-eco abstract-metal \
	handoff

FLAT_INPUTS = $(QUAD)/abstract/fec_quad.lef $(FLAT_SEQ_LIBS) $(call hashed,scripts/flat_timing.tcl $(QUAD_GROUPS) \
	constraints/gunnel_fec.sdc constraints/gunnel_fec_func.sdc constraints/gunnel_fec_shift.sdc)

# folder of the top's final views, run, folder of the constraints if not constraints/. A session that fails leaves
# no table, so that the table of an earlier run is never judged as this one's.
define flat_run
	@mkdir -p $(@D)
	rm -f $@
	LIB_FILES="$(call flat_libs,$(call flat_corner,$(2)))" GROUPS_FILE=$(QUAD_GROUPS) \
	  TOP_NETLIST=$(1)/gunnel_fec.v TOP_SPEF=$(1)/gunnel_fec.spef \
	  QUAD_NETLIST=$(QUAD)/final/fec_quad.v QUAD_SPEF=$(QUAD)/final/fec_quad.spef \
	  SDC_FILE=$(or $(3),constraints)/gunnel_fec_$(call flat_mode,$(2)).sdc MODE=$(call flat_mode,$(2)) \
	  CORNER=$(call flat_corner,$(2)) REPORT_FILE=$(@D)/$(2).rpt CSV_FILE=$@ \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(@D)/$(2).log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/$(2).log; exit 1; }
endef

# the report collects the runs whatever their slack, so that make signoff runs its levels before the verdict
define flat_report
	cat $(FLAT_RUNS:%=$(@D)/%.rpt) > $@
	(echo "mode,corner,scope,group,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps"; cat $^) > $(@D)/flat_timing.csv
	grep -E '^summary' $@
endef

# every run, place and port group with its figures, and no negative setup or hold slack: runs, tables. Only u_quad0's
# in_ready drives the top's port, so the ready group of the other places has no path and no figure.
FLAT_PLACES = u_quad0 u_quad1 u_quad2 u_quad3
FLAT_NO_PATH = u_quad1/ready u_quad2/ready u_quad3/ready
flat_verdict = python3 scripts/flat_verdict.py --runs '$(1)' --groups $(QUAD_GROUPS) --places '$(FLAT_PLACES)' \
	--no-path '$(FLAT_NO_PATH)' $(2)

flat-timing: $(FLAT)/flat_timing.rpt
	$(call flat_verdict,$(FLAT_RUNS),$(FLAT)/flat_timing.csv)

$(FLAT)/%.csv: $(TOP)/final/gunnel_fec.gds $(FLAT_INPUTS)
	$(call flat_run,$(TOP)/final,$*)

$(FLAT)/flat_timing.rpt: $(FLAT_RUNS:%=$(FLAT)/%.csv)
	$(flat_report)

# written tables of two places and three groups: one that passes, then negative slack, figures missing or not
# numbers, rows missing or cut short, and a run missing
FLAT_CASES = tests/cases/flat_timing_bad
flat_verdict_case = python3 scripts/flat_verdict.py --runs '$(FLAT_RUNS)' --groups $(FLAT_CASES)/port_groups.txt \
	--places 'u_quad0 u_quad1' --no-path u_quad1/ready $(FLAT_CASES)/$(1).csv | tee $(FLAT)/bad/$(1).log

flat-timing-bad:
	@mkdir -p $(FLAT)/bad
	$(call flat_verdict_case,good)
	! $(call flat_verdict_case,negative)
	grep -q '^flat_timing: FAIL func SS design setup wns -12.5 ps, tns -40.0 ps$$' $(FLAT)/bad/negative.log
	grep -q '^flat_timing: FAIL func SS u_quad1 ingress setup wns -12.5 ps$$' $(FLAT)/bad/negative.log
	grep -q '^flat_timing: FAIL shift FF design hold wns -0.0 ps, tns -0.0 ps$$' $(FLAT)/bad/negative.log
	grep -q '^flat_timing: FAIL 4 faults in 4 runs$$' $(FLAT)/bad/negative.log
	! $(call flat_verdict_case,missing_figure)
	grep -q '^flat_timing: FAIL func FF design hold wns: no figure (empty)$$' $(FLAT)/bad/missing_figure.log
	grep -q "^flat_timing: FAIL shift SS u_quad1 scan setup wns: no figure ('1e+30')$$" $(FLAT)/bad/missing_figure.log
	grep -q '^flat_timing: FAIL func SS u_quad0 ready setup wns: no figure (empty)$$' $(FLAT)/bad/missing_figure.log
	grep -q "^flat_timing: FAIL shift FF design setup tns: no figure ('none')$$" $(FLAT)/bad/missing_figure.log
	grep -q '^flat_timing: FAIL 4 faults in 4 runs$$' $(FLAT)/bad/missing_figure.log
	! $(call flat_verdict_case,missing_row)
	grep -q '^flat_timing: FAIL func SS u_quad0 scan: no row$$' $(FLAT)/bad/missing_row.log
	grep -q '^flat_timing: FAIL .*missing_row.csv line 28: unparsed: shift,FF,u_quad1,sc$$' $(FLAT)/bad/missing_row.log
	grep -q '^flat_timing: FAIL 3 faults in 4 runs$$' $(FLAT)/bad/missing_row.log
	! $(call flat_verdict_case,missing_run)
	grep -q '^flat_timing: FAIL shift FF: no run$$' $(FLAT)/bad/missing_run.log
	grep -q '^flat_timing: FAIL 1 fault in 4 runs$$' $(FLAT)/bad/missing_run.log
	@echo "flat-timing-bad: 1 table passed and 4 failed, as they must"

# one real run, func at SS on the final layouts, with the core clock at 900 ps in a copy of the constraints, which
# misses setup by about the 100 ps taken off
FLAT_CLOCK_BAD = $(FLAT)/clock_bad

$(FLAT_CLOCK_BAD)/gunnel_fec_func.sdc: constraints/gunnel_fec.sdc constraints/gunnel_fec_func.sdc
	@mkdir -p $(@D)
	sed 's/^create_clock -name clk -period 1000 /create_clock -name clk -period 900 /' constraints/gunnel_fec.sdc \
	  > $(@D)/gunnel_fec.sdc
	test "$$(diff constraints/gunnel_fec.sdc $(@D)/gunnel_fec.sdc | grep -c '^>')" = 1
	cp constraints/gunnel_fec_func.sdc $@

$(FLAT_CLOCK_BAD)/func_SS.csv: $(FLAT_CLOCK_BAD)/gunnel_fec_func.sdc $(TOP)/final/gunnel_fec.gds $(FLAT_INPUTS)
	$(call flat_run,$(TOP)/final,func_SS,$(FLAT_CLOCK_BAD))

flat-timing-clock-bad: $(FLAT_CLOCK_BAD)/func_SS.csv
	! $(call flat_verdict,func_SS,$<) | tee $(FLAT_CLOCK_BAD)/verdict.log
	grep -q '^flat_timing: FAIL func SS design setup wns -[0-9.]* ps, tns -[0-9.]* ps$$' $(FLAT_CLOCK_BAD)/verdict.log

# the partition alone, through each port group, from its routed netlist and parasitics, with the port delays
# that its session holds for each group: its side of the port budgets, which the rebudget from flat timing reads
# beside the flat runs
BUDGET = $(BUILD)/budget

.PHONY: partition-port-slack
partition-port-slack: $(FLAT_RUNS:%=$(BUDGET)/%.csv)
	(echo "mode,corner,group,setup_wns_ps,hold_wns_ps,input_max_ps,input_min_ps,output_max_ps,output_min_ps"; \
	  cat $^) | tee $(BUDGET)/partition_port_slack.csv

$(BUDGET)/%.csv: $(QUAD)/final/fec_quad.gds $(call hashed,scripts/partition_port_slack.tcl $(QUAD_GROUPS) \
	constraints/fec_quad.sdc constraints/fec_quad_func.sdc constraints/fec_quad_shift.sdc)
	@mkdir -p $(@D)
	LIB_FILES="$(call corner_libs,$(call flat_corner,$*)) $(QUAD_SRAMS:%=$(ASAP7)/lib/NLDM/%.lib)" \
	  NETLIST=$(QUAD)/final/fec_quad.v SPEF=$(QUAD)/final/fec_quad.spef GROUPS_FILE=$(QUAD_GROUPS) \
	  SDC_FILE=constraints/fec_quad_$(call flat_mode,$*).sdc MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) \
	  CSV_FILE=$@ sta -no_init -no_splash -threads $(THREADS) -exit scripts/partition_port_slack.tcl > $(BUDGET)/$*.log 2>&1 \
	  || { tail -20 $(BUDGET)/$*.log; exit 1; }

# constraints and taps of both levels before routing
early: $(QUAD)/placed.odb $(TOP)/synth/gunnel_fec.v
	signoff run -j $(THREADS) signoff/fec_quad.toml --early $(QUAD)/placed.def
	signoff run -j $(THREADS) signoff/gunnel_fec.toml --early $(TOP)/synth/gunnel_fec.v

# the partition runs through detailed placement, a minute beyond the global placement that CI needs
CI_STEPS = bench place-quad prove-quad early check-floorplan check-floorplan-bad check-floorplan-spares-bad

# the testbench and its coverage on the RTL of both levels, and the mutants over the whole RTL from the top, each in a
# folder of its own
SIGNOFF_JOBS = 12

bench:
	signoff run -j $(THREADS) signoff/fec_quad.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci/fec_quad
	signoff run -j $(SIGNOFF_JOBS) signoff/gunnel_fec.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci/gunnel_fec
	$(BENCH_METAL)

ci:
	$(foreach step,$(CI_STEPS),$(SUBMAKE) --no-print-directory $(step) &&) true
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# layout pictures for the documents: the routed levels' cells by unit from their final DEF, and the top's
# metal from its GDS
PYTHON_EXE ?= python3

pictures: $(TOP)/final/gunnel_fec.gds $(QUAD)/abstract/fec_quad.lef
	python3 scripts/layout_picture.py $(TOP)/final/gunnel_fec.def doc/images/gunnel_fec_routed.png 1.6 \
	  $(QUAD)/abstract/fec_quad.lef
	python3 scripts/layout_picture.py $(QUAD)/final/fec_quad.def doc/images/fec_quad_routed.png 4
	$(PYTHON_EXE) scripts/gds_picture.py $(TOP)/final/gunnel_fec.gds doc/images/gunnel_fec_metal.png 600 40,50,60,70

# test inputs written by the reference model
cases:
	python3 model/make_cases.py

# every level from a clean checkout to GDS, then the sign-off command and the own checks; a level
# passes only with SIGNOFF PASS, so an open, failed or unreadable verdict fails the target. After a
# change that moves the main figures, SIGNOFF_ARGS=--record renews them in runs/signoff.csv
SIGNOFF_ARGS =

# the partition first, since the top's levels check reads its report, then the top. The own checks run through a copy
# of the make command, because a recipe line that names make itself is run even by make -n.
SIGNOFF_LEVELS = fec_quad gunnel_fec
SUBMAKE := $(MAKE)

signoff: final-quad abstract-quad final-top $(FLAT)/flat_timing.rpt
	@mkdir -p $(BUILD)/logs
	failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/$$level.toml | tee $(BUILD)/logs/signoff_$$level.log; \
	  grep -q 'SIGNOFF PASS' $(BUILD)/logs/signoff_$$level.log || failed="$$failed $$level"; \
	done; \
	$(SUBMAKE) -k --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(SUBMAKE) --no-print-directory macro-clocks-quad macro-clocks-top clock-gates-quad clock-gates-top \
	  || failed="$$failed clock-reports"; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: every level gives SIGNOFF PASS and the own checks pass"

# the top's own views for chip integration, written as the partition's are, each from the final folder beside it:
# those of the released top and those of its ECO
abstract-top: $(TOP)/abstract/gunnel_fec.lef
abstract-eco: $(ECO)/abstract/gunnel_fec.lef
abstract-metal: $(BUILD)/metal/abstract/gunnel_fec.lef

TOP_TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(foreach memory,$$(TOP_MEMORIES),$$(LIB_DIR)/$$(memory).lib) \
	$$(QUAD_VIEWS)/fec_quad_typical.lib'
TOP_VIEWS = $(TOP)/abstract/gunnel_fec.lef $(ECO)/abstract/gunnel_fec.lef $(BUILD)/metal/abstract/gunnel_fec.lef

$(TOP)/abstract/gunnel_fec.lef: VIEWS_FLOW = $(ORFS_TOP)
$(ECO)/abstract/gunnel_fec.lef: VIEWS_FLOW = $(ORFS_ECO)
$(BUILD)/metal/abstract/gunnel_fec.lef: VIEWS_FLOW = $(ORFS_METAL)

$(TOP_VIEWS): %/abstract/gunnel_fec.lef: $(call hashed,%/final/gunnel_fec.gds $(QUAD)/abstract/fec_quad.lef \
	$(TOP_SETTINGS) $(call quad_hooks,abstract))
	rm -rf $(@D).part && mkdir -p $(@D).part
	{ echo 'set scan_enable_arcs 1'; grep -v '^set_driving_cell' constraints/gunnel_fec.sdc; } > $(@D).part/gunnel_fec_views.sdc
	$(call write_views,gunnel_fec,$(@D),$(VIEWS_FLOW),$(TOP_TYPICAL_LIBS))

# stand-alone constraints for hand-off, by level and mode: each written from a timing session of its mode on the
# routed netlist and parasitics at SS, TT and FF, which also records the worst slacks that the project's own
# constraints give there. The sessions read the sequential libraries of the flat runs.
HANDOFF = $(BUILD)/handoff
HANDOFF_SDC = $(BUILD)/handoff_sdc
HANDOFF_MODES = func shift
HANDOFF_LEVELS = fec_quad gunnel_fec
HANDOFF_SEQ_LIBS = $(filter $(FLAT)/liberty/%,$(foreach corner,SS TT FF,$(call flat_libs,$(corner))))
view_name = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
handoff_cells = $(filter-out $(ASAP7)/lib/NLDM/fake%,$(call flat_libs,$(1)))

# libraries of a level at a corner: corner, folder of the partition's views
handoff_libs_fec_quad = $(call handoff_cells,$(1)) $(QUAD_SRAMS:%=$(ASAP7)/lib/NLDM/%.lib)
handoff_libs_gunnel_fec = $(call handoff_cells,$(1)) $(TOP_SRAMS:%=$(ASAP7)/lib/NLDM/%.lib) $(2)/fec_quad_$(call view_name,$(1)).lib

# level, folder of the partition's views, netlist, SPEF, SDC, slack file, further settings
handoff_session = $(call handoff_run,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip $(5)),$(strip $(6)),$(7))
define handoff_run
	LEF_FILES="$(CELL_LEFS) $(if $(filter gunnel_fec,$(1)),$(TOP_SRAMS:%=$(ASAP7)/lef/%.lef) $(2)/fec_quad.lef,$(QUAD_SRAMS:%=$(ASAP7)/lef/%.lef))" \
	  LIB_FILES_SS="$(call handoff_libs_$(1),SS,$(2))" LIB_FILES_TT="$(call handoff_libs_$(1),TT,$(2))" \
	  LIB_FILES_FF="$(call handoff_libs_$(1),FF,$(2))" NETLIST=$(3) SPEF=$(4) DESIGN=$(1) SDC_FILE=$(5) SLACK_FILE=$(6) $(7) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/handoff_sdc.tcl > $(basename $(6)).log 2>&1 \
	  || { tail -20 $(basename $(6)).log; exit 1; }
endef

# level of a check run such as gunnel_fec_func
handoff_level = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-bad handoff-pins
handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES:%=$(HANDOFF_SDC)/$(level)_%.sdc))

$(HANDOFF_SDC)/fec_quad_%.sdc: $(QUAD)/abstract/fec_quad.lef $(HANDOFF_SEQ_LIBS) $(call hashed,scripts/handoff_sdc.tcl \
	scripts/handoff_sdc.py constraints/fec_quad.sdc constraints/fec_quad_func.sdc constraints/fec_quad_shift.sdc)
	@mkdir -p $(@D)
	$(call handoff_session,fec_quad,,$(QUAD)/final/fec_quad.v,$(QUAD)/final/fec_quad.spef,constraints/fec_quad_$*.sdc,\
	  $(@D)/fec_quad_$*_project.csv,RAW_SDC=$(@D)/fec_quad_$*_raw.sdc FACTS_FILE=$(@D)/fec_quad_$*_facts.txt)
	python3 scripts/handoff_sdc.py write --raw $(@D)/fec_quad_$*_raw.sdc --facts $(@D)/fec_quad_$*_facts.txt \
	  --source constraints/fec_quad_$*.sdc -o $@.part
	mv $@.part $@

# the top handed off; its views folder must lie beside its final folder, whose SPEF the views rewrite
# while eco/ holds a metal-only fix, the fixed top is handed off with the partition of the release it is made on
ifneq ($(wildcard eco/metal_fix.tcl),)
HANDOFF_TOP_FINAL = $(BUILD)/metal/final
HANDOFF_TOP_VIEWS = $(BUILD)/metal/abstract
else
HANDOFF_TOP_FINAL = $(TOP)/final
HANDOFF_TOP_VIEWS = $(TOP)/abstract
endif

$(HANDOFF_SDC)/gunnel_fec_%.sdc: $(HANDOFF_TOP_VIEWS)/gunnel_fec.lef $(QUAD)/abstract/fec_quad.lef $(HANDOFF_SEQ_LIBS) \
	$(call hashed,scripts/handoff_sdc.tcl scripts/handoff_sdc.py constraints/gunnel_fec.sdc constraints/gunnel_fec_func.sdc \
	constraints/gunnel_fec_shift.sdc)
	@mkdir -p $(@D)
	$(call handoff_session,gunnel_fec,$(QUAD)/abstract,$(HANDOFF_TOP_FINAL)/gunnel_fec.v,$(HANDOFF_TOP_FINAL)/gunnel_fec.spef,\
	  constraints/gunnel_fec_$*.sdc,$(@D)/gunnel_fec_$*_project.csv,\
	  RAW_SDC=$(@D)/gunnel_fec_$*_raw.sdc FACTS_FILE=$(@D)/gunnel_fec_$*_facts.txt)
	python3 scripts/handoff_sdc.py write --raw $(@D)/gunnel_fec_$*_raw.sdc --facts $(@D)/gunnel_fec_$*_facts.txt \
	  --source constraints/gunnel_fec_$*.sdc -o $@.part
	mv $@.part $@

# the hand-off set of each level and mode read afresh with its own constraints, and the worst slack of every
# corner, port and clock pair held to the project's within 1 ps
HANDOFF_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES:%=$(level)_%))

$(HANDOFF_SDC)/check/%.csv: $(HANDOFF)/manifest.sha256
	@mkdir -p $(@D)
	$(call handoff_session,$(call handoff_level,$*),$(HANDOFF)/fec_quad,$(HANDOFF)/$(call handoff_level,$*)/$(call handoff_level,$*).v,\
	  $(HANDOFF)/$(call handoff_level,$*)/$(call handoff_level,$*).spef,$(HANDOFF)/$(call handoff_level,$*)/$*.sdc,$@)

handoff-sdc-check: $(HANDOFF_CHECKS:%=$(HANDOFF_SDC)/check/%.csv)
	failed=0; for run in $(HANDOFF_CHECKS); do \
	  python3 scripts/handoff_sdc.py compare --project $(HANDOFF_SDC)/$${run}_project.csv \
	    --handoff $(HANDOFF_SDC)/check/$$run.csv --label $$run || failed=$$((failed + 1)); \
	done; \
	echo "handoff-sdc-check: $$(( $(words $(HANDOFF_CHECKS)) - failed )) passed, $$failed failed"; exit $$((failed > 0))

# the partition's functional constraints with the status budget 20 ps later
handoff-sdc-bad: $(HANDOFF)/manifest.sha256
	@mkdir -p $(HANDOFF_SDC)/bad
	perl -pe '$$next and s/^(set_output_delay )(\d+)/$$1 . ($$2 + 20)/e and $$next = 0; $$next = 1 if /^# status to/' \
	  $(HANDOFF)/fec_quad/fec_quad_func.sdc > $(HANDOFF_SDC)/bad/fec_quad_func.sdc
	test "$$(diff $(HANDOFF)/fec_quad/fec_quad_func.sdc $(HANDOFF_SDC)/bad/fec_quad_func.sdc | grep -c '^>')" = 1
	$(call handoff_session,fec_quad,,$(HANDOFF)/fec_quad/fec_quad.v,$(HANDOFF)/fec_quad/fec_quad.spef,\
	  $(HANDOFF_SDC)/bad/fec_quad_func.sdc,$(HANDOFF_SDC)/bad/fec_quad_func.csv)
	! python3 scripts/handoff_sdc.py compare --project $(HANDOFF_SDC)/fec_quad_func_project.csv \
	  --handoff $(HANDOFF_SDC)/bad/fec_quad_func.csv --label fec_quad_func | tee $(HANDOFF_SDC)/bad/compare.log
	grep -q '^handoff_sdc: FAIL fec_quad_func setup SS port stat_locked\[0\]: ' $(HANDOFF_SDC)/bad/compare.log

# hand-off views for chip integration, a folder a level and a manifest of every file with its sha256. The set
# is gathered beside its place and moved there whole once complete. The extraction has one rule set for every
# corner, so one SPEF a level serves SS, TT and FF.
HANDOFF_TOP_FILES = $(HANDOFF_TOP_FINAL)/gunnel_fec.gds $(HANDOFF_TOP_VIEWS)/gunnel_fec.lef \
	$(VIEW_CORNERS:%=$(HANDOFF_TOP_VIEWS)/gunnel_fec_%.lib) $(HANDOFF_TOP_FINAL)/gunnel_fec.v \
	$(HANDOFF_TOP_FINAL)/gunnel_fec.spef \
	$(HANDOFF_MODES:%=$(HANDOFF_SDC)/gunnel_fec_%.sdc)
HANDOFF_QUAD_FILES = $(QUAD)/final/fec_quad.gds $(QUAD)/abstract/fec_quad.lef \
	$(VIEW_CORNERS:%=$(QUAD)/abstract/fec_quad_%.lib) $(QUAD)/final/fec_quad.v $(QUAD)/final/fec_quad.spef \
	$(HANDOFF_MODES:%=$(HANDOFF_SDC)/fec_quad_%.sdc)

handoff: $(HANDOFF)/manifest.sha256

# the pin tables of the integration notes, from the abstract of the top handed off
handoff-pins: $(HANDOFF_TOP_VIEWS)/gunnel_fec.lef
	python3 scripts/lef_pins.py $< > $(BUILD)/handoff_pins.rst
	cat $(BUILD)/handoff_pins.rst

$(HANDOFF)/manifest.sha256: $(HANDOFF_TOP_FINAL)/gunnel_fec.gds $(HANDOFF_TOP_VIEWS)/gunnel_fec.lef \
	$(QUAD)/abstract/fec_quad.lef $(HANDOFF_MODES:%=$(HANDOFF_SDC)/gunnel_fec_%.sdc) \
	$(HANDOFF_MODES:%=$(HANDOFF_SDC)/fec_quad_%.sdc)
	rm -rf $(HANDOFF).part && mkdir -p $(HANDOFF).part/gunnel_fec $(HANDOFF).part/fec_quad
	cp $(HANDOFF_TOP_FILES) $(HANDOFF).part/gunnel_fec/
	cp $(HANDOFF_QUAD_FILES) $(HANDOFF).part/fec_quad/
	python3 scripts/gds_places.py $(HANDOFF).part/gunnel_fec/gunnel_fec.gds gunnel_fec fec_quad 4
	cd $(HANDOFF).part && sha256sum gunnel_fec/* fec_quad/* > manifest.sha256
	rm -rf $(HANDOFF) && mv $(HANDOFF).part $(HANDOFF)
	cat $@

# changes to the released RTL and testbench, as patches in eco/ (rtl.patch, tb.patch) that are applied to copies,
# while the released files stay in place. The ECO's design description is the top's with the copies in place of its
# RTL and bench files, and the top's planted faults are retargeted to the copies; the ECO brings its own sign-off
# configuration.
ifneq ($(wildcard eco/rtl.patch),)
ECO_FILES = $(TOP_FILES:%=$(ECO)/%)
ECO_DESIGN = $(ECO)/gunnel_fec_eco.json
ECO_FAULTS = $(patsubst tests/faults/%,$(ECO)/faults/%,$(wildcard tests/faults/*.patch))

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO)/rtl/patched $(ECO)/tb/patched $(ECO_DESIGN) $(ECO_FAULTS)

$(ECO_DESIGN): designs/gunnel_fec.json scripts/eco_design.py
	@mkdir -p $(@D)
	python3 scripts/eco_design.py $< $(ECO) > $@.part && mv $@.part $@

$(ECO)/faults/%.patch: tests/faults/%.patch
	@mkdir -p $(@D)
	sed -E 's#^(---|\+\+\+) (a|b)/rtl/#\1 \2/$(ECO)/rtl/#' $< > $@
eco-synth: $(ECO)/synth/gunnel_fec.v

# the released RTL stays in place; the patch is applied to a copy, which is moved in only once it applied whole
$(ECO)/rtl/patched: $(call hashed,$(sort $(shell find rtl -type f)) eco/rtl.patch)
	rm -rf $(ECO)/rtl $(ECO)/rtl.part && mkdir -p $(ECO)/rtl.part
	cp -r rtl $(ECO)/rtl.part/rtl
	patch -s -p1 -d $(ECO)/rtl.part < eco/rtl.patch
	mv $(ECO)/rtl.part/rtl $(ECO)/rtl && rmdir $(ECO)/rtl.part
	touch $@

# the released testbench, patched in the same way
$(ECO)/tb/patched: $(call hashed,$(sort $(shell find tb -type f)) eco/tb.patch)
	rm -rf $(ECO)/tb $(ECO)/tb.part && mkdir -p $(ECO)/tb.part
	cp -r tb $(ECO)/tb.part/tb
	patch -s -p1 -d $(ECO)/tb.part < eco/tb.patch
	mv $(ECO)/tb.part/tb $(ECO)/tb && rmdir $(ECO)/tb.part
	touch $@

$(ECO)/synth/gunnel_fec.v: $(ECO)/rtl/patched $(call hashed,designs/gunnel_fec.json constraints/gunnel_fec.sdc \
	tools/synth.tcl tools/tools.mk tools/eco.mk)
	$(call synthesize_into,gunnel_fec,$(ECO_FILES),constraints/gunnel_fec.sdc,$(TOP_SRAMS),fec_quad,$(@D))
	python3 scripts/cell_counts.py $@ | tee $(@D)/cells.rpt

# control outputs of the patched RTL known after reset; its description lists the partition's files as patched copies, which stand in for the partition's own so
# that no module is read twice
ECO_QUAD_COPIES = $(foreach file,$(QUAD_FILES),--replace $(file)=$(ECO)/$(file))

reset-xcheck-eco: $(ECO)/rtl/patched $(ECO_DESIGN)
	$(call reset_xcheck,gunnel_fec,$(CHECKS)/reset_eco,$(ECO_DESIGN),--designs designs $(ECO_QUAD_COPIES))

# a functional ECO on the routed top, for a change that needs the base layers: the patched RTL is synthesized as the
# top is, the patch engine writes the edits that take the routed database to the new netlist, and the ECO stage
# applies them, places and routes the new cells, and hands the result to the flow's final stages. It is built while
# eco/ holds no metal-only fix (metal_fix.tcl), with the new register names in eco/new_registers.
ifeq ($(wildcard eco/metal_fix.tcl),)
ECO_RESULTS = $(ECO)/orfs/results/asap7/gunnel_fec/eco
ECO_NEW_REGISTERS = $(strip $(file < eco/new_registers))
ORFS_ECO = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	TOP_BUILD=$(CURDIR)/$(ECO) QUAD_VIEWS=$(CURDIR)/$(QUAD)/abstract FLOW_VARIANT=eco NUM_CORES=$(THREADS) $(FLOW_TOOLS)

.PHONY: eco-patch eco-patch-bad eco-place eco-route eco-final eco-flat-timing
eco-patch: $(ECO)/patch/edits.tcl
eco-place: $(ECO)/placed.odb
eco-route: $(ECO)/routed.odb
eco-final: $(ECO)/final/gunnel_fec.gds

# cell functions from the kit's Liberty at SS, the macros' pins from their views. Edits that come out as before
# are left in place, so that the stage does not run again for a change to the engine alone.
ECO_LIBERTY = $(call corner_libs,SS) $(TOP_SRAMS:%=$(ASAP7)/lib/NLDM/%.lib) $(QUAD)/abstract/fec_quad_slow.lib
eco_patch = python3 scripts/eco_patch.py --liberty $(ECO_LIBERTY) --hold scan_en=0 --clocks clk,hclk --ignore 'scan_out*'

$(ECO)/patch/edits.tcl: $(TOP)/final/gunnel_fec.v $(ECO)/synth/gunnel_fec.v $(call hashed,scripts/eco_patch.py)
	@mkdir -p $(@D)
	$(eco_patch) --new-registers '$(ECO_NEW_REGISTERS)' --old $(TOP)/final/gunnel_fec.v --new $(ECO)/synth/gunnel_fec.v \
	  --edits $@.part --report $(@D)/report.txt
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# the stage: place and repair, then route and fill, each step saving its database; the flow's final stages then
# write the final views as for the released top
ECO_STAGE = $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_NETS=$(CURDIR)/$(ECO)/placed_nets.txt \
	ECO_PLACED=$(CURDIR)/$(ECO)/placed.odb

$(ECO)/placed.odb: $(ECO)/patch/edits.tcl $(TOP)/final/gunnel_fec.odb $(call hashed,flow/scripts/eco.tcl $(TOP_SETTINGS))
	@mkdir -p $(ECO)/logs
	/usr/bin/time -f 'eco place: %e s' -o $(ECO)/logs/place.time $(ECO_STAGE) RUN_LOG_NAME_STEM=eco_place \
	  ECO_STEP=place ECO_START=$(CURDIR)/$(TOP)/final/gunnel_fec.odb ECO_EDITS=$(CURDIR)/$< > $(ECO)/logs/place.log \
	  || { rm -f $@; tail -30 $(ECO)/logs/place.log; exit 1; }
	cat $(ECO)/logs/place.time; grep -E '^eco ' $(ECO)/logs/place.log

$(ECO)/routed.odb: $(ECO)/placed.odb $(call hashed,flow/scripts/eco.tcl $(TOP_SETTINGS))
	/usr/bin/time -f 'eco route: %e s' -o $(ECO)/logs/route.time $(ECO_STAGE) RUN_LOG_NAME_STEM=eco_route \
	  ECO_STEP=route ECO_ROUTED=$(CURDIR)/$@ > $(ECO)/logs/route.log || { rm -f $@; tail -30 $(ECO)/logs/route.log; exit 1; }
	cat $(ECO)/logs/route.time
	awk '/violation type:/ { count++ } END { print "drc", count + 0; exit count > 0 }' \
	  $(ECO)/orfs/reports/asap7/gunnel_fec/eco/eco_route_drc.rpt || { rm -f $@; exit 1; }

$(ECO)/final/gunnel_fec.gds: $(ECO)/routed.odb $(QUAD)/final/fec_quad.gds $(call hashed,$(TOP_SETTINGS))
	/usr/bin/time -f 'eco final: %e s' -o $(ECO)/logs/final.time $(ORFS_ECO) do-6_report do-gds > $(ECO)/logs/final.log \
	  || { tail -30 $(ECO)/logs/final.log; exit 1; }
	cat $(ECO)/logs/final.time
	@mkdir -p $(@D)
	for kind in odb def v spef; do cp $(ECO_RESULTS)/6_final.$$kind $(@D)/gunnel_fec.$$kind; done
	$(ECO_STAGE) RUN_LOG_NAME_STEM=eco_report ECO_STEP=report > $(ECO)/logs/report.log \
	  || { tail -30 $(ECO)/logs/report.log; exit 1; }
	grep -E '^eco routed' $(ECO)/logs/report.log | tee $(@D)/timing.rpt
	cp $(ECO_RESULTS)/6_final.gds $@

# the engine on a pair of registers: a changed gate goes through, and a renamed register, a cone input that the
# routed netlist lacks and a loop each stop it
ECO_BAD = tests/cases/eco_patch_bad
eco_bad_case = $(eco_patch) --old $(ECO_BAD)/routed.v --new $(ECO_BAD)/$(1).v --edits $(ECO)/bad/$(1).tcl \
	--report $(ECO)/bad/$(1).txt | tee $(ECO)/bad/$(1).log

eco-patch-bad:
	@mkdir -p $(ECO)/bad
	$(call eco_bad_case,changed)
	grep -q '^eco_patch: 1 points changed, 0 registers added, 1 cells added, 1 cells removed' $(ECO)/bad/changed.log
	! $(call eco_bad_case,renamed)
	grep -q '^eco_patch: FAIL 1 registers of the routed netlist have no match in the new one, such as r1$$' \
	  $(ECO)/bad/renamed.log
	! $(call eco_bad_case,new_input)
	grep -q '^eco_patch: FAIL input c of the new netlist has no counterpart in the routed netlist$$' $(ECO)/bad/new_input.log
	! $(call eco_bad_case,loop)
	grep -q '^eco_patch: FAIL .*loop.v: combinational loop through 2 cells' $(ECO)/bad/loop.log
	@echo "eco-patch-bad: 4 passed, 0 failed"

# the ECO timed flat and held to the own checks as the released top is. It has no clock tree stage of its own, so the
# Vt share and port skew read its final DEF, which also holds the repairs that routing made to the released top.
ECO_FLAT = $(ECO)/flat

eco-flat-timing: $(ECO_FLAT)/flat_timing.rpt
	$(call flat_verdict,$(FLAT_RUNS),$(ECO_FLAT)/flat_timing.csv)

$(ECO_FLAT)/%.csv: $(ECO)/final/gunnel_fec.gds $(FLAT_INPUTS)
	$(call flat_run,$(ECO)/final,$*)

$(ECO_FLAT)/flat_timing.rpt: $(FLAT_RUNS:%=$(ECO_FLAT)/%.csv)
	$(flat_report)

scan-shift-eco: $(ECO)/final/gunnel_fec.gds $(QUAD)/final/fec_quad.gds
	$(call scan_shift_top,$(ECO)/final/gunnel_fec.v,$(CHECKS)/scan_eco)

vt-share-eco: $(ECO)/final/gunnel_fec.gds
	python3 scripts/vt_share.py $(ECO)/final/gunnel_fec.def

port-skew-eco: $(ECO)/final/gunnel_fec.gds
	@mkdir -p $(CHECKS)
	$(call top_port_skew_corners,$(ECO)/final/gunnel_fec.def,$(CHECKS)/port_skew_eco)

# the IR drop of the ECO's own sign-off run, which make signoff runs before the own checks
ir-split-eco:
	$(call ir_split,gunnel_fec_eco)
else
# a metal-only ECO on the routed top, for a change that the spare cells can take: eco/metal_fix.tcl names the load
# that changes, the signals that the fix taps and its gates by spare kind. The edit takes the spares off their tie
# nets, the scratch session routes only the changed nets with every other net held as special wiring, and the
# routed nets are spliced into the edited layout, which the flow's final stages then report and stream out.
METAL = $(BUILD)/metal
METAL_RESULTS = $(METAL)/orfs/results/asap7/gunnel_fec/metal
ORFS_METAL = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	TOP_BUILD=$(CURDIR)/$(METAL) QUAD_VIEWS=$(CURDIR)/$(QUAD)/abstract FLOW_VARIANT=metal NUM_CORES=$(THREADS) $(FLOW_TOOLS)

# nets that keep their wire may use the top's routing layers for their branches, nets routed anew only the two lowest
METAL_SETTINGS = METAL_LEFS="$(TOP_LEFS)" METAL_LAYERS_ALL=M2-M7 METAL_LAYERS_NEW=M2-M3 METAL_HOOKS=$(METAL_HOOKS)

# step, folder, further settings
define metal_step
	METAL_STEP=$(1) METAL_DIR=$(2) $(METAL_SETTINGS) $(3) $(PNR) -exit -no_init -no_splash -threads $(THREADS) \
	  flow/scripts/metal_eco.tcl > $(2)/$(1).log 2>&1 || { tail -20 $(2)/$(1).log; exit 1; }
	grep '^metal' $(2)/$(1).log
endef

# markers in a report of the router's checker, none allowed
router_violations = awk '/violation type:/ { count++ } END { print "router violations", count + 0; exit count > 0 }' $(1)

METAL_SCRIPTS = eco/metal_fix.tcl flow/scripts/metal_eco.tcl scripts/def_splice.py $(METAL_HOOKS)

.PHONY: metal-edit metal-route metal-final
metal-edit: $(METAL)/edit/cut.def
metal-route: $(METAL)/route/routed.def
metal-final: $(METAL)/final/gunnel_fec.gds

$(METAL)/edit/cut.def: $(TOP)/final/gunnel_fec.gds $(call hashed,$(METAL_SCRIPTS))
	rm -rf $(@D) && mkdir -p $(@D)
	$(call metal_step,edit,$(@D),METAL_START=$(TOP)/final/gunnel_fec.odb METAL_FIX=eco/metal_fix.tcl)
	python3 scripts/def_splice.py cut $(@D)/edited.def $(@D)/fix.tsv $@

$(METAL)/route/routed.def: $(METAL)/edit/cut.def
	rm -rf $(@D) && mkdir -p $(@D)
	$(call metal_step,route,$(@D),METAL_DEF=$< METAL_MANIFEST=$(METAL)/edit/fix.tsv)
	$(call router_violations,$(@D)/route_drc.rpt)

# the spliced layout passes the router's checker and the wiring check before the final stages; the fill is the
# released top's, since no cell moves
$(METAL)/final/gunnel_fec.gds: $(METAL)/route/routed.def $(QUAD)/final/fec_quad.gds $(call hashed,$(TOP_SETTINGS))
	rm -rf $(METAL)/splice $(METAL)/orfs $(@D) && mkdir -p $(METAL)/splice $(METAL_RESULTS) $(METAL)/logs
	python3 scripts/def_splice.py splice $(METAL)/edit/cut.def $< $(METAL)/edit/fix.tsv $(METAL)/splice/final.def
	$(call metal_step,finish,$(METAL)/splice,METAL_DEF=$(METAL)/splice/final.def RESULTS_DIR=$(METAL_RESULTS))
	$(call router_violations,$(METAL)/splice/final_drc.rpt)
	grep -q '^metal finish: 0 wiring faults$$' $(METAL)/splice/finish.log
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/
	$(ORFS_METAL) do-6_final.sdc do-6_report do-gds > $(METAL)/logs/final.log 2>&1 || { tail -30 $(METAL)/logs/final.log; exit 1; }
	@mkdir -p $(@D)
	for kind in odb def v spef; do cp $(METAL_RESULTS)/6_final.$$kind $(@D)/gunnel_fec.$$kind; done
	cp $(METAL_RESULTS)/6_final.gds $@

# sign-off of the fix after the base, and its own checks beside the base's
SIGNOFF_LEVELS += gunnel_fec_metal
signoff: $(METAL)/final/gunnel_fec.gds eco-rtl $(ECO)/synth/gunnel_fec.v \
	$(METAL)/flat/flat_timing.rpt
own-checks: check-floorplan-metal metal-connections metal-connections-bad scan-shift-metal reset-xcheck-eco \
	vt-share-metal port-skew-metal ir-split-metal metal-flat-timing

.PHONY: metal-flat-timing check-floorplan-metal metal-connections metal-connections-bad scan-shift-metal \
	reset-xcheck-eco vt-share-metal port-skew-metal ir-split-metal

# the fixed top timed flat with the partitions, as the released top is
metal-flat-timing: $(METAL)/flat/flat_timing.rpt
	$(call flat_verdict,$(FLAT_RUNS),$(METAL)/flat/flat_timing.csv)

$(METAL)/flat/%.csv: $(METAL)/final/gunnel_fec.gds $(FLAT_INPUTS)
	$(call flat_run,$(METAL)/final,$*)

$(METAL)/flat/flat_timing.rpt: $(FLAT_RUNS:%=$(METAL)/flat/%.csv)
	$(flat_report)

# the spares in use on the fixed top are those of the fix's list
check-floorplan-metal: $(METAL)/final/gunnel_fec.gds
	python3 scripts/check_floorplan.py flow/gunnel_fec/config.mk $(METAL)/final/gunnel_fec.def $(TOP_LOGS)/*.log \
	  --spares-used eco/spares_used.txt

# each stage of the fix, wire in, spare and wire out, within the spare cells' budget of 100 ps at SS, and the
# setup and hold slack at the changed load at SS and FF: corner, budget, log
metal_connections = LIB_FILES="$(call corner_libs,$(1)) $(TOP_SRAMS:%=$(ASAP7)/lib/NLDM/%.lib) \
	$(QUAD)/abstract/fec_quad_$(call view_name,$(1)).lib" LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(METAL)/final/gunnel_fec.def \
	SDC_FILE=constraints/gunnel_fec.sdc SPEF_FILE=$(METAL)/final/gunnel_fec.spef BUDGET_PS=$(2) \
	MANIFEST=$(METAL)/edit/fix.tsv ROUTE_LOG=$(METAL)/route/route.log \
	openroad -exit -no_init -no_splash -threads $(THREADS) scripts/metal_connections.tcl > $(3) 2>&1; status=$$?; \
	grep -E '^(stage|metal_connections|u_ahb)' $(3); exit $$status

metal-connections: $(METAL)/final/gunnel_fec.gds
	@mkdir -p $(CHECKS)
	$(call metal_connections,SS,100,$(CHECKS)/metal_connections_ss.log)
	$(call metal_connections,FF,100,$(CHECKS)/metal_connections_ff.log)

# the same at half the budget, which the XNOR2 stage does not meet
metal-connections-bad: $(METAL)/final/gunnel_fec.gds
	@mkdir -p $(CHECKS)
	! ( $(call metal_connections,SS,50,$(CHECKS)/metal_connections_bad.log) )
	grep -q '^metal_connections: FAIL stage page_match from ' $(CHECKS)/metal_connections_bad.log

scan-shift-metal: $(METAL)/final/gunnel_fec.gds $(QUAD)/final/fec_quad.gds
	$(call scan_shift_top,$(METAL)/final/gunnel_fec.v,$(CHECKS)/scan_metal)

vt-share-metal: $(METAL)/final/gunnel_fec.gds
	python3 scripts/vt_share.py $(METAL)/final/gunnel_fec.def

port-skew-metal: $(METAL)/final/gunnel_fec.gds
	@mkdir -p $(CHECKS)
	$(call top_port_skew_corners,$(METAL)/final/gunnel_fec.def,$(CHECKS)/port_skew_metal)

ir-split-metal:
	$(call ir_split,gunnel_fec_metal)

# the wiring of the changed nets over the cells around the spare group, for the run record
.PHONY: metal-picture
metal-picture: $(METAL)/final/gunnel_fec.gds
	python3 scripts/metal_picture.py $(METAL)/final/gunnel_fec.def $(METAL)/edit/fix.tsv doc/images/gunnel_fec_metal_fix.png 30

# CI runs the patched testbench on the patched RTL as well
bench: eco-rtl
BENCH_METAL = signoff run -j $(SIGNOFF_JOBS) signoff/gunnel_fec_metal.toml --only lock,design,bench \
	--out $(BUILD)/signoff/ci/gunnel_fec_metal
endif
endif

# clock of each memory, and of each register clock gate, on a routed level at SS and FF: level, final folder,
# log folder, corner, report
.PHONY: macro-clocks-quad macro-clocks-top clock-gates-quad clock-gates-top
clock_report_run = LIB_FILES="$(call corner_libs,$(4)) $(QUAD_SRAMS:%=$(ASAP7)/lib/NLDM/%.lib) \
	$(if $(filter gunnel_fec,$(1)),$(TOP_SRAMS:%=$(ASAP7)/lib/NLDM/%.lib) $(QUAD)/abstract/fec_quad_$(call view_name,$(4)).lib)" \
	LEF_FILES="$(if $(filter gunnel_fec,$(1)),$(TOP_LEFS),$(QUAD_LEFS))" DEF_FILE=$(2)/$(1).def SPEF_FILE=$(2)/$(1).spef \
	SDC_FILE=constraints/$(1).sdc CORNER=$(4) openroad -exit -no_init -no_splash -threads $(THREADS) scripts/$(5).tcl \
	> $(3)/$(5)_$(1)_$(4).log 2>&1 || { tail -5 $(3)/$(5)_$(1)_$(4).log; exit 1; }; \
	grep '^$(5)' $(3)/$(5)_$(1)_$(4).log
MACRO_CLOCKS_FROM = $(BUILD)

macro-clocks-quad:
	@mkdir -p $(CHECKS)
	@$(call clock_report_run,fec_quad,$(MACRO_CLOCKS_FROM)/fec_quad/final,$(CHECKS),SS,macro_clocks)
	@$(call clock_report_run,fec_quad,$(MACRO_CLOCKS_FROM)/fec_quad/final,$(CHECKS),FF,macro_clocks)

macro-clocks-top:
	@mkdir -p $(CHECKS)
	@$(call clock_report_run,gunnel_fec,$(MACRO_CLOCKS_FROM)/gunnel_fec/final,$(CHECKS),SS,macro_clocks)
	@$(call clock_report_run,gunnel_fec,$(MACRO_CLOCKS_FROM)/gunnel_fec/final,$(CHECKS),FF,macro_clocks)

# register groups on the named critical paths whose launch or capture the gates moved
clock-gates-quad: export WATCH_REGISTERS = u_acs.candidate* u_acs.u_path_metrics.g_context*.bank_metrics* u_best.level1_metric*
clock-gates-top: export WATCH_REGISTERS = u_deinterleaver.u_read_mux.root_data* u_deinterleaver.g_quad*.u_planner.stored_quotient* \
	u_rs_decoder.u_output.queue*

clock-gates-quad:
	@mkdir -p $(CHECKS)
	@$(call clock_report_run,fec_quad,$(MACRO_CLOCKS_FROM)/fec_quad/final,$(CHECKS),SS,clock_gates)
	@$(call clock_report_run,fec_quad,$(MACRO_CLOCKS_FROM)/fec_quad/final,$(CHECKS),FF,clock_gates)

clock-gates-top:
	@mkdir -p $(CHECKS)
	@$(call clock_report_run,gunnel_fec,$(MACRO_CLOCKS_FROM)/gunnel_fec/final,$(CHECKS),SS,clock_gates)
	@$(call clock_report_run,gunnel_fec,$(MACRO_CLOCKS_FROM)/gunnel_fec/final,$(CHECKS),FF,clock_gates)
