module praia_reset_sync (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  output logic rst_sync_n
);

  logic released;

  praia_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(1'b1),
    .data_out(released)
  );

  // in scan the pin drives the reset directly, so it stays controllable
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
