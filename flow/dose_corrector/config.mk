export DESIGN_NAME = dose_corrector
include $(dir $(DESIGN_CONFIG))/../common/config.mk

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dose_corrector.v \
                       $(PROJECT_ROOT)/rtl/corrector_lane.v \
                       $(PROJECT_ROOT)/rtl/sram_64x256.v

# coefficient memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
