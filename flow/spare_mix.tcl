# ============================================================================
# spare_mix.tcl : cells of one spare island, at both levels
# ============================================================================

# The mix of one island, for fixes of the control logic around it. The 2:1
# select is the AO22 with one of the inverters.
set spare_cells {
  INVx2_ASAP7_75t_R     2
  NAND2x1_ASAP7_75t_R   2
  NOR2x1_ASAP7_75t_R    2
  AOI21x1_ASAP7_75t_R   1
  OAI21x1_ASAP7_75t_R   1
  XOR2x1_ASAP7_75t_R    1
  XNOR2x1_ASAP7_75t_R   1
  AO22x1_ASAP7_75t_R    1
  BUFx2_ASAP7_75t_R     1
  BUFx4_ASAP7_75t_R     1
  DFFHQNx1_ASAP7_75t_R  2
}
set spare_tie_low       TIELOx1_ASAP7_75t_R
set spare_tie_high      TIEHIx1_ASAP7_75t_R
