export DESIGN_NAME = reschen_raw
export DESIGN_NICKNAME = reschen_raw
export PLATFORM = ihp-sg13g2

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PLATFORM_DIR = $(REPO_DIR)/build/platform/ihp-sg13g2-longlife

# sources
export VERILOG_FILES = $(REPO_DIR)/rtl/reschen_pkg.sv $(filter-out %/reschen_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SDC_FILE = $(REPO_DIR)/constraints/reschen_raw.func.sdc
export SYNTH_HDL_FRONTEND = slang

# kit memory and the hardened lane
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
LANE = $(REPO_DIR)/build/flow/read_lane
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(LANE)/read_lane.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Synthesis and placement time the lanes by the placed lane's view, whose
# clock is ideal like the top's, and the clock tree onwards by the routed
# lane's view with its insertion delay.
LANE_VIEW ?= placed
LANE_LIB = $(LANE)/read_lane$(if $(filter routed,$(LANE_VIEW)),_routed)_slow.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_LIB)

# synthesis maps against the slow corner
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CORE_MARGIN = 4.8
export CHANNEL_WIDTH = 35
export SOUTH_GAP = 7.56
export ASPECT = 1.6
export MACRO_HALO = 10
export LANE_HALO = 2
export CLOCK_WINDOW = 12
# cell-free rows at the centre channel's mouths (top_floorplan.tcl)
export MOUTH_MARGIN = 10
export MOUTH_DEPTH = 18.9
export CROSSING_DEPTH = 7.56
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# grid
export STRAP_PITCH = 75.6
export STRAP_OFFSET = 37.8

# scan: three clk chains and one hclk chain of the top's own registers
export SCAN_CHAINS = 20
export SCAN_GROUPS = clk {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}} hclk {{scan_in[19] scan_out[19]}}

# spare cells, about 1% of the cells, in the strip and out of the channels
export SPARE_GROUPS = 28
export SPARE_KEEP = 40

# placement
export PLACE_HEADROOM = 0.10
export PLACE_DENSITY_MIN = 0.55
export GPL_TIMING_DRIVEN = 1
# Input buffers farther than this (um) from their ports are moved beside
# them (detail_place.tcl). In run T5 all 340 port buffers were moved, and
# on the global routes setup at slow fell from -0.583 ns (T4) to -2.164 ns
# after the stage's repair. In T4 the inputs at the foot of the centre
# channel (adc2_data, adc3_data) had their buffers at the middle lanes' pins
# 1,040 um away, and their ports drove that wire (slew up to 1.84 ns at
# slow). 500 um moves only such buffers (run T10).
export PORT_BUFFERS_AT_PORTS = 500

# floorplan targets held by the check
export ASPECT_MIN = 1.55
export ASPECT_MAX = 1.65
export SOUTH_CLEARANCE = 10
export SIGNAL_TOP_LAYER = TopMetal1
export SUPPLY_PIN_LAYER = TopMetal2
export PIN_SIDES = {adc* south} {fmt_* west} {rw_* west} {ahb_* north} {clk north} {rst_n north} {hclk north} {hresetn north} {scan_* north} {test_mode north}

# clock tree, the kit's fanout limit of 8 on every level
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 250
export SRAM_CLOCK_ADVANCE = 0.7
export SRAM_CLOCK_BUFFER_DELAY = 0.15
# run T1 lost 0.023 ns of setup from the global routes to the final extraction
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05

# lane trunk and the register tree's delay at its root
export TRUNK_BUFFER = sg13g2_buf_16
export TRUNK_BUF_DISTANCE = 500
export ROOT_DELAY_BUFFER = sg13g2_buf_2
export ROOT_CHAIN_LIMIT = 60
export LANE_BALANCE_TOLERANCE = 0.05

# routing; the global router's settings are in route.mk
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export TRUNK_LAYERS = Metal4 Metal5
export TRUNK_PIN_ESCAPE = 20
