# Spare groups of release 1.3, shared by their stage, check and map

# Mix
# Each group holds the cells that a late fix of this logic reaches for
# first, at drive 2 or 4 where the library has it, and one tie-low cell for
# every eight inputs, the library's fanout limit. All inputs are tied low,
# so the flip-flop is held in reset with its clock at 0.
set spare_prefix spare_
set spare_mix {
  sg13g2_inv_2 1
  sg13g2_inv_4 1
  sg13g2_buf_4 1
  sg13g2_nand2_2 1
  sg13g2_nor2_2 1
  sg13g2_a21oi_2 1
  sg13g2_o21ai_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_2 1
  sg13g2_sdfrbpq_2 1
}
set spare_flop sg13g2_sdfrbpq_2
set spare_tie sg13g2_tielo
set tie_fanout 8

# Spread
# A cell is served by a group when every cell of the group lies within the
# reach of it, Manhattan, centre to centre. Spares make up between the two
# shares of the block's instances, fillers left out.
set spare_reach 150.0
set spare_share_range {0.01 0.02}
