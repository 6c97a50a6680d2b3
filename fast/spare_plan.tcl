# ===========================================================================
# spare_plan.tcl  Spare cell clusters of the speed grade
# ===========================================================================

# ---------------------------------------------------------------------------
# One cluster
# ---------------------------------------------------------------------------
# Kind, cell and count
set spare_mix {
  inv        sg13g2_inv_1          2
  nand2      sg13g2_nand2_1        2
  nor2       sg13g2_nor2_1         2
  nand3      sg13g2_nand3_1        1
  nor2b      sg13g2_nor2b_1        1
  a21oi      sg13g2_a21oi_1        1
  o21ai      sg13g2_o21ai_1        1
  a22oi      sg13g2_a22oi_1        1
  mux2       sg13g2_mux2_1         2
  xor2       sg13g2_xor2_1         1
  buf        sg13g2_buf_2          1
  delay      sg13g2_dlygate4sd3_1  1
  flop_reset sg13g2_sdfrbpq_1      1
  flop_set   sg13g2_sdfbbp_1       1
}

# Inputs are held by tie cells of the cluster, as many as the fanout limit
# needs. The flops' reset and set are held high, every other input low.
set spare_high_pins {RESET_B SET_B}
set spare_tie_loads 8

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
# Largest Manhattan distance in um from a cell's centre to the nearest
# spare of each kind, over every cell and over the units where late
# changes are likeliest
set spare_reach       450
set spare_dense_reach 225
set spare_dense_units {u_control u_regs u_snapshot u_results}

# Clusters are placed this far inside the reach, for the cluster's own size,
# and only where the rows within 37.5 um of the centre hold this much free
# length in um
set spare_cluster_margin 40
set spare_room           400

# Free space kept around a cluster in sites
set spare_gap_sites 2
