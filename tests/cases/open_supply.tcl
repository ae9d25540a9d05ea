# one history SRAM with its VDD pin taken off the grid's net
[[[ord::get_db_block] findInst u_history_2.u_macro] findITerm VDD] disconnect
