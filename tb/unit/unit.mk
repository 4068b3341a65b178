# unit benches, one run for each distinct copy of a unit and its bench
UNIT_BUILD := build/unit
UNIT_RUN := bash tb/unit/run_unit.sh

# unit-benches makes the copies of releases 1.1, 1.2 and 2.0 once for all its runs
UNIT_COPIES ?= eco-src grade-src lp-src

UNIT_RUNS := unit-ahb_bridge-1.0 unit-ahb_bridge-1.1-2.0 unit-ahb_bridge-1.2 unit-lane_input-1.0-1.1-1.2-2.0 \
  unit-equalizer-1.0-1.1-1.2 unit-equalizer-2.0 unit-pr4_detector-1.0-1.1-2.0 unit-pr4_detector-1.2 \
  unit-decoder_8b10b-1.0-1.1-1.2-2.0 unit-read_lane-1.0-1.1 unit-read_lane-1.2 unit-read_lane-2.0 \
  unit-top_datapath-1.0-1.1 unit-top_datapath-1.2 unit-top_datapath-2.0

.PHONY: unit-benches unit-benches-fails $(UNIT_RUNS)

# each runs even when another fails
unit-benches: eco-src grade-src lp-src
	status=0; for run in $(UNIT_RUNS); do $(MAKE) --no-print-directory $$run UNIT_COPIES= || status=1; done; exit $$status

# The AHB slave and the bridge: release 1.1 refuses writes to read-only registers and patches the bench.
unit-ahb_bridge-1.0:
	$(UNIT_RUN) $(UNIT_BUILD)/ahb_bridge-1.0 ahb_bridge .

unit-ahb_bridge-1.1-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/ahb_bridge-1.1-2.0 ahb_bridge $(ECO_SRC) $(GRADE)

# release 1.2 gates the bridge's held request and answer
unit-ahb_bridge-1.2: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/ahb_bridge-1.2 ahb_bridge $(LP)

# units that no release changes
unit-lane_input-1.0-1.1-1.2-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/lane_input-1.0-1.1-1.2-2.0 lane_input . $(ECO_SRC) $(LP) $(GRADE)

unit-pr4_detector-1.0-1.1-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/pr4_detector-1.0-1.1-2.0 pr4_detector . $(ECO_SRC) $(GRADE)

unit-decoder_8b10b-1.0-1.1-1.2-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/decoder_8b10b-1.0-1.1-1.2-2.0 decoder_8b10b . $(ECO_SRC) $(LP) $(GRADE)

# units that release 1.2 changes: clock gates in front of idle registers
unit-pr4_detector-1.2: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/pr4_detector-1.2 pr4_detector $(LP)

unit-read_lane-1.2: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/read_lane-1.2 read_lane $(LP)

unit-top_datapath-1.2: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/top_datapath-1.2 top_datapath $(LP)

# units that release 2.0 changes
unit-equalizer-1.0-1.1-1.2: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/equalizer-1.0-1.1-1.2 equalizer . $(ECO_SRC) $(LP)

unit-equalizer-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/equalizer-2.0 equalizer $(GRADE)

unit-read_lane-1.0-1.1: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/read_lane-1.0-1.1 read_lane . $(ECO_SRC)

unit-read_lane-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/read_lane-2.0 read_lane $(GRADE)

unit-top_datapath-1.0-1.1: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/top_datapath-1.0-1.1 top_datapath . $(ECO_SRC)

unit-top_datapath-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/top_datapath-2.0 top_datapath $(GRADE)

# Every bench must fail on one wrong expected value: a flipped bit in its vectors, or an edited copy of
# a bench that computes its own expectations.
UNIT_FAILS := $(UNIT_BUILD)/fails
unit-benches-fails:
	rm -rf $(UNIT_FAILS)
	mkdir -p $(UNIT_FAILS)
	for bench in lane_input equalizer pr4_detector decoder_8b10b; do \
	  ! UNIT_CORRUPT=$$bench $(UNIT_RUN) $(UNIT_FAILS)/$$bench $$bench . > $(UNIT_FAILS)/$$bench.log || \
	    (echo "$$bench passed with a corrupted vector"; exit 1) || exit 1; \
	  grep -q "FAIL $$bench: 1 errors in" $(UNIT_FAILS)/$$bench.log || (cat $(UNIT_FAILS)/$$bench.log; exit 1) || exit 1; \
	done

	sed 's/expect_register\[n\]\[w\] = lane_reset_value(w);/expect_register[n][w] = lane_reset_value(w) ^ 32'\''h1;/' \
	  tb/unit/ahb_bridge_tb.sv > $(UNIT_FAILS)/ahb_bridge_tb.sv
	! UNIT_TESTBENCH=$(UNIT_FAILS)/ahb_bridge_tb.sv $(UNIT_RUN) $(UNIT_FAILS)/ahb_bridge ahb_bridge . > $(UNIT_FAILS)/ahb_bridge.log
	grep -q '^FAIL at .*: read 1.*: 00400000, expected 00400001$$' $(UNIT_FAILS)/ahb_bridge.log

	sed 's/expect_block("H3", h3_block, 68, 68,/expect_block("H3", h3_block, 69, 68,/' \
	  tb/unit/read_lane_tb.sv > $(UNIT_FAILS)/read_lane_tb.sv
	! UNIT_TESTBENCH=$(UNIT_FAILS)/read_lane_tb.sv $(UNIT_RUN) $(UNIT_FAILS)/read_lane read_lane . > $(UNIT_FAILS)/read_lane.log
	grep -q '^FAIL at edge .*: H3: verdict errored 68 burst 68 .*, expected 69 68 ' $(UNIT_FAILS)/read_lane.log

	sed 's/check_register(8'\''h0c, 32'\''h01010101, "COPIES_HELD");/check_register(8'\''h0c, 32'\''h01010102, "COPIES_HELD");/' \
	  tb/unit/top_datapath_tb.sv > $(UNIT_FAILS)/top_datapath_tb.sv
	! UNIT_TESTBENCH=$(UNIT_FAILS)/top_datapath_tb.sv $(UNIT_RUN) $(UNIT_FAILS)/top_datapath top_datapath . > $(UNIT_FAILS)/top_datapath.log
	grep -q '^ERROR cycle .*: COPIES_HELD read 01010101, expected 01010102$$' $(UNIT_FAILS)/top_datapath.log
	for log in $(UNIT_FAILS)/*.log; do grep -H -m1 '^cycle .*expected\|^FAIL at\|^ERROR cycle' $$log; done
