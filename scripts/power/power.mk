# Power breakdown of a release from its sign-off reports, with the down bus
# measured in the workload run and the replay window measured by the
# sign-off command. The defaults are release 1.1's: the lane of R6 and the
# top of X4. For another release, set the reports, configurations and the
# source copy and the step that makes it, for example POWER_RELEASE=1_2
# POWER_SOURCE=build/lp12 POWER_SOURCE_STEP=lp-src.
POWER_RELEASE ?= 1_1
POWER_OUT ?= build/power
POWER_LANE_REPORT ?= build/signoff/read_lane
POWER_TOP_REPORT ?= build/signoff_runs/reschen_raw_eco1.release
POWER_LANE_CONFIG ?= signoff/read_lane.toml
POWER_TOP_CONFIG ?= signoff/reschen_raw_eco1.toml
POWER_SOURCE ?= build/eco1/src
POWER_SOURCE_STEP ?= eco-src
POWER_CORES ?= 4

POWER_BENCH := $(POWER_OUT)/bench_$(POWER_RELEASE)
POWER_MONITOR := scripts/power/down_bus_monitor.sv
POWER_LANE_NAME := $(basename $(notdir $(POWER_LANE_CONFIG)))_$(POWER_RELEASE)
POWER_TOP_NAME := $(basename $(notdir $(POWER_TOP_CONFIG)))_$(POWER_RELEASE)
POWER_LANE_WINDOW := $(POWER_OUT)/window/$(POWER_LANE_NAME)
POWER_TOP_WINDOW := $(POWER_OUT)/window/$(POWER_TOP_NAME)
POWER_RST := $(POWER_OUT)/power_$(POWER_RELEASE).rst
POWER_SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: power-bench power-window power-breakdown power-breakdown-fails

# workload run of the release's RTL in the locked bench, with the down-bus
# monitor bound into the top; the bench is built as its own script builds it
power-bench: $(POWER_BENCH)/workload.log

$(POWER_BENCH)/workload.log: $(POWER_MONITOR) $(wildcard $(POWER_SOURCE)/rtl/*.sv $(POWER_SOURCE)/tb/*) \
  | $(POWER_SOURCE_STEP)
	rm -rf $(POWER_BENCH)
	mkdir -p $(POWER_BENCH)
	sed -n '/^module sg13g2_slgcp_1/,/^endmodule/p' $(POWER_SOURCE)/tb/run_bench.sh > $(POWER_BENCH)/sg13g2_slgcp_1.v
	test -s $(POWER_BENCH)/sg13g2_slgcp_1.v
	cd $(POWER_SOURCE) && verilator --binary --timing -O3 -j $(POWER_CORES) -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module reschen_raw_tb -Mdir $(abspath $(POWER_BENCH))/obj \
	  rtl/reschen_pkg.sv $$(ls rtl/*.sv | grep -v reschen_pkg.sv) \
	  $(POWER_SRAM_MODEL)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(POWER_SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(abspath $(POWER_BENCH))/sg13g2_slgcp_1.v tb/reschen_raw_tb.sv $(abspath $(POWER_MONITOR)) \
	  > $(abspath $(POWER_BENCH))/build.log 2>&1 || (tail -20 $(abspath $(POWER_BENCH))/build.log; exit 1)
	cd $(POWER_SOURCE) && $(abspath $(POWER_BENCH))/obj/Vreschen_raw_tb +test=workload +period_ns=8.695 \
	  > $(abspath $@).new 2>&1
	grep -qx 'BENCH PASS' $@.new
	mv $@.new $@

# The study configurations include each level's configuration unchanged and
# add only the window, so they are generated and never committed.
$(POWER_OUT)/study/%.toml: $(POWER_BENCH)/workload.log scripts/power/window_study.py
	mkdir -p $(dir $@)
	python3 scripts/power/window_study.py --monitor $< --include $(POWER_STUDY_INCLUDE) --out $@.new
	signoff validate $@.new
	mv $@.new $@

$(POWER_OUT)/study/$(POWER_LANE_NAME).toml: POWER_STUDY_INCLUDE := $(POWER_LANE_CONFIG)
$(POWER_OUT)/study/$(POWER_TOP_NAME).toml: POWER_STUDY_INCLUDE := $(POWER_TOP_CONFIG)

# One power run at a time, since each takes several cores: the top's waits
# for the lane's.
power-window: $(POWER_LANE_WINDOW)/report.json $(POWER_TOP_WINDOW)/report.json

$(POWER_LANE_WINDOW)/report.json: $(POWER_OUT)/study/$(POWER_LANE_NAME).toml $(POWER_LANE_REPORT)/report.json
	mkdir -p $(POWER_OUT)/window
	signoff run $< --only power --out $(POWER_LANE_WINDOW) -j $(POWER_CORES) > $(POWER_LANE_WINDOW).log 2>&1 \
	  || (cat $(POWER_LANE_WINDOW).log; rm -f $@; exit 1)
	grep -q '^PASS  power' $(POWER_LANE_WINDOW).log

$(POWER_TOP_WINDOW)/report.json: $(POWER_OUT)/study/$(POWER_TOP_NAME).toml $(POWER_TOP_REPORT)/report.json \
  | $(POWER_LANE_WINDOW)/report.json
	mkdir -p $(POWER_OUT)/window
	signoff run $< --only power --out $(POWER_TOP_WINDOW) -j $(POWER_CORES) > $(POWER_TOP_WINDOW).log 2>&1 \
	  || (cat $(POWER_TOP_WINDOW).log; rm -f $@; exit 1)
	grep -q '^PASS  power' $(POWER_TOP_WINDOW).log

# the breakdown
POWER_BREAKDOWN = python3 scripts/power/breakdown.py --release $(subst _,.,$(POWER_RELEASE)) \
  --top $(POWER_TOP_REPORT) --down-bus $(POWER_BENCH)/workload.log \
  --lane-window $(POWER_LANE_WINDOW) --top-window $(POWER_TOP_WINDOW)

power-breakdown: $(POWER_RST)

$(POWER_RST): scripts/power/breakdown.py $(POWER_LANE_REPORT)/report.json $(POWER_TOP_REPORT)/report.json \
  $(POWER_BENCH)/workload.log $(POWER_LANE_WINDOW)/report.json $(POWER_TOP_WINDOW)/report.json
	$(POWER_BREAKDOWN) --lane $(POWER_LANE_REPORT) --out $@.new
	mv $@.new $@

# The breakdown must stop, and write nothing, on the lane's report with its
# clock network figure taken out. The copy links the files that the script
# reads.
POWER_FAILS := $(POWER_OUT)/fails
POWER_READ := power/instances.tsv power/clocks.log power/power.tcl activity/activity.tcl layout/final.v

power-breakdown-fails: $(POWER_RST)
	rm -rf $(POWER_FAILS)
	mkdir -p $(POWER_FAILS)/lane/power $(POWER_FAILS)/lane/activity $(POWER_FAILS)/lane/layout
	for file in $(POWER_READ); do ln -s $(abspath $(POWER_LANE_REPORT))/$$file $(POWER_FAILS)/lane/$$file; done
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(POWER_LANE_REPORT)/report.json $(POWER_FAILS)/lane/report.json
	! $(POWER_BREAKDOWN) --lane $(POWER_FAILS)/lane --out $(POWER_FAILS)/power.rst 2> $(POWER_FAILS)/breakdown.log
	cat $(POWER_FAILS)/breakdown.log
	grep -qx 'breakdown: $(POWER_FAILS)/lane/report.json has no figure clock_power_mw' $(POWER_FAILS)/breakdown.log
	test ! -e $(POWER_FAILS)/power.rst

# Release 1.2's replay window against release 1.1's: at most 85% of it for
# the lane, the top with its lanes and the top's own part. Each release's
# window runs are made by a make of its own, with its own variables.
POWER_LP_RELEASE := 1_2
POWER_LP_SOURCE ?= build/lp12
POWER_LP_LANE_REPORT ?= build/signoff/read_lane_lp
POWER_LP_TOP_REPORT ?= build/signoff/reschen_raw_lp
POWER_LP_LANE_CONFIG ?= signoff/read_lane_lp.toml
POWER_LP_TOP_CONFIG ?= signoff/reschen_raw_lp.toml
POWER_LP = POWER_RELEASE=$(POWER_LP_RELEASE) POWER_SOURCE=$(POWER_LP_SOURCE) POWER_SOURCE_STEP=lp-src \
  POWER_LANE_REPORT=$(POWER_LP_LANE_REPORT) POWER_TOP_REPORT=$(POWER_LP_TOP_REPORT) \
  POWER_LANE_CONFIG=$(POWER_LP_LANE_CONFIG) POWER_TOP_CONFIG=$(POWER_LP_TOP_CONFIG)
POWER_LP_WINDOW = $(POWER_OUT)/window/$(basename $(notdir $(1)))_$(POWER_LP_RELEASE)
POWER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
POWER_BEFORE = --before-lane $(POWER_LANE_REPORT) --before-top $(POWER_TOP_REPORT) \
  --before-lane-window $(POWER_LANE_WINDOW) --before-top-window $(POWER_TOP_WINDOW)

# Release 1.1's window figures are recorded once from its window runs
# (make power-window-record, on R6's and X4's layouts), so that a release
# run of 1.2 needs none of release 1.1's layouts. POWER_WINDOW_BEFORE= runs
# release 1.1's windows again instead.
POWER_WINDOW_RECORD := runs/power_window_1_1.json
POWER_WINDOW_BEFORE ?= $(POWER_WINDOW_RECORD)

# release 1.2's breakdown from its sign-off reports and window runs
.PHONY: power-breakdown-lp
power-breakdown-lp:
	+$(POWER_MAKE) power-breakdown $(POWER_LP)

.PHONY: power-window-lp power-window-lp-fails power-window-record
power-window-record:
	+$(POWER_MAKE) power-window
	python3 scripts/power/window_check.py $(POWER_BEFORE) --write-before $(POWER_WINDOW_RECORD)

power-window-lp:
	$(if $(POWER_WINDOW_BEFORE),,+$(POWER_MAKE) power-window)
	+$(POWER_MAKE) power-window $(POWER_LP)
	python3 scripts/power/window_check.py $(if $(POWER_WINDOW_BEFORE),--before-record $(POWER_WINDOW_BEFORE),$(POWER_BEFORE)) \
	  --after-lane $(POWER_LP_LANE_REPORT) --after-top $(POWER_LP_TOP_REPORT) \
	  --after-lane-window $(call POWER_LP_WINDOW,$(POWER_LP_LANE_CONFIG)) \
	  --after-top-window $(call POWER_LP_WINDOW,$(POWER_LP_TOP_CONFIG))

# the check must fail on a release that saves nothing: release 1.1 against itself
power-window-lp-fails: power-window
	! python3 scripts/power/window_check.py $(POWER_BEFORE) \
	  --after-lane $(POWER_LANE_REPORT) --after-top $(POWER_TOP_REPORT) \
	  --after-lane-window $(POWER_LANE_WINDOW) --after-top-window $(POWER_TOP_WINDOW) > $(POWER_OUT)/window_check_fails.log
	cat $(POWER_OUT)/window_check_fails.log
	grep -q '^FAIL  lane: .* ratio 1.000000$$' $(POWER_OUT)/window_check_fails.log
	grep -q "^FAIL  top's own part: .* ratio 1.000000$$" $(POWER_OUT)/window_check_fails.log
