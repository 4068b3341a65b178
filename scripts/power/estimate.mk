# Power estimate of a level's database at placement or after the clock tree:
# the workload run on the level's own netlist, estimated parasitics, the
# typical corner. Run from the checkout, for example
#   make power-estimate LEVEL=read_lane DB=build/flow/read_lane/cts.odb OUT=build/power/estimate/lane_cts
# The top takes the lane netlist that its lanes simulate with and the lane's
# estimate that counts four times in its whole. A level without its tree
# counts one at the clock power per sink of TREE_REFERENCE, an estimate of
# the same level with its tree, when that is given.
LEVEL ?= read_lane
DB ?= build/flow/$(LEVEL)/placed.odb
OUT ?= build/power/estimate/$(LEVEL)
LANE_ESTIMATE ?= build/power/estimate/read_lane/estimate.json
TREE_REFERENCE ?=
ESTIMATE_THREADS ?= 4

# the release whose top and bench run the workload, and the level's views
ESTIMATE_RTL ?= build/eco1/src/rtl
ESTIMATE_BENCH ?= build/eco1/src/tb/reschen_raw_tb.sv
ESTIMATE_SDC ?= constraints/$(LEVEL).func.sdc
ESTIMATE_LANE_VIEWS ?= build/flow/read_lane

# flow.mk's LANE_NETLIST is the lane's synthesis, so only a value given on
# the command line is taken here
ESTIMATE_LANE_NETLIST := $(if $(filter command line,$(origin LANE_NETLIST)),$(LANE_NETLIST),build/flow/read_lane/6_final.v)

ESTIMATE := python3 scripts/power/estimate.py --threads $(ESTIMATE_THREADS)
ESTIMATE_ROOT := build/power/estimate

.PHONY: power-estimate power-estimate-correlation power-estimate-fails
power-estimate:
	$(ESTIMATE) --level $(LEVEL) --db $(DB) --out $(OUT) --rtl $(ESTIMATE_RTL) --bench $(ESTIMATE_BENCH) \
	  --sdc $(ESTIMATE_SDC) $(if $(TREE_REFERENCE),--tree-reference $(TREE_REFERENCE)) \
	  $(if $(filter reschen_raw,$(LEVEL)),--lane-netlist $(ESTIMATE_LANE_NETLIST) --lane-estimate $(LANE_ESTIMATE) \
	    --lane-libs $(ESTIMATE_LANE_VIEWS)/read_lane_typ.lib $(ESTIMATE_LANE_VIEWS)/read_lane_routed_typ.lib)

# Release 1.1's routed levels read as if placed, against the sign-off's R6
# and X4, and release 1.0's placed levels and trees against the same
# figures. A placed level counts its missing tree at the clock power per
# sink of its level's tree. The runs go one at a time, since each
# simulation build takes four threads.
ESTIMATE_RUNS := lane_final lane_cts lane_placed top_final top_cts top_placed
ESTIMATE_SCRIPTS := scripts/power/estimate.py scripts/power/estimate.tcl
ESTIMATE_LANE_SIGNOFF := --signoff build/signoff/read_lane/report.json
ESTIMATE_TOP_SIGNOFF := --signoff build/signoff_runs/reschen_raw_eco1.release/report.json \
  --signoff-lane build/signoff/read_lane/report.json
ESTIMATE_LANE_RUN := $(ESTIMATE) --level read_lane $(ESTIMATE_LANE_SIGNOFF)
ESTIMATE_TOP_RUN := $(ESTIMATE) --level reschen_raw $(ESTIMATE_TOP_SIGNOFF) \
  --lane-netlist build/flow/read_lane/6_final.v --lane-estimate $(ESTIMATE_ROOT)/lane_final/estimate.json

.NOTPARALLEL: power-estimate-correlation
power-estimate-correlation: $(foreach run,$(ESTIMATE_RUNS),$(ESTIMATE_ROOT)/$(run)/estimate.json)
	cat $^

$(ESTIMATE_ROOT)/lane_final/estimate.json: build/flow/read_lane/6_final.odb $(ESTIMATE_SCRIPTS)
	$(ESTIMATE_LANE_RUN) --db $< --out $(@D)

$(ESTIMATE_ROOT)/lane_cts/estimate.json: build/flow/read_lane/cts.odb $(ESTIMATE_SCRIPTS)
	$(ESTIMATE_LANE_RUN) --db $< --out $(@D)

$(ESTIMATE_ROOT)/lane_placed/estimate.json: build/flow/read_lane/placed.odb $(ESTIMATE_ROOT)/lane_cts/estimate.json
	$(ESTIMATE_LANE_RUN) --db $< --out $(@D) --tree-reference $(ESTIMATE_ROOT)/lane_cts/estimate.json

$(ESTIMATE_ROOT)/top_final/estimate.json: build/eco1/6_final.odb $(ESTIMATE_ROOT)/lane_final/estimate.json
	$(ESTIMATE_TOP_RUN) --db $< --out $(@D)

$(ESTIMATE_ROOT)/top_cts/estimate.json: build/flow/reschen_raw/cts.odb $(ESTIMATE_ROOT)/lane_final/estimate.json
	$(ESTIMATE_TOP_RUN) --db $< --out $(@D)

$(ESTIMATE_ROOT)/top_placed/estimate.json: build/flow/reschen_raw/placed.odb $(ESTIMATE_ROOT)/top_cts/estimate.json
	$(ESTIMATE_TOP_RUN) --db $< --out $(@D) --tree-reference $(ESTIMATE_ROOT)/top_cts/estimate.json

# Each bad input must stop the estimate with its own message: a missing
# database, an activity file that leaves a tenth of the pins without
# activity, and a lane estimate whose total was not read. The last two reuse
# the activity of the correlation's final levels, which must have run, so
# no simulation is built.
ESTIMATE_FAILS := $(ESTIMATE_ROOT)/fails
ESTIMATE_GOOD := $(ESTIMATE_ROOT)/lane_final

power-estimate-fails:
	test -s $(ESTIMATE_GOOD)/activity.tsv -a -s $(ESTIMATE_ROOT)/top_final/activity.tsv
	rm -rf $(ESTIMATE_FAILS)
	mkdir -p $(ESTIMATE_FAILS)
	! $(ESTIMATE) --level read_lane --db $(ESTIMATE_FAILS)/missing.odb --out $(ESTIMATE_FAILS)/missing \
	  2> $(ESTIMATE_FAILS)/missing.log
	grep -qx 'estimate FAIL: database $(ESTIMATE_FAILS)/missing.odb does not exist' $(ESTIMATE_FAILS)/missing.log
	awk 'NR == 1 || NR % 10 != 0' $(ESTIMATE_GOOD)/activity.tsv > $(ESTIMATE_FAILS)/sparse.tsv
	! $(ESTIMATE) --level read_lane --db build/flow/read_lane/6_final.odb --activity $(ESTIMATE_FAILS)/sparse.tsv \
	  --out $(ESTIMATE_FAILS)/sparse 2> $(ESTIMATE_FAILS)/sparse.log
	grep -q 'estimate FAIL: .*pins (.*%) have simulated activity, fewer than 95%' $(ESTIMATE_FAILS)/sparse.log
	python3 -c 'import json, sys; lane = json.load(open(sys.argv[1])); del lane["own_mw"]["total_total_mw"]; \
	  json.dump(lane, open(sys.argv[2], "w"))' $(ESTIMATE_GOOD)/estimate.json $(ESTIMATE_FAILS)/lane_unread.json
	! $(ESTIMATE) --level reschen_raw --db build/eco1/6_final.odb --activity $(ESTIMATE_ROOT)/top_final/activity.tsv \
	  --lane-estimate $(ESTIMATE_FAILS)/lane_unread.json --out $(ESTIMATE_FAILS)/unread 2> $(ESTIMATE_FAILS)/unread.log
	grep -qx 'estimate FAIL: unread figure lane total in $(ESTIMATE_FAILS)/lane_unread.json: None' $(ESTIMATE_FAILS)/unread.log
	test ! -e $(ESTIMATE_FAILS)/sparse/estimate.json -a ! -e $(ESTIMATE_FAILS)/unread/estimate.json
	cat $(ESTIMATE_FAILS)/*.log
