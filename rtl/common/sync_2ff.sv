// Two-stage synchronizer for one level signal.
module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic meta;

  // No reset, so that the output follows the other side's level during and
  // right after a reset of this side.
  always_ff @(posedge clk) begin
    meta <= async_in;
    sync_out <= meta;
  end

endmodule
