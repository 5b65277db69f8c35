# mode from SIGNOFF_MODE, func when unset
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set mode $::SIGNOFF_MODE
}

# block views are written without the board's drivers: SDC_DRIVERS=0
set drivers 1
if {[info exists ::env(SDC_DRIVERS)] && $::env(SDC_DRIVERS) ne ""} {
    set drivers $::env(SDC_DRIVERS)
}

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

source /opt/signoff/sdc.tcl

proc phy_bits {bus width phy} {
    set names {}
    for {set bit [expr {$width * $phy}]} {$bit < $width * ($phy + 1)} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

set phys {0 1 2 3}
set core_period 6.666
set rx_period 6.666
set scan_period 40.0

set rtr_inputs [get_ports {rtr_rx_credit* rtr_tx_data* rtr_tx_k* rtr_tx_valid* rtr_tx_event*}]
set rtr_outputs [get_ports {rtr_rx_data* rtr_rx_k* rtr_rx_valid* rtr_rx_event* rtr_rx_backlog* rtr_tx_credit*}]
set phy_outputs [get_ports {phy_tx_data* phy_tx_k* phy_tx_valid* phy_enable*}]
set ring_inputs [get_ports {ring_east_in* ring_west_in*}]
set ring_outputs [get_ports {ring_east_out* ring_west_out*}]

if {$mode eq "func"} {

    # core clock
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 0.200 [get_clocks core_clk]

    # recovered clocks, one a phy
    foreach phy $phys {
        create_clock -name rx_clk_$phy -period $rx_period [get_ports phy_rx_clk_$phy]
        set_clock_uncertainty -setup 0.200 [get_clocks rx_clk_$phy]
    }

    # scan is off in functional operation
    set_case_analysis 0 [get_ports {test_mode scan_en}]

    # test_mode is 0, so no rx mux passes the core tree; cutting that arc leaves one clock on every rx register
    set_disable_timing -from A1 -to X [get_cells *u_rx_clock_ctrl?u_clock_mux?u_cell]

} elseif {$mode eq "shift"} {

    # the core_clk port carries the scan clock, and the rx muxes and gates pass it to every register
    create_clock -name scan_clk -period $scan_period [get_ports core_clk]
    set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]

    # scan shift: test clock selected, scan muxes on
    set_case_analysis 1 [get_ports {test_mode scan_en}]

} else {
    error "praia_quad.sdc: no mode $mode"
}

set_clock_uncertainty -hold 0.050 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# transition limit on every net, 15% of the core period: a slower edge costs the gate that drives it and the
# gate that it drives about half its own length again, and the kit's own limit of 2.5 ns leaves such nets alone
set_max_transition 1.0 [current_design]

# board
if {$drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

if {$mode eq "func"} {

    set core_edge [at_mean_arrival core_clk]

    # phy receive ports, on each recovered clock at its pin
    foreach phy $phys {
        set rx_inputs [get_ports [concat [phy_bits phy_rx_data 32 $phy] [phy_bits phy_rx_k 4 $phy]]]
        set_input_delay -clock rx_clk_$phy -min 0.4 $rx_inputs
        set_input_delay -clock rx_clk_$phy -max 2.7 $rx_inputs
    }

    # phy transmit ports, against the PHY's clock, which the port registers' mean arrival stands for
    # hold takes no credit for the far side: zero hold time there, zero clock to output from the router. The
    # top's trunk puts this mean up to 0.1 ns before the far devices' edge at the slow corner, so an output keeps
    # 0.1 ns more
    set_output_delay {*}$core_edge -min -0.1 $phy_outputs
    set_output_delay {*}$core_edge -max 2.7 $phy_outputs

    # router links, against the router's clock, likewise
    set_input_delay {*}$core_edge -min 0.0 $rtr_inputs
    set_input_delay {*}$core_edge -max 3.3 $rtr_inputs
    set_output_delay {*}$core_edge -min -0.1 $rtr_outputs
    set_output_delay {*}$core_edge -max 3.3 $rtr_outputs

    # control ring, half a cycle on each side of the partition edge
    set_input_delay {*}$core_edge -min 0.0 $ring_inputs
    set_input_delay {*}$core_edge -max 3.333 $ring_inputs
    set_output_delay {*}$core_edge -min -0.2 $ring_outputs
    set_output_delay {*}$core_edge -max 3.333 $ring_outputs

    # scan ports
    set_output_delay {*}$core_edge 0.0 [get_ports scan_out*]

    # scan_in reaches only scan-mux inputs that scan_en = 0 deselects, so it is held here to drop their unused checks
    set_case_analysis 0 [get_ports scan_in*]

    # scan_out carries a chain's last flop, which has no function outside shift; shift times it
    set_false_path -to [get_ports scan_out*]

    # asynchronous and static inputs; a reference pin would add the tree's latency to their bounds
    set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n quad_id*}]
    foreach phy $phys {
        set_input_delay -clock rx_clk_$phy 0.0 [get_ports "phy_rx_lock\[$phy\]"]
    }

    # lock meets two-flop synchronizers on the raw recovered clock and on core_clk; one rx cycle bounds its wire
    set_max_delay $rx_period -ignore_clock_latency -from [get_ports phy_rx_lock*]
    # asynchronous, so there is no hold relation to check
    set_false_path -hold -from [get_ports phy_rx_lock*]

    # the core reset asserts asynchronously and is released by the partition's reset synchronizer; one core cycle bounds it
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    # asynchronous, so there is no hold relation to check
    set_false_path -hold -from [get_ports core_rst_n]

    # quad_id is tied at the top and never changes; the bound only keeps its pins timed
    set_max_delay $core_period -ignore_clock_latency -from [get_ports quad_id*]
    # a tie has no hold relation to any clock
    set_false_path -hold -from [get_ports quad_id*]

    # clock crossings of each phy
    foreach phy $phys {
        # rx to core: Gray write and event pointers, Gray error counts, stop request, and the flop column and event words that the pointers qualify; one cycle keeps a pointer's bits within one rx edge of each other
        set_max_delay $rx_period -ignore_clock_latency -from [get_clocks rx_clk_$phy] -to [get_clocks core_clk]
        # asynchronous clocks have no hold relation
        set_false_path -hold -from [get_clocks rx_clk_$phy] -to [get_clocks core_clk]
        # core to rx: Gray read and event read pointers, stop command and acknowledge, and the rx reset assertion; one cycle, as above
        set_max_delay $rx_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$phy]
        # asynchronous clocks have no hold relation
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$phy]
    }

} else {

    set scan_edge [at_mean_arrival scan_clk]

    # control ring: the neighbour shifts on the same tree, so the functional budget holds
    set_input_delay {*}$scan_edge -min 0.0 $ring_inputs
    set_input_delay {*}$scan_edge -max 3.333 $ring_inputs
    set_output_delay {*}$scan_edge -min -0.2 $ring_outputs
    set_output_delay {*}$scan_edge -max 3.333 $ring_outputs

    # inputs: the tester's falling-edge window of 18 to 22 ns at the tile's pin reaches this level 14 to 26 ns after its
    # own clock pin, across the top's wire and trunk; the reset pin drives every core reset in test mode, so its
    # recovery and removal are timed here
    set held_inputs [concat [get_ports {scan_in* core_rst_n phy_rx_clk_* phy_rx_lock* phy_rx_data* phy_rx_k* quad_id*}] \
        $rtr_inputs]
    set_input_delay -clock scan_clk -min 14.0 $held_inputs
    set_input_delay -clock scan_clk -max 26.0 $held_inputs

    # the tester strobes scan_out 10 ns before the next rising edge and masks the functional outputs; they count from
    # the clock pin, as the top's count from the tester's edge
    set idle_outputs [concat [get_ports scan_out*] $phy_outputs $rtr_outputs]
    set_output_delay -clock scan_clk -min 0.0 $idle_outputs
    set_output_delay -clock scan_clk -max 10.0 $idle_outputs
}
