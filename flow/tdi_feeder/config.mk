export DESIGN_NAME = tdi_feeder
include $(dir $(DESIGN_CONFIG))/../common/config.mk

# the partitions are hardened apart and stand here as black boxes
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
    tdi_feeder.v reset_sync.v sync_2ff.v link_input.v row_fifo.v \
    regfile_32x46.v row_reader.v gearbox.v step_sequencer.v \
    apb_slave.v apb_bridge.v core_registers.v clock_gate.v \
    tdi_slice.v dose_corrector.v corrector_lane.v sram_64x256.v)
export SYNTH_BLACKBOXES = tdi_slice dose_corrector

# row FIFO, and the partitions' SRAMs, which elaboration still meets
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
