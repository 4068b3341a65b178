# Implementation flow, included by the project's Makefile.
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_REPO := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(FLOW_REPO)/build/flow
LONGLIFE := $(FLOW_REPO)/build/platform/ihp-sg13g2-longlife
FLOW_CORES ?= 8
FLOW_RTL := $(wildcard $(FLOW_REPO)/rtl/*.sv)

# A stage follows its sources' content, not their dates, so that a fresh
# checkout reuses a build folder that it gets back. A stamp is rewritten only
# when its file's hash changes, and a new stamp is dated back to let a build
# made before the stamps stand.
STAMPS := $(FLOW_REPO)/build/stamps
stamp = $(patsubst $(FLOW_REPO)/%,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: $(FLOW_REPO)/%
	@mkdir -p $(@D)
	@sha256sum < $< > $@.new
	@if [ ! -f $@ ]; then mv $@.new $@; touch -d @1 $@; \
	 elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
  NUM_CORES=$(FLOW_CORES) YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)
FLOW_STAGE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk FLOW_DIR=$(FLOW_DIR) \
  NUM_CORES=$(FLOW_CORES) LEVEL=$(1) SCRIPT=$(2) LOG=$(3)

# long-life platform
.PHONY: platform
platform: $(LONGLIFE)/config.mk

$(LONGLIFE)/config.mk: $(call stamp,$(FLOW_DIR)/platform/make_platform.py)
	python3 $(FLOW_DIR)/platform/make_platform.py $(FLOW_HOME)/platforms/ihp-sg13g2 $(LONGLIFE) $(FLOW_REPO)/build/platform/longlife.sdc

# read_lane
LANE_BUILD := $(FLOW_BUILD)/read_lane
LANE_NETLIST := $(LANE_BUILD)/orfs/results/ihp-sg13g2/read_lane/base/1_2_yosys.v
LANE_SDC := $(FLOW_REPO)/constraints/read_lane.func.sdc $(FLOW_REPO)/constraints/read_lane.shift.sdc
LANE_CONFIG := $(call stamp,$(FLOW_DIR)/read_lane/config.mk $(LANE_SDC)) $(LONGLIFE)/config.mk

.PHONY: lane-synth lane-floorplan lane-grid lane-global-place lane-place lane-check lane-image lane-ci
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE_BUILD)/scan.odb
lane-grid: $(LANE_BUILD)/grid.odb
lane-global-place: $(LANE_BUILD)/global_place.odb
lane-place: $(LANE_BUILD)/placed.odb

$(LANE_NETLIST): $(call stamp,$(FLOW_RTL)) $(LANE_CONFIG)
	$(call ORFS_SYNTH,read_lane) $@
	cp $@ $(LANE_BUILD)/1_synth.v

$(LANE_BUILD)/floorplan.odb: $(LANE_NETLIST) $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/lane_floorplan.tcl) $(call stamp,$(FLOW_DIR)/scripts/load.tcl) \
  $(call stamp,$(FLOW_DIR)/scripts/spare_cells.tcl)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/lane_floorplan.tcl,floorplan)

$(LANE_BUILD)/scan.odb: $(LANE_BUILD)/floorplan.odb $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/scan_replace.tcl)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/scan_replace.tcl,scan)

$(LANE_BUILD)/grid.odb: $(LANE_BUILD)/scan.odb $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/lane_grid.tcl)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/lane_grid.tcl,grid)

$(LANE_BUILD)/global_place.odb: $(LANE_BUILD)/grid.odb $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/global_place.tcl) $(call stamp,$(FLOW_DIR)/scripts/scan_stitch.tcl) $(call stamp,$(FLOW_DIR)/scripts/report.tcl) \
  $(call stamp,$(FLOW_DIR)/scripts/spare_cells.tcl)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/global_place.tcl,global_place)

$(LANE_BUILD)/placed.odb: $(LANE_BUILD)/global_place.odb $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/detail_place.tcl)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/detail_place.tcl,detail_place)

lane-check: $(LANE_BUILD)/placed.odb
	$(call FLOW_STAGE,read_lane,$(FLOW_REPO)/scripts/check_floorplan.tcl,check_floorplan) CHECK_STAGE=placed

lane-image: $(LANE_BUILD)/placed.odb
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/write_def.tcl,image) IMAGE_STAGE=placed
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/image.py $(LANE_BUILD)/placed.def $(FLOW_BUILD)/read_lane.png \
	  $(LONGLIFE)/sg13g2.lyp $(LONGLIFE)/lef/sg13g2_tech.lef $(LONGLIFE)/lef/sg13g2_stdcell.lef \
	  $(LONGLIFE)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# CI: the lane from a clean checkout through global placement, then its
# constraints, macros and supplies in both modes, and the floorplan targets
lane-ci: $(LANE_BUILD)/global_place.odb
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/integrity.tcl,integrity_func) CHECK_STAGE=global_place
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/integrity.tcl,integrity_shift) CHECK_STAGE=global_place \
	  SDC_FILE=$(FLOW_REPO)/constraints/read_lane.shift.sdc
	$(call FLOW_STAGE,read_lane,$(FLOW_REPO)/scripts/check_floorplan.tcl,check_floorplan) CHECK_STAGE=global_place

# the floorplan check must fail when the lane's signals may use TopMetal1
.PHONY: lane-check-fails
lane-check-fails: $(LANE_BUILD)/placed.odb
	! $(call FLOW_STAGE,read_lane,$(FLOW_REPO)/scripts/check_floorplan.tcl,check_fails) \
	  CHECK_STAGE=placed MAX_ROUTING_LAYER=TopMetal1
	grep -q 'check: signals may reach TopMetal1' $(LANE_BUILD)/check_fails.log

# lane views for the top, from the placed lane until it is routed
LANE_VIEWS := $(LANE_BUILD)/read_lane.lef $(foreach corner,slow typ fast,$(LANE_BUILD)/read_lane_$(corner).lib)
.PHONY: lane-views
lane-views: $(LANE_VIEWS)

$(LANE_VIEWS) &: $(LANE_BUILD)/placed.odb $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/lane_views.tcl) \
  $(call stamp,$(FLOW_DIR)/scripts/lane_abstract.py) $(call stamp,$(FLOW_DIR)/scripts/ideal_clock_view.py)
	for corner in slow typ fast; do \
	  $(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/lane_views.tcl,views_$$corner) VIEW_STAGE=placed FLOW_CORNER=$$corner || exit 1; \
	  python3 $(FLOW_DIR)/scripts/ideal_clock_view.py $(LANE_BUILD)/read_lane_$$corner.raw.lib $(LANE_BUILD)/read_lane_$$corner.lib || exit 1; \
	done
	python3 $(FLOW_DIR)/scripts/lane_abstract.py $(LANE_BUILD)/read_lane.raw.lef $(LANE_BUILD)/read_lane.lef

# reschen_raw, on the lane's views
TOP_BUILD := $(FLOW_BUILD)/reschen_raw
TOP_NETLIST := $(TOP_BUILD)/orfs/results/ihp-sg13g2/reschen_raw/base/1_2_yosys.v
TOP_SDC := $(FLOW_REPO)/constraints/reschen_raw.func.sdc $(FLOW_REPO)/constraints/reschen_raw.shift.sdc
TOP_CONFIG := $(call stamp,$(FLOW_DIR)/reschen_raw/config.mk $(TOP_SDC)) $(LONGLIFE)/config.mk

.PHONY: top-synth top-floorplan top-grid top-global-place top-place top-check top-image
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/scan.odb
top-grid: $(TOP_BUILD)/grid.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-place: $(TOP_BUILD)/placed.odb

$(TOP_NETLIST): $(call stamp,$(FLOW_RTL)) $(TOP_CONFIG) $(LANE_VIEWS)
	$(call ORFS_SYNTH,reschen_raw) $@
	cp $@ $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TOP_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/top_floorplan.tcl) $(call stamp,$(FLOW_DIR)/scripts/load.tcl)
	$(call FLOW_STAGE,reschen_raw,$(FLOW_DIR)/scripts/top_floorplan.tcl,floorplan)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb $(TOP_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/scan_replace.tcl)
	$(call FLOW_STAGE,reschen_raw,$(FLOW_DIR)/scripts/scan_replace.tcl,scan)

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/scan.odb $(TOP_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/top_grid.tcl)
	$(call FLOW_STAGE,reschen_raw,$(FLOW_DIR)/scripts/top_grid.tcl,grid)

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/grid.odb $(TOP_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/global_place.tcl) $(call stamp,$(FLOW_DIR)/scripts/scan_stitch.tcl) $(call stamp,$(FLOW_DIR)/scripts/report.tcl) \
  $(call stamp,$(FLOW_DIR)/scripts/spare_cells.tcl)
	$(call FLOW_STAGE,reschen_raw,$(FLOW_DIR)/scripts/global_place.tcl,global_place)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/global_place.odb $(TOP_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/detail_place.tcl)
	$(call FLOW_STAGE,reschen_raw,$(FLOW_DIR)/scripts/detail_place.tcl,detail_place)

top-check: $(TOP_BUILD)/placed.odb
	$(call FLOW_STAGE,reschen_raw,$(FLOW_DIR)/scripts/integrity.tcl,integrity_func) CHECK_STAGE=placed
	$(call FLOW_STAGE,reschen_raw,$(FLOW_DIR)/scripts/integrity.tcl,integrity_shift) CHECK_STAGE=placed \
	  SDC_FILE=$(FLOW_REPO)/constraints/reschen_raw.shift.sdc
	$(call FLOW_STAGE,reschen_raw,$(FLOW_REPO)/scripts/check_floorplan.tcl,check_floorplan) CHECK_STAGE=placed

top-image: $(TOP_BUILD)/placed.odb
	$(call FLOW_STAGE,reschen_raw,$(FLOW_DIR)/scripts/write_def.tcl,image) IMAGE_STAGE=placed
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/image.py $(TOP_BUILD)/placed.def $(FLOW_BUILD)/reschen_raw.png \
	  $(LONGLIFE)/sg13g2.lyp $(LONGLIFE)/lef/sg13g2_tech.lef $(LONGLIFE)/lef/sg13g2_stdcell.lef \
	  $(LONGLIFE)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(LANE_BUILD)/read_lane.lef

# read_lane, clock tree to GDS
LANE_KIT_LEFS := $(LONGLIFE)/lef/sg13g2_tech.lef $(LONGLIFE)/lef/sg13g2_stdcell.lef \
  $(LONGLIFE)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
LANE_KIT_GDS := $(LONGLIFE)/gds/sg13g2_stdcell.gds $(LONGLIFE)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
# the SRAM's layout leaves these cells of its bit array empty
LANE_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
LANE_FINAL := $(foreach file,odb def v spef,$(LANE_BUILD)/6_final.$(file)) $(foreach corner,slow fast,$(LANE_BUILD)/6_final_$(corner).spef)

.PHONY: lane-cts lane-global-route lane-route lane-final lane-gds lane-trunks lane-trunks-fails lane-routed-views
lane-cts: $(LANE_BUILD)/cts.odb
lane-global-route: $(LANE_BUILD)/global_route.odb
lane-route: $(LANE_BUILD)/detail_route.odb
lane-final: $(LANE_FINAL)
lane-gds: $(LANE_BUILD)/6_final.gds

$(LANE_BUILD)/clock_tree.odb: $(LANE_BUILD)/placed.odb $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/lane_cts.tcl) $(call stamp,$(FLOW_DIR)/scripts/load_corners.tcl)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/lane_cts.tcl,clock_tree)

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/clock_tree.odb $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/hold_shift.tcl)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/hold_shift.tcl,cts_shift) \
	  SDC_FILE=$(FLOW_REPO)/constraints/read_lane.shift.sdc

$(LANE_BUILD)/global_route.odb: $(LANE_BUILD)/cts.odb $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/global_route.tcl)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/global_route.tcl,global_route)

$(LANE_BUILD)/detail_route.odb: $(LANE_BUILD)/global_route.odb $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/detail_route.tcl $(FLOW_DIR)/scripts/trunks.tcl)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/detail_route.tcl,detail_route)

$(LANE_FINAL) &: $(LANE_BUILD)/detail_route.odb $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/finish.tcl) $(call stamp,$(FLOW_DIR)/scripts/final_timing.tcl) \
  $(call stamp,$(FLOW_DIR)/scripts/corner_spef.tcl)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/finish.tcl,finish)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/corner_spef.tcl,corner_spef)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/final_timing.tcl,final_func)
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/final_timing.tcl,final_shift) \
	  SDC_FILE=$(FLOW_REPO)/constraints/read_lane.shift.sdc

# KLayout finds the LEFs relative to the DEF's folder, and would also read
# the lane's own abstract there, so the DEF is streamed from a folder of its own
$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.def
	mkdir -p $(LANE_BUILD)/stream
	cp $< $(LANE_BUILD)/stream/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LONGLIFE)/sg13g2.lyt \
	  --output $(LANE_BUILD)/stream/klayout.lyt --lef-files $(LANE_KIT_LEFS) \
	  --reference-dir $(LANE_BUILD)/stream --map-files $(LONGLIFE)/sg13g2.map
	cd $(LANE_BUILD)/stream && GDS_ALLOW_EMPTY='$(LANE_GDS_EMPTY)' klayout -zz -rd design_name=read_lane \
	  -rd in_def=6_final.def -rd in_files="$(LANE_KIT_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=klayout.lyt -rd layer_map=$(LONGLIFE)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_BUILD)/gds.log 2>&1 || (rm -f $@; exit 1)

# trunk report on the routed lane
lane-trunks: $(LANE_BUILD)/6_final.odb
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/trunk_report.tcl,trunks) TRUNK_STAGE=6_final

# routed lane views for the top, one corner a session
LANE_ROUTED_VIEWS := $(LANE_BUILD)/read_lane_routed.lef $(foreach corner,slow typ fast,$(LANE_BUILD)/read_lane_routed_$(corner).lib)
lane-routed-views: $(LANE_ROUTED_VIEWS)

$(LANE_ROUTED_VIEWS) &: $(LANE_FINAL) $(LANE_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/routed_views.tcl) $(call stamp,$(FLOW_DIR)/scripts/lane_abstract.py)
	for corner in slow typ fast; do \
	  $(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/routed_views.tcl,views_routed_$$corner) FLOW_CORNER=$$corner || exit 1; \
	done
	python3 $(FLOW_DIR)/scripts/lane_abstract.py $(LANE_BUILD)/read_lane_routed.raw.lef $(LANE_BUILD)/read_lane_routed.lef

# the trunk report must fail on a trunk segment at single width
lane-trunks-fails: $(LANE_BUILD)/6_final.odb
	$(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/trunk_bad_input.tcl,trunks_bad_input)
	! $(call FLOW_STAGE,read_lane,$(FLOW_DIR)/scripts/trunk_report.tcl,trunks_bad) TRUNK_STAGE=trunks_bad
	grep -q 'trunks: clk has a 0.20 um segment on Metal4' $(LANE_BUILD)/trunks_bad.log

# reschen_raw, clock tree to GDS on the routed lane's views
TOP_FINAL := $(foreach file,odb def v spef,$(TOP_BUILD)/6_final.$(file)) $(foreach corner,slow fast,$(TOP_BUILD)/6_final_$(corner).spef)
TOP_ROUTED = $(call FLOW_STAGE,reschen_raw,$(1),$(2)) LANE_VIEW=routed
# The top's route repair stage runs on one thread with the same paths and
# environment in every folder (scripts/canonical_stage.sh). It sets its
# session to one thread itself (top_route_repair.tcl), but started on eight
# it placed buffers differently in two of five fresh clones (T26 and LR3),
# and started on one it placed them differently from another folder.
# Through the script, release 1.0's stage gave T21's database byte for
# byte from two folders (trials T27 and T28, implementation chapter,
# Top clock tree and routing), so release 1.0's layout is unchanged.
TOP_ROUTED_CANONICAL = bash $(FLOW_REPO)/scripts/canonical_stage.sh $(FLOW_REPO) reschen_raw $(1) $(2) LANE_VIEW=routed
LANE_INSERTION = $$(sed -n 's/^timing routed slow: mean register arrival \([0-9.]*\) ns\( on clk\)\{0,1\}$$/\1/p' $(LANE_BUILD)/views_routed_slow.log)

.PHONY: top-cts top-global-route top-route top-final top-gds top-trunks
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/detail_route.odb
top-final: $(TOP_FINAL)
top-gds: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/clock_tree.odb: $(TOP_BUILD)/placed.odb $(TOP_CONFIG) $(LANE_ROUTED_VIEWS) $(call stamp,$(FLOW_DIR)/scripts/top_cts.tcl) \
  $(call stamp,$(FLOW_DIR)/scripts/load_corners.tcl)
	insertion=$(LANE_INSERTION); test -n "$$insertion" && \
	  $(call TOP_ROUTED,$(FLOW_DIR)/scripts/top_cts.tcl,clock_tree) LANE_INSERTION=$$insertion

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/clock_tree.odb $(TOP_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/hold_shift.tcl)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/hold_shift.tcl,cts_shift) \
	  SDC_FILE=$(FLOW_REPO)/constraints/reschen_raw.shift.sdc

# the top's design rules are repaired again on the global routes
$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/cts.odb $(TOP_CONFIG) $(call stamp,$(FLOW_DIR)/reschen_raw/route.mk) $(call stamp,$(FLOW_DIR)/scripts/global_route.tcl) \
  $(call stamp,$(FLOW_DIR)/scripts/top_route_repair.tcl $(FLOW_DIR)/scripts/lane_edge_obstructions.tcl $(FLOW_DIR)/scripts/strap_tracks.tcl) \
  $(call stamp,$(FLOW_REPO)/scripts/canonical_stage.sh)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/global_route.tcl,global_route)
	$(call TOP_ROUTED_CANONICAL,top_route_repair.tcl,top_route_repair)

# the top's last router violations are rerouted afresh, as a stage of its own
$(TOP_BUILD)/detail_route.odb: $(TOP_BUILD)/global_route.odb $(TOP_CONFIG) $(call stamp,$(FLOW_DIR)/reschen_raw/route.mk) $(call stamp,$(FLOW_DIR)/scripts/detail_route.tcl) \
  $(call stamp,$(FLOW_DIR)/scripts/route_repair.tcl)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/detail_route.tcl,detail_route)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/route_repair.tcl,route_repair)

# The final stage of the top: finish and extraction, the ECO on the routed
# database at each corner's extraction (route_eco.tcl), the channel's VDD
# strap made whole (grid_bridge.tcl), then finish and extraction of the
# result in eco/, whose files replace the first ones.
TOP_ECO := $(TOP_BUILD)/eco
$(TOP_FINAL) &: $(TOP_BUILD)/detail_route.odb $(TOP_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/finish.tcl) $(call stamp,$(FLOW_DIR)/scripts/final_timing.tcl) \
  $(call stamp,$(FLOW_DIR)/scripts/corner_spef.tcl) $(call stamp,$(FLOW_DIR)/scripts/route_eco.tcl $(FLOW_DIR)/scripts/strap_tracks.tcl) \
  $(call stamp,$(FLOW_DIR)/scripts/grid_bridge.tcl)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/finish.tcl,finish)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/corner_spef.tcl,corner_spef)
	rm -rf $(TOP_ECO)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/route_eco.tcl,route_eco)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/grid_bridge.tcl,grid_bridge) STAGE_DIR=$(TOP_ECO)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/finish.tcl,finish_eco) STAGE_DIR=$(TOP_ECO)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/corner_spef.tcl,corner_spef_eco) STAGE_DIR=$(TOP_ECO)
	cp $(foreach file,odb def v spef,$(TOP_ECO)/6_final.$(file)) $(foreach corner,slow fast,$(TOP_ECO)/6_final_$(corner).spef) $(TOP_BUILD)/
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/final_timing.tcl,final_func)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/final_timing.tcl,final_shift) \
	  SDC_FILE=$(FLOW_REPO)/constraints/reschen_raw.shift.sdc

# The ECO on the router's clusters of violations, as a trial stage of its
# own on the routed database (it rewrites detail_route.odb; see route.mk)
.PHONY: top-hotspot-eco top-timing-eco
top-hotspot-eco: $(TOP_BUILD)/detail_route.odb
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/hotspot_eco.tcl,hotspot_eco)

# A design and timing repair on the final database, as a trial stage of its
# own (it rewrites detail_route.odb; see route.mk)
top-timing-eco: $(TOP_FINAL)
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/timing_eco.tcl,timing_eco)

TOP_GDS_INPUTS := $(LANE_KIT_GDS) $(LANE_BUILD)/6_final.gds
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(LANE_BUILD)/6_final.gds
	mkdir -p $(TOP_BUILD)/stream
	cp $< $(TOP_BUILD)/stream/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LONGLIFE)/sg13g2.lyt \
	  --output $(TOP_BUILD)/stream/klayout.lyt --lef-files $(LANE_KIT_LEFS) $(LANE_BUILD)/read_lane.lef \
	  --reference-dir $(TOP_BUILD)/stream --map-files $(LONGLIFE)/sg13g2.map
	cd $(TOP_BUILD)/stream && GDS_ALLOW_EMPTY='$(LANE_GDS_EMPTY)' klayout -zz -rd design_name=reschen_raw \
	  -rd in_def=6_final.def -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=klayout.lyt -rd layer_map=$(LONGLIFE)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/gds.log 2>&1 || (rm -f $@; exit 1)

top-trunks: $(TOP_BUILD)/6_final.odb
	$(call TOP_ROUTED,$(FLOW_DIR)/scripts/trunk_report.tcl,trunks) TRUNK_STAGE=6_final

# Hand-off of both routed levels: database, DEF, GDS, netlists, SPEF at each
# corner, abstracts and timing views, constraints resolved at each corner,
# timing reports at the aged corners, trunk reports, scan chains and a
# manifest. HANDOFF_RUN names the run in the manifest.
HANDOFF := $(FLOW_REPO)/build/handoff
HANDOFF_WORK := $(FLOW_BUILD)/handoff
HANDOFF_RUN ?= local
# The top of release 1.1 (the ECO's, eco/eco.mk) by default; HANDOFF_RELEASE
# = 1.0 gives release 1.0's. The lane is the same in both.
HANDOFF_RELEASE ?= 1.1
ECO_BUILD := $(FLOW_REPO)/build/eco1
HANDOFF_TOP = $(if $(filter 1.0,$(HANDOFF_RELEASE)),$(TOP_BUILD),$(ECO_BUILD))
HANDOFF_TOP_TRUNKS = $(if $(filter 1.0,$(HANDOFF_RELEASE)),top-trunks,eco-trunks)
HANDOFF_JOBS := 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDC_CHECKS := $(foreach level,read_lane reschen_raw,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(level).$(mode).$(corner).check)))
HANDOFF_TIMING := $(foreach view,read_lane reschen_raw flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/timing/$(view).$(mode).$(corner).rpt)))
HANDOFF_CHAINS := $(HANDOFF)/read_lane/read_lane.chains.stil $(HANDOFF)/reschen_raw/reschen_raw.chains.stil
HANDOFF_SUBMAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -j$(HANDOFF_JOBS)
TOP_ROUTED_VIEWS := $(TOP_BUILD)/reschen_raw_routed.raw.lef $(foreach corner,slow typ fast,$(TOP_BUILD)/reschen_raw_routed_$(corner).lib)

# one level's layout, parasitics, netlists and trunk report
define HANDOFF_LEVEL
	cp $(2)/6_final.odb $(HANDOFF)/$(1)/$(1).odb
	cp $(2)/6_final.def $(HANDOFF)/$(1)/$(1).def
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final_slow.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_typ.spef
	cp $(2)/6_final_fast.spef $(HANDOFF)/$(1)/$(1)_fast.spef
	NETLIST_DB=$(2)/6_final.odb NETLIST_OUT=$(HANDOFF)/$(1)/$(1) \
	  openroad -no_init -threads 1 -exit $(FLOW_DIR)/scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1).netlist.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/$(1).netlist.log; exit 1)
	grep '^netlist:' $(HANDOFF_WORK)/$(1).netlist.log
	cat $(2)/6_final.trunks.rpt > $(HANDOFF)/$(1)/$(1).trunks.rpt
	echo >> $(HANDOFF)/$(1)/$(1).trunks.rpt
	grep '^trunks:' $(2)/trunks.log >> $(HANDOFF)/$(1)/$(1).trunks.rpt
endef

.PHONY: handoff handoff-record
handoff: $(LANE_BUILD)/6_final.gds $(LANE_ROUTED_VIEWS) $(HANDOFF_TOP)/6_final.gds \
  $(HANDOFF_TOP)/reschen_raw_routed.raw.lef $(foreach corner,slow typ fast,$(HANDOFF_TOP)/reschen_raw_routed_$(corner).lib) \
  lane-trunks $(HANDOFF_TOP_TRUNKS)
	test "$(HANDOFF_RELEASE)" = 1.0 -o "$(HANDOFF_RELEASE)" = 1.1
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/read_lane $(HANDOFF)/reschen_raw $(HANDOFF)/timing $(HANDOFF_WORK)/sdc
	$(call HANDOFF_LEVEL,read_lane,$(LANE_BUILD))
	cp $(LANE_BUILD)/read_lane_routed.lef $(HANDOFF)/read_lane/read_lane.lef
	for corner in $(HANDOFF_CORNERS); do cp $(LANE_BUILD)/read_lane_routed_$$corner.lib $(HANDOFF)/read_lane/read_lane_$$corner.lib; done
	$(call HANDOFF_LEVEL,reschen_raw,$(HANDOFF_TOP))
	cp $(HANDOFF_TOP)/reschen_raw_routed.raw.lef $(HANDOFF)/reschen_raw/reschen_raw.lef
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_TOP)/reschen_raw_routed_$$corner.lib $(HANDOFF)/reschen_raw/reschen_raw_$$corner.lib; done
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_whole.py $(HANDOFF)/read_lane/read_lane.gds --top read_lane \
	  --empty '$(LANE_GDS_EMPTY)' --drawn RM_IHPSG13_1P_512x64_c2_bm_bist
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_whole.py $(HANDOFF)/reschen_raw/reschen_raw.gds --top reschen_raw \
	  --empty '$(LANE_GDS_EMPTY)' --drawn read_lane RM_IHPSG13_1P_512x64_c2_bm_bist
	$(HANDOFF_SUBMAKE) $(HANDOFF_SDC_CHECKS) $(HANDOFF_CHAINS)
	(printf '%-10s %-7s %-6s %-48s %14s %14s\n' level mode corner 'figure (ns)' constraints written; \
	  cat $(HANDOFF_SDC_CHECKS)) > $(HANDOFF)/sdc_check.rpt
	$(HANDOFF_SUBMAKE) $(HANDOFF_TIMING)
	python3 $(FLOW_DIR)/scripts/manifest.py $(HANDOFF) --repository $(FLOW_REPO) --run '$(HANDOFF_RUN)' \
	  --release $(HANDOFF_RELEASE) --out $(HANDOFF)/MANIFEST

# Each level's constraints, resolved on the database at one corner in
# openroad, then read alone in sta on the hand-off netlist, which must give
# the same slack in every path group.
HANDOFF_SDC_RUN = cd $(FLOW_REPO) && PLATFORM_DIR=$(LONGLIFE) SDC_LEVEL=$(word 1,$(subst ., ,$*)) SDC_MODE=$(word 2,$(subst ., ,$*)) \
  SDC_CORNER=$(word 3,$(subst ., ,$*)) HANDOFF=$(HANDOFF) SDC_FIGURES=$(HANDOFF_WORK)/sdc/$*.figures SDC_REPORT=$@.new
$(HANDOFF_WORK)/sdc/%.check:
	$(HANDOFF_SDC_RUN) SDC_STEP=write openroad -no_init -threads 1 -exit $(FLOW_DIR)/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc/$*.write.log 2>&1 || (tail -5 $(HANDOFF_WORK)/sdc/$*.write.log; exit 1)
	$(HANDOFF_SDC_RUN) SDC_STEP=check sta -no_init -threads 1 -exit $(FLOW_DIR)/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc/$*.check.log 2>&1 || (tail -5 $(HANDOFF_WORK)/sdc/$*.check.log; exit 1)
	mv $@.new $@

$(HANDOFF)/timing/%.rpt:
	cd $(FLOW_REPO) && REPORT_VIEW=$(word 1,$(subst ., ,$*)) REPORT_MODE=$(word 2,$(subst ., ,$*)) \
	  REPORT_CORNER=$(word 3,$(subst ., ,$*)) REPORT_OUT=$@ HANDOFF=$(HANDOFF) PLATFORM_DIR=$(LONGLIFE) \
	  sta -no_init -threads 1 -exit $(FLOW_DIR)/scripts/timing_report.tcl > $(HANDOFF_WORK)/$*.timing.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/$*.timing.log; exit 1)

$(HANDOFF)/read_lane/read_lane.chains.stil:
	python3 $(FLOW_DIR)/scripts/scan_chains.py $(HANDOFF)/read_lane/read_lane.v --top read_lane \
	  --held test_mode rst_n --out $@

$(HANDOFF)/reschen_raw/reschen_raw.chains.stil:
	python3 $(FLOW_DIR)/scripts/scan_chains.py $(HANDOFF)/reschen_raw/reschen_raw.v --top reschen_raw \
	  --block $(HANDOFF)/read_lane/read_lane.v --held test_mode rst_n hresetn --out $@

# the manifest and a short timing excerpt for runs/, from the hand-off as built
handoff-record:
	python3 $(FLOW_DIR)/scripts/manifest.py $(HANDOFF) --repository $(FLOW_REPO) --run '$(HANDOFF_RUN)' \
	  --release $$(sed -n 's/^release //p' $(HANDOFF)/MANIFEST) --out $(HANDOFF)/MANIFEST --out $(FLOW_REPO)/runs/handoff_manifest.txt
	python3 $(FLOW_DIR)/scripts/timing_excerpt.py $(HANDOFF_TIMING) --out $(FLOW_REPO)/runs/handoff_timing.txt

$(TOP_ROUTED_VIEWS) &: $(TOP_FINAL) $(TOP_CONFIG) $(call stamp,$(FLOW_DIR)/scripts/routed_views.tcl)
	for corner in slow typ fast; do \
	  $(call TOP_ROUTED,$(FLOW_DIR)/scripts/routed_views.tcl,views_routed_$$corner) FLOW_CORNER=$$corner || exit 1; \
	done

# pictures of the routed levels, from their GDS
.PHONY: routed-images
routed-images: $(LANE_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/image.py $(LANE_BUILD)/6_final.gds $(FLOW_BUILD)/read_lane_routed.png $(LONGLIFE)/sg13g2.lyp
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/image.py $(TOP_BUILD)/6_final.gds $(FLOW_BUILD)/reschen_raw_routed.png $(LONGLIFE)/sg13g2.lyp
