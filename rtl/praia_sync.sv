// Plain flop chain. As a reset synchronizer, tie data_in to 1 and use
// data_out as the released reset.
module praia_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_stage [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        sync_stage[i] <= '0;
      end
    end else begin
      sync_stage[0] <= data_in;
      for (int i = 1; i < STAGES; i++) begin
        sync_stage[i] <= sync_stage[i-1];
      end
    end
  end

  assign data_out = sync_stage[STAGES-1];

endmodule
