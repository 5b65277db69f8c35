praia_reset_test_mode_tb.sv
