# praia_ll: the tile, with four praia_quad partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # twice the top's own 12,000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 6.666                  # 150 MHz + 100 ppm; bounds 75 MHz at 3 Gb/s
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# PHY receive data, against rx_clk_N at its pin
[[timing.port]]
name = ["phy_rx_data*", "phy_rx_k*"]
modes = ["func"]
input_ns = [0.4, 2.7]
against = "pin"

# PHY transmit and control, 2.7 ns at the PHY, whose core_clk is 4.0 ns after this pin; for hold the PHY is
# taken to need no hold time, so an output may change no earlier than that clock (4.0 ns after this pin)
[[timing.port]]
name = "phy_*"
modes = ["func"]
output_ns = [-4.0, -1.3]
against = "pin"

# router links and OPEN bus, 3.3 ns at the router, whose core_clk is 4.0 ns after this pin; for hold the router
# is taken to have no clock-to-output delay and no hold time, so its outputs may change at its clock edge
[[timing.port]]
name = ["rtr_*", "opn_*"]
modes = ["func"]
input_ns = [4.0, 7.3]
output_ns = [-4.0, -0.7]
against = "pin"

# AHB-Lite, 5.0 ns on each side of hclk; for hold the bus is taken to have no clock-to-output delay and no hold
# time, as the budget gives only the latest arrival
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "pin"

# the bus's reset and the interrupt, on hclk like the AHB-Lite port
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
against = "mean"

[[goal]]
figure = "bench_router_gbytes_per_s"
min = 9.6

[[goal]]
figure = "bench_rx_latency_cycles"
max = 15

[[goal]]
figure = "bench_restart_stops"
min = 200

[[goal]]
figure = "bench_restart_window_cycles"
max = 50000

[[goal]]
figure = "bench_restart_lost_dwords"
max = 0

[[goal]]
figure = "bench_restart_duplicated_dwords"
max = 0

[[goal]]
figure = "bench_restart_min_gated_pulse_pct"
min = 45

[[goal]]
figure = "bench_restart_resume_cycles"
max = 60

[limits]
ir_drop_pct = 1.0                  # this level's share of 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "die_area_um2"           # outline at RTL freeze, 6,574.08 x 1,315.44 um
max = 8647808
