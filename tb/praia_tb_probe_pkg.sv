`timescale 1ns / 1ps

package praia_tb_probe_pkg;

  // write-clock pulse widths seen at the buffer SRAMs
  bit measure_write_clock = 0;
  real write_clock_min_high_ns = 1.0e9;
  real write_clock_min_low_ns = 1.0e9;
  string write_clock_min_instance = "";
  int write_clock_pulses = 0;

  function automatic void clear_write_clock();
    write_clock_min_high_ns = 1.0e9;
    write_clock_min_low_ns = 1.0e9;
    write_clock_min_instance = "";
    write_clock_pulses = 0;
  endfunction

endpackage
