# One of the team's own stages on one level, with that level's settings.
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

include $(FLOW_DIR)/$(LEVEL)/config.mk
-include $(FLOW_DIR)/$(LEVEL)/route.mk
export FLOW_DIR
export STAGE_DIR = $(REPO_DIR)/build/flow/$(DESIGN_NAME)
export NETLIST = $(STAGE_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/base/1_2_yosys.v

.PHONY: run
run:
	mkdir -p $(STAGE_DIR)
	cd $(REPO_DIR) && openroad -no_init -threads $(NUM_CORES) -exit $(SCRIPT) \
	  2>&1 | tee $(STAGE_DIR)/$(LOG).log
	! grep -E '^\[(ERROR|WARNING) STA-[0-9]+\].*not found' $(STAGE_DIR)/$(LOG).log
