export DESIGN_NAME = tdi_slice
include $(dir $(DESIGN_CONFIG))/../common/config.mk

export VERILOG_FILES = $(RTL_DIR)/tdi_slice.v \
                       $(RTL_DIR)/sram_64x256.v \
                       $(RTL_DIR)/clock_gate.v

# history memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
