# rpm_top ORFS configuration

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/orfs.mk

export DESIGN_NAME = rpm_top
export DESIGN_NICKNAME = rpm_top

# RTL in package order, the slices as black boxes
RTL_ROOT ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_ROOT)/common/rpm_pkg.sv \
  $(filter-out $(RTL_ROOT)/common/rpm_pkg.sv,$(sort $(wildcard $(RTL_ROOT)/common/*.sv))) \
  $(sort $(wildcard $(RTL_ROOT)/slice/*.sv)) \
  $(sort $(wildcard $(RTL_ROOT)/top/*.sv))
export SYNTH_BLACKBOXES = rpm_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/top/synth_canonicalize.tcl
TOP_SDC ?= $(PROJECT_ROOT)/flow/sdc/rpm_top.func.sdc
export SDC_FILE = $(TOP_SDC)

# Abstract of the routed slice
SLICE_LEF ?= $(PROJECT_ROOT)/build/rpm_slice/rpm_slice.lef
export ADDITIONAL_LEFS = $(TOP_SRAM_LEFS) $(SLICE_LEF)

# The front end resolves every module under the black-box slice, so the
# slice's SRAMs need their Liberty too.
export ADDITIONAL_LIBS = $(TOP_SRAM_LIBS) $(SLICE_SRAM_LIBS)

# Synthesis reports only; the flow after it is the team's own
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
