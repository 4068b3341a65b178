# unit benches, one run for each distinct copy of a unit and its bench
UNIT_BUILD := build/unit
UNIT_RUN := bash tb/unit/run_unit.sh

# unit-benches makes the copies of releases 1.1 and 2.0 once for all its runs
UNIT_COPIES ?= eco-src grade-src

UNIT_RUNS := unit-ahb_bridge-1.0 unit-ahb_bridge-1.1-2.0 unit-lane_input-1.0-1.1-2.0 unit-equalizer-1.0-1.1 \
  unit-equalizer-2.0 unit-pr4_detector-1.0-1.1-2.0 unit-decoder_8b10b-1.0-1.1-2.0 unit-read_lane-1.0-1.1 \
  unit-read_lane-2.0 unit-top_datapath-1.0-1.1 unit-top_datapath-2.0

.PHONY: unit-benches unit-benches-fails $(UNIT_RUNS)

# each runs even when another fails
unit-benches: eco-src grade-src
	status=0; for run in $(UNIT_RUNS); do $(MAKE) --no-print-directory $$run UNIT_COPIES= || status=1; done; exit $$status

# The AHB slave and the bridge: release 1.1 refuses writes to read-only registers and patches the bench.
unit-ahb_bridge-1.0:
	$(UNIT_RUN) $(UNIT_BUILD)/ahb_bridge-1.0 ahb_bridge .

unit-ahb_bridge-1.1-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/ahb_bridge-1.1-2.0 ahb_bridge $(ECO_SRC) $(GRADE)

# units that no release changes
unit-lane_input-1.0-1.1-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/lane_input-1.0-1.1-2.0 lane_input . $(ECO_SRC) $(GRADE)

unit-pr4_detector-1.0-1.1-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/pr4_detector-1.0-1.1-2.0 pr4_detector . $(ECO_SRC) $(GRADE)

unit-decoder_8b10b-1.0-1.1-2.0: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/decoder_8b10b-1.0-1.1-2.0 decoder_8b10b . $(ECO_SRC) $(GRADE)

# units that release 2.0 changes
unit-equalizer-1.0-1.1: $(UNIT_COPIES)
	$(UNIT_RUN) $(UNIT_BUILD)/equalizer-1.0-1.1 equalizer . $(ECO_SRC)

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
