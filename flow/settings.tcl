# ------------------------------------------------------------------------------
#  settings.tcl : fcrx outline, macro, pin, layer and scan settings
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

set utilization        0.52
set die_aspect         1.5
set core_margin        10.0

# Outline fixed at RTL freeze from the frozen netlist with scan flops; the
# floorplan still computes the outline from the netlist and reports both
set frozen_die_width   2479.440
set frozen_die_height  1652.960

# Places of the plan's first estimate, for a core of 2,329 x 1,546 um; the
# floorplan scales them to the core it computes
set plan_core_width    2329.0
set plan_core_height   1546.0

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

set data_macro         RM_IHPSG13_2P_512x32_c2_bm_bist
set context_macro      RM_IHPSG13_1P_64x64_c2_bm_bist
set links_macro        RM_IHPSG13_1P_256x16_c2_bm_bist

set east_channel       89.0
set strip_channel      80.0
set half_gap           20.0
set context_west       60.0
set links_west         450.0
set macro_halo         10.0

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

set pcs_bottom         60.0
set pcs_split          773.0
set line_band_top      1400.0
set core_logic_west    300.0
set core_logic_east    850.0
set pin_layer_hor      Metal3
set pin_layer_ver      Metal2
set clock_pin_layers   {line_clk Metal5 core_clk Metal4 apb_clk Metal4}

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------

set signal_layers      Metal1-Metal5

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

set scan_chains {
  core_clk {0 1 2 3 4}
  line_clk {5 6}
  apb_clk  {7}
}
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------

# Mix of one cluster: kind, cell, count (Specification, section 13). The
# kit has no adder cell, so a sum bit takes two XOR or XNOR cells and a carry
# an AOI or OAI; an AOI21 or OAI21 with one input tied also makes a NOR2 or
# NAND2.
set spare_mix {
  dff    sg13g2_dfrbpq_1  5
  xor2   sg13g2_xor2_1    3
  xnor2  sg13g2_xnor2_1   3
  aoi21  sg13g2_a21oi_1   1
  aoi22  sg13g2_a22oi_1   1
  oai21  sg13g2_o21ai_1   1
  nand2  sg13g2_nand2_1   1
  inv    sg13g2_inv_2     1
  buf    sg13g2_buf_4     1
}

# Units whose registers get clusters of their own, and how many: the
# counters and compares of the buffer manager and the sequence unit are
# where a fix of the credit and segment rules lands
set spare_unit_sites {
  u_bufmgr  2
  u_seq     2
}
set spare_pitch         480.0
set spare_dense_factor  2.0
set spare_least_cells   40
set spare_reach         300.0
set spare_row_width     24.0
set spare_tie_fanout    8
