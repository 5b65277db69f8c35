# outline
# one row at the top and bottom, and whole sites at the sides, which keep the cells' pins on the Metal2 and
# Metal4 tracks
set die_width 1467.36
set die_height 1285.20
set core_margin_x 5.28
set core_margin_y 3.78

# one slice a phy, each with its elastic buffer memory
set phys_per_level 4
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}

# turned a quarter so that the pin edge faces east onto the slice's logic column
set sram_orientation R90
set sram_pin_edge east
set sram_west_gap 10.0
set sram_halo 6.0

set street_height 15.0
set street_edge_clearance 1.0
set street_pins {core_clk core_rst_n scan_en test_mode}

# pins: phy j's bits of a per-phy bus go to the j-th quarter of its edge
set per_phy_patterns {phy_* rtr_* scan_*}
set pin_sides {
    south {phy_* scan_in* scan_out*}
    north {rtr_*}
    west  {ring_east_in* ring_west_out* quad_id*}
    east  {ring_east_out* ring_west_in*}
}
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set pin_edge_clearance 2.0

# scan
set scan_chains 8
set scan_lockup_cell sg13g2_dllrq_1
set scan_enable_fanout 8
set scan_enable_buffer sg13g2_buf_4
# first stage of a praia_sync, by instance name
set sync_first_stage_pattern {sync_stage\\?\[0\\?\]}
# a praia_sync flop: its instance, stage and bit
set sync_flop_pattern {^(.*u_[^.]*sync[^.]*)\.sync_stage\\?\[([0-9]+)\\?\]((\\?\[[0-9]+\\?\])*)}
# scan_out is timed on the core clock
set scan_end_domain core_clk
set scan_row_band 8

# grid
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 52.92
# straps in the partition's core along the middle of every fourteenth row, the first in the eighth
set metal5_core_strap_width 1.2
set metal5_core_strap_offset [expr {1.89 + 7 * 3.78}]
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 37.8
# the strap offset from the first memory is found by the grid step, which keeps straps clear of the memories' edges
set topmetal1_sram_offset 0.0

# placement and routing
# each phy's receive-domain registers are guided in global placement into the south half of its slice, from this
# far east of its memory's pin edge to the slice's east edge and up to this far below the street (um)
set receive_guide_strip 60.0
set receive_guide_halo 5.0
set utilization_window {0.51 0.55}
set place_density 0.62
set max_fanout 8
# a shared tie cell holds loads within this distance of each other, so that its net stays short
set tie_reach 40.0
# a memory pin keeps a tie of its own: wires joining neighbouring pins along the memory's edge left Metal2
# notches against the memory's own pin shapes (M2.b) that the router's checker does not see
set tie_reach_memory 0.0
set port_buffer sg13g2_buf_2
set routing_layers Metal2-Metal5

# a crowded Metal2 slows detailed routing most
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# clock trees: the partition's own skew budget, the rx trees' limits, and the fanout limit at the leaves
set clock_cluster_size 8
set clock_skew_limit 0.3
set clock_limits {
    core_clk {insertion 5.1 skew 0.3}
    rx_clk_* {insertion 2.7 skew 0.5}
}
# a register clock net that a gate drives alone takes this buffer, and the smallest has the shortest rising edge at
# the few flops of a bank, where the gated recovered-clock pulse is shortest
set clock_mend_buffer sg13g2_buf_2
set clock_gate_cell sg13g2_slgcp_1
# the recovered clocks' gated trees are sized at the slow corner until every sink's shorter phase reaches the aim
# (% of the period, with the PHY's phase at its 48.5% bound at the pin) or the passes run out, within a slew aim (ns)
set gated_pin_duty 48.5
set gated_tree_aim 46.2
set gated_tree_slew 0.2
set gated_tree_passes 6
set gated_tree_cells {
    buf {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    inv {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

# repair after the tree works on placement estimates; between them and sign-off's extraction at the slow corner
# the partition's endpoints lost 0.34 ns at the median, so repair aims at the 0.30 ns target plus that loss, and
# the ECO takes the endpoints that lose more. Aimed at the 95th percentile (0.42 ns) instead, the buffering pass
# rebuilt the logic and added 1,466 cells a partition. Slews grew by up to a quarter, which the slew margin (in
# percent) covers
set setup_margin 0.64
set hold_margin 0.1
set repair_slew_margin 25

# Sizing alone leaves the worst endpoints short of the margin, and the buffering pass after it adds 1,500 to 2,400
# buffers a partition, which takes the tile over its cell limit, even where the worst endpoint is a port path or a
# memory's read data that no buffer shortens. Endpoints within 0.14 ns of the margin, still 0.2 ns over the
# partition's setup target, are left to the timing ECO, which repairs them on extracted wires.
set setup_buffer_floor 0.50

# Hold is repaired once more on the routed and extracted wires, which the timing ECO and sign-off time alike, so
# there the margin only covers the ECO's changes and flat timing's few picoseconds, as the ECO's own margin does.
# At the placement margin it added about 800 hold buffers a partition.
set route_hold_margin 0.05

# timing ECO on the filled layout, timed as sign-off times it: the setup margin is the partition's 0.30 ns
# target, with no estimate left to cover, and delay cells for the hold endpoints that repair leaves
set eco_setup_margin 0.30
set eco_hold_margin 0.05
set eco_slew_margin 0
set eco_cap_margin 0
set eco_hold_buffer sg13g2_dlygate4sd3_1
# a core output short of hold at the slow corner only needs a few tens of picoseconds
set eco_port_hold_buffer sg13g2_dlygate4sd1_1

# antennas: diodes at the input pins for the top's wires, and a margin under the rules' ratios
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
