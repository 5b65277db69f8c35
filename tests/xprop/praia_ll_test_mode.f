xprop_monitor.sv
praia_ll_test_mode_tb.sv
