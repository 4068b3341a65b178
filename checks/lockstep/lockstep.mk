# release 1.2 against release 1.1, in lockstep on the testbench and by formal equivalence
LOCKSTEP_BUILD := build/checks/lockstep
# Release 1.2's RTL as its own patches make it, without release 1.4's
# repair, which changes the function on purpose
LOCKSTEP_RELEASE_1_2 := $(LOCKSTEP_BUILD)/release_1_2
LOCKSTEP_NEW_RTL ?= $(LOCKSTEP_RELEASE_1_2)/rtl
LOCKSTEP_OLD_RTL ?= build/eco1/src/rtl
LOCKSTEP_BENCH ?= build/eco1/src/tb
LOCKSTEP_SEEDS ?= $(shell seq -s ' ' 1 32)
LOCKSTEP_JOBS ?= 4
LOCKSTEP_SCRIPTS := checks/lockstep/run.sh checks/lockstep/reference_copy.py checks/lockstep/lockstep_shadow.sv

# Release 1.1's copy is made by eco-src, so a missing copy fails here
# instead of being rebuilt. Release 1.2's RTL is made here.
.PHONY: lockstep lockstep-fails lockstep-src
lockstep-src:
	rm -rf $(LOCKSTEP_RELEASE_1_2)
	mkdir -p $(LOCKSTEP_RELEASE_1_2)
	cp -r rtl $(LOCKSTEP_RELEASE_1_2)/
	for layer in eco/release_1_1.patch lp/release_1_2.patch; do \
	  awk '/^diff --git / { keep = ($$3 ~ /^a\/rtl\//) } keep' $$layer | \
	    patch -d $(LOCKSTEP_RELEASE_1_2) -p1 --quiet --fuzz=0 --no-backup-if-mismatch || exit 1; \
	done

lockstep: $(LOCKSTEP_SCRIPTS) lockstep-src
	LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) bash checks/lockstep/run.sh $(LOCKSTEP_BUILD)/runs \
	  $(LOCKSTEP_NEW_RTL) $(LOCKSTEP_OLD_RTL) $(LOCKSTEP_BENCH) "$(LOCKSTEP_SEEDS)"

# A copy of the new RTL without the MISSED increment must fail at the first
# AHB read that returns the count. The missed run reads it.
LOCKSTEP_BAD := $(LOCKSTEP_BUILD)/fails
lockstep-fails: $(LOCKSTEP_SCRIPTS) lockstep-src
	rm -rf $(LOCKSTEP_BAD)
	mkdir -p $(LOCKSTEP_BAD)/rtl
	cp $(LOCKSTEP_NEW_RTL)/*.sv $(LOCKSTEP_BAD)/rtl/
	sed -i '/^ *missed\[n\] <= missed\[n\] + 32/d' $(LOCKSTEP_BAD)/rtl/lane_counters.sv
	test "$$(diff -r $(LOCKSTEP_NEW_RTL) $(LOCKSTEP_BAD)/rtl | grep -c '^[<>]')" -eq 1
	if LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) bash checks/lockstep/run.sh $(LOCKSTEP_BAD)/runs $(LOCKSTEP_BAD)/rtl \
	  $(LOCKSTEP_OLD_RTL) $(LOCKSTEP_BENCH) "1 2" > $(LOCKSTEP_BAD)/run.log; then \
	  echo "lockstep passed without the MISSED increment"; exit 1; \
	fi
	grep -q '^missed .* LOCKSTEP FAIL hclk cycle [0-9]* at [0-9.]* ns: ahb_hrdata of a read of [0-9a-f]* is [0-9a-f]* in the design and [0-9a-f]* in the reference$$' \
	  $(LOCKSTEP_BAD)/run.log
	grep -h 'LOCKSTEP FAIL' $(LOCKSTEP_BAD)/run.log

# Each changed module against its release 1.1 version with scan_en and
# test_mode at 0. A module whose ports changed counts as proved only inside
# a proved parent. A module that runs past its time limit or whose induction
# does not close is undecided and fails the target, as a difference does.
LOCKSTEP_FORMAL_LIMIT ?= 900
LOCKSTEP_FORMAL_DEPTH ?= 8 16
LOCKSTEP_FORMAL_SCRIPTS := checks/lockstep/formal.py checks/lockstep/formal_sram.v checks/lockstep/reference_copy.py
LOCKSTEP_FORMAL = mkdir -p $(1) && sed -n '/^module sg13g2_slgcp_1/,/^endmodule/p' $(LOCKSTEP_BENCH)/run_bench.sh > $(1)/sg13g2_slgcp_1.v \
  && grep -q '^endmodule' $(1)/sg13g2_slgcp_1.v \
  && python3 -B checks/lockstep/formal.py $(2) $(LOCKSTEP_OLD_RTL) $(1) --cell-model $(1)/sg13g2_slgcp_1.v \
  --limit $(LOCKSTEP_FORMAL_LIMIT) --depth $(LOCKSTEP_FORMAL_DEPTH) $(3)

.PHONY: lockstep-formal lockstep-formal-fails
lockstep-formal: $(LOCKSTEP_FORMAL_SCRIPTS) lockstep-src
	rm -rf $(LOCKSTEP_BUILD)/formal
	$(call LOCKSTEP_FORMAL,$(LOCKSTEP_BUILD)/formal,$(LOCKSTEP_NEW_RTL))

# the proof of lane_counters must fail on the copy without the MISSED increment
LOCKSTEP_FORMAL_BAD := $(LOCKSTEP_BUILD)/formal_fails
lockstep-formal-fails: $(LOCKSTEP_FORMAL_SCRIPTS) lockstep-src
	rm -rf $(LOCKSTEP_FORMAL_BAD)
	mkdir -p $(LOCKSTEP_FORMAL_BAD)/rtl
	cp $(LOCKSTEP_NEW_RTL)/*.sv $(LOCKSTEP_FORMAL_BAD)/rtl/
	sed -i '/^ *missed\[n\] <= missed\[n\] + 32/d' $(LOCKSTEP_FORMAL_BAD)/rtl/lane_counters.sv
	test "$$(diff -r $(LOCKSTEP_NEW_RTL) $(LOCKSTEP_FORMAL_BAD)/rtl | grep -c '^[<>]')" -eq 1
	if $(call LOCKSTEP_FORMAL,$(LOCKSTEP_FORMAL_BAD)/proof,$(LOCKSTEP_FORMAL_BAD)/rtl,--modules lane_counters) \
	  > $(LOCKSTEP_FORMAL_BAD)/formal.log; then \
	  echo "the proof of lane_counters passed without the MISSED increment"; exit 1; \
	fi
	grep -q '^lane_counters *FAIL .* differs at top_read_data after reset' $(LOCKSTEP_FORMAL_BAD)/formal.log
	grep '^lane_counters' $(LOCKSTEP_FORMAL_BAD)/formal.log
