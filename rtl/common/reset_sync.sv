// Two-stage synchronizer for an active-low reset, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;
  logic synced;
  logic functional_mode;

  // Both edges are synchronous, because the scan flip-flop has no asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    synced <= meta;
  end

  // The bypass is built from kit cells, so that synthesis cannot merge it into
  // a gate that also passes the raw reset while test_mode is 0: with test_mode
  // at 0 the first AND term of the AND-OR is closed and only the synchronized
  // reset reaches the output.
  INVx1_ASAP7_75t_L u_bypass_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass_mux (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional_mode),
    .B2 (synced),
    .Y  (rst_out_n)
  );

endmodule
