# own simulation checks: scan shift and four-state reset
SIM_BUILD := build/checks/simulation

# Inputs are named by paths relative to the checkout, which no rule of the
# flow builds, so a check never starts the flow and fails when its input is
# missing.

# scan shift through every chain of the routed netlists
SCAN_LANE_NETLIST ?= build/flow/read_lane/6_final.v
SCAN_TOP_NETLIST ?= build/flow/reschen_raw/6_final.v
SCAN_SCRIPTS := checks/scan_shift/run.sh checks/scan_shift/trace_chains.py checks/scan_shift/scan_shift_tb.v
SCAN_BAD := $(SIM_BUILD)/scan_shift_bad

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-placed scan-shift-fails
# each part runs even when another fails
scan-shift:
	status=0; for part in scan-shift-lane scan-shift-top; do $(MAKE) --no-print-directory $$part || status=1; done; exit $$status

scan-shift-lane: $(SCAN_LANE_NETLIST) $(SCAN_SCRIPTS)
	bash checks/scan_shift/run.sh $(SIM_BUILD)/scan_shift/read_lane read_lane $(SCAN_LANE_NETLIST)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_SCRIPTS)
	bash checks/scan_shift/run.sh $(SIM_BUILD)/scan_shift/reschen_raw reschen_raw $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

# the chains are stitched at global placement, so the placed lane can be shifted too
$(SIM_BUILD)/read_lane.placed.v: build/flow/read_lane/placed.odb
	mkdir -p $(SIM_BUILD)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(SIM_BUILD)/write_placed.tcl
	openroad -no_init -threads 1 -exit $(SIM_BUILD)/write_placed.tcl > $(SIM_BUILD)/write_placed.log 2>&1

scan-shift-placed: $(SIM_BUILD)/read_lane.placed.v $(SCAN_SCRIPTS)
	bash checks/scan_shift/run.sh $(SIM_BUILD)/scan_shift/read_lane_placed read_lane $<

# each fault in chain 1 of the lane must fail with its own message
scan-shift-fails: $(SCAN_LANE_NETLIST) $(SCAN_SCRIPTS) checks/scan_shift/break_chain.py
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	for fault in cut swap enable clock ports; do \
	  python3 -B checks/scan_shift/break_chain.py $(SCAN_LANE_NETLIST) $(SCAN_BAD)/$$fault.v \
	    --top read_lane --fault $$fault --chain 1 || exit 1; \
	  if bash checks/scan_shift/run.sh $(SCAN_BAD)/$$fault read_lane $(SCAN_BAD)/$$fault.v > $(SCAN_BAD)/$$fault.log; then \
	    echo "scan shift passed with the fault $$fault"; exit 1; \
	  fi; \
	done
	grep -q 'SCAN FAIL trace: chain scan_in\[1\] is broken after' $(SCAN_BAD)/cut.log
	grep -q 'SCAN FAIL trace: .* scan flops of read_lane are on no chain' $(SCAN_BAD)/swap.log
	grep -q 'SCAN FAIL mismatch: chain 1$$' $(SCAN_BAD)/enable.log
	grep -q 'SCAN FAIL unknown: chain 1$$' $(SCAN_BAD)/clock.log
	grep -q 'SCAN FAIL trace: no scan chain found' $(SCAN_BAD)/ports.log
	grep -h 'SCAN FAIL' $(SCAN_BAD)/*.log

# four-state reset in Icarus, on the RTL and on the synthesized netlists
XCHECK_SCRIPTS := checks/reset_xcheck/run.sh checks/reset_xcheck/reset_xcheck_tb.v
XCHECK_TOP_NETLIST ?= build/flow/reschen_raw/1_synth.v
XCHECK_LANE_NETLIST ?= build/flow/read_lane/1_synth.v
XCHECK_RTL := $(wildcard rtl/*.sv)
XCHECK_BAD := $(SIM_BUILD)/reset_xcheck_bad

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-routed reset-xcheck-fails
reset-xcheck:
	status=0; for part in reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-routed; do \
	  $(MAKE) --no-print-directory $$part || status=1; \
	done; exit $$status

reset-xcheck-rtl: $(XCHECK_RTL) $(XCHECK_SCRIPTS)
	bash checks/reset_xcheck/run.sh $(SIM_BUILD)/reset_xcheck/rtl rtl

reset-xcheck-netlist: $(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST) $(XCHECK_SCRIPTS)
	bash checks/reset_xcheck/run.sh $(SIM_BUILD)/reset_xcheck/netlist netlist $(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST)

# the routed netlists, where scan_out comes from the last register of each chain
reset-xcheck-routed: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(XCHECK_SCRIPTS)
	bash checks/reset_xcheck/run.sh $(SIM_BUILD)/reset_xcheck/routed netlist $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

# a copy of the RTL whose header queue count in rewrite_output has no reset
# must leave rw_valid unknown
reset-xcheck-fails: $(XCHECK_RTL) $(XCHECK_SCRIPTS)
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)/rtl
	cp rtl/*.sv $(XCHECK_BAD)/rtl/
	sed -i "/^ *queue_count <= 4'd0;$$/d" $(XCHECK_BAD)/rtl/rewrite_output.sv
	test "$$(diff rtl/rewrite_output.sv $(XCHECK_BAD)/rtl/rewrite_output.sv | grep -c '^<')" -eq 1
	if bash checks/reset_xcheck/run.sh $(XCHECK_BAD) rtl $(XCHECK_BAD)/rtl > $(XCHECK_BAD)/run.log; then \
	  echo "reset check passed without the reset of queue_count"; exit 1; \
	fi
	grep -q 'XCHECK FAIL: rw_valid is x' $(XCHECK_BAD)/run.log
	grep 'XCHECK FAIL' $(XCHECK_BAD)/run.log
