Top: buffers at the array ports
===============================

The first placement of the top stopped in detailed placement::

    [INFO RSZ-0028] Inserted 1105 BUFx2_ASAP7_75t_L output buffers.
    [INFO DPL-0035]  output3188
    [ERROR DPL-0036] Detailed placement failed.

``buffer_ports`` put a buffer at each of the 1,049 array ports, but the slices reach the north edge of the core, so no row lies within the placer's reach of those ports. Every such port is driven straight from a slice pin, and the slice already has its own output buffer behind that pin. The place stage now takes out any output buffer whose input is a partition pin and reconnects the pin to the port (``flow/common/unbuffer_partition_ports.tcl``). 1,052 buffers were removed (the array ports and the partitions' scan outputs), and placement completed.
