scan_shift_check.sv
sram_blackbox.sv
praia_ll_scan_tb.sv
