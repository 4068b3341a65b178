export DESIGN_NAME = read_lane
export DESIGN_NICKNAME = read_lane
export PLATFORM = ihp-sg13g2

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PLATFORM_DIR = $(REPO_DIR)/build/platform/ihp-sg13g2-longlife

# sources
LANE_RTL ?= $(REPO_DIR)/rtl/reschen_pkg.sv $(filter-out %/reschen_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(REPO_DIR)/constraints/read_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

# kit memory
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# synthesis maps against the slow corner
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CORE_UTILIZATION = 56
export CORE_MARGIN = 4.8
export CORRIDOR_WIDTH = 200
export MACRO_HALO = 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# scan: four chains in clk
export SCAN_CHAINS = 4
export SCAN_GROUPS = clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}

# grid
export STRAP_PITCH = 75.6
export STRAP_OFFSET = 37.8

# spare cells, about 1% of the cells, clear of the SRAMs' halo
export SPARE_GROUPS = 17
export SPARE_KEEP = 10

# placement
export PLACE_HEADROOM = 0.10
export PLACE_DENSITY_MIN = 0.55
export GPL_TIMING_DRIVEN = 1

# floorplan targets held by the check
export UTILIZATION_TOLERANCE = 4
export ASPECT_MIN = 1.0
export ASPECT_MAX = 1.2
export SIGNAL_TOP_LAYER = Metal5
export SUPPLY_PIN_LAYER = TopMetal1
export PIN_SIDES = {adc_* south} {clk east} {rst_n north} {scan_* north} {test_mode north} {wc_* north} {vf_* north}
export LANE_HALO = 0
export CHANNEL_WIDTH = 35
export SOUTH_CLEARANCE = 10

# clock tree, the kit's fanout limit of 8 on every level
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SRAM_CLOCK_ADVANCE = 0.7
export SRAM_CLOCK_BUFFER_DELAY = 0.15
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# routing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export TRUNK_LAYERS = Metal4 Metal5
export TRUNK_PIN_ESCAPE = 20
# trunk jogs off Metal4 and Metal5 drawn again on added guides (detail_route.tcl)
export TRUNK_STRAY_REROUTE = 1
