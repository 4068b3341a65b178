# Release 1.1: a metal-only ECO of release 1.0's top. The released RTL,
# constraints and flow scripts are left as they are; the changed
# specification, RTL and testbench are eco/release_1_1.patch, applied here to
# a copy.
ECO_SRC := build/eco1/src
ECO_PATCH := eco/release_1_1.patch
ECO_COPIED := rtl tb doc

# The copy is made afresh each time and files whose content is unchanged
# keep their dates, so that later stages follow content.
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC).new/
	patch -d $(ECO_SRC).new -p1 --quiet --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	ln -sfn $(abspath tests) $(ECO_SRC).new/tests
	rsync -rlc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# the testbench of release 1.1 on its RTL
.PHONY: eco-bench
eco-bench: eco-src
	bash $(ECO_SRC)/tb/run_bench.sh $(abspath build/eco1/bench)

# The synthesis of the patched RTL, on the released top's settings. It is
# the reference of the ECO's equivalence proof and the source of its netlist
# patch.
ECO_NETLIST := $(ECO_BUILD)/orfs/results/ihp-sg13g2/reschen_raw/base/1_2_yosys.v
ECO_INPUTS := $(call stamp,$(FLOW_RTL) $(FLOW_REPO)/$(ECO_PATCH) $(FLOW_REPO)/eco/config.mk)

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_INPUTS) $(TOP_CONFIG) $(LANE_VIEWS)
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_REPO)/eco/config.mk \
	  WORK_HOME=$(ECO_BUILD)/orfs NUM_CORES=$(FLOW_CORES) YOSYS_EXE=$(shell command -v yosys) \
	  OPENROAD_EXE=$(shell command -v openroad) $(ECO_NETLIST)
	cp $(ECO_NETLIST) $@

# The ECO stage on the released top's final database: the patch cone
# synthesized onto the spare cells' masters, mapped onto the free spares in
# reach, connected, its nets routed, then finish and extraction as released.
ECO_START := $(TOP_BUILD)/6_final.odb
ECO_REACH := 300
ECO_SPARE_MASTERS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_buf_2
ECO_STAGE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(FLOW_CORES) \
  LEVEL=reschen_raw LANE_VIEW=routed STAGE_DIR=$(ECO_BUILD) SCRIPT=$(1) LOG=$(2)
ECO_FINAL := $(foreach file,odb def v spef,$(ECO_BUILD)/6_final.$(file)) $(foreach corner,slow fast,$(ECO_BUILD)/6_final_$(corner).spef)
ECO_PATCH_SYNTH = read_verilog $(FLOW_REPO)/eco/refusal_patch.v; synth -top refusal_patch -flatten; \
  abc -liberty $(ECO_BUILD)/patch/spare_cells.lib; opt_clean; rename -enumerate -pattern patch_% t:sg13g2_*; \
  stat -liberty $(ECO_BUILD)/patch/spare_cells.lib; write_json $(ECO_BUILD)/patch/refusal_patch.json; \
  write_verilog -noattr $(ECO_BUILD)/patch/refusal_patch.v
ECO_SCRIPTS := $(call stamp,$(addprefix $(FLOW_REPO)/eco/,refusal_patch.v release_1_1.points spare_lib.py patch_points.tcl \
  map_patch.py release_1_1.tcl patch_timing.tcl rerouted_nets.py))

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_FINAL)
eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/patch/connect.tcl: $(ECO_START) $(ECO_SCRIPTS)
	rm -rf $(ECO_BUILD)/patch
	mkdir -p $(ECO_BUILD)/patch
	python3 $(FLOW_REPO)/eco/spare_lib.py $(LONGLIFE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(ECO_BUILD)/patch/spare_cells.lib $(ECO_SPARE_MASTERS)
	yosys -q -l $(ECO_BUILD)/patch/synth.log -p '$(ECO_PATCH_SYNTH)'
	cd $(FLOW_REPO) && ECO_START=$(ECO_START) ECO_POINTS=eco/release_1_1.points ECO_POINTS_OUT=$(ECO_BUILD)/patch/points.txt \
	  openroad -no_init -threads 1 -exit eco/patch_points.tcl > $(ECO_BUILD)/patch/points.log 2>&1 \
	  || (tail -5 $(ECO_BUILD)/patch/points.log; exit 1)
	python3 $(FLOW_REPO)/eco/map_patch.py $(ECO_BUILD)/patch/refusal_patch.json $(ECO_BUILD)/patch/points.txt \
	  --module refusal_patch --reach $(ECO_REACH) --prefix eco1 --tcl $@.new --report $(ECO_BUILD)/patch/map.rpt
	mv $@.new $@

$(ECO_BUILD)/detail_route.odb: $(ECO_BUILD)/patch/connect.tcl $(TOP_FINAL)
	$(call ECO_STAGE,$(FLOW_REPO)/eco/release_1_1.tcl,eco) ECO_START=$(ECO_START) \
	  ECO_CONNECT=$(ECO_BUILD)/patch/connect.tcl ECO_PREFIX=eco1

$(ECO_FINAL) &: $(ECO_BUILD)/detail_route.odb
	$(call ECO_STAGE,$(FLOW_DIR)/scripts/finish.tcl,finish)
	python3 $(FLOW_REPO)/eco/rerouted_nets.py $(TOP_BUILD)/6_final.def $(ECO_BUILD)/6_final.def --report $(ECO_BUILD)/rerouted_nets.rpt
	$(call ECO_STAGE,$(FLOW_DIR)/scripts/corner_spef.tcl,corner_spef)
	$(call ECO_STAGE,$(FLOW_DIR)/scripts/final_timing.tcl,final_func)
	$(call ECO_STAGE,$(FLOW_DIR)/scripts/final_timing.tcl,final_shift) SDC_FILE=$(FLOW_REPO)/constraints/reschen_raw.shift.sdc
	rm -f $(ECO_BUILD)/patch_timing.rpt
	$(call ECO_STAGE,$(FLOW_REPO)/eco/patch_timing.tcl,patch_timing_before) ECO_POINTS=$(FLOW_REPO)/eco/release_1_1.points \
	  TIMING_DB=$(TOP_BUILD)/6_final.odb TIMING_SPEF=$(TOP_BUILD)/6_final_CORNER.spef TIMING_LABEL=before \
	  TIMING_OUT=$(ECO_BUILD)/patch_timing.rpt
	$(call ECO_STAGE,$(FLOW_REPO)/eco/patch_timing.tcl,patch_timing_after) ECO_POINTS=$(FLOW_REPO)/eco/release_1_1.points \
	  TIMING_DB=$(ECO_BUILD)/6_final.odb TIMING_SPEF=$(ECO_BUILD)/6_final_CORNER.spef TIMING_LABEL=after \
	  TIMING_OUT=$(ECO_BUILD)/patch_timing.rpt

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(LANE_BUILD)/6_final.gds
	mkdir -p $(ECO_BUILD)/stream
	cp $< $(ECO_BUILD)/stream/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LONGLIFE)/sg13g2.lyt \
	  --output $(ECO_BUILD)/stream/klayout.lyt --lef-files $(LANE_KIT_LEFS) $(LANE_BUILD)/read_lane.lef \
	  --reference-dir $(ECO_BUILD)/stream --map-files $(LONGLIFE)/sg13g2.map
	cd $(ECO_BUILD)/stream && GDS_ALLOW_EMPTY='$(LANE_GDS_EMPTY)' klayout -zz -rd design_name=reschen_raw \
	  -rd in_def=6_final.def -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=klayout.lyt -rd layer_map=$(LONGLIFE)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds.log 2>&1 || (rm -f $@; exit 1)

# views, trunk report and the project's own checks on the ECO's top
ECO_ROUTED_VIEWS := $(ECO_BUILD)/reschen_raw_routed.raw.lef $(foreach corner,slow typ fast,$(ECO_BUILD)/reschen_raw_routed_$(corner).lib)
$(ECO_ROUTED_VIEWS) &: $(ECO_FINAL)
	for corner in slow typ fast; do \
	  $(call ECO_STAGE,$(FLOW_DIR)/scripts/routed_views.tcl,views_routed_$$corner) FLOW_CORNER=$$corner || exit 1; \
	done

.PHONY: eco-trunks eco-flat-timing eco-level-checks eco-scan-shift eco-reset-xcheck eco-checks
eco-trunks: $(ECO_BUILD)/6_final.odb
	$(call ECO_STAGE,$(FLOW_DIR)/scripts/trunk_report.tcl,trunks) TRUNK_STAGE=6_final

ECO_PHYSICAL = TIMING_RUN=eco1 TOP_NETLIST_FINAL=build/eco1/6_final.v TOP_SPEF_FINAL=build/eco1/6_final_CORNER.spef \
  TOP_DB_FINAL=build/eco1/6_final.odb
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO_PHYSICAL)

eco-level-checks:
	$(MAKE) --no-print-directory level-checks $(ECO_PHYSICAL)

ECO_SIMULATION = SIM_BUILD=build/checks/simulation_eco1 SCAN_TOP_NETLIST=build/eco1/6_final.v XCHECK_TOP_NETLIST=build/eco1/1_synth.v
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_SIMULATION)

eco-reset-xcheck: eco-src
	status=0; \
	bash checks/reset_xcheck/run.sh build/checks/simulation_eco1/reset_xcheck/rtl rtl $(ECO_SRC)/rtl || status=1; \
	for part in reset-xcheck-netlist reset-xcheck-routed; do $(MAKE) --no-print-directory $$part $(ECO_SIMULATION) || status=1; done; \
	exit $$status

# each runs even when another fails
eco-checks:
	status=0; for check in eco-trunks eco-scan-shift eco-reset-xcheck eco-flat-timing eco-level-checks; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# the unit bench of the AHB slave and the bridge, which sees the lane's down bus
ECO_UNIT = verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ahb_bridge_tb -Mdir $(1) \
  $(addprefix $(2)/,reschen_pkg.sv sync_2ff.sv reset_sync.sv ahb_slave.sv register_bridge.sv) $(ECO_SRC)/tb/unit/ahb_bridge_tb.sv \
  > $(1).build.log 2>&1 || (tail -20 $(1).build.log; exit 1)

.PHONY: eco-unit-bench eco-bench-fails
eco-unit-bench: eco-src
	rm -rf build/eco1/unit
	$(call ECO_UNIT,build/eco1/unit,$(ECO_SRC)/rtl)
	build/eco1/unit/Vahb_bridge_tb > build/eco1/unit.log 2>&1 || (tail -20 build/eco1/unit.log; exit 1)
	grep -q '^PASSED$$' build/eco1/unit.log
	grep 'transfers completed' build/eco1/unit.log

# Release 1.1's benches on release 1.0's RTL, where a write to a read-only
# register completes with OKAY: the runs with the new cases and the unit
# bench must fail on them.
ECO_FAILS := build/eco1/fails
eco-bench-fails: eco-src
	rm -rf $(ECO_FAILS)
	mkdir -p $(ECO_FAILS)/released
	cp -r rtl $(ECO_SRC)/tb $(ECO_FAILS)/released/
	ln -s $(abspath tests) $(ECO_FAILS)/released/tests
	BENCH_BUILD_ONLY=1 bash $(ECO_FAILS)/released/tb/run_bench.sh $(abspath $(ECO_FAILS))/bench
	for run in bridge ahbreset resets; do \
	  $(ECO_FAILS)/bench/obj/Vreschen_raw_tb +test=$$run +period_ns=8.695 > $(ECO_FAILS)/$$run.log 2>&1; \
	  grep -q '^BENCH FAIL' $(ECO_FAILS)/$$run.log || (echo "$$run passed on release 1.0's RTL"; exit 1) || exit 1; \
	done
	grep -q 'read-only register: write of .* to read-only 040 completed with OKAY' $(ECO_FAILS)/bridge.log
	grep -q 'refused write in the first cycle after hresetn: .* completed with OKAY' $(ECO_FAILS)/ahbreset.log
	grep -q 'first access after the channel reset alone: .* completed with OKAY' $(ECO_FAILS)/resets.log
	$(call ECO_UNIT,$(ECO_FAILS)/unit,rtl)
	! $(ECO_FAILS)/unit/Vahb_bridge_tb > $(ECO_FAILS)/unit.log 2>&1
	grep -q 'lane beat .* for the refused write to' $(ECO_FAILS)/unit.log
	grep -h 'ERROR cycle' $(ECO_FAILS)/*.log | head -8

# the comparison must fail on a net that the ECO did not touch whose wire moved
.PHONY: eco-rerouted-fails
eco-rerouted-fails: $(ECO_BUILD)/6_final.def
	mkdir -p $(ECO_BUILD)/fails
	awk '/^ *- net2704 / { moved = 1 } moved && /ROUTED/ && !done { sub(/\( [0-9]+ /, "( 1 "); done = 1 } 1' \
	  $(ECO_BUILD)/6_final.def > $(ECO_BUILD)/fails/moved_wire.def
	! python3 eco/rerouted_nets.py $(TOP_BUILD)/6_final.def $(ECO_BUILD)/fails/moved_wire.def \
	  --report $(ECO_BUILD)/fails/moved_wire.rpt > $(ECO_BUILD)/fails/moved_wire.log
	grep -q '^other nets with new wires 1: net2704$$' $(ECO_BUILD)/fails/moved_wire.rpt

# picture of the patch region (OpenROAD's viewer, off screen)
.PHONY: eco-image
eco-image: $(ECO_BUILD)/6_final.odb
	ECO_DB=$(ECO_BUILD)/6_final.odb ECO_CONNECT=$(ECO_BUILD)/patch/connect.tcl ECO_PREFIX=eco1 \
	  ECO_IMAGE=$(ECO_BUILD)/patch_region.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init eco/patch_image.tcl > $(ECO_BUILD)/patch_image.log 2>&1
	grep '^image:' $(ECO_BUILD)/patch_image.log
	test -s $(ECO_BUILD)/patch_region.png
