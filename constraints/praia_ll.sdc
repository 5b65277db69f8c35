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

set phys {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_period 6.666
set rx_period 6.666
set hclk_period 10.0
set scan_period 40.0

set rtr_inputs [get_ports {rtr_rx_credit* rtr_tx_data* rtr_tx_k* rtr_tx_valid* rtr_tx_event* opn_rsp_*}]
set rtr_outputs [get_ports {rtr_rx_data* rtr_rx_k* rtr_rx_valid* rtr_rx_event* rtr_rx_backlog* rtr_tx_credit* opn_req_*}]
set phy_outputs [get_ports {phy_tx_data* phy_tx_k* phy_tx_valid* phy_enable*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

if {$mode eq "func"} {

    # core clock
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 0.200 [get_clocks core_clk]

    # recovered clocks, one a phy
    foreach phy $phys {
        create_clock -name rx_clk_$phy -period $rx_period [get_ports phy_rx_clk_$phy]
        set_clock_uncertainty -setup 0.200 [get_clocks rx_clk_$phy]
    }

    # AHB clock
    create_clock -name hclk -period $hclk_period [get_ports hclk]
    set_clock_uncertainty -setup 0.300 [get_clocks hclk]

    # scan is off in functional operation
    set_case_analysis 0 [get_ports {test_mode scan_en}]

    # test_mode is 0, so the hclk mux never passes the core tree; cutting that arc leaves one clock on every hclk register
    set_disable_timing -from A1 -to X [get_cells u_hclk_mux?u_cell]

} elseif {$mode eq "shift"} {

    # the root mux puts the scan clock on the core tree, and the hclk and rx muxes take that tree
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
    set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]

    # scan shift: test clock selected, scan muxes on
    set_case_analysis 1 [get_ports {test_mode scan_en}]

} else {
    error "praia_ll.sdc: no mode $mode"
}

set_clock_uncertainty -hold 0.050 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# board
if {$drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

if {$mode eq "func"} {

    # phy receive ports, on each recovered clock at its pin
    foreach phy $phys {
        set rx_inputs [get_ports [concat [phy_bits phy_rx_data 32 $phy] [phy_bits phy_rx_k 4 $phy]]]
        set_input_delay -clock rx_clk_$phy -min 0.4 $rx_inputs
        set_input_delay -clock rx_clk_$phy -max 2.7 $rx_inputs
    }

    # phy transmit ports: 2.7 ns at the PHY, whose core_clk is 4.0 ns after this pin; for hold the PHY needs no
    # hold time, so an output may change from that clock edge on
    set_output_delay -clock core_clk -min -4.0 $phy_outputs
    set_output_delay -clock core_clk -max -1.3 $phy_outputs

    # router links and OPEN bus: 3.3 ns at the router, whose core_clk is 4.0 ns after this pin; for hold the
    # router has no clock-to-output delay and no hold time, so its side changes at that clock edge
    set_input_delay -clock core_clk -min 4.0 $rtr_inputs
    set_input_delay -clock core_clk -max 7.3 $rtr_inputs
    set_output_delay -clock core_clk -min -4.0 $rtr_outputs
    set_output_delay -clock core_clk -max -0.7 $rtr_outputs

    # AHB-Lite: 5.0 ns on each side of hclk; for hold the bus has no clock-to-output delay and no hold time
    set_input_delay -clock hclk -min 0.0 $ahb_inputs
    set_input_delay -clock hclk -max 5.0 $ahb_inputs
    set_output_delay -clock hclk -min 0.0 $ahb_outputs
    set_output_delay -clock hclk -max 5.0 $ahb_outputs

    # the bus releases hresetn on an hclk edge, so its release is timed (recovery and removal) from the
    # hclk registers' mean arrival
    set hclk_edge [at_mean_arrival hclk]
    set_input_delay {*}$hclk_edge -min 0.0 [get_ports hresetn]
    set_input_delay {*}$hclk_edge -max 5.0 [get_ports hresetn]

    # interrupt, registered on hclk
    set_output_delay {*}$hclk_edge -min 0.0 [get_ports irq]
    set_output_delay {*}$hclk_edge -max 5.0 [get_ports irq]

    # the scan clock pin is held low in functional operation, where the root mux deselects it
    set_case_analysis 0 [get_ports scan_clk]
    set core_edge [at_mean_arrival core_clk]

    # scan ports
    set_output_delay {*}$core_edge 0.0 [get_ports scan_out*]

    # scan_in reaches only scan-mux inputs that scan_en = 0 deselects, so it is held here to drop their unused checks
    set_case_analysis 0 [get_ports scan_in*]

    # scan_out carries a chain's last flop, which has no function outside shift; shift times it
    set_false_path -to [get_ports scan_out*]

    # asynchronous inputs; a reference pin would add the tree's latency to their bounds
    set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
    foreach phy $phys {
        set_input_delay -clock rx_clk_$phy 0.0 [get_ports "phy_rx_lock\[$phy\]"]
    }

    # lock meets two-flop synchronizers in each partition, on the raw recovered clock and on core_clk; one rx cycle bounds its wire
    set_max_delay $rx_period -ignore_clock_latency -from [get_ports phy_rx_lock*]
    # asynchronous, so there is no hold relation to check
    set_false_path -hold -from [get_ports phy_rx_lock*]

    # the core reset asserts asynchronously and is released by reset synchronizers at the top and in each partition, and the hclk side watches it through its own; one core cycle bounds it
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    # asynchronous, so there is no hold relation to check
    set_false_path -hold -from [get_ports core_rst_n]


    # register handshake, hclk to core: request and the held address and write data that it qualifies; one core cycle, the faster clock's
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
    # asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
    # register handshake, core to hclk: acknowledge, busy, interrupt level and the read data that the acknowledge qualifies; one core cycle, as above
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
    # asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

} else {

    # every port counts from the tester's edge at the scan_clk pin, which every level and flat timing read alike
    # inputs move only on the scan clock's falling edge, 2 ns either way; in test mode the reset pins drive every core
    # and hclk reset directly, so their recovery and removal are timed here
    set held_inputs [concat [get_ports {scan_in* core_rst_n hresetn core_clk hclk phy_rx_clk_* phy_rx_lock* phy_rx_data* phy_rx_k*}] \
        $rtr_inputs $ahb_inputs]
    set_input_delay -clock scan_clk -min 18.0 $held_inputs
    set_input_delay -clock scan_clk -max 22.0 $held_inputs

    # the tester strobes scan_out 10 ns before the next rising edge and masks the functional outputs
    set idle_outputs [concat [get_ports scan_out*] $phy_outputs $rtr_outputs $ahb_outputs [get_ports irq]]
    set_output_delay -clock scan_clk -min 0.0 $idle_outputs
    set_output_delay -clock scan_clk -max 10.0 $idle_outputs
}
