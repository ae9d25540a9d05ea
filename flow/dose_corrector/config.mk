export DESIGN_NAME = dose_corrector
include $(dir $(DESIGN_CONFIG))/../common/config.mk

export VERILOG_FILES = $(RTL_DIR)/dose_corrector.v \
                       $(RTL_DIR)/corrector_lane.v \
                       $(RTL_DIR)/sram_64x256.v

# coefficient memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
