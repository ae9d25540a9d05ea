localparam integer SLICE_COLUMNS = 256;
