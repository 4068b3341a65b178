set platform $::env(PLATFORM_DIR)
read_db $::env(TOP_STAGE_DB)
write_verilog $::env(TOP_ESTIMATE).v
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(LANE_VIEW_SLOW)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(TOP_ESTIMATE).spef
