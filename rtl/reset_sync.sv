// Reset synchronizer, bypassed to its source pin in test mode
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic raw_n,
  input  logic test_mode,
  output logic rst_n
);

  // These flops take no reset, so the raw pin both asserts and releases
  // through them on the receiving clock.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= raw_n;
  end

  for (genvar i = 1; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[i] <= stage[i-1];
    end
  end

  assign rst_n = test_mode ? raw_n : stage[STAGES-1];

endmodule
