# TIE CELLS
# Flops without a reset hold RESET_B high, and the floorplan gives each load a tie cell of its own,
# over two thousand in a lane. Loads within a few rows share one instead. The banks' tied pins keep
# their own low ties, which sharing would put behind buffers.
share_tie_cells [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0] -max_fanout 8 -max_wire_length 30 -separation 2
