// Two-stage synchronizer for an active-low reset, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;
  logic synced;

  // Both edges are synchronous, because the scan flip-flop has no asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    synced <= meta;
  end

  assign rst_out_n = test_mode ? rst_in_n : synced;

endmodule
