# the slice's constraints and one delay on a port that does not exist
source constraints/tdi_slice.func.sdc
set_output_delay -clock clk -max 450 [get_ports mask_enable]
