module praia_ring_turn
  import praia_ring_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic test_mode,
  input logic [RING_BITS-1:0] east_in,
  output logic [RING_BITS-1:0] west_out
);

  // own synchronizer: the top's synchronized reset would have to cross the whole strip
  logic rst_n;

  praia_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_n)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_out <= RING_EMPTY;
    end else begin
      west_out <= east_in;
    end
  end

endmodule
