# Release 3.0, release 1.2 in the controller's slot of 2,052.48 x 2,748.06 um.
# The compact top is built inside release 1.2's copy (lp/lp.mk), on that
# copy's lane, run L5, so that the lane's build, stamps and platform are
# release 1.2's. Its flow folder is release 1.2's flow with
# compact/release_3_0.patch, in build/compact/flow of the copy, beside
# release 3.0's specification and integration chapter, and it builds in
# build/compact there. Release 1.2's own files in the copy are left as they
# are.
COMPACT_PATCH := compact/release_3_0.patch
# release 3.2's change to the compact top's flow, on release 3.0's
COMPACT_REPAIR := compact/release_3_2.patch
COMPACT_CORES ?= $(LP_CORES)
COMPACT_HANDOFF_RUN ?= local

ifndef COMPACT_COPY

COMPACT := $(LP)/build/compact
LP_ROOT = $(abspath $(LP))
COMPACT_LANE = $(LP_ROOT)/build/flow/read_lane
COMPACT_TOP := build/compact/reschen_raw

# The lane and the platform are release 1.2's and are never made here: a
# rule of release 1.2's flow that finds them out of date would remake them
# in place.
COMPACT_LANE_FILES = $(LP_ROOT)/build/platform/ihp-sg13g2-longlife/config.mk \
  $(COMPACT_LANE)/orfs/results/ihp-sg13g2/read_lane/base/1_2_yosys.v \
  $(foreach file,read_lane.lef read_lane_slow.lib read_lane_typ.lib read_lane_fast.lib \
    read_lane_routed.lef read_lane_routed_slow.lib read_lane_routed_typ.lib read_lane_routed_fast.lib \
    6_final.odb 6_final.def 6_final.v 6_final.spef 6_final_slow.spef 6_final_fast.spef 6_final.gds,$(COMPACT_LANE)/$(file))

# release 1.2's make in the copy, its top and own checks pointed at the
# compact top (paths of the checks count from the copy)
COMPACT_MAKE = $(MAKE) --no-print-directory -C $(LP) COMPACT_COPY=1 FLOW_CORES=$(COMPACT_CORES) \
  FLOW_REPO=$(LP_ROOT) FLOW_DIR=$(LP_ROOT)/build/compact/flow FLOW_BUILD=$(LP_ROOT)/build/compact \
  LANE_BUILD=$(COMPACT_LANE) HANDOFF=$(LP_ROOT)/build/handoff_compact CANONICAL_FLOW=build/compact/flow \
  TOP_NETLIST_FINAL=$(COMPACT_TOP)/6_final.v TOP_SPEF_FINAL=$(COMPACT_TOP)/6_final_CORNER.spef \
  TOP_DB_FINAL=$(COMPACT_TOP)/6_final.odb TOP_DB_PLACED=$(COMPACT_TOP)/global_place.odb \
  PHYSICAL_BUILD=build/checks/compact_physical SIM_BUILD=build/checks/compact_simulation \
  SCAN_TOP_NETLIST=$(COMPACT_TOP)/6_final.v XCHECK_TOP_NETLIST=$(COMPACT_TOP)/1_synth.v \
  $(addprefix -o ,$(COMPACT_LANE_FILES))

# The flow folder is refreshed in place, so that files whose content is
# unchanged keep their dates. The hand-off's scan_chains.py finds the
# checks two folders above its own, where a link leads to the copy's.
.PHONY: compact-src
compact-src: lp-src
	rm -rf $(COMPACT)/new
	mkdir -p $(COMPACT)/new/doc $(COMPACT)/flow $(COMPACT)/doc
	cp -r $(LP)/flow $(COMPACT)/new/
	cp $(LP)/doc/specification.rst $(LP)/doc/integration.rst $(COMPACT)/new/doc/
	patch -d $(COMPACT)/new -p1 --quiet --fuzz=0 --no-backup-if-mismatch < $(COMPACT_PATCH)
	patch -d $(COMPACT)/new -p1 --quiet --fuzz=0 --no-backup-if-mismatch < $(COMPACT_REPAIR)
	rsync -rlc --delete $(COMPACT)/new/flow/ $(COMPACT)/flow/
	rsync -rlc --delete $(COMPACT)/new/doc/ $(COMPACT)/doc/
	rm -rf $(COMPACT)/new
	ln -sfn ../../checks $(COMPACT)/checks

# any target of the copy on the compact top, for example make
# compact-top-place, compact-top-final or compact-flat-timing
compact-%: compact-src
	$(COMPACT_MAKE) $*

# The lane in the copy must be current before the compact top is built on
# it: every stamp of the copy's files holds its file's hash, and make finds
# every lane target up to date.
.PHONY: compact-lane-current compact-lane-current-fails
compact-lane-current: lp-src
	python3 compact/lane_current.py $(LP)

# It must fail when a lane stage's database is newer than the routed lane,
# and when a stamp no longer holds its file's hash.
COMPACT_FAILS := build/compact_fails
compact-lane-current-fails: lp-src
	rm -rf $(COMPACT_FAILS)/stamps
	mkdir -p $(COMPACT_FAILS)
	! python3 compact/lane_current.py $(LP) --newer $(LP)/build/flow/read_lane/cts.odb > $(COMPACT_FAILS)/newer.log 2>&1
	grep -q '^lane-current: FAIL make would remake the lane' $(COMPACT_FAILS)/newer.log
	cp -r $(LP)/build/stamps $(COMPACT_FAILS)/stamps
	echo 0000 > $(COMPACT_FAILS)/stamps/flow/read_lane/config.mk.sha
	! python3 compact/lane_current.py $(LP) --stamps $(COMPACT_FAILS)/stamps > $(COMPACT_FAILS)/stamp.log 2>&1
	grep -q '^lane-current: FAIL flow/read_lane/config.mk differs from its stamp$$' $(COMPACT_FAILS)/stamp.log

# The kit's antenna deck made strict on the compact top's GDS, as on
# release 1.2's (lp-strict-antenna); about 10 minutes, outside CI
.PHONY: compact-strict-antenna
compact-strict-antenna:
	bash checks/strict_antenna/run.sh $(COMPACT)/reschen_raw/6_final.gds reschen_raw build/checks/strict_antenna/compact_top

# Both levels of release 3.0 from a clean checkout, the sign-off command and
# the own checks; hours, so outside CI.
.PHONY: signoff-compact
signoff-compact:
	bash scripts/signoff_compact.sh

# the top's own power, as release 1.2's (lp-power-target), against release
# 1.2's 5.7147 mW; not a target
.PHONY: compact-power
compact-power:
	python3 scripts/power/own_part.py --top build/signoff/reschen_raw_compact/report.json --lane build/signoff/read_lane_lp/report.json

# The hand-off of release 3.2: release 1.4's hand-off of the copy's lane and
# the compact top, in build/lp12/build/handoff_compact, and its manifest
# written again for release 3.2. The manifest and timing excerpt for runs/
# have names of their own, so that release 1.4's are kept.
COMPACT_HANDOFF = $(LP)/build/handoff_compact
COMPACT_MANIFEST = python3 $(LP)/flow/scripts/manifest.py $(COMPACT_HANDOFF) --repository $(CURDIR) \
  --run '$(COMPACT_HANDOFF_RUN)' --release 3.2 --out $(COMPACT_HANDOFF)/MANIFEST
.PHONY: compact-handoff compact-handoff-record
# The lane's trunk report is release 1.2's own target, made by the copy's
# flow, since the compact flow folder's lane settings would find the copy
# one folder too deep.
compact-handoff: compact-src
	$(MAKE) --no-print-directory lp-lane-trunks
	$(COMPACT_MAKE) HANDOFF_REPOSITORY=$(CURDIR) HANDOFF_RUN='$(COMPACT_HANDOFF_RUN)' -o lane-trunks handoff
	$(COMPACT_MANIFEST)

compact-handoff-record:
	$(COMPACT_MANIFEST) --out runs/compact_handoff_manifest.txt
	python3 $(LP)/flow/scripts/timing_excerpt.py \
	  $(foreach view,read_lane reschen_raw flat,$(foreach mode,func shift,$(foreach corner,slow typ fast,$(COMPACT_HANDOFF)/timing/$(view).$(mode).$(corner).rpt))) \
	  --out runs/compact_handoff_timing.txt

else

# Inside the copy, with the compact top's folders: the rows of the north
# strip and their use by the top's own cells, at placement and on the
# routed top
.PHONY: strip-utilization
strip-utilization:
	$(call FLOW_STAGE,reschen_raw,$(FLOW_REPO)/compact/strip_utilization.tcl,strip_placed) STRIP_STAGE=placed
	$(call FLOW_STAGE,reschen_raw,$(FLOW_REPO)/compact/strip_utilization.tcl,strip_routed) STRIP_STAGE=6_final

# The floorplan check on the placed top, with the slot's bounds. (top-check
# also runs the integrity check, whose supply part fails on every top at
# placement, since the centre channel's VDD strap is made whole only in the
# final stage.)
.PHONY: floorplan-check
floorplan-check: $(TOP_BUILD)/placed.odb
	$(call FLOW_STAGE,reschen_raw,$(FLOW_REPO)/scripts/check_floorplan.tcl,check_floorplan) CHECK_STAGE=placed

# The floorplan check must fail on the die of 724 rows, 2,751.84 um high,
# which an outline ratio of 1.34 would give.
ROWS_FAILS = $(TOP_BUILD)/rows_724
.PHONY: floorplan-rows-fails
floorplan-rows-fails: $(TOP_NETLIST)
	rm -rf $(ROWS_FAILS)
	$(call FLOW_STAGE,reschen_raw,$(FLOW_DIR)/scripts/top_floorplan.tcl,floorplan) \
	  STAGE_DIR=$(ROWS_FAILS) NETLIST=$(TOP_NETLIST) CORE_ROWS=724
	! $(call FLOW_STAGE,reschen_raw,$(FLOW_REPO)/scripts/check_floorplan.tcl,check_floorplan) \
	  STAGE_DIR=$(ROWS_FAILS) CHECK_STAGE=floorplan
	grep -q '^check: die 2052.48 x 2751.84 um, core of 724 rows$$' $(ROWS_FAILS)/check_floorplan.log
	grep -q "^check: die height 2751.84 um is over the slot's 2750 um$$" $(ROWS_FAILS)/check_floorplan.log

endif
