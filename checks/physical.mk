# own physical checks: flat timing, utilization, channels, skew between levels
PHYSICAL_BUILD := build/checks/physical
PHYSICAL_JOBS := 4
PHYSICAL_PLATFORM := build/platform/ihp-sg13g2-longlife

# routed levels; TIMING_RUN names the folder of a run on other inputs
TIMING_RUN ?= routed
TIMING_DIR := $(PHYSICAL_BUILD)/$(TIMING_RUN)
TOP_NETLIST_FINAL ?= build/flow/reschen_raw/6_final.v
TOP_SPEF_FINAL ?= build/flow/reschen_raw/6_final_CORNER.spef
TOP_DB_FINAL ?= build/flow/reschen_raw/6_final.odb
LANE_NETLIST_FINAL ?= build/flow/read_lane/6_final.v
LANE_SPEF_FINAL ?= build/flow/read_lane/6_final_CORNER.spef
LANE_DB_FINAL ?= build/flow/read_lane/6_final.odb
LANE_VIEW_FINAL ?= build/flow/read_lane/read_lane_routed_CORNER.lib
# each corner's parasitics as sign-off takes them (max RC at slow, min RC at
# fast); CORNER in a path stands for the corner
TIMING_INPUTS := $(TOP_NETLIST_FINAL) $(LANE_NETLIST_FINAL) \
  $(foreach corner,slow fast,$(subst CORNER,$(corner),$(LANE_VIEW_FINAL) $(TOP_SPEF_FINAL) $(LANE_SPEF_FINAL))) \
  $(wildcard constraints/*.sdc) build/platform/longlife.sdc checks/flat_timing/session.tcl

# bars: the specification's, and where it gives no number, the derivation
# in the implementation chapter
UNANNOTATED_MAX := 10
UTILIZATION_TARGET := 56
UTILIZATION_TOLERANCE := 4
FLOORPLAN_TOLERANCE := 1
LANE_DB_PLACED ?= build/flow/read_lane/global_place.odb
TOP_DB_PLACED ?= build/flow/reschen_raw/global_place.odb
CHANNEL_MAX := 35
SOUTH_CLEARANCE := 10
LEVEL_SKEW_MAX := 0.26
VIEW_ERROR_MAX := 0.05

# A missing input reruns every session, which then fails and says why,
# instead of leaving an earlier result standing.
.PHONY: physical-missing
physical-missing: ;
timing_prerequisites = $(foreach file,$(1),$(if $(wildcard $(file)),$(file),physical-missing))

TIMING_SESSIONS := $(foreach view,flat top lane,$(foreach mode,func shift,$(foreach corner,slow fast,$(TIMING_DIR)/$(view).$(mode).$(corner).figures)))
TIMING_FUNC := $(filter %.func.slow.figures %.func.fast.figures,$(TIMING_SESSIONS))

$(TIMING_DIR)/%.figures: $(call timing_prerequisites,$(TIMING_INPUTS))
	@mkdir -p $(@D)
	rm -f $@
	TIMING_VIEW=$(word 1,$(subst ., ,$*)) TIMING_MODE=$(word 2,$(subst ., ,$*)) TIMING_CORNER=$(word 3,$(subst ., ,$*)) \
	  TIMING_OUT=$(TIMING_DIR)/$* PLATFORM_DIR=$(PHYSICAL_PLATFORM) \
	  TOP_NETLIST=$(TOP_NETLIST_FINAL) TOP_SPEF=$(TOP_SPEF_FINAL) LANE_NETLIST=$(LANE_NETLIST_FINAL) \
	  LANE_SPEF=$(LANE_SPEF_FINAL) LANE_VIEW=$(LANE_VIEW_FINAL) LANE_SPEF_OVERRIDE='$(LANE_SPEF_OVERRIDE)' \
	  sta -no_init -threads 1 -exit checks/flat_timing/session.tcl > $(TIMING_DIR)/$*.log 2>&1 || true

# flat timing of the top with its four lanes, against both levels alone
.PHONY: flat-timing flat-timing-fails
FLAT_SUMMARY = python3 checks/flat_timing/summary.py $(TIMING_DIR) $(TIMING_DIR)/flat_timing.rpt \
  --unannotated-max $(UNANNOTATED_MAX) --inputs $(TOP_NETLIST_FINAL) $(TOP_SPEF_FINAL) \
  $(LANE_NETLIST_FINAL) $(LANE_SPEF_FINAL) $(LANE_VIEW_FINAL)

flat-timing:
	$(MAKE) --no-print-directory -j$(PHYSICAL_JOBS) $(TIMING_SESSIONS)
	$(FLAT_SUMMARY)

# the flat check must fail on a missing top SPEF, and on a lane whose SPEF
# holds only its first net
FAILS := $(PHYSICAL_BUILD)/fails
flat-timing-fails:
	rm -rf $(FAILS)/no_spef $(FAILS)/empty_lane
	mkdir -p $(FAILS)
	! $(MAKE) --no-print-directory flat-timing TIMING_RUN=fails/no_spef TOP_SPEF_FINAL=$(FAILS)/absent.spef \
	  > $(FAILS)/no_spef.log 2>&1
	grep -q 'flat-timing: FAIL no flat timing in func at slow: timing: .*top SPEF $(FAILS)/absent.spef is missing' \
	  $(FAILS)/no_spef.log
	awk '/^\*D_NET/ { nets++ } nets < 2' $(subst CORNER,slow,$(LANE_SPEF_FINAL)) > $(FAILS)/empty_lane.spef
	$(MAKE) --no-print-directory TIMING_RUN=fails/empty_lane LANE_SPEF_OVERRIDE='u_lane3 $(FAILS)/empty_lane.spef' \
	  $(FAILS)/empty_lane/flat.func.slow.figures
	! $(MAKE) --no-print-directory TIMING_RUN=fails/empty_lane flat-timing-summary > $(FAILS)/empty_lane.log 2>&1
	grep -q 'flat-timing: FAIL [0-9]* nets with loads have no parasitics in func at slow' $(FAILS)/empty_lane.log

.PHONY: flat-timing-summary
flat-timing-summary:
	$(FLAT_SUMMARY)

# utilization, channels and clock arrival between the levels
.PHONY: level-checks level-checks-fails
LEVELS = LANE_DB=$(LANE_DB_FINAL) TOP_DB=$(1) TIMING_DIR=$(2) LEVELS_REPORT=$(3) \
  LANE_DB_PLACED=$(or $(4),$(LANE_DB_PLACED)) TOP_DB_PLACED=$(TOP_DB_PLACED) FLOORPLAN_TOLERANCE=$(FLOORPLAN_TOLERANCE) \
  UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
  CHANNEL_MAX=$(CHANNEL_MAX) SOUTH_CLEARANCE=$(SOUTH_CLEARANCE) LEVEL_SKEW_MAX=$(LEVEL_SKEW_MAX) \
  VIEW_ERROR_MAX=$(VIEW_ERROR_MAX) openroad -no_init -threads 1 -exit checks/levels/levels.tcl

level-checks:
	$(MAKE) --no-print-directory -j$(PHYSICAL_JOBS) $(TIMING_FUNC)
	$(call LEVELS,$(TOP_DB_FINAL),$(TIMING_DIR),$(TIMING_DIR)/level_checks.rpt)

# the level check must fail when the east lanes move 20 um east, when the
# registers of u_lane2 are clocked 0.4 ns later than the lane's view says,
# and when the routed lane is given as the placed netlist
level-checks-fails:
	$(MAKE) --no-print-directory -j$(PHYSICAL_JOBS) $(TIMING_FUNC)
	rm -rf $(FAILS)/levels
	mkdir -p $(FAILS)/levels/timing
	BAD_INPUT=$(TOP_DB_FINAL) BAD_OUTPUT=$(FAILS)/levels/wide_channel.odb \
	  openroad -no_init -threads 1 -exit checks/levels/wide_channel.tcl
	! $(call LEVELS,$(FAILS)/levels/wide_channel.odb,$(TIMING_DIR),$(FAILS)/levels/wide_channel.rpt) \
	  > $(FAILS)/levels/wide_channel.log 2>&1
	grep -q 'level-checks: FAIL centre channel, south lanes is [0-9.]* um, wider than 35 um' $(FAILS)/levels/wide_channel.rpt
	cp $(TIMING_FUNC) $(FAILS)/levels/timing
	awk '$$1 == "arrival_u_lane2" { $$2 = $$2 + 0.4 } 1' $(TIMING_DIR)/flat.func.slow.figures \
	  > $(FAILS)/levels/timing/flat.func.slow.figures
	! $(call LEVELS,$(TOP_DB_FINAL),$(FAILS)/levels/timing,$(FAILS)/levels/late_lane.rpt) \
	  > $(FAILS)/levels/late_lane.log 2>&1
	grep -q "level-checks: FAIL u_lane2 registers at [0-9.]* ns flat, +0.[0-9]* ns from the lane's view" $(FAILS)/levels/late_lane.rpt
	! $(call LEVELS,$(TOP_DB_FINAL),$(TIMING_DIR),$(FAILS)/levels/routed_as_placed.rpt,$(LANE_DB_FINAL)) \
	  > $(FAILS)/levels/routed_as_placed.log 2>&1
	grep -q 'level-checks: FAIL read_lane floorplan utilization [0-9.]*% is not within 1 point of 56%' $(FAILS)/levels/routed_as_placed.rpt

# Before the top is routed, both checks can run on an earlier stage of it
# with parasitics estimated from placement (TOP_STAGE=cts, for example).
TOP_STAGE ?= cts
.PHONY: physical-estimate
physical-estimate:
	mkdir -p $(PHYSICAL_BUILD)/$(TOP_STAGE)
	TOP_STAGE_DB=build/flow/reschen_raw/$(TOP_STAGE).odb TOP_ESTIMATE=$(PHYSICAL_BUILD)/$(TOP_STAGE)/reschen_raw \
	  PLATFORM_DIR=$(PHYSICAL_PLATFORM) LANE_VIEW_SLOW=$(subst CORNER,slow,$(LANE_VIEW_FINAL)) \
	  openroad -no_init -threads 1 -exit checks/flat_timing/estimate_top.tcl > $(PHYSICAL_BUILD)/$(TOP_STAGE)/estimate.log 2>&1
	$(MAKE) --no-print-directory -k flat-timing level-checks TIMING_RUN=$(TOP_STAGE) \
	  TOP_NETLIST_FINAL=$(PHYSICAL_BUILD)/$(TOP_STAGE)/reschen_raw.v TOP_SPEF_FINAL=$(PHYSICAL_BUILD)/$(TOP_STAGE)/reschen_raw.spef \
	  TOP_DB_FINAL=build/flow/reschen_raw/$(TOP_STAGE).odb
