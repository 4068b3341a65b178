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
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE)/read_lane_slow.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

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
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# grid
export STRAP_PITCH = 75.6
export STRAP_OFFSET = 37.8

# scan: three clk chains and one hclk chain of the top's own registers
export SCAN_CHAINS = 20
export SCAN_GROUPS = clk {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}} hclk {{scan_in[19] scan_out[19]}}

# placement
export PLACE_HEADROOM = 0.10
export PLACE_DENSITY_MIN = 0.55
export GPL_TIMING_DRIVEN = 1

# floorplan targets held by the check
export ASPECT_MIN = 1.55
export ASPECT_MAX = 1.65
export SOUTH_CLEARANCE = 10
export SIGNAL_TOP_LAYER = TopMetal1
export SUPPLY_PIN_LAYER = TopMetal2
export PIN_SIDES = {adc* south} {fmt_* west} {rw_* west} {ahb_* north} {clk north} {rst_n north} {hclk north} {hresetn north} {scan_* north} {test_mode north}
