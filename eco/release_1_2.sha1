# written by make release-1-2-sums from commit 9144840 and run 28's layouts
7250c81aa7b1c6def34751d69776630ab28e680b  rtl/apb_bridge.v
38a9eb77f348e1f029d69ecc586324fd6bc5b19e  rtl/apb_slave.v
1e5ecc09e03b0ee7f11be3a86aa390a5c8c239d2  rtl/clock_gate.v
703412b4479e15c0bdf4cfb2614164f5467e9ae5  rtl/core_registers.v
846538977aa6c1e3e71801c0f84c0f84dc8bf27a  rtl/corrector_lane.v
3b4d89dbf238612e405c9244418ad685b03a3cac  rtl/dose_corrector.v
6f25de0e62d53eea43dbcadf531b00f8baf60e04  rtl/gearbox.v
660dbe7ecb72b4d64bee17a0dbdda2a6acbd4846  rtl/link_input.v
49ea2ab4dac97328e54a0db61df3308abd701d3d  rtl/regfile_32x46.v
01c2d21277edd257ec432004cdce33473ab8053e  rtl/reset_sync.v
e78cb5e9f2270efce08795c4aa791de64a61664a  rtl/row_fifo.v
f9902b52851fb159a5dacb27b614c36949cdc4a1  rtl/row_reader.v
1e5fa95a00e5e2d758d2599da2185881a9233370  rtl/sram_64x256.v
1ee87a475f83d1d568c78aeaaee320fb347ee02b  rtl/step_sequencer.v
bac20c4e17a6384bcfa08b30649d79245a483c3c  rtl/sync_2ff.v
025324bbd1b5c6bff4dbba3dae8dc0031874f833  rtl/tdi_config.vh
8747efba120625929ce0d35140b9bd4e775c87fd  rtl/tdi_feeder.v
68abab502fcf69fba6387c5372d16d08d8f89cd7  rtl/tdi_slice.v
465bdf326b850dd7ad2f8e8d9c454e2d58b1f865  tdi_feeder/6_final.def
d984058dfa39c4e8daaf716db14666375bcb8467  tdi_slice/6_final.def
d2c47b78e1a35e9bafef5345584ff2914651a602  tdi_slice/6_final.gds
5ef2112f24568bd6a2eb2b9f386b30e91ca97ccd  dose_corrector/6_final.def
586aab8e2f9eb4a7040c96f0e00aeb13b548bafc  dose_corrector/6_final.gds
