# synthesis settings for every level

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/orfs
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl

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
