xprop_monitor.sv
praia_ll_xprop_tb.sv
