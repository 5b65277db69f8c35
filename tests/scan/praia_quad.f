scan_shift_check.sv
sram_blackbox.sv
praia_quad_scan_tb.sv
