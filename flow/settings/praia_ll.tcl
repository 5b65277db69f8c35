# outline: west end, four partitions with channels between them, east column
set die_width 6413.76
set die_height 1285.20
# the partitions abut both long edges, so the core is the whole die
set core_margin_x 0.0
set core_margin_y 0.0
set west_end_width 425.28
set channel_width 30.0
set east_column_limit 30.0
# the ring's closure is the only logic beside the west end
set east_column_cells {u_ring_turn.*}
# cells that drive only the east column join it from as far as the channel before it
set fence_reach 1600.0

# the partitions come in as hardened blocks, all in one orientation
set phys_per_level 16
set partition_master praia_quad
set partition_count 4
set partition_orientation R0
set partition_halo 2.0

# the error counter memory sits in the west end's south corner, mirrored so that its pins face its logic
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_orientation MX
set sram_pin_edge north
# the west end is only 8.6 um wider than the memory and its halo, so the memory stands 2.4 um from the die edge
set sram_west_gap 2.4
set sram_south_gap 10.0
set sram_halo 6.0

set street_height 15.0
set street_edge_clearance 1.0
set street_pins {}
# the nets that follow the partitions' street to every partition, repeated at the west end's edge and in
# each channel
set street_nets {core_rst_n test_mode scan_en}
set street_repeater sg13g2_buf_16

# pins: ports wired to a partition pin sit over that pin, the rest by side
set per_phy_patterns {}
set pin_sides {
    north {opn_*}
    west  {core_clk core_rst_n hclk hresetn scan_clk scan_en test_mode irq ahb_* scan_in* scan_out*}
}
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set pin_edge_clearance 2.0

# scan
set scan_chains 4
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
# once the tree is built each run of a chain is ordered latest clock first, and a hop may enter a register whose
# clock comes up to this much later than its launching register's (fast corner, placement estimates)
set scan_order_window 0.005

# grid: TopMetal2 straps fed at their ends on the west and east die edges
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 50.4
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 37.8
set topmetal1_sram_offset 9.45
set topmetal2_strap_width 20.0
set topmetal2_strap_pitch 60.0
set topmetal2_feed_length 10.0

# the top's port budgets count from its pins, so its registers are timed at the core tree's planned insertion
# until the tree is built; the partition's count from the registers' mean arrival and need no such latency
set planned_clock_latency {core_clk 4.0}
# a bank gate's own subtree below it: at most 32 registers, two levels of leaf buffers
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_subtree 0.4
# about one sg13g2_buf_4 delay stage on the west end's short wires at the slow corner
set bank_delay_step 0.12

# placement and routing
set utilization_window {0.52 0.56}
# the top's cells fill about 62% of the west end's free rows after timing-driven repair; a target at that
# figure spilt them into the channels
set place_density 0.70
set max_fanout 8
# a shared tie cell holds loads within this distance of each other, so that its net stays short
set tie_reach 40.0
# a memory pin keeps a tie of its own: wires joining neighbouring pins along the memory's edge left Metal2
# notches against the memory's own pin shapes (M2.b) that the router's checker does not see
set tie_reach_memory 0.0
set port_buffer sg13g2_buf_2
set routing_layers Metal2-TopMetal1
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# clock trees: the core trunk along the street, the top's own trees below its taps, and hclk
set clock_cluster_size 8
set clock_skew_limit 0.3
set clock_limits {
    core_clk {insertion 5.1 skew 0.7}
    hclk {insertion 2.7 skew 0.6}
}
set clock_mend_buffer sg13g2_buf_4
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_4
set trunk_ndr_width {*2}
set trunk_ndr_spacing {*2}
# the core clock's pin and mux sit on the west edge, this many rows above the street's middle
set clock_root_port core_clk
set clock_root_row 3
# the PHYs and the router see core_clk this long after the tile's pin
set core_clock_target 4.0
# from the partition's centre pin to its registers, on its extracted wires at the slow corner; core_clk is
# as flat timing read it behind the bank gates
set partition_clock_insertion {
    core_clk {1.72 1.91}
    rx_clk_* {1.28 1.58}
}

# repair after the tree
set setup_margin 0.0
set hold_margin 0.1
# on the routed and extracted wires, as in the partition
set route_hold_margin 0.05

# Core outputs may change no earlier than 4.05 ns after the pin at every corner, and the router's no later than
# 7.17 ns at the slow corner. The tree reaches the port registers 1.7 ns after the pin at the fast corner and 4.0
# ns at the slow one, and the kit's cells slow down about as much, so no delay meets both. Hold repair leaves these
# ports alone, and their misses at the typical and fast corners stay open.
set hold_open_outputs {opn_req_* phy_tx_* phy_enable* rtr_rx_* rtr_tx_credit*}

# timing ECO on the filled layout: no setup margin, since no estimate is left to cover once it is extracted
# again, and delay cells for the hold endpoints that repair leaves
set eco_setup_margin 0.0
set eco_hold_margin 0.05
set eco_slew_margin 0
set eco_cap_margin 0
set eco_hold_buffer sg13g2_dlygate4sd3_1
# a core output short of hold at the slow corner only needs a few tens of picoseconds
set eco_port_hold_buffer sg13g2_dlygate4sd1_1

# antennas: diodes at the input pins, and a margin under the rules' ratios
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
