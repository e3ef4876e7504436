# SPARE CELLS
# One cluster of gates, registers and ties for small logic changes.
set spare_cluster {
  sg13g2_inv_1 3
  sg13g2_buf_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_and2_1 2
  sg13g2_or2_1 1
  sg13g2_nand2b_1 1
  sg13g2_nor2b_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 2
  sg13g2_dfrbpq_1 2
}
set spare_tie_cell sg13g2_tielo
set spare_tie_high_cell ""
set spare_tie_fanout 8
