# synthesis settings for every level

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/orfs
# Every base layout is built from release 1.2's RTL, which the project's
# Makefile restores from rtl/ and the patch in eco/. The top's metal-only
# change is synthesized from rtl/ itself (RTL_DIR on make's command line).
export RTL_DIR ?= $(PROJECT_ROOT)/build/base_rtl/rtl
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)

# slow corner, LVT as the base threshold
export CORNER = WC
export ASAP7_USE_VT = LVT

# The stock adder map and Yosys's own ABC pass give slow carry chains at
# 1 GHz, so adders are left to the delay-driven ABC mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SDC_FILE is passed by the project Makefile
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc
