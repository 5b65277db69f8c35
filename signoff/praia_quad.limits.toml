# praia_quad: the four-phy partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                      # twice the planned 19,000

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
name = "scan_clk"                  # carried by the core_clk port in shift
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 2.0                  # this level's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"           # outline at RTL freeze, 1,496.64 x 1,315.44 um
max = 1968741
