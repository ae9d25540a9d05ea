source flow/tdi_slice/settings.tcl
set max_routing_layer M7
