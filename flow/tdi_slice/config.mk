export DESIGN_NAME = tdi_slice
include $(dir $(DESIGN_CONFIG))/../common/config.mk

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tdi_slice.v \
                       $(PROJECT_ROOT)/rtl/sram_64x256.v \
                       $(PROJECT_ROOT)/rtl/clock_gate.v

# history memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
