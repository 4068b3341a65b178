# synthesis of release 1.1's RTL, the released top's settings otherwise
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/reschen_raw/config.mk

export VERILOG_FILES = $(REPO_DIR)/build/eco1/src/rtl/reschen_pkg.sv \
  $(filter-out %/reschen_pkg.sv,$(sort $(wildcard $(REPO_DIR)/build/eco1/src/rtl/*.sv)))
