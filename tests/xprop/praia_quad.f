xprop_monitor.sv
praia_quad_xprop_tb.sv
